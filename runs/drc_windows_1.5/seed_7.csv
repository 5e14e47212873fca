# DRC windows of seed 7, written by scripts/drc_windows.py record from the run's clips
# die 370.948 x 185.492 um; check pass; markers 0; stock markers 186943
seed,window,column,row,x0,y0,x1,y1,clip
7,113,37,2,361.186,19.525,370.948,29.288,window144.gds
7,136,22,3,214.759,29.288,224.521,39.051,window143.gds
7,153,1,4,9.762,39.051,19.524,48.814,window131.gds
7,154,2,4,19.524,39.051,29.285,48.814,window128.gds
7,159,7,4,68.333,39.051,78.094,48.814,window122.gds
7,160,8,4,78.094,39.051,87.856,48.814,window121.gds
7,166,14,4,136.665,39.051,146.427,48.814,window92.gds
7,167,15,4,146.427,39.051,156.189,48.814,window120.gds
7,169,17,4,165.950,39.051,175.712,48.814,window113.gds
7,171,19,4,185.474,39.051,195.236,48.814,window125.gds
7,173,21,4,204.998,39.051,214.759,48.814,window33.gds
7,179,27,4,263.568,39.051,273.330,48.814,window133.gds
7,181,29,4,283.092,39.051,292.854,48.814,window123.gds
7,193,3,5,29.285,48.814,39.047,58.576,window130.gds
7,194,4,5,39.047,48.814,48.809,58.576,window104.gds
7,198,8,5,78.094,48.814,87.856,58.576,window84.gds
7,200,10,5,97.618,48.814,107.380,58.576,window111.gds
7,204,14,5,136.665,48.814,146.427,58.576,window39.gds
7,205,15,5,146.427,48.814,156.189,58.576,window15.gds
7,206,16,5,156.189,48.814,165.950,58.576,window8.gds
7,208,18,5,175.712,48.814,185.474,58.576,window27.gds
7,209,19,5,185.474,48.814,195.236,58.576,window77.gds
7,211,21,5,204.998,48.814,214.759,58.576,window3.gds
7,212,22,5,214.759,48.814,224.521,58.576,window29.gds
7,213,23,5,224.521,48.814,234.283,58.576,window71.gds
7,214,24,5,234.283,48.814,244.045,58.576,window54.gds
7,219,29,5,283.092,48.814,292.854,58.576,window119.gds
7,223,33,5,322.139,48.814,331.901,58.576,window98.gds
7,224,34,5,331.901,48.814,341.663,58.576,window48.gds
7,228,0,6,0.000,58.576,9.762,68.339,window136.gds
7,237,9,6,87.856,58.576,97.618,68.339,window59.gds
7,238,10,6,97.618,58.576,107.380,68.339,window114.gds
7,241,13,6,126.903,58.576,136.665,68.339,window108.gds
7,244,16,6,156.189,58.576,165.950,68.339,window16.gds
7,246,18,6,175.712,58.576,185.474,68.339,window89.gds
7,248,20,6,195.236,58.576,204.998,68.339,window56.gds
7,250,22,6,214.759,58.576,224.521,68.339,window43.gds
7,251,23,6,224.521,58.576,234.283,68.339,window69.gds
7,252,24,6,234.283,58.576,244.045,68.339,window44.gds
7,255,27,6,263.568,58.576,273.330,68.339,window99.gds
7,256,28,6,273.330,58.576,283.092,68.339,window101.gds
7,257,29,6,283.092,58.576,292.854,68.339,window88.gds
7,261,33,6,322.139,58.576,331.901,68.339,window78.gds
7,262,34,6,331.901,58.576,341.663,68.339,window91.gds
7,275,9,7,87.856,68.339,97.618,78.102,window64.gds
7,279,13,7,126.903,68.339,136.665,78.102,window137.gds
7,286,20,7,195.236,68.339,204.998,78.102,window46.gds
7,288,22,7,214.759,68.339,224.521,78.102,window51.gds
7,289,23,7,224.521,68.339,234.283,78.102,window11.gds
7,290,24,7,234.283,68.339,244.045,78.102,window20.gds
7,291,25,7,244.045,68.339,253.807,78.102,window0.gds
7,293,27,7,263.568,68.339,273.330,78.102,window60.gds
7,295,29,7,283.092,68.339,292.854,78.102,window31.gds
7,299,33,7,322.139,68.339,331.901,78.102,window127.gds
7,308,4,8,39.047,78.102,48.809,87.865,window67.gds
7,310,6,8,58.571,78.102,68.333,87.865,window63.gds
7,312,8,8,78.094,78.102,87.856,87.865,window83.gds
7,313,9,8,87.856,78.102,97.618,87.865,window57.gds
7,315,11,8,107.380,78.102,117.141,87.865,window45.gds
7,323,19,8,185.474,78.102,195.236,87.865,window94.gds
7,325,21,8,204.998,78.102,214.759,87.865,window76.gds
7,328,24,8,234.283,78.102,244.045,87.865,window13.gds
7,329,25,8,244.045,78.102,253.807,87.865,window1.gds
7,330,26,8,253.807,78.102,263.568,87.865,window68.gds
7,332,28,8,273.330,78.102,283.092,87.865,window10.gds
7,335,31,8,302.615,78.102,312.377,87.865,window32.gds
7,336,32,8,312.377,78.102,322.139,87.865,window80.gds
7,338,34,8,331.901,78.102,341.663,87.865,window129.gds
7,347,5,9,48.809,87.865,58.571,97.627,window62.gds
7,349,7,9,68.333,87.865,78.094,97.627,window49.gds
7,350,8,9,78.094,87.865,87.856,97.627,window90.gds
7,351,9,9,87.856,87.865,97.618,97.627,window55.gds
7,352,10,9,97.618,87.865,107.380,97.627,window41.gds
7,353,11,9,107.380,87.865,117.141,97.627,window47.gds
7,355,13,9,126.903,87.865,136.665,97.627,window93.gds
7,356,14,9,136.665,87.865,146.427,97.627,window85.gds
7,360,18,9,175.712,87.865,185.474,97.627,window97.gds
7,363,21,9,204.998,87.865,214.759,97.627,window58.gds
7,365,23,9,224.521,87.865,234.283,97.627,window65.gds
7,366,24,9,234.283,87.865,244.045,97.627,window37.gds
7,368,26,9,253.807,87.865,263.568,97.627,window35.gds
7,369,27,9,263.568,87.865,273.330,97.627,window4.gds
7,370,28,9,273.330,87.865,283.092,97.627,window2.gds
7,373,31,9,302.615,87.865,312.377,97.627,window17.gds
7,379,37,9,361.186,87.865,370.948,97.627,window142.gds
7,386,6,10,58.571,97.627,68.333,107.390,window100.gds
7,387,7,10,68.333,97.627,78.094,107.390,window70.gds
7,388,8,10,78.094,97.627,87.856,107.390,window87.gds
7,389,9,10,87.856,97.627,97.618,107.390,window72.gds
7,390,10,10,97.618,97.627,107.380,107.390,window66.gds
7,391,11,10,107.380,97.627,117.141,107.390,window74.gds
7,407,27,10,263.568,97.627,273.330,107.390,window6.gds
7,408,28,10,273.330,97.627,283.092,107.390,window7.gds
7,409,29,10,283.092,97.627,292.854,107.390,window34.gds
7,411,31,10,302.615,97.627,312.377,107.390,window21.gds
7,412,32,10,312.377,97.627,322.139,107.390,window82.gds
7,421,3,11,29.285,107.390,39.047,117.153,window102.gds
7,427,9,11,87.856,107.390,97.618,117.153,window53.gds
7,431,13,11,126.903,107.390,136.665,117.153,window132.gds
7,433,15,11,146.427,107.390,156.189,117.153,window116.gds
7,439,21,11,204.998,107.390,214.759,117.153,window118.gds
7,440,22,11,214.759,107.390,224.521,117.153,window105.gds
7,444,26,11,253.807,107.390,263.568,117.153,window30.gds
7,448,30,11,292.854,107.390,302.615,117.153,window40.gds
7,450,32,11,312.377,107.390,322.139,117.153,window95.gds
7,459,3,12,29.285,117.153,39.047,126.916,window106.gds
7,462,6,12,58.571,117.153,68.333,126.916,window73.gds
7,467,11,12,107.380,117.153,117.141,126.916,window110.gds
7,470,14,12,136.665,117.153,146.427,126.916,window24.gds
7,471,15,12,146.427,117.153,156.189,126.916,window12.gds
7,473,17,12,165.950,117.153,175.712,126.916,window25.gds
7,480,24,12,234.283,117.153,244.045,126.916,window115.gds
7,481,25,12,244.045,117.153,253.807,126.916,window124.gds
7,482,26,12,253.807,117.153,263.568,126.916,window42.gds
7,483,27,12,263.568,117.153,273.330,126.916,window19.gds
7,484,28,12,273.330,117.153,283.092,126.916,window18.gds
7,485,29,12,283.092,117.153,292.854,126.916,window26.gds
7,486,30,12,292.854,117.153,302.615,126.916,window23.gds
7,487,31,12,302.615,117.153,312.377,126.916,window22.gds
7,489,33,12,322.139,117.153,331.901,126.916,window96.gds
7,500,6,13,58.571,126.916,68.333,136.678,window75.gds
7,501,7,13,68.333,126.916,78.094,136.678,window112.gds
7,503,9,13,87.856,126.916,97.618,136.678,window52.gds
7,504,10,13,97.618,126.916,107.380,136.678,window79.gds
7,508,14,13,136.665,126.916,146.427,136.678,window38.gds
7,509,15,13,146.427,126.916,156.189,136.678,window14.gds
7,510,16,13,156.189,126.916,165.950,136.678,window5.gds
7,511,17,13,165.950,126.916,175.712,136.678,window9.gds
7,513,19,13,185.474,126.916,195.236,136.678,window36.gds
7,514,20,13,195.236,126.916,204.998,136.678,window28.gds
7,517,23,13,224.521,126.916,234.283,136.678,window50.gds
7,519,25,13,244.045,126.916,253.807,136.678,window81.gds
7,523,29,13,283.092,126.916,292.854,136.678,window107.gds
7,528,34,13,331.901,126.916,341.663,136.678,window86.gds
7,538,6,14,58.571,136.678,68.333,146.441,window61.gds
7,541,9,14,87.856,136.678,97.618,146.441,window117.gds
7,542,10,14,97.618,136.678,107.380,146.441,window109.gds
7,557,25,14,244.045,136.678,253.807,146.441,window103.gds
7,560,28,14,273.330,136.678,283.092,146.441,window126.gds
7,564,32,14,312.377,136.678,322.139,146.441,window135.gds
7,565,33,14,322.139,136.678,331.901,146.441,window134.gds
7,568,36,14,351.424,136.678,361.186,146.441,window141.gds
7,621,13,16,126.903,156.204,136.665,165.967,window138.gds
7,686,2,18,19.524,175.729,29.285,185.492,window140.gds
7,702,18,18,175.712,175.729,185.474,185.492,window139.gds
