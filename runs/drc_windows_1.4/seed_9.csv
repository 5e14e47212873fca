# DRC windows of seed 9, written by scripts/drc_windows.py record from the run's clips
# die 370.948 x 185.492 um; check pass; markers 0; stock markers 186315
seed,window,column,row,x0,y0,x1,y1,clip
9,27,27,0,263.568,0.000,273.330,9.763,window141.gds
9,107,31,2,302.615,19.525,312.377,29.288,window144.gds
9,146,32,3,312.377,29.288,322.139,39.051,window142.gds
9,149,35,3,341.663,29.288,351.424,39.051,window143.gds
9,155,3,4,29.285,39.051,39.047,48.814,window129.gds
9,157,5,4,48.809,39.051,58.571,48.814,window102.gds
9,159,7,4,68.333,39.051,78.094,48.814,window111.gds
9,165,13,4,126.903,39.051,136.665,48.814,window100.gds
9,168,16,4,156.189,39.051,165.950,48.814,window117.gds
9,169,17,4,165.950,39.051,175.712,48.814,window104.gds
9,173,21,4,204.998,39.051,214.759,48.814,window41.gds
9,179,27,4,263.568,39.051,273.330,48.814,window125.gds
9,186,34,4,331.901,39.051,341.663,48.814,window127.gds
9,188,36,4,351.424,39.051,361.186,48.814,window136.gds
9,193,3,5,29.285,48.814,39.047,58.576,window123.gds
9,194,4,5,39.047,48.814,48.809,58.576,window95.gds
9,196,6,5,58.571,48.814,68.333,58.576,window21.gds
9,197,7,5,68.333,48.814,78.094,58.576,window36.gds
9,199,9,5,87.856,48.814,97.618,58.576,window64.gds
9,203,13,5,126.903,48.814,136.665,58.576,window76.gds
9,205,15,5,146.427,48.814,156.189,58.576,window8.gds
9,207,17,5,165.950,48.814,175.712,58.576,window5.gds
9,210,20,5,195.236,48.814,204.998,58.576,window85.gds
9,211,21,5,204.998,48.814,214.759,58.576,window1.gds
9,212,22,5,214.759,48.814,224.521,58.576,window9.gds
9,213,23,5,224.521,48.814,234.283,58.576,window28.gds
9,218,28,5,273.330,48.814,283.092,58.576,window44.gds
9,222,32,5,312.377,48.814,322.139,58.576,window94.gds
9,235,7,6,68.333,58.576,78.094,68.339,window108.gds
9,236,8,6,78.094,58.576,87.856,68.339,window90.gds
9,241,13,6,126.903,58.576,136.665,68.339,window107.gds
9,243,15,6,146.427,58.576,156.189,68.339,window40.gds
9,245,17,6,165.950,58.576,175.712,68.339,window37.gds
9,246,18,6,175.712,58.576,185.474,68.339,window87.gds
9,249,21,6,204.998,58.576,214.759,68.339,window51.gds
9,255,27,6,263.568,58.576,273.330,68.339,window20.gds
9,257,29,6,283.092,58.576,292.854,68.339,window32.gds
9,258,30,6,292.854,58.576,302.615,68.339,window72.gds
9,269,3,7,29.285,68.339,39.047,78.102,window135.gds
9,271,5,7,48.809,68.339,58.571,78.102,window86.gds
9,272,6,7,58.571,68.339,68.333,78.102,window74.gds
9,276,10,7,97.618,68.339,107.380,78.102,window80.gds
9,277,11,7,107.380,68.339,117.141,78.102,window75.gds
9,282,16,7,156.189,68.339,165.950,78.102,window134.gds
9,287,21,7,204.998,68.339,214.759,78.102,window46.gds
9,292,26,7,253.807,68.339,263.568,78.102,window10.gds
9,296,30,7,292.854,68.339,302.615,78.102,window31.gds
9,297,31,7,302.615,68.339,312.377,78.102,window128.gds
9,300,34,7,331.901,68.339,341.663,78.102,window98.gds
9,308,4,8,39.047,78.102,48.809,87.865,window101.gds
9,309,5,8,48.809,78.102,58.571,87.865,window69.gds
9,310,6,8,58.571,78.102,68.333,87.865,window57.gds
9,312,8,8,78.094,78.102,87.856,87.865,window38.gds
9,316,12,8,117.141,78.102,126.903,87.865,window71.gds
9,322,18,8,175.712,78.102,185.474,87.865,window53.gds
9,325,21,8,204.998,78.102,214.759,87.865,window33.gds
9,326,22,8,214.759,78.102,224.521,87.865,window52.gds
9,330,26,8,253.807,78.102,263.568,87.865,window27.gds
9,333,29,8,283.092,78.102,292.854,87.865,window26.gds
9,334,30,8,292.854,78.102,302.615,87.865,window30.gds
9,346,4,9,39.047,87.865,48.809,97.627,window68.gds
9,347,5,9,48.809,87.865,58.571,97.627,window55.gds
9,348,6,9,58.571,87.865,68.333,97.627,window48.gds
9,353,11,9,107.380,87.865,117.141,97.627,window78.gds
9,354,12,9,117.141,87.865,126.903,97.627,window60.gds
9,361,19,9,185.474,87.865,195.236,97.627,window29.gds
9,362,20,9,195.236,87.865,204.998,97.627,window4.gds
9,363,21,9,204.998,87.865,214.759,97.627,window3.gds
9,364,22,9,214.759,87.865,224.521,97.627,window63.gds
9,365,23,9,224.521,87.865,234.283,97.627,window82.gds
9,366,24,9,234.283,87.865,244.045,97.627,window65.gds
9,367,25,9,244.045,87.865,253.807,97.627,window19.gds
9,369,27,9,263.568,87.865,273.330,97.627,window6.gds
9,370,28,9,273.330,87.865,283.092,97.627,window14.gds
9,372,30,9,292.854,87.865,302.615,97.627,window34.gds
9,373,31,9,302.615,87.865,312.377,97.627,window109.gds
9,375,33,9,322.139,87.865,331.901,97.627,window137.gds
9,376,34,9,331.901,87.865,341.663,97.627,window130.gds
9,383,3,10,29.285,97.627,39.047,107.390,window99.gds
9,384,4,10,39.047,97.627,48.809,107.390,window77.gds
9,385,5,10,48.809,97.627,58.571,107.390,window59.gds
9,386,6,10,58.571,97.627,68.333,107.390,window54.gds
9,387,7,10,68.333,97.627,78.094,107.390,window42.gds
9,390,10,10,97.618,97.627,107.380,107.390,window93.gds
9,391,11,10,107.380,97.627,117.141,107.390,window88.gds
9,398,18,10,175.712,97.627,185.474,107.390,window61.gds
9,400,20,10,195.236,97.627,204.998,107.390,window13.gds
9,401,21,10,204.998,97.627,214.759,107.390,window0.gds
9,407,27,10,263.568,97.627,273.330,107.390,window18.gds
9,408,28,10,273.330,97.627,283.092,107.390,window11.gds
9,409,29,10,283.092,97.627,292.854,107.390,window17.gds
9,410,30,10,292.854,97.627,302.615,107.390,window25.gds
9,421,3,11,29.285,107.390,39.047,117.153,window96.gds
9,426,8,11,78.094,107.390,87.856,117.153,window39.gds
9,427,9,11,87.856,107.390,97.618,117.153,window83.gds
9,428,10,11,97.618,107.390,107.380,117.153,window66.gds
9,431,13,11,126.903,107.390,136.665,117.153,window121.gds
9,436,18,11,175.712,107.390,185.474,117.153,window126.gds
9,439,21,11,204.998,107.390,214.759,117.153,window15.gds
9,441,23,11,224.521,107.390,234.283,117.153,window122.gds
9,442,24,11,234.283,107.390,244.045,117.153,window103.gds
9,444,26,11,253.807,107.390,263.568,117.153,window24.gds
9,445,27,11,263.568,107.390,273.330,117.153,window16.gds
9,446,28,11,273.330,107.390,283.092,117.153,window22.gds
9,447,29,11,283.092,107.390,292.854,117.153,window23.gds
9,448,30,11,292.854,107.390,302.615,117.153,window73.gds
9,449,31,11,302.615,107.390,312.377,117.153,window118.gds
9,463,7,12,68.333,117.153,78.094,126.916,window56.gds
9,465,9,12,87.856,117.153,97.618,126.916,window84.gds
9,467,11,12,107.380,117.153,117.141,126.916,window50.gds
9,469,13,12,126.903,117.153,136.665,126.916,window67.gds
9,472,16,12,156.189,117.153,165.950,126.916,window7.gds
9,476,20,12,195.236,117.153,204.998,126.916,window79.gds
9,478,22,12,214.759,117.153,224.521,126.916,window132.gds
9,484,28,12,273.330,117.153,283.092,126.916,window43.gds
9,485,29,12,283.092,117.153,292.854,126.916,window47.gds
9,486,30,12,292.854,117.153,302.615,126.916,window92.gds
9,488,32,12,312.377,117.153,322.139,126.916,window120.gds
9,489,33,12,322.139,117.153,331.901,126.916,window91.gds
9,494,0,13,0.000,126.916,9.762,136.678,window139.gds
9,496,2,13,19.524,126.916,29.285,136.678,window116.gds
9,497,3,13,29.285,126.916,39.047,136.678,window119.gds
9,500,6,13,58.571,126.916,68.333,136.678,window89.gds
9,502,8,13,78.094,126.916,87.856,136.678,window62.gds
9,504,10,13,97.618,126.916,107.380,136.678,window70.gds
9,506,12,13,117.141,126.916,126.903,136.678,window133.gds
9,508,14,13,136.665,126.916,146.427,136.678,window35.gds
9,509,15,13,146.427,126.916,156.189,136.678,window2.gds
9,514,20,13,195.236,126.916,204.998,136.678,window12.gds
9,516,22,13,214.759,126.916,224.521,136.678,window113.gds
9,518,24,13,234.283,126.916,244.045,136.678,window45.gds
9,524,30,13,292.854,126.916,302.615,136.678,window131.gds
9,526,32,13,312.377,126.916,322.139,136.678,window97.gds
9,527,33,13,322.139,126.916,331.901,136.678,window58.gds
9,538,6,14,58.571,136.678,68.333,146.441,window49.gds
9,540,8,14,78.094,136.678,87.856,146.441,window114.gds
9,541,9,14,87.856,136.678,97.618,146.441,window115.gds
9,545,13,14,126.903,136.678,136.665,146.441,window81.gds
9,547,15,14,146.427,136.678,156.189,146.441,window124.gds
9,548,16,14,156.189,136.678,165.950,146.441,window110.gds
9,550,18,14,175.712,136.678,185.474,146.441,window105.gds
9,551,19,14,185.474,136.678,195.236,146.441,window106.gds
9,552,20,14,195.236,136.678,204.998,146.441,window112.gds
9,575,5,15,48.809,146.441,58.571,156.204,window138.gds
9,682,36,17,351.424,165.967,361.186,175.729,window140.gds
