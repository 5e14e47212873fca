# DRC windows of seed 45, written by scripts/drc_windows.py record from the run's clips
# die 370.948 x 185.492 um; check pass; markers 0; stock markers 189117
seed,window,column,row,x0,y0,x1,y1,clip
45,13,13,0,126.903,0.000,136.665,9.763,window139.gds
45,31,31,0,302.615,0.000,312.377,9.763,window142.gds
45,46,8,1,78.094,9.763,87.856,19.525,window144.gds
45,82,6,2,58.571,19.525,68.333,29.288,window137.gds
45,90,14,2,136.665,19.525,146.427,29.288,window138.gds
45,154,2,4,19.524,39.051,29.285,48.814,window123.gds
45,159,7,4,68.333,39.051,78.094,48.814,window113.gds
45,160,8,4,78.094,39.051,87.856,48.814,window117.gds
45,161,9,4,87.856,39.051,97.618,48.814,window120.gds
45,163,11,4,107.380,39.051,117.141,48.814,window128.gds
45,165,13,4,126.903,39.051,136.665,48.814,window100.gds
45,170,18,4,175.712,39.051,185.474,48.814,window103.gds
45,172,20,4,195.236,39.051,204.998,48.814,window121.gds
45,173,21,4,204.998,39.051,214.759,48.814,window35.gds
45,174,22,4,214.759,39.051,224.521,48.814,window105.gds
45,177,25,4,244.045,39.051,253.807,48.814,window96.gds
45,179,27,4,263.568,39.051,273.330,48.814,window124.gds
45,181,29,4,283.092,39.051,292.854,48.814,window99.gds
45,194,4,5,39.047,48.814,48.809,58.576,window97.gds
45,195,5,5,48.809,48.814,58.571,58.576,window107.gds
45,200,10,5,97.618,48.814,107.380,58.576,window50.gds
45,203,13,5,126.903,48.814,136.665,58.576,window81.gds
45,204,14,5,136.665,48.814,146.427,58.576,window28.gds
45,205,15,5,146.427,48.814,156.189,58.576,window8.gds
45,212,22,5,214.759,48.814,224.521,58.576,window9.gds
45,213,23,5,224.521,48.814,234.283,58.576,window20.gds
45,214,24,5,234.283,48.814,244.045,58.576,window36.gds
45,215,25,5,244.045,48.814,253.807,58.576,window52.gds
45,216,26,5,253.807,48.814,263.568,58.576,window51.gds
45,218,28,5,273.330,48.814,283.092,58.576,window39.gds
45,219,29,5,283.092,48.814,292.854,58.576,window27.gds
45,220,30,5,292.854,48.814,302.615,58.576,window61.gds
45,223,33,5,322.139,48.814,331.901,58.576,window111.gds
45,224,34,5,331.901,48.814,341.663,58.576,window90.gds
45,238,10,6,97.618,58.576,107.380,68.339,window89.gds
45,239,11,6,107.380,58.576,117.141,68.339,window93.gds
45,241,13,6,126.903,58.576,136.665,68.339,window110.gds
45,242,14,6,136.665,58.576,146.427,68.339,window70.gds
45,243,15,6,146.427,58.576,156.189,68.339,window33.gds
45,244,16,6,156.189,58.576,165.950,68.339,window4.gds
45,246,18,6,175.712,58.576,185.474,68.339,window92.gds
45,247,19,6,185.474,58.576,195.236,68.339,window132.gds
45,250,22,6,214.759,58.576,224.521,68.339,window73.gds
45,252,24,6,234.283,58.576,244.045,68.339,window80.gds
45,256,28,6,273.330,58.576,283.092,68.339,window15.gds
45,261,33,6,322.139,58.576,331.901,68.339,window118.gds
45,262,34,6,331.901,58.576,341.663,68.339,window101.gds
45,266,0,7,0.000,68.339,9.762,78.102,window134.gds
45,270,4,7,39.047,68.339,48.809,78.102,window127.gds
45,272,6,7,58.571,68.339,68.333,78.102,window78.gds
45,274,8,7,78.094,68.339,87.856,78.102,window79.gds
45,275,9,7,87.856,68.339,97.618,78.102,window87.gds
45,276,10,7,97.618,68.339,107.380,78.102,window84.gds
45,287,21,7,204.998,68.339,214.759,78.102,window43.gds
45,289,23,7,224.521,68.339,234.283,78.102,window98.gds
45,291,25,7,244.045,68.339,253.807,78.102,window32.gds
45,293,27,7,263.568,68.339,273.330,78.102,window10.gds
45,294,28,7,273.330,68.339,283.092,78.102,window6.gds
45,295,29,7,283.092,68.339,292.854,78.102,window7.gds
45,296,30,7,292.854,68.339,302.615,78.102,window24.gds
45,297,31,7,302.615,68.339,312.377,78.102,window125.gds
45,298,32,7,312.377,68.339,322.139,78.102,window115.gds
45,309,5,8,48.809,78.102,58.571,87.865,window71.gds
45,310,6,8,58.571,78.102,68.333,87.865,window56.gds
45,321,17,8,165.950,78.102,175.712,87.865,window119.gds
45,322,18,8,175.712,78.102,185.474,87.865,window49.gds
45,324,20,8,195.236,78.102,204.998,87.865,window25.gds
45,326,22,8,214.759,78.102,224.521,87.865,window48.gds
45,334,30,8,292.854,78.102,302.615,87.865,window22.gds
45,335,31,8,302.615,78.102,312.377,87.865,window126.gds
45,345,3,9,29.285,87.865,39.047,97.627,window131.gds
45,348,6,9,58.571,87.865,68.333,97.627,window45.gds
45,350,8,9,78.094,87.865,87.856,97.627,window44.gds
45,351,9,9,87.856,87.865,97.618,97.627,window64.gds
45,352,10,9,97.618,87.865,107.380,97.627,window102.gds
45,354,12,9,117.141,87.865,126.903,97.627,window62.gds
45,355,13,9,126.903,87.865,136.665,97.627,window88.gds
45,360,18,9,175.712,87.865,185.474,97.627,window58.gds
45,362,20,9,195.236,87.865,204.998,97.627,window5.gds
45,363,21,9,204.998,87.865,214.759,97.627,window3.gds
45,364,22,9,214.759,87.865,224.521,97.627,window68.gds
45,365,23,9,224.521,87.865,234.283,97.627,window86.gds
45,366,24,9,234.283,87.865,244.045,97.627,window69.gds
45,370,28,9,273.330,87.865,283.092,97.627,window12.gds
45,371,29,9,283.092,87.865,292.854,97.627,window14.gds
45,385,5,10,48.809,97.627,58.571,107.390,window60.gds
45,386,6,10,58.571,97.627,68.333,107.390,window53.gds
45,387,7,10,68.333,97.627,78.094,107.390,window38.gds
45,393,13,10,126.903,97.627,136.665,107.390,window74.gds
45,398,18,10,175.712,97.627,185.474,107.390,window63.gds
45,399,19,10,185.474,97.627,195.236,107.390,window1.gds
45,400,20,10,195.236,97.627,204.998,107.390,window11.gds
45,401,21,10,204.998,97.627,214.759,107.390,window0.gds
45,404,24,10,234.283,97.627,244.045,107.390,window129.gds
45,405,25,10,244.045,97.627,253.807,107.390,window34.gds
45,409,29,10,283.092,97.627,292.854,107.390,window13.gds
45,422,4,11,39.047,107.390,48.809,117.153,window82.gds
45,424,6,11,58.571,107.390,68.333,117.153,window26.gds
45,425,7,11,68.333,107.390,78.094,117.153,window37.gds
45,433,15,11,146.427,107.390,156.189,117.153,window104.gds
45,438,20,11,195.236,107.390,204.998,117.153,window23.gds
45,443,25,11,244.045,107.390,253.807,117.153,window41.gds
45,444,26,11,253.807,107.390,263.568,117.153,window18.gds
45,447,29,11,283.092,107.390,292.854,117.153,window17.gds
45,448,30,11,292.854,107.390,302.615,117.153,window76.gds
45,451,33,11,322.139,107.390,331.901,117.153,window106.gds
45,463,7,12,68.333,117.153,78.094,126.916,window55.gds
45,464,8,12,78.094,117.153,87.856,126.916,window42.gds
45,466,10,12,97.618,117.153,107.380,126.916,window95.gds
45,471,15,12,146.427,117.153,156.189,126.916,window19.gds
45,475,19,12,185.474,117.153,195.236,126.916,window122.gds
45,476,20,12,195.236,117.153,204.998,126.916,window83.gds
45,481,25,12,244.045,117.153,253.807,126.916,window77.gds
45,482,26,12,253.807,117.153,263.568,126.916,window57.gds
45,489,33,12,322.139,117.153,331.901,126.916,window94.gds
45,498,4,13,39.047,126.916,48.809,136.678,window65.gds
45,499,5,13,48.809,126.916,58.571,136.678,window75.gds
45,502,8,13,78.094,126.916,87.856,136.678,window66.gds
45,504,10,13,97.618,126.916,107.380,136.678,window72.gds
45,507,13,13,126.903,126.916,136.665,136.678,window30.gds
45,508,14,13,136.665,126.916,146.427,136.678,window29.gds
45,509,15,13,146.427,126.916,156.189,136.678,window2.gds
45,513,19,13,185.474,126.916,195.236,136.678,window21.gds
45,515,21,13,204.998,126.916,214.759,136.678,window16.gds
45,517,23,13,224.521,126.916,234.283,136.678,window46.gds
45,518,24,13,234.283,126.916,244.045,136.678,window40.gds
45,519,25,13,244.045,126.916,253.807,136.678,window31.gds
45,522,28,13,273.330,126.916,283.092,136.678,window67.gds
45,527,33,13,322.139,126.916,331.901,136.678,window59.gds
45,528,34,13,331.901,126.916,341.663,136.678,window91.gds
45,532,0,14,0.000,136.678,9.762,146.441,window135.gds
45,538,6,14,58.571,136.678,68.333,146.441,window47.gds
45,540,8,14,78.094,136.678,87.856,146.441,window116.gds
45,545,13,14,126.903,136.678,136.665,146.441,window85.gds
45,548,16,14,156.189,136.678,165.950,146.441,window112.gds
45,551,19,14,185.474,136.678,195.236,146.441,window109.gds
45,552,20,14,195.236,136.678,204.998,146.441,window114.gds
45,553,21,14,204.998,136.678,214.759,146.441,window54.gds
45,554,22,14,214.759,136.678,224.521,146.441,window108.gds
45,565,33,14,322.139,136.678,331.901,146.441,window130.gds
45,583,13,15,126.903,146.441,136.665,156.204,window133.gds
45,602,32,15,312.377,146.441,322.139,156.204,window141.gds
45,621,13,16,126.903,156.204,136.665,165.967,window136.gds
45,662,16,17,156.189,165.967,165.950,175.729,window143.gds
45,688,4,18,39.047,175.729,48.809,185.492,window140.gds
