# DRC windows of seed 29, written by scripts/drc_windows.py record from the run's clips
# die 370.948 x 185.492 um; check pass; markers 0; stock markers 197249
seed,window,column,row,x0,y0,x1,y1,clip
29,38,0,1,0.000,9.763,9.762,19.525,window141.gds
29,77,1,2,9.762,19.525,19.524,29.288,window142.gds
29,135,21,3,204.998,29.288,214.759,39.051,window134.gds
29,148,34,3,331.901,29.288,341.663,39.051,window139.gds
29,162,10,4,97.618,39.051,107.380,48.814,window100.gds
29,163,11,4,107.380,39.051,117.141,48.814,window125.gds
29,169,17,4,165.950,39.051,175.712,48.814,window101.gds
29,195,5,5,48.809,48.814,58.571,58.576,window91.gds
29,197,7,5,68.333,48.814,78.094,58.576,window31.gds
29,201,11,5,107.380,48.814,117.141,58.576,window74.gds
29,206,16,5,156.189,48.814,165.950,58.576,window8.gds
29,211,21,5,204.998,48.814,214.759,58.576,window1.gds
29,212,22,5,214.759,48.814,224.521,58.576,window11.gds
29,213,23,5,224.521,48.814,234.283,58.576,window29.gds
29,215,25,5,244.045,48.814,253.807,58.576,window45.gds
29,216,26,5,253.807,48.814,263.568,58.576,window53.gds
29,219,29,5,283.092,48.814,292.854,58.576,window35.gds
29,222,32,5,312.377,48.814,322.139,58.576,window95.gds
29,224,34,5,331.901,48.814,341.663,58.576,window88.gds
29,225,35,5,341.663,48.814,351.424,58.576,window137.gds
29,232,4,6,39.047,58.576,48.809,68.339,window129.gds
29,235,7,6,68.333,58.576,78.094,68.339,window106.gds
29,237,9,6,87.856,58.576,97.618,68.339,window81.gds
29,244,16,6,156.189,58.576,165.950,68.339,window7.gds
29,245,17,6,165.950,58.576,175.712,68.339,window41.gds
29,246,18,6,175.712,58.576,185.474,68.339,window86.gds
29,249,21,6,204.998,58.576,214.759,68.339,window48.gds
29,252,24,6,234.283,58.576,244.045,68.339,window76.gds
29,253,25,6,244.045,58.576,253.807,68.339,window58.gds
29,254,26,6,253.807,58.576,263.568,68.339,window17.gds
29,255,27,6,263.568,58.576,273.330,68.339,window20.gds
29,258,30,6,292.854,58.576,302.615,68.339,window72.gds
29,260,32,6,312.377,58.576,322.139,68.339,window111.gds
29,273,7,7,68.333,68.339,78.094,78.102,window78.gds
29,276,10,7,97.618,68.339,107.380,78.102,window83.gds
29,277,11,7,107.380,68.339,117.141,78.102,window67.gds
29,278,12,7,117.141,68.339,126.903,78.102,window128.gds
29,283,17,7,165.950,68.339,175.712,78.102,window132.gds
29,287,21,7,204.998,68.339,214.759,78.102,window44.gds
29,291,25,7,244.045,68.339,253.807,78.102,window33.gds
29,292,26,7,253.807,68.339,263.568,78.102,window10.gds
29,293,27,7,263.568,68.339,273.330,78.102,window9.gds
29,294,28,7,273.330,68.339,283.092,78.102,window6.gds
29,296,30,7,292.854,68.339,302.615,78.102,window28.gds
29,299,33,7,322.139,68.339,331.901,78.102,window97.gds
29,300,34,7,331.901,68.339,341.663,78.102,window92.gds
29,308,4,8,39.047,78.102,48.809,87.865,window93.gds
29,311,7,8,68.333,78.102,78.094,87.865,window50.gds
29,314,10,8,97.618,78.102,107.380,87.865,window69.gds
29,315,11,8,107.380,78.102,117.141,87.865,window55.gds
29,316,12,8,117.141,78.102,126.903,87.865,window64.gds
29,324,20,8,195.236,78.102,204.998,87.865,window34.gds
29,327,23,8,224.521,78.102,234.283,87.865,window82.gds
29,330,26,8,253.807,78.102,263.568,87.865,window27.gds
29,331,27,8,263.568,78.102,273.330,87.865,window15.gds
29,332,28,8,273.330,78.102,283.092,87.865,window14.gds
29,335,31,8,302.615,78.102,312.377,87.865,window123.gds
29,338,34,8,331.901,78.102,341.663,87.865,window131.gds
29,346,4,9,39.047,87.865,48.809,97.627,window63.gds
29,350,8,9,78.094,87.865,87.856,97.627,window52.gds
29,351,9,9,87.856,87.865,97.618,97.627,window56.gds
29,352,10,9,97.618,87.865,107.380,97.627,window96.gds
29,354,12,9,117.141,87.865,126.903,97.627,window60.gds
29,355,13,9,126.903,87.865,136.665,97.627,window84.gds
29,356,14,9,136.665,87.865,146.427,97.627,window107.gds
29,361,19,9,185.474,87.865,195.236,97.627,window22.gds
29,362,20,9,195.236,87.865,204.998,97.627,window4.gds
29,364,22,9,214.759,87.865,224.521,97.627,window66.gds
29,368,26,9,253.807,87.865,263.568,97.627,window13.gds
29,369,27,9,263.568,87.865,273.330,97.627,window3.gds
29,370,28,9,273.330,87.865,283.092,97.627,window12.gds
29,371,29,9,283.092,87.865,292.854,97.627,window18.gds
29,372,30,9,292.854,87.865,302.615,97.627,window23.gds
29,383,3,10,29.285,97.627,39.047,107.390,window89.gds
29,387,7,10,68.333,97.627,78.094,107.390,window42.gds
29,388,8,10,78.094,97.627,87.856,107.390,window65.gds
29,392,12,10,117.141,97.627,126.903,107.390,window73.gds
29,399,19,10,185.474,97.627,195.236,107.390,window2.gds
29,401,21,10,204.998,97.627,214.759,107.390,window0.gds
29,402,22,10,214.759,97.627,224.521,107.390,window108.gds
29,406,26,10,253.807,97.627,263.568,107.390,window24.gds
29,409,29,10,283.092,97.627,292.854,107.390,window16.gds
29,410,30,10,292.854,97.627,302.615,107.390,window25.gds
29,413,33,10,322.139,97.627,331.901,107.390,window138.gds
29,414,34,10,331.901,97.627,341.663,107.390,window127.gds
29,421,3,11,29.285,107.390,39.047,117.153,window94.gds
29,423,5,11,48.809,107.390,58.571,117.153,window47.gds
29,425,7,11,68.333,107.390,78.094,117.153,window43.gds
29,426,8,11,78.094,107.390,87.856,117.153,window40.gds
29,427,9,11,87.856,107.390,97.618,117.153,window75.gds
29,429,11,11,107.380,107.390,117.141,117.153,window49.gds
29,430,12,11,117.141,107.390,126.903,117.153,window103.gds
29,434,16,11,156.189,107.390,165.950,117.153,window136.gds
29,436,18,11,175.712,107.390,185.474,117.153,window121.gds
29,441,23,11,224.521,107.390,234.283,117.153,window117.gds
29,443,25,11,244.045,107.390,253.807,117.153,window39.gds
29,445,27,11,263.568,107.390,273.330,117.153,window19.gds
29,454,36,11,351.424,107.390,361.186,117.153,window143.gds
29,459,3,12,29.285,117.153,39.047,126.916,window98.gds
29,461,5,12,48.809,117.153,58.571,126.916,window61.gds
29,463,7,12,68.333,117.153,78.094,126.916,window57.gds
29,464,8,12,78.094,117.153,87.856,126.916,window38.gds
29,467,11,12,107.380,117.153,117.141,126.916,window37.gds
29,468,12,12,117.141,117.153,126.903,126.916,window115.gds
29,471,15,12,146.427,117.153,156.189,126.916,window21.gds
29,473,17,12,165.950,117.153,175.712,126.916,window26.gds
29,477,21,12,204.998,117.153,214.759,126.916,window116.gds
29,479,23,12,224.521,117.153,234.283,126.916,window90.gds
29,480,24,12,234.283,117.153,244.045,126.916,window70.gds
29,481,25,12,244.045,117.153,253.807,126.916,window71.gds
29,484,28,12,273.330,117.153,283.092,126.916,window46.gds
29,496,2,13,19.524,126.916,29.285,136.678,window120.gds
29,498,4,13,39.047,126.916,48.809,136.678,window68.gds
29,502,8,13,78.094,126.916,87.856,136.678,window62.gds
29,504,10,13,97.618,126.916,107.380,136.678,window77.gds
29,507,13,13,126.903,126.916,136.665,136.678,window30.gds
29,510,16,13,156.189,126.916,165.950,136.678,window5.gds
29,515,21,13,204.998,126.916,214.759,136.678,window32.gds
29,516,22,13,214.759,126.916,224.521,136.678,window99.gds
29,517,23,13,224.521,126.916,234.283,136.678,window59.gds
29,518,24,13,234.283,126.916,244.045,136.678,window51.gds
29,520,26,13,253.807,126.916,263.568,136.678,window85.gds
29,521,27,13,263.568,126.916,273.330,136.678,window79.gds
29,522,28,13,273.330,126.916,283.092,136.678,window80.gds
29,524,30,13,292.854,126.916,302.615,136.678,window126.gds
29,527,33,13,322.139,126.916,331.901,136.678,window54.gds
29,535,3,14,29.285,136.678,39.047,146.441,window124.gds
29,536,4,14,39.047,136.678,48.809,146.441,window119.gds
29,538,6,14,58.571,136.678,68.333,146.441,window36.gds
29,540,8,14,78.094,136.678,87.856,146.441,window110.gds
29,541,9,14,87.856,136.678,97.618,146.441,window113.gds
29,542,10,14,97.618,136.678,107.380,146.441,window118.gds
29,544,12,14,117.141,136.678,126.903,146.441,window130.gds
29,545,13,14,126.903,136.678,136.665,146.441,window87.gds
29,548,16,14,156.189,136.678,165.950,146.441,window102.gds
29,551,19,14,185.474,136.678,195.236,146.441,window105.gds
29,552,20,14,195.236,136.678,204.998,146.441,window112.gds
29,554,22,14,214.759,136.678,224.521,146.441,window104.gds
29,555,23,14,224.521,136.678,234.283,146.441,window109.gds
29,560,28,14,273.330,136.678,283.092,146.441,window122.gds
29,561,29,14,283.092,136.678,292.854,146.441,window114.gds
29,562,30,14,292.854,136.678,302.615,146.441,window133.gds
29,582,12,15,117.141,146.441,126.903,156.204,window135.gds
29,668,22,17,214.759,165.967,224.521,175.729,window140.gds
29,677,31,17,302.615,165.967,312.377,175.729,window144.gds
