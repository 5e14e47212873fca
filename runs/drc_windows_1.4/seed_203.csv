# DRC windows of seed 203, written by scripts/drc_windows.py record from the run's clips
# die 370.948 x 185.492 um; check pass; markers 0; stock markers 187051
seed,window,column,row,x0,y0,x1,y1,clip
203,5,5,0,48.809,0.000,58.571,9.763,window136.gds
203,10,10,0,97.618,0.000,107.380,9.763,window132.gds
203,26,26,0,253.807,0.000,263.568,9.763,window138.gds
203,28,28,0,273.330,0.000,283.092,9.763,window141.gds
203,78,2,2,19.524,19.525,29.285,29.288,window137.gds
203,119,5,3,48.809,29.288,58.571,39.051,window134.gds
203,133,19,3,185.474,29.288,195.236,39.051,window135.gds
203,152,0,4,0.000,39.051,9.762,48.814,window130.gds
203,155,3,4,29.285,39.051,39.047,48.814,window125.gds
203,160,8,4,78.094,39.051,87.856,48.814,window109.gds
203,161,9,4,87.856,39.051,97.618,48.814,window113.gds
203,162,10,4,97.618,39.051,107.380,48.814,window104.gds
203,167,15,4,146.427,39.051,156.189,48.814,window120.gds
203,170,18,4,175.712,39.051,185.474,48.814,window96.gds
203,171,19,4,185.474,39.051,195.236,48.814,window100.gds
203,172,20,4,195.236,39.051,204.998,48.814,window114.gds
203,174,22,4,214.759,39.051,224.521,48.814,window98.gds
203,175,23,4,224.521,39.051,234.283,48.814,window110.gds
203,176,24,4,234.283,39.051,244.045,48.814,window117.gds
203,186,34,4,331.901,39.051,341.663,48.814,window123.gds
203,197,7,5,68.333,48.814,78.094,58.576,window37.gds
203,199,9,5,87.856,48.814,97.618,58.576,window68.gds
203,201,11,5,107.380,48.814,117.141,58.576,window79.gds
203,204,14,5,136.665,48.814,146.427,58.576,window34.gds
203,206,16,5,156.189,48.814,165.950,58.576,window13.gds
203,208,18,5,175.712,48.814,185.474,58.576,window7.gds
203,212,22,5,214.759,48.814,224.521,58.576,window8.gds
203,213,23,5,224.521,48.814,234.283,58.576,window25.gds
203,214,24,5,234.283,48.814,244.045,58.576,window44.gds
203,215,25,5,244.045,48.814,253.807,58.576,window54.gds
203,220,30,5,292.854,48.814,302.615,58.576,window63.gds
203,239,11,6,107.380,58.576,117.141,68.339,window90.gds
203,241,13,6,126.903,58.576,136.665,68.339,window102.gds
203,242,14,6,136.665,58.576,146.427,68.339,window69.gds
203,243,15,6,146.427,58.576,156.189,68.339,window42.gds
203,245,17,6,165.950,58.576,175.712,68.339,window39.gds
203,249,21,6,204.998,58.576,214.759,68.339,window52.gds
203,255,27,6,263.568,58.576,273.330,68.339,window21.gds
203,257,29,6,283.092,58.576,292.854,68.339,window31.gds
203,258,30,6,292.854,58.576,302.615,68.339,window75.gds
203,262,34,6,331.901,58.576,341.663,68.339,window94.gds
203,271,5,7,48.809,68.339,58.571,78.102,window85.gds
203,277,11,7,107.380,68.339,117.141,78.102,window77.gds
203,278,12,7,117.141,68.339,126.903,78.102,window129.gds
203,280,14,7,136.665,68.339,146.427,78.102,window119.gds
203,285,19,7,185.474,68.339,195.236,78.102,window78.gds
203,288,22,7,214.759,68.339,224.521,78.102,window122.gds
203,292,26,7,253.807,68.339,263.568,78.102,window9.gds
203,293,27,7,263.568,68.339,273.330,78.102,window12.gds
203,296,30,7,292.854,68.339,302.615,78.102,window30.gds
203,298,32,7,312.377,68.339,322.139,78.102,window107.gds
203,299,33,7,322.139,68.339,331.901,78.102,window95.gds
203,309,5,8,48.809,78.102,58.571,87.865,window72.gds
203,311,7,8,68.333,78.102,78.094,87.865,window62.gds
203,312,8,8,78.094,78.102,87.856,87.865,window41.gds
203,313,9,8,87.856,78.102,97.618,87.865,window59.gds
203,316,12,8,117.141,78.102,126.903,87.865,window74.gds
203,317,13,8,126.903,78.102,136.665,87.865,window128.gds
203,325,21,8,204.998,78.102,214.759,87.865,window32.gds
203,326,22,8,214.759,78.102,224.521,87.865,window53.gds
203,327,23,8,224.521,78.102,234.283,87.865,window88.gds
203,328,24,8,234.283,78.102,244.045,87.865,window89.gds
203,329,25,8,244.045,78.102,253.807,87.865,window35.gds
203,330,26,8,253.807,78.102,263.568,87.865,window24.gds
203,331,27,8,263.568,78.102,273.330,87.865,window16.gds
203,332,28,8,273.330,78.102,283.092,87.865,window19.gds
203,335,31,8,302.615,78.102,312.377,87.865,window124.gds
203,341,37,8,361.186,78.102,370.948,87.865,window142.gds
203,346,4,9,39.047,87.865,48.809,97.627,window70.gds
203,347,5,9,48.809,87.865,58.571,97.627,window56.gds
203,351,9,9,87.856,87.865,97.618,97.627,window65.gds
203,353,11,9,107.380,87.865,117.141,97.627,window80.gds
203,356,14,9,136.665,87.865,146.427,97.627,window115.gds
203,357,15,9,146.427,87.865,156.189,97.627,window131.gds
203,360,18,9,175.712,87.865,185.474,97.627,window60.gds
203,361,19,9,185.474,87.865,195.236,97.627,window26.gds
203,362,20,9,195.236,87.865,204.998,97.627,window3.gds
203,367,25,9,244.045,87.865,253.807,97.627,window20.gds
203,369,27,9,263.568,87.865,273.330,97.627,window4.gds
203,370,28,9,273.330,87.865,283.092,97.627,window15.gds
203,381,1,10,9.762,97.627,19.524,107.390,window144.gds
203,386,6,10,58.571,97.627,68.333,107.390,window55.gds
203,387,7,10,68.333,97.627,78.094,107.390,window46.gds
203,395,15,10,146.427,97.627,156.189,107.390,window127.gds
203,398,18,10,175.712,97.627,185.474,107.390,window64.gds
203,399,19,10,185.474,97.627,195.236,107.390,window1.gds
203,400,20,10,195.236,97.627,204.998,107.390,window14.gds
203,401,21,10,204.998,97.627,214.759,107.390,window0.gds
203,404,24,10,234.283,97.627,244.045,107.390,window126.gds
203,405,25,10,244.045,97.627,253.807,107.390,window43.gds
203,408,28,10,273.330,97.627,283.092,107.390,window10.gds
203,409,29,10,283.092,97.627,292.854,107.390,window18.gds
203,424,6,11,58.571,107.390,68.333,117.153,window33.gds
203,425,7,11,68.333,107.390,78.094,117.153,window45.gds
203,427,9,11,87.856,107.390,97.618,117.153,window83.gds
203,430,12,11,117.141,107.390,126.903,117.153,window108.gds
203,436,18,11,175.712,107.390,185.474,117.153,window121.gds
203,438,20,11,195.236,107.390,204.998,117.153,window28.gds
203,443,25,11,244.045,107.390,253.807,117.153,window48.gds
203,445,27,11,263.568,107.390,273.330,117.153,window17.gds
203,446,28,11,273.330,107.390,283.092,117.153,window22.gds
203,450,32,11,312.377,107.390,322.139,117.153,window103.gds
203,459,3,12,29.285,117.153,39.047,126.916,window99.gds
203,460,4,12,39.047,117.153,48.809,126.916,window86.gds
203,462,6,12,58.571,117.153,68.333,126.916,window66.gds
203,465,9,12,87.856,117.153,97.618,126.916,window84.gds
203,467,11,12,107.380,117.153,117.141,126.916,window51.gds
203,468,12,12,117.141,117.153,126.903,126.916,window111.gds
203,472,16,12,156.189,117.153,165.950,126.916,window6.gds
203,473,17,12,165.950,117.153,175.712,126.916,window40.gds
203,476,20,12,195.236,117.153,204.998,126.916,window81.gds
203,480,24,12,234.283,117.153,244.045,126.916,window71.gds
203,482,26,12,253.807,117.153,263.568,126.916,window58.gds
203,483,27,12,263.568,117.153,273.330,126.916,window49.gds
203,486,30,12,292.854,117.153,302.615,126.916,window91.gds
203,488,32,12,312.377,117.153,322.139,126.916,window118.gds
203,490,34,12,331.901,117.153,341.663,126.916,window106.gds
203,491,35,12,341.663,117.153,351.424,126.916,window143.gds
203,497,3,13,29.285,126.916,39.047,136.678,window116.gds
203,502,8,13,78.094,126.916,87.856,136.678,window67.gds
203,504,10,13,97.618,126.916,107.380,136.678,window73.gds
203,507,13,13,126.903,126.916,136.665,136.678,window38.gds
203,508,14,13,136.665,126.916,146.427,136.678,window36.gds
203,509,15,13,146.427,126.916,156.189,136.678,window2.gds
203,510,16,13,156.189,126.916,165.950,136.678,window5.gds
203,511,17,13,165.950,126.916,175.712,136.678,window11.gds
203,512,18,13,175.712,126.916,185.474,136.678,window29.gds
203,513,19,13,185.474,126.916,195.236,136.678,window27.gds
203,515,21,13,204.998,126.916,214.759,136.678,window23.gds
203,518,24,13,234.283,126.916,244.045,136.678,window47.gds
203,521,27,13,263.568,126.916,273.330,136.678,window76.gds
203,523,29,13,283.092,126.916,292.854,136.678,window92.gds
203,526,32,13,312.377,126.916,322.139,136.678,window93.gds
203,527,33,13,322.139,126.916,331.901,136.678,window61.gds
203,528,34,13,331.901,126.916,341.663,136.678,window87.gds
203,538,6,14,58.571,136.678,68.333,146.441,window50.gds
203,541,9,14,87.856,136.678,97.618,146.441,window112.gds
203,545,13,14,126.903,136.678,136.665,146.441,window82.gds
203,548,16,14,156.189,136.678,165.950,146.441,window105.gds
203,550,18,14,175.712,136.678,185.474,146.441,window97.gds
203,551,19,14,185.474,136.678,195.236,146.441,window101.gds
203,553,21,14,204.998,136.678,214.759,146.441,window57.gds
203,568,36,14,351.424,136.678,361.186,146.441,window140.gds
203,572,2,15,19.524,146.441,29.285,156.204,window133.gds
203,671,25,17,244.045,165.967,253.807,175.729,window139.gds
