# DRC windows of seed 193, written by scripts/drc_windows.py record from the run's clips
# die 370.948 x 185.492 um; check pass; markers 0; stock markers 187167
seed,window,column,row,x0,y0,x1,y1,clip
193,8,8,0,78.094,0.000,87.856,9.763,window135.gds
193,22,22,0,214.759,0.000,224.521,9.763,window137.gds
193,56,18,1,175.712,9.763,185.474,19.525,window134.gds
193,59,21,1,204.998,9.763,214.759,19.525,window141.gds
193,72,34,1,331.901,9.763,341.663,19.525,window143.gds
193,82,6,2,58.571,19.525,68.333,29.288,window133.gds
193,97,21,2,204.998,19.525,214.759,29.288,window136.gds
193,158,6,4,58.571,39.051,68.333,48.814,window50.gds
193,160,8,4,78.094,39.051,87.856,48.814,window111.gds
193,166,14,4,136.665,39.051,146.427,48.814,window101.gds
193,170,18,4,175.712,39.051,185.474,48.814,window99.gds
193,175,23,4,224.521,39.051,234.283,48.814,window112.gds
193,182,30,4,292.854,39.051,302.615,48.814,window116.gds
193,191,1,5,9.762,48.814,19.524,58.576,window131.gds
193,192,2,5,19.524,48.814,29.285,58.576,window118.gds
193,196,6,5,58.571,48.814,68.333,58.576,window20.gds
193,197,7,5,68.333,48.814,78.094,58.576,window33.gds
193,198,8,5,78.094,48.814,87.856,58.576,window54.gds
193,199,9,5,87.856,48.814,97.618,58.576,window67.gds
193,203,13,5,126.903,48.814,136.665,58.576,window80.gds
193,205,15,5,146.427,48.814,156.189,58.576,window7.gds
193,206,16,5,156.189,48.814,165.950,58.576,window12.gds
193,207,17,5,165.950,48.814,175.712,58.576,window4.gds
193,211,21,5,204.998,48.814,214.759,58.576,window0.gds
193,212,22,5,214.759,48.814,224.521,58.576,window8.gds
193,213,23,5,224.521,48.814,234.283,58.576,window26.gds
193,215,25,5,244.045,48.814,253.807,58.576,window53.gds
193,217,27,5,263.568,48.814,273.330,58.576,window39.gds
193,218,28,5,273.330,48.814,283.092,58.576,window41.gds
193,220,30,5,292.854,48.814,302.615,58.576,window62.gds
193,237,9,6,87.856,58.576,97.618,68.339,window59.gds
193,238,10,6,97.618,58.576,107.380,68.339,window87.gds
193,241,13,6,126.903,58.576,136.665,68.339,window104.gds
193,242,14,6,136.665,58.576,146.427,68.339,window69.gds
193,243,15,6,146.427,58.576,156.189,68.339,window38.gds
193,244,16,6,156.189,58.576,165.950,68.339,window2.gds
193,245,17,6,165.950,58.576,175.712,68.339,window36.gds
193,246,18,6,175.712,58.576,185.474,68.339,window89.gds
193,248,20,6,195.236,58.576,204.998,68.339,window126.gds
193,252,24,6,234.283,58.576,244.045,68.339,window76.gds
193,253,25,6,244.045,58.576,253.807,68.339,window55.gds
193,258,30,6,292.854,58.576,302.615,68.339,window73.gds
193,262,34,6,331.901,58.576,341.663,68.339,window98.gds
193,273,7,7,68.333,68.339,78.094,78.102,window77.gds
193,280,14,7,136.665,68.339,146.427,78.102,window122.gds
193,285,19,7,185.474,68.339,195.236,78.102,window78.gds
193,286,20,7,195.236,68.339,204.998,78.102,window57.gds
193,288,22,7,214.759,68.339,224.521,78.102,window124.gds
193,290,24,7,234.283,68.339,244.045,78.102,window106.gds
193,292,26,7,253.807,68.339,263.568,78.102,window9.gds
193,293,27,7,263.568,68.339,273.330,78.102,window11.gds
193,294,28,7,273.330,68.339,283.092,78.102,window5.gds
193,298,32,7,312.377,68.339,322.139,78.102,window108.gds
193,316,12,8,117.141,78.102,126.903,87.865,window70.gds
193,321,17,8,165.950,78.102,175.712,87.865,window113.gds
193,322,18,8,175.712,78.102,185.474,87.865,window52.gds
193,325,21,8,204.998,78.102,214.759,87.865,window30.gds
193,328,24,8,234.283,78.102,244.045,87.865,window88.gds
193,331,27,8,263.568,78.102,273.330,87.865,window15.gds
193,332,28,8,273.330,78.102,283.092,87.865,window19.gds
193,333,29,8,283.092,78.102,292.854,87.865,window24.gds
193,348,6,9,58.571,87.865,68.333,97.627,window46.gds
193,349,7,9,68.333,87.865,78.094,97.627,window58.gds
193,350,8,9,78.094,87.865,87.856,97.627,window45.gds
193,353,11,9,107.380,87.865,117.141,97.627,window83.gds
193,354,12,9,117.141,87.865,126.903,97.627,window63.gds
193,356,14,9,136.665,87.865,146.427,97.627,window117.gds
193,362,20,9,195.236,87.865,204.998,97.627,window3.gds
193,364,22,9,214.759,87.865,224.521,97.627,window66.gds
193,366,24,9,234.283,87.865,244.045,97.627,window68.gds
193,372,30,9,292.854,87.865,302.615,97.627,window31.gds
193,373,31,9,302.615,87.865,312.377,97.627,window105.gds
193,384,4,10,39.047,97.627,48.809,107.390,window82.gds
193,387,7,10,68.333,97.627,78.094,107.390,window40.gds
193,390,10,10,97.618,97.627,107.380,107.390,window96.gds
193,392,12,10,117.141,97.627,126.903,107.390,window72.gds
193,393,13,10,126.903,97.627,136.665,107.390,window71.gds
193,394,14,10,136.665,97.627,146.427,107.390,window79.gds
193,395,15,10,146.427,97.627,156.189,107.390,window129.gds
193,399,19,10,185.474,97.627,195.236,107.390,window1.gds
193,400,20,10,195.236,97.627,204.998,107.390,window14.gds
193,406,26,10,253.807,97.627,263.568,107.390,window28.gds
193,407,27,10,263.568,97.627,273.330,107.390,window18.gds
193,409,29,10,283.092,97.627,292.854,107.390,window17.gds
193,410,30,10,292.854,97.627,302.615,107.390,window23.gds
193,411,31,10,302.615,97.627,312.377,107.390,window110.gds
193,414,34,10,331.901,97.627,341.663,107.390,window128.gds
193,417,37,10,361.186,97.627,370.948,107.390,window142.gds
193,421,3,11,29.285,107.390,39.047,117.153,window97.gds
193,422,4,11,39.047,107.390,48.809,117.153,window81.gds
193,423,5,11,48.809,107.390,58.571,117.153,window48.gds
193,424,6,11,58.571,107.390,68.333,117.153,window32.gds
193,427,9,11,87.856,107.390,97.618,117.153,window85.gds
193,438,20,11,195.236,107.390,204.998,117.153,window29.gds
193,439,21,11,204.998,107.390,214.759,117.153,window16.gds
193,443,25,11,244.045,107.390,253.807,117.153,window42.gds
193,447,29,11,283.092,107.390,292.854,117.153,window22.gds
193,448,30,11,292.854,107.390,302.615,117.153,window75.gds
193,451,33,11,322.139,107.390,331.901,117.153,window100.gds
193,459,3,12,29.285,117.153,39.047,126.916,window102.gds
193,462,6,12,58.571,117.153,68.333,126.916,window64.gds
193,463,7,12,68.333,117.153,78.094,126.916,window56.gds
193,464,8,12,78.094,117.153,87.856,126.916,window43.gds
193,465,9,12,87.856,117.153,97.618,126.916,window86.gds
193,466,10,12,97.618,117.153,107.380,126.916,window93.gds
193,467,11,12,107.380,117.153,117.141,126.916,window49.gds
193,471,15,12,146.427,117.153,156.189,126.916,window25.gds
193,473,17,12,165.950,117.153,175.712,126.916,window37.gds
193,475,19,12,185.474,117.153,195.236,126.916,window121.gds
193,479,23,12,224.521,117.153,234.283,126.916,window91.gds
193,482,26,12,253.807,117.153,263.568,126.916,window60.gds
193,485,29,12,283.092,117.153,292.854,126.916,window44.gds
193,486,30,12,292.854,117.153,302.615,126.916,window94.gds
193,488,32,12,312.377,117.153,322.139,126.916,window119.gds
193,489,33,12,322.139,117.153,331.901,126.916,window92.gds
193,490,34,12,331.901,117.153,341.663,126.916,window107.gds
193,499,5,13,48.809,126.916,58.571,136.678,window74.gds
193,503,9,13,87.856,126.916,97.618,136.678,window51.gds
193,507,13,13,126.903,126.916,136.665,136.678,window34.gds
193,510,16,13,156.189,126.916,165.950,136.678,window6.gds
193,511,17,13,165.950,126.916,175.712,136.678,window10.gds
193,513,19,13,185.474,126.916,195.236,136.678,window27.gds
193,514,20,13,195.236,126.916,204.998,136.678,window13.gds
193,515,21,13,204.998,126.916,214.759,136.678,window21.gds
193,519,25,13,244.045,126.916,253.807,136.678,window35.gds
193,522,28,13,273.330,126.916,283.092,136.678,window65.gds
193,523,29,13,283.092,126.916,292.854,136.678,window95.gds
193,524,30,13,292.854,126.916,302.615,136.678,window125.gds
193,527,33,13,322.139,126.916,331.901,136.678,window61.gds
193,535,3,14,29.285,136.678,39.047,146.441,window123.gds
193,537,5,14,48.809,136.678,58.571,146.441,window90.gds
193,538,6,14,58.571,136.678,68.333,146.441,window47.gds
193,539,7,14,68.333,136.678,78.094,146.441,window127.gds
193,540,8,14,78.094,136.678,87.856,146.441,window109.gds
193,541,9,14,87.856,136.678,97.618,146.441,window114.gds
193,542,10,14,97.618,136.678,107.380,146.441,window115.gds
193,545,13,14,126.903,136.678,136.665,146.441,window84.gds
193,551,19,14,185.474,136.678,195.236,146.441,window103.gds
193,560,28,14,273.330,136.678,283.092,146.441,window120.gds
193,564,32,14,312.377,136.678,322.139,146.441,window130.gds
193,568,36,14,351.424,136.678,361.186,146.441,window139.gds
193,584,14,15,136.665,146.441,146.427,156.204,window132.gds
193,592,22,15,214.759,146.441,224.521,156.204,window140.gds
193,618,10,16,97.618,156.204,107.380,165.967,window138.gds
193,643,35,16,341.663,156.204,351.424,165.967,window144.gds
