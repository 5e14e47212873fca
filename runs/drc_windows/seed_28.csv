# DRC windows of seed 28, written by scripts/drc_windows.py record from the run's clips
# die 370.948 x 185.492 um; check pass; markers 0; stock markers 202001
seed,window,column,row,x0,y0,x1,y1,clip
28,40,2,1,19.524,9.763,29.285,19.525,window141.gds
28,98,22,2,214.759,19.525,224.521,29.288,window143.gds
28,128,14,3,136.665,29.288,146.427,39.051,window138.gds
28,157,5,4,48.809,39.051,58.571,48.814,window104.gds
28,158,6,4,58.571,39.051,68.333,48.814,window39.gds
28,159,7,4,68.333,39.051,78.094,48.814,window110.gds
28,161,9,4,87.856,39.051,97.618,48.814,window115.gds
28,167,15,4,146.427,39.051,156.189,48.814,window123.gds
28,170,18,4,175.712,39.051,185.474,48.814,window107.gds
28,172,20,4,195.236,39.051,204.998,48.814,window112.gds
28,173,21,4,204.998,39.051,214.759,48.814,window40.gds
28,174,22,4,214.759,39.051,224.521,48.814,window106.gds
28,177,25,4,244.045,39.051,253.807,48.814,window74.gds
28,178,26,4,253.807,39.051,263.568,48.814,window120.gds
28,181,29,4,283.092,39.051,292.854,48.814,window108.gds
28,185,33,4,322.139,39.051,331.901,48.814,window135.gds
28,195,5,5,48.809,48.814,58.571,58.576,window97.gds
28,196,6,5,58.571,48.814,68.333,58.576,window25.gds
28,199,9,5,87.856,48.814,97.618,58.576,window61.gds
28,205,15,5,146.427,48.814,156.189,58.576,window10.gds
28,207,17,5,165.950,48.814,175.712,58.576,window11.gds
28,208,18,5,175.712,48.814,185.474,58.576,window7.gds
28,209,19,5,185.474,48.814,195.236,58.576,window90.gds
28,210,20,5,195.236,48.814,204.998,58.576,window91.gds
28,213,23,5,224.521,48.814,234.283,58.576,window34.gds
28,216,26,5,253.807,48.814,263.568,58.576,window52.gds
28,218,28,5,273.330,48.814,283.092,58.576,window43.gds
28,232,4,6,39.047,58.576,48.809,68.339,window134.gds
28,242,14,6,136.665,58.576,146.427,68.339,window69.gds
28,243,15,6,146.427,58.576,156.189,68.339,window33.gds
28,248,20,6,195.236,58.576,204.998,68.339,window131.gds
28,249,21,6,204.998,58.576,214.759,68.339,window47.gds
28,253,25,6,244.045,58.576,253.807,68.339,window60.gds
28,254,26,6,253.807,58.576,263.568,68.339,window18.gds
28,255,27,6,263.568,58.576,273.330,68.339,window22.gds
28,257,29,6,283.092,58.576,292.854,68.339,window29.gds
28,258,30,6,292.854,58.576,302.615,68.339,window81.gds
28,261,33,6,322.139,58.576,331.901,68.339,window117.gds
28,262,34,6,331.901,58.576,341.663,68.339,window105.gds
28,271,5,7,48.809,68.339,58.571,78.102,window99.gds
28,276,10,7,97.618,68.339,107.380,78.102,window89.gds
28,281,15,7,146.427,68.339,156.189,78.102,window122.gds
28,282,16,7,156.189,68.339,165.950,78.102,window136.gds
28,286,20,7,195.236,68.339,204.998,78.102,window67.gds
28,287,21,7,204.998,68.339,214.759,78.102,window46.gds
28,293,27,7,263.568,68.339,273.330,78.102,window9.gds
28,295,29,7,283.092,68.339,292.854,78.102,window5.gds
28,296,30,7,292.854,68.339,302.615,78.102,window32.gds
28,310,6,8,58.571,78.102,68.333,87.865,window56.gds
28,311,7,8,68.333,78.102,78.094,87.865,window50.gds
28,313,9,8,87.856,78.102,97.618,87.865,window59.gds
28,314,10,8,97.618,78.102,107.380,87.865,window78.gds
28,315,11,8,107.380,78.102,117.141,87.865,window54.gds
28,316,12,8,117.141,78.102,126.903,87.865,window71.gds
28,322,18,8,175.712,78.102,185.474,87.865,window48.gds
28,324,20,8,195.236,78.102,204.998,87.865,window38.gds
28,330,26,8,253.807,78.102,263.568,87.865,window30.gds
28,331,27,8,263.568,78.102,273.330,87.865,window16.gds
28,332,28,8,273.330,78.102,283.092,87.865,window15.gds
28,333,29,8,283.092,78.102,292.854,87.865,window23.gds
28,347,5,9,48.809,87.865,58.571,97.627,window55.gds
28,350,8,9,78.094,87.865,87.856,97.627,window51.gds
28,352,10,9,97.618,87.865,107.380,97.627,window103.gds
28,354,12,9,117.141,87.865,126.903,97.627,window65.gds
28,360,18,9,175.712,87.865,185.474,97.627,window76.gds
28,362,20,9,195.236,87.865,204.998,97.627,window3.gds
28,364,22,9,214.759,87.865,224.521,97.627,window73.gds
28,365,23,9,224.521,87.865,234.283,97.627,window83.gds
28,367,25,9,244.045,87.865,253.807,97.627,window17.gds
28,368,26,9,253.807,87.865,263.568,97.627,window14.gds
28,369,27,9,263.568,87.865,273.330,97.627,window2.gds
28,370,28,9,273.330,87.865,283.092,97.627,window13.gds
28,372,30,9,292.854,87.865,302.615,97.627,window26.gds
28,385,5,10,48.809,97.627,58.571,107.390,window64.gds
28,386,6,10,58.571,97.627,68.333,107.390,window57.gds
28,388,8,10,78.094,97.627,87.856,107.390,window72.gds
28,390,10,10,97.618,97.627,107.380,107.390,window100.gds
28,392,12,10,117.141,97.627,126.903,107.390,window82.gds
28,394,14,10,136.665,97.627,146.427,107.390,window79.gds
28,399,19,10,185.474,97.627,195.236,107.390,window1.gds
28,400,20,10,195.236,97.627,204.998,107.390,window12.gds
28,401,21,10,204.998,97.627,214.759,107.390,window0.gds
28,403,23,10,224.521,97.627,234.283,107.390,window101.gds
28,407,27,10,263.568,97.627,273.330,107.390,window19.gds
28,410,30,10,292.854,97.627,302.615,107.390,window28.gds
28,414,34,10,331.901,97.627,341.663,107.390,window133.gds
28,421,3,11,29.285,107.390,39.047,117.153,window102.gds
28,422,4,11,39.047,107.390,48.809,117.153,window87.gds
28,424,6,11,58.571,107.390,68.333,117.153,window31.gds
28,425,7,11,68.333,107.390,78.094,117.153,window45.gds
28,427,9,11,87.856,107.390,97.618,117.153,window84.gds
28,429,11,11,107.380,107.390,117.141,117.153,window49.gds
28,437,19,11,185.474,107.390,195.236,117.153,window88.gds
28,439,21,11,204.998,107.390,214.759,117.153,window21.gds
28,441,23,11,224.521,107.390,234.283,117.153,window119.gds
28,444,26,11,253.807,107.390,263.568,117.153,window27.gds
28,445,27,11,263.568,107.390,273.330,117.153,window20.gds
28,460,4,12,39.047,117.153,48.809,126.916,window93.gds
28,461,5,12,48.809,117.153,58.571,126.916,window66.gds
28,464,8,12,78.094,117.153,87.856,126.916,window42.gds
28,468,12,12,117.141,117.153,126.903,126.916,window116.gds
28,469,13,12,126.903,117.153,136.665,126.916,window77.gds
28,470,14,12,136.665,117.153,146.427,126.916,window44.gds
28,472,16,12,156.189,117.153,165.950,126.916,window6.gds
28,474,18,12,175.712,117.153,185.474,126.916,window109.gds
28,476,20,12,195.236,117.153,204.998,126.916,window95.gds
28,477,21,12,204.998,117.153,214.759,126.916,window118.gds
28,479,23,12,224.521,117.153,234.283,126.916,window96.gds
28,481,25,12,244.045,117.153,253.807,126.916,window80.gds
28,482,26,12,253.807,117.153,263.568,126.916,window62.gds
28,486,30,12,292.854,117.153,302.615,126.916,window98.gds
28,487,31,12,302.615,117.153,312.377,126.916,window127.gds
28,490,34,12,331.901,117.153,341.663,126.916,window113.gds
28,498,4,13,39.047,126.916,48.809,136.678,window75.gds
28,501,7,13,68.333,126.916,78.094,136.678,window128.gds
28,502,8,13,78.094,126.916,87.856,136.678,window68.gds
28,503,9,13,87.856,126.916,97.618,136.678,window58.gds
28,504,10,13,97.618,126.916,107.380,136.678,window85.gds
28,509,15,13,146.427,126.916,156.189,136.678,window8.gds
28,510,16,13,156.189,126.916,165.950,136.678,window4.gds
28,512,18,13,175.712,126.916,185.474,136.678,window36.gds
28,513,19,13,185.474,126.916,195.236,136.678,window37.gds
28,514,20,13,195.236,126.916,204.998,136.678,window24.gds
28,515,21,13,204.998,126.916,214.759,136.678,window35.gds
28,517,23,13,224.521,126.916,234.283,136.678,window63.gds
28,520,26,13,253.807,126.916,263.568,136.678,window92.gds
28,521,27,13,263.568,126.916,273.330,136.678,window86.gds
28,523,29,13,283.092,126.916,292.854,136.678,window111.gds
28,527,33,13,322.139,126.916,331.901,136.678,window53.gds
28,533,1,14,9.762,136.678,19.524,146.441,window130.gds
28,534,2,14,19.524,136.678,29.285,146.441,window124.gds
28,538,6,14,58.571,136.678,68.333,146.441,window41.gds
28,539,7,14,68.333,136.678,78.094,146.441,window129.gds
28,541,9,14,87.856,136.678,97.618,146.441,window114.gds
28,543,11,14,107.380,136.678,117.141,146.441,window137.gds
28,545,13,14,126.903,136.678,136.665,146.441,window94.gds
28,547,15,14,146.427,136.678,156.189,146.441,window125.gds
28,556,24,14,234.283,136.678,244.045,146.441,window121.gds
28,557,25,14,244.045,136.678,253.807,146.441,window70.gds
28,559,27,14,263.568,136.678,273.330,146.441,window126.gds
28,566,34,14,331.901,136.678,341.663,146.441,window132.gds
28,606,36,15,351.424,146.441,361.186,156.204,window140.gds
28,666,20,17,195.236,165.967,204.998,175.729,window144.gds
28,668,22,17,214.759,165.967,224.521,175.729,window142.gds
28,701,17,18,165.950,175.729,175.712,185.492,window139.gds
