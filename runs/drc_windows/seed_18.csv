# DRC windows of seed 18, written by scripts/drc_windows.py record from the run's clips
# die 370.948 x 185.492 um; check pass; markers 0; stock markers 198140
seed,window,column,row,x0,y0,x1,y1,clip
18,4,4,0,39.047,0.000,48.809,9.763,window140.gds
18,17,17,0,165.950,0.000,175.712,9.763,window139.gds
18,19,19,0,185.474,0.000,195.236,9.763,window141.gds
18,72,34,1,331.901,9.763,341.663,19.525,window142.gds
18,105,29,2,283.092,19.525,292.854,29.288,window136.gds
18,152,0,4,0.000,39.051,9.762,48.814,window134.gds
18,154,2,4,19.524,39.051,29.285,48.814,window117.gds
18,156,4,4,39.047,39.051,48.809,48.814,window116.gds
18,158,6,4,58.571,39.051,68.333,48.814,window39.gds
18,163,11,4,107.380,39.051,117.141,48.814,window122.gds
18,170,18,4,175.712,39.051,185.474,48.814,window96.gds
18,171,19,4,185.474,39.051,195.236,48.814,window103.gds
18,174,22,4,214.759,39.051,224.521,48.814,window95.gds
18,175,23,4,224.521,39.051,234.283,48.814,window111.gds
18,177,25,4,244.045,39.051,253.807,48.814,window66.gds
18,179,27,4,263.568,39.051,273.330,48.814,window126.gds
18,180,28,4,273.330,39.051,283.092,48.814,window110.gds
18,185,33,4,322.139,39.051,331.901,48.814,window133.gds
18,193,3,5,29.285,48.814,39.047,58.576,window118.gds
18,197,7,5,68.333,48.814,78.094,58.576,window34.gds
18,198,8,5,78.094,48.814,87.856,58.576,window63.gds
18,201,11,5,107.380,48.814,117.141,58.576,window73.gds
18,203,13,5,126.903,48.814,136.665,58.576,window76.gds
18,206,16,5,156.189,48.814,165.950,58.576,window7.gds
18,208,18,5,175.712,48.814,185.474,58.576,window8.gds
18,211,21,5,204.998,48.814,214.759,58.576,window0.gds
18,213,23,5,224.521,48.814,234.283,58.576,window32.gds
18,215,25,5,244.045,48.814,253.807,58.576,window49.gds
18,216,26,5,253.807,48.814,263.568,58.576,window51.gds
18,218,28,5,273.330,48.814,283.092,58.576,window46.gds
18,221,31,5,302.615,48.814,312.377,58.576,window113.gds
18,234,6,6,58.571,58.576,68.333,68.339,window124.gds
18,235,7,6,68.333,58.576,78.094,68.339,window102.gds
18,237,9,6,87.856,58.576,97.618,68.339,window79.gds
18,243,15,6,146.427,58.576,156.189,68.339,window31.gds
18,244,16,6,156.189,58.576,165.950,68.339,window6.gds
18,246,18,6,175.712,58.576,185.474,68.339,window84.gds
18,248,20,6,195.236,58.576,204.998,68.339,window127.gds
18,254,26,6,253.807,58.576,263.568,68.339,window16.gds
18,259,31,6,302.615,58.576,312.377,68.339,window121.gds
18,271,5,7,48.809,68.339,58.571,78.102,window90.gds
18,275,9,7,87.856,68.339,97.618,78.102,window80.gds
18,277,11,7,107.380,68.339,117.141,78.102,window65.gds
18,279,13,7,126.903,68.339,136.665,78.102,window131.gds
18,287,21,7,204.998,68.339,214.759,78.102,window48.gds
18,290,24,7,234.283,68.339,244.045,78.102,window107.gds
18,291,25,7,244.045,68.339,253.807,78.102,window36.gds
18,293,27,7,263.568,68.339,273.330,78.102,window10.gds
18,294,28,7,273.330,68.339,283.092,78.102,window5.gds
18,308,4,8,39.047,78.102,48.809,87.865,window92.gds
18,309,5,8,48.809,78.102,58.571,87.865,window61.gds
18,313,9,8,87.856,78.102,97.618,87.865,window57.gds
18,314,10,8,97.618,78.102,107.380,87.865,window69.gds
18,315,11,8,107.380,78.102,117.141,87.865,window53.gds
18,316,12,8,117.141,78.102,126.903,87.865,window62.gds
18,321,17,8,165.950,78.102,175.712,87.865,window108.gds
18,323,19,8,185.474,78.102,195.236,87.865,window83.gds
18,324,20,8,195.236,78.102,204.998,87.865,window38.gds
18,325,21,8,204.998,78.102,214.759,87.865,window29.gds
18,326,22,8,214.759,78.102,224.521,87.865,window55.gds
18,331,27,8,263.568,78.102,273.330,87.865,window14.gds
18,347,5,9,48.809,87.865,58.571,97.627,window54.gds
18,350,8,9,78.094,87.865,87.856,97.627,window50.gds
18,353,11,9,107.380,87.865,117.141,97.627,window81.gds
18,356,14,9,136.665,87.865,146.427,97.627,window104.gds
18,360,18,9,175.712,87.865,185.474,97.627,window68.gds
18,361,19,9,185.474,87.865,195.236,97.627,window24.gds
18,362,20,9,195.236,87.865,204.998,97.627,window3.gds
18,365,23,9,224.521,87.865,234.283,97.627,window75.gds
18,366,24,9,234.283,87.865,244.045,97.627,window59.gds
18,368,26,9,253.807,87.865,263.568,97.627,window13.gds
18,369,27,9,263.568,87.865,273.330,97.627,window2.gds
18,370,28,9,273.330,87.865,283.092,97.627,window12.gds
18,372,30,9,292.854,87.865,302.615,97.627,window25.gds
18,373,31,9,302.615,87.865,312.377,97.627,window98.gds
18,377,35,9,341.663,87.865,351.424,97.627,window144.gds
18,383,3,10,29.285,97.627,39.047,107.390,window87.gds
18,387,7,10,68.333,97.627,78.094,107.390,window47.gds
18,389,9,10,87.856,97.627,97.618,107.390,window82.gds
18,392,12,10,117.141,97.627,126.903,107.390,window72.gds
18,393,13,10,126.903,97.627,136.665,107.390,window77.gds
18,394,14,10,136.665,97.627,146.427,107.390,window70.gds
18,399,19,10,185.474,97.627,195.236,107.390,window1.gds
18,403,23,10,224.521,97.627,234.283,107.390,window91.gds
18,405,25,10,244.045,97.627,253.807,107.390,window45.gds
18,406,26,10,253.807,97.627,263.568,107.390,window27.gds
18,407,27,10,263.568,97.627,273.330,107.390,window17.gds
18,408,28,10,273.330,97.627,283.092,107.390,window11.gds
18,409,29,10,283.092,97.627,292.854,107.390,window15.gds
18,411,31,10,302.615,97.627,312.377,107.390,window106.gds
18,413,33,10,322.139,97.627,331.901,107.390,window138.gds
18,414,34,10,331.901,97.627,341.663,107.390,window130.gds
18,421,3,11,29.285,107.390,39.047,117.153,window93.gds
18,424,6,11,58.571,107.390,68.333,117.153,window30.gds
18,426,8,11,78.094,107.390,87.856,117.153,window44.gds
18,427,9,11,87.856,107.390,97.618,117.153,window78.gds
18,428,10,11,97.618,107.390,107.380,117.153,window64.gds
18,431,13,11,126.903,107.390,136.665,117.153,window119.gds
18,435,17,11,165.950,107.390,175.712,117.153,window135.gds
18,439,21,11,204.998,107.390,214.759,117.153,window19.gds
18,440,22,11,214.759,107.390,224.521,117.153,window123.gds
18,442,24,11,234.283,107.390,244.045,117.153,window97.gds
18,444,26,11,253.807,107.390,263.568,117.153,window26.gds
18,445,27,11,263.568,107.390,273.330,117.153,window18.gds
18,446,28,11,273.330,107.390,283.092,117.153,window20.gds
18,447,29,11,283.092,107.390,292.854,117.153,window28.gds
18,448,30,11,292.854,107.390,302.615,117.153,window74.gds
18,450,32,11,312.377,107.390,322.139,117.153,window100.gds
18,461,5,12,48.809,117.153,58.571,126.916,window60.gds
18,464,8,12,78.094,117.153,87.856,126.916,window43.gds
18,467,11,12,107.380,117.153,117.141,126.916,window42.gds
18,479,23,12,224.521,117.153,234.283,126.916,window88.gds
18,480,24,12,234.283,117.153,244.045,126.916,window71.gds
18,482,26,12,253.807,117.153,263.568,126.916,window58.gds
18,485,29,12,283.092,117.153,292.854,126.916,window41.gds
18,486,30,12,292.854,117.153,302.615,126.916,window89.gds
18,488,32,12,312.377,117.153,322.139,126.916,window112.gds
18,495,1,13,9.762,126.916,19.524,136.678,window129.gds
18,497,3,13,29.285,126.916,39.047,136.678,window114.gds
18,498,4,13,39.047,126.916,48.809,136.678,window67.gds
18,499,5,13,48.809,126.916,58.571,136.678,window86.gds
18,503,9,13,87.856,126.916,97.618,136.678,window56.gds
18,506,12,13,117.141,126.916,126.903,136.678,window132.gds
18,507,13,13,126.903,126.916,136.665,136.678,window33.gds
18,508,14,13,136.665,126.916,146.427,136.678,window23.gds
18,509,15,13,146.427,126.916,156.189,136.678,window9.gds
18,510,16,13,156.189,126.916,165.950,136.678,window4.gds
18,511,17,13,165.950,126.916,175.712,136.678,window22.gds
18,513,19,13,185.474,126.916,195.236,136.678,window37.gds
18,514,20,13,195.236,126.916,204.998,136.678,window21.gds
18,515,21,13,204.998,126.916,214.759,136.678,window35.gds
18,526,32,13,312.377,126.916,322.139,136.678,window94.gds
18,527,33,13,322.139,126.916,331.901,136.678,window52.gds
18,537,5,14,48.809,136.678,58.571,146.441,window85.gds
18,538,6,14,58.571,136.678,68.333,146.441,window40.gds
18,539,7,14,68.333,136.678,78.094,146.441,window125.gds
18,541,9,14,87.856,136.678,97.618,146.441,window109.gds
18,547,15,14,146.427,136.678,156.189,146.441,window120.gds
18,548,16,14,156.189,136.678,165.950,146.441,window99.gds
18,551,19,14,185.474,136.678,195.236,146.441,window101.gds
18,555,23,14,224.521,136.678,234.283,146.441,window105.gds
18,556,24,14,234.283,136.678,244.045,146.441,window115.gds
18,565,33,14,322.139,136.678,331.901,146.441,window128.gds
18,581,11,15,107.380,146.441,117.141,156.204,window137.gds
18,644,36,16,351.424,156.204,361.186,165.967,window143.gds
