# DRC windows of seed 8, written by scripts/drc_windows.py record from the run's clips
# die 370.948 x 185.492 um; check pass; markers 0; stock markers 187025
seed,window,column,row,x0,y0,x1,y1,clip
8,1,1,0,9.762,0.000,19.524,9.763,window135.gds
8,16,16,0,156.189,0.000,165.950,9.763,window138.gds
8,122,8,3,78.094,29.288,87.856,39.051,window144.gds
8,125,11,3,107.380,29.288,117.141,39.051,window141.gds
8,166,14,4,136.665,39.051,146.427,48.814,window100.gds
8,168,16,4,156.189,39.051,165.950,48.814,window113.gds
8,174,22,4,214.759,39.051,224.521,48.814,window99.gds
8,176,24,4,234.283,39.051,244.045,48.814,window114.gds
8,181,29,4,283.092,39.051,292.854,48.814,window97.gds
8,182,30,4,292.854,39.051,302.615,48.814,window112.gds
8,184,32,4,312.377,39.051,322.139,48.814,window128.gds
8,195,5,5,48.809,48.814,58.571,58.576,window101.gds
8,196,6,5,58.571,48.814,68.333,58.576,window20.gds
8,198,8,5,78.094,48.814,87.856,58.576,window54.gds
8,199,9,5,87.856,48.814,97.618,58.576,window68.gds
8,200,10,5,97.618,48.814,107.380,58.576,window52.gds
8,201,11,5,107.380,48.814,117.141,58.576,window82.gds
8,203,13,5,126.903,48.814,136.665,58.576,window81.gds
8,204,14,5,136.665,48.814,146.427,58.576,window35.gds
8,206,16,5,156.189,48.814,165.950,58.576,window11.gds
8,211,21,5,204.998,48.814,214.759,58.576,window1.gds
8,212,22,5,214.759,48.814,224.521,58.576,window7.gds
8,213,23,5,224.521,48.814,234.283,58.576,window27.gds
8,215,25,5,244.045,48.814,253.807,58.576,window53.gds
8,217,27,5,263.568,48.814,273.330,58.576,window39.gds
8,218,28,5,273.330,48.814,283.092,58.576,window43.gds
8,219,29,5,283.092,48.814,292.854,58.576,window34.gds
8,224,34,5,331.901,48.814,341.663,58.576,window87.gds
8,228,0,6,0.000,58.576,9.762,68.339,window130.gds
8,238,10,6,97.618,58.576,107.380,68.339,window86.gds
8,246,18,6,175.712,58.576,185.474,68.339,window89.gds
8,248,20,6,195.236,58.576,204.998,68.339,window125.gds
8,250,22,6,214.759,58.576,224.521,68.339,window72.gds
8,252,24,6,234.283,58.576,244.045,68.339,window78.gds
8,254,26,6,253.807,58.576,263.568,68.339,window22.gds
8,255,27,6,263.568,58.576,273.330,68.339,window19.gds
8,257,29,6,283.092,58.576,292.854,68.339,window32.gds
8,258,30,6,292.854,58.576,302.615,68.339,window74.gds
8,259,31,6,302.615,58.576,312.377,68.339,window122.gds
8,260,32,6,312.377,58.576,322.139,68.339,window105.gds
8,261,33,6,322.139,58.576,331.901,68.339,window110.gds
8,263,35,6,341.663,58.576,351.424,68.339,window142.gds
8,277,11,7,107.380,68.339,117.141,78.102,window79.gds
8,283,17,7,165.950,68.339,175.712,78.102,window131.gds
8,285,19,7,185.474,68.339,195.236,78.102,window80.gds
8,286,20,7,195.236,68.339,204.998,78.102,window59.gds
8,287,21,7,204.998,68.339,214.759,78.102,window45.gds
8,292,26,7,253.807,68.339,263.568,78.102,window8.gds
8,293,27,7,263.568,68.339,273.330,78.102,window10.gds
8,294,28,7,273.330,68.339,283.092,78.102,window3.gds
8,295,29,7,283.092,68.339,292.854,78.102,window6.gds
8,300,34,7,331.901,68.339,341.663,78.102,window95.gds
8,308,4,8,39.047,78.102,48.809,87.865,window98.gds
8,310,6,8,58.571,78.102,68.333,87.865,window58.gds
8,311,7,8,68.333,78.102,78.094,87.865,window62.gds
8,312,8,8,78.094,78.102,87.856,87.865,window37.gds
8,313,9,8,87.856,78.102,97.618,87.865,window60.gds
8,314,10,8,97.618,78.102,107.380,87.865,window73.gds
8,315,11,8,107.380,78.102,117.141,87.865,window56.gds
8,324,20,8,195.236,78.102,204.998,87.865,window31.gds
8,326,22,8,214.759,78.102,224.521,87.865,window51.gds
8,328,24,8,234.283,78.102,244.045,87.865,window88.gds
8,330,26,8,253.807,78.102,263.568,87.865,window25.gds
8,332,28,8,273.330,78.102,283.092,87.865,window17.gds
8,333,29,8,283.092,78.102,292.854,87.865,window24.gds
8,334,30,8,292.854,78.102,302.615,87.865,window29.gds
8,338,34,8,331.901,78.102,341.663,87.865,window132.gds
8,346,4,9,39.047,87.865,48.809,97.627,window69.gds
8,348,6,9,58.571,87.865,68.333,97.627,window47.gds
8,353,11,9,107.380,87.865,117.141,97.627,window84.gds
8,359,17,9,165.950,87.865,175.712,97.627,window102.gds
8,360,18,9,175.712,87.865,185.474,97.627,window61.gds
8,364,22,9,214.759,87.865,224.521,97.627,window67.gds
8,365,23,9,224.521,87.865,234.283,97.627,window85.gds
8,368,26,9,253.807,87.865,263.568,97.627,window14.gds
8,371,29,9,283.092,87.865,292.854,97.627,window18.gds
8,372,30,9,292.854,87.865,302.615,97.627,window33.gds
8,373,31,9,302.615,87.865,312.377,97.627,window104.gds
8,383,3,10,29.285,97.627,39.047,107.390,window96.gds
8,384,4,10,39.047,97.627,48.809,107.390,window83.gds
8,387,7,10,68.333,97.627,78.094,107.390,window41.gds
8,388,8,10,78.094,97.627,87.856,107.390,window66.gds
8,390,10,10,97.618,97.627,107.380,107.390,window92.gds
8,398,18,10,175.712,97.627,185.474,107.390,window63.gds
8,399,19,10,185.474,97.627,195.236,107.390,window2.gds
8,400,20,10,195.236,97.627,204.998,107.390,window12.gds
8,401,21,10,204.998,97.627,214.759,107.390,window0.gds
8,402,22,10,214.759,97.627,224.521,107.390,window109.gds
8,403,23,10,224.521,97.627,234.283,107.390,window91.gds
8,405,25,10,244.045,97.627,253.807,107.390,window40.gds
8,409,29,10,283.092,97.627,292.854,107.390,window16.gds
8,411,31,10,302.615,97.627,312.377,107.390,window108.gds
8,416,36,10,351.424,97.627,361.186,107.390,window140.gds
8,421,3,11,29.285,107.390,39.047,117.153,window93.gds
8,423,5,11,48.809,107.390,58.571,117.153,window49.gds
8,426,8,11,78.094,107.390,87.856,117.153,window38.gds
8,431,13,11,126.903,107.390,136.665,117.153,window117.gds
8,432,14,11,136.665,107.390,146.427,117.153,window120.gds
8,438,20,11,195.236,107.390,204.998,117.153,window30.gds
8,439,21,11,204.998,107.390,214.759,117.153,window13.gds
8,441,23,11,224.521,107.390,234.283,117.153,window118.gds
8,443,25,11,244.045,107.390,253.807,117.153,window44.gds
8,444,26,11,253.807,107.390,263.568,117.153,window23.gds
8,445,27,11,263.568,107.390,273.330,117.153,window15.gds
8,447,29,11,283.092,107.390,292.854,117.153,window21.gds
8,457,1,12,9.762,117.153,19.524,126.916,window143.gds
8,461,5,12,48.809,117.153,58.571,126.916,window64.gds
8,463,7,12,68.333,117.153,78.094,126.916,window57.gds
8,471,15,12,146.427,117.153,156.189,126.916,window26.gds
8,472,16,12,156.189,117.153,165.950,126.916,window5.gds
8,473,17,12,165.950,117.153,175.712,126.916,window36.gds
8,475,19,12,185.474,117.153,195.236,126.916,window119.gds
8,480,24,12,234.283,117.153,244.045,126.916,window70.gds
8,483,27,12,263.568,117.153,273.330,126.916,window46.gds
8,484,28,12,273.330,117.153,283.092,126.916,window42.gds
8,488,32,12,312.377,117.153,322.139,126.916,window115.gds
8,498,4,13,39.047,126.916,48.809,136.678,window65.gds
8,499,5,13,48.809,126.916,58.571,136.678,window75.gds
8,503,9,13,87.856,126.916,97.618,136.678,window50.gds
8,504,10,13,97.618,126.916,107.380,136.678,window71.gds
8,505,11,13,107.380,126.916,117.141,136.678,window126.gds
8,510,16,13,156.189,126.916,165.950,136.678,window4.gds
8,511,17,13,165.950,126.916,175.712,136.678,window9.gds
8,513,19,13,185.474,126.916,195.236,136.678,window28.gds
8,516,22,13,214.759,126.916,224.521,136.678,window106.gds
8,521,27,13,263.568,126.916,273.330,136.678,window77.gds
8,524,30,13,292.854,126.916,302.615,136.678,window124.gds
8,526,32,13,312.377,126.916,322.139,136.678,window94.gds
8,531,37,13,361.186,126.916,370.948,136.678,window137.gds
8,535,3,14,29.285,136.678,39.047,146.441,window121.gds
8,537,5,14,48.809,136.678,58.571,146.441,window90.gds
8,538,6,14,58.571,136.678,68.333,146.441,window48.gds
8,539,7,14,68.333,136.678,78.094,146.441,window127.gds
8,541,9,14,87.856,136.678,97.618,146.441,window111.gds
8,543,11,14,107.380,136.678,117.141,146.441,window133.gds
8,544,12,14,117.141,136.678,126.903,146.441,window129.gds
8,551,19,14,185.474,136.678,195.236,146.441,window103.gds
8,553,21,14,204.998,136.678,214.759,146.441,window55.gds
8,556,24,14,234.283,136.678,244.045,146.441,window116.gds
8,557,25,14,244.045,136.678,253.807,146.441,window76.gds
8,561,29,14,283.092,136.678,292.854,146.441,window107.gds
8,562,30,14,292.854,136.678,302.615,146.441,window134.gds
8,566,34,14,331.901,136.678,341.663,146.441,window123.gds
8,587,17,15,165.950,146.441,175.712,156.204,window136.gds
8,672,26,17,253.807,165.967,263.568,175.729,window139.gds
