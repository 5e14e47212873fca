# DRC windows of seed 17, written by scripts/drc_windows.py record from the run's clips
# die 370.948 x 185.492 um; check pass; markers 0; stock markers 184030
seed,window,column,row,x0,y0,x1,y1,clip
17,2,2,0,19.524,0.000,29.285,9.763,window136.gds
17,28,28,0,273.330,0.000,283.092,9.763,window142.gds
17,52,14,1,136.665,9.763,146.427,19.525,window138.gds
17,55,17,1,165.950,9.763,175.712,19.525,window139.gds
17,75,37,1,361.186,9.763,370.948,19.525,window141.gds
17,93,17,2,165.950,19.525,175.712,29.288,window137.gds
17,128,14,3,136.665,29.288,146.427,39.051,window135.gds
17,157,5,4,48.809,39.051,58.571,48.814,window96.gds
17,158,6,4,58.571,39.051,68.333,48.814,window47.gds
17,166,14,4,136.665,39.051,146.427,48.814,window101.gds
17,169,17,4,165.950,39.051,175.712,48.814,window98.gds
17,177,25,4,244.045,39.051,253.807,48.814,window89.gds
17,178,26,4,253.807,39.051,263.568,48.814,window116.gds
17,194,4,5,39.047,48.814,48.809,58.576,window92.gds
17,195,5,5,48.809,48.814,58.571,58.576,window102.gds
17,196,6,5,58.571,48.814,68.333,58.576,window20.gds
17,199,9,5,87.856,48.814,97.618,58.576,window62.gds
17,203,13,5,126.903,48.814,136.665,58.576,window74.gds
17,206,16,5,156.189,48.814,165.950,58.576,window14.gds
17,208,18,5,175.712,48.814,185.474,58.576,window10.gds
17,210,20,5,195.236,48.814,204.998,58.576,window82.gds
17,211,21,5,204.998,48.814,214.759,58.576,window0.gds
17,213,23,5,224.521,48.814,234.283,58.576,window27.gds
17,214,24,5,234.283,48.814,244.045,58.576,window41.gds
17,216,26,5,253.807,48.814,263.568,58.576,window48.gds
17,217,27,5,263.568,48.814,273.330,58.576,window40.gds
17,218,28,5,273.330,48.814,283.092,58.576,window43.gds
17,219,29,5,283.092,48.814,292.854,58.576,window34.gds
17,221,31,5,302.615,48.814,312.377,58.576,window120.gds
17,222,32,5,312.377,48.814,322.139,58.576,window91.gds
17,228,0,6,0.000,58.576,9.762,68.339,window129.gds
17,232,4,6,39.047,58.576,48.809,68.339,window130.gds
17,233,5,6,48.809,58.576,58.571,68.339,window132.gds
17,236,8,6,78.094,58.576,87.856,68.339,window85.gds
17,237,9,6,87.856,58.576,97.618,68.339,window55.gds
17,242,14,6,136.665,58.576,146.427,68.339,window63.gds
17,243,15,6,146.427,58.576,156.189,68.339,window39.gds
17,244,16,6,156.189,58.576,165.950,68.339,window4.gds
17,246,18,6,175.712,58.576,185.474,68.339,window84.gds
17,250,22,6,214.759,58.576,224.521,68.339,window68.gds
17,251,23,6,224.521,58.576,234.283,68.339,window54.gds
17,253,25,6,244.045,58.576,253.807,68.339,window51.gds
17,254,26,6,253.807,58.576,263.568,68.339,window23.gds
17,255,27,6,263.568,58.576,273.330,68.339,window19.gds
17,257,29,6,283.092,58.576,292.854,68.339,window32.gds
17,261,33,6,322.139,58.576,331.901,68.339,window113.gds
17,277,11,7,107.380,68.339,117.141,78.102,window71.gds
17,280,14,7,136.665,68.339,146.427,78.102,window122.gds
17,281,15,7,146.427,68.339,156.189,78.102,window117.gds
17,285,19,7,185.474,68.339,195.236,78.102,window73.gds
17,290,24,7,234.283,68.339,244.045,78.102,window108.gds
17,291,25,7,244.045,68.339,253.807,78.102,window37.gds
17,292,26,7,253.807,68.339,263.568,78.102,window11.gds
17,293,27,7,263.568,68.339,273.330,78.102,window13.gds
17,295,29,7,283.092,68.339,292.854,78.102,window9.gds
17,298,32,7,312.377,68.339,322.139,78.102,window110.gds
17,299,33,7,322.139,68.339,331.901,78.102,window97.gds
17,305,1,8,9.762,78.102,19.524,87.865,window144.gds
17,308,4,8,39.047,78.102,48.809,87.865,window95.gds
17,309,5,8,48.809,78.102,58.571,87.865,window66.gds
17,310,6,8,58.571,78.102,68.333,87.865,window53.gds
17,312,8,8,78.094,78.102,87.856,87.865,window38.gds
17,316,12,8,117.141,78.102,126.903,87.865,window67.gds
17,318,14,8,136.665,78.102,146.427,87.865,window131.gds
17,321,17,8,165.950,78.102,175.712,87.865,window114.gds
17,323,19,8,185.474,78.102,195.236,87.865,window78.gds
17,324,20,8,195.236,78.102,204.998,87.865,window31.gds
17,327,23,8,224.521,78.102,234.283,87.865,window83.gds
17,329,25,8,244.045,78.102,253.807,87.865,window35.gds
17,333,29,8,283.092,78.102,292.854,87.865,window26.gds
17,334,30,8,292.854,78.102,302.615,87.865,window29.gds
17,346,4,9,39.047,87.865,48.809,97.627,window64.gds
17,347,5,9,48.809,87.865,58.571,97.627,window50.gds
17,348,6,9,58.571,87.865,68.333,97.627,window44.gds
17,353,11,9,107.380,87.865,117.141,97.627,window77.gds
17,359,17,9,165.950,87.865,175.712,97.627,window105.gds
17,362,20,9,195.236,87.865,204.998,97.627,window5.gds
17,363,21,9,204.998,87.865,214.759,97.627,window3.gds
17,365,23,9,224.521,87.865,234.283,97.627,window80.gds
17,369,27,9,263.568,87.865,273.330,97.627,window6.gds
17,370,28,9,273.330,87.865,283.092,97.627,window15.gds
17,372,30,9,292.854,87.865,302.615,97.627,window33.gds
17,385,5,10,48.809,97.627,58.571,107.390,window58.gds
17,386,6,10,58.571,97.627,68.333,107.390,window49.gds
17,388,8,10,78.094,97.627,87.856,107.390,window61.gds
17,389,9,10,87.856,97.627,97.618,107.390,window75.gds
17,390,10,10,97.618,97.627,107.380,107.390,window90.gds
17,392,12,10,117.141,97.627,126.903,107.390,window69.gds
17,398,18,10,175.712,97.627,185.474,107.390,window59.gds
17,399,19,10,185.474,97.627,195.236,107.390,window1.gds
17,408,28,10,273.330,97.627,283.092,107.390,window12.gds
17,409,29,10,283.092,97.627,292.854,107.390,window18.gds
17,410,30,10,292.854,97.627,302.615,107.390,window25.gds
17,411,31,10,302.615,97.627,312.377,107.390,window112.gds
17,414,34,10,331.901,97.627,341.663,107.390,window128.gds
17,421,3,11,29.285,107.390,39.047,117.153,window93.gds
17,422,4,11,39.047,107.390,48.809,117.153,window76.gds
17,432,14,11,136.665,107.390,146.427,117.153,window121.gds
17,433,15,11,146.427,107.390,156.189,117.153,window99.gds
17,437,19,11,185.474,107.390,195.236,117.153,window72.gds
17,438,20,11,195.236,107.390,204.998,117.153,window30.gds
17,439,21,11,204.998,107.390,214.759,117.153,window16.gds
17,440,22,11,214.759,107.390,224.521,117.153,window123.gds
17,441,23,11,224.521,107.390,234.283,117.153,window118.gds
17,444,26,11,253.807,107.390,263.568,117.153,window24.gds
17,445,27,11,263.568,107.390,273.330,117.153,window17.gds
17,446,28,11,273.330,107.390,283.092,117.153,window21.gds
17,447,29,11,283.092,107.390,292.854,117.153,window22.gds
17,450,32,11,312.377,107.390,322.139,117.153,window106.gds
17,451,33,11,322.139,107.390,331.901,117.153,window100.gds
17,454,36,11,351.424,107.390,361.186,117.153,window143.gds
17,459,3,12,29.285,117.153,39.047,126.916,window103.gds
17,465,9,12,87.856,117.153,97.618,126.916,window81.gds
17,467,11,12,107.380,117.153,117.141,126.916,window46.gds
17,468,12,12,117.141,117.153,126.903,126.916,window115.gds
17,472,16,12,156.189,117.153,165.950,126.916,window8.gds
17,477,21,12,204.998,117.153,214.759,126.916,window107.gds
17,479,23,12,224.521,117.153,234.283,126.916,window86.gds
17,480,24,12,234.283,117.153,244.045,126.916,window65.gds
17,482,26,12,253.807,117.153,263.568,126.916,window56.gds
17,484,28,12,273.330,117.153,283.092,126.916,window42.gds
17,489,33,12,322.139,117.153,331.901,126.916,window87.gds
17,490,34,12,331.901,117.153,341.663,126.916,window109.gds
17,502,8,13,78.094,126.916,87.856,136.678,window60.gds
17,505,11,13,107.380,126.916,117.141,136.678,window127.gds
17,509,15,13,146.427,126.916,156.189,136.678,window2.gds
17,510,16,13,156.189,126.916,165.950,136.678,window7.gds
17,513,19,13,185.474,126.916,195.236,136.678,window28.gds
17,519,25,13,244.045,126.916,253.807,136.678,window36.gds
17,520,26,13,253.807,126.916,263.568,136.678,window88.gds
17,526,32,13,312.377,126.916,322.139,136.678,window94.gds
17,527,33,13,322.139,126.916,331.901,136.678,window57.gds
17,533,1,14,9.762,136.678,19.524,146.441,window126.gds
17,538,6,14,58.571,136.678,68.333,146.441,window45.gds
17,540,8,14,78.094,136.678,87.856,146.441,window111.gds
17,545,13,14,126.903,136.678,136.665,146.441,window79.gds
17,553,21,14,204.998,136.678,214.759,146.441,window52.gds
17,554,22,14,214.759,136.678,224.521,146.441,window104.gds
17,557,25,14,244.045,136.678,253.807,146.441,window70.gds
17,559,27,14,263.568,136.678,273.330,146.441,window119.gds
17,562,30,14,292.854,136.678,302.615,146.441,window133.gds
17,565,33,14,322.139,136.678,331.901,146.441,window125.gds
17,566,34,14,331.901,136.678,341.663,146.441,window124.gds
17,583,13,15,126.903,146.441,136.665,156.204,window134.gds
17,684,0,18,0.000,175.729,9.762,185.492,window140.gds
