# DRC windows of seed 142, written by scripts/drc_windows.py record from the run's clips
# die 370.948 x 185.492 um; check pass; markers 0; stock markers 185760
seed,window,column,row,x0,y0,x1,y1,clip
142,6,6,0,58.571,0.000,68.333,9.763,window137.gds
142,48,10,1,97.618,9.763,107.380,19.525,window141.gds
142,55,17,1,165.950,9.763,175.712,19.525,window142.gds
142,127,13,3,126.903,29.288,136.665,39.051,window134.gds
142,140,26,3,253.807,29.288,263.568,39.051,window138.gds
142,153,1,4,9.762,39.051,19.524,48.814,window130.gds
142,158,6,4,58.571,39.051,68.333,48.814,window49.gds
142,161,9,4,87.856,39.051,97.618,48.814,window116.gds
142,164,12,4,117.141,39.051,126.903,48.814,window133.gds
142,179,27,4,263.568,39.051,273.330,48.814,window124.gds
142,181,29,4,283.092,39.051,292.854,48.814,window98.gds
142,186,34,4,331.901,39.051,341.663,48.814,window125.gds
142,192,2,5,19.524,48.814,29.285,58.576,window117.gds
142,193,3,5,29.285,48.814,39.047,58.576,window122.gds
142,198,8,5,78.094,48.814,87.856,58.576,window55.gds
142,201,11,5,107.380,48.814,117.141,58.576,window81.gds
142,202,12,5,117.141,48.814,126.903,58.576,window132.gds
142,205,15,5,146.427,48.814,156.189,58.576,window9.gds
142,207,17,5,165.950,48.814,175.712,58.576,window5.gds
142,208,18,5,175.712,48.814,185.474,58.576,window10.gds
142,211,21,5,204.998,48.814,214.759,58.576,window0.gds
142,216,26,5,253.807,48.814,263.568,58.576,window53.gds
142,218,28,5,273.330,48.814,283.092,58.576,window43.gds
142,219,29,5,283.092,48.814,292.854,58.576,window31.gds
142,220,30,5,292.854,48.814,302.615,58.576,window59.gds
142,221,31,5,302.615,48.814,312.377,58.576,window121.gds
142,222,32,5,312.377,48.814,322.139,58.576,window94.gds
142,223,33,5,322.139,48.814,331.901,58.576,window104.gds
142,234,6,6,58.571,58.576,68.333,68.339,window126.gds
142,235,7,6,68.333,58.576,78.094,68.339,window105.gds
142,236,8,6,78.094,58.576,87.856,68.339,window89.gds
142,238,10,6,97.618,58.576,107.380,68.339,window86.gds
142,242,14,6,136.665,58.576,146.427,68.339,window68.gds
142,244,16,6,156.189,58.576,165.950,68.339,window3.gds
142,245,17,6,165.950,58.576,175.712,68.339,window35.gds
142,250,22,6,214.759,58.576,224.521,68.339,window73.gds
142,251,23,6,224.521,58.576,234.283,68.339,window57.gds
142,252,24,6,234.283,58.576,244.045,68.339,window79.gds
142,254,26,6,253.807,58.576,263.568,68.339,window22.gds
142,257,29,6,283.092,58.576,292.854,68.339,window29.gds
142,272,6,7,58.571,68.339,68.333,78.102,window77.gds
142,274,8,7,78.094,68.339,87.856,78.102,window78.gds
142,277,11,7,107.380,68.339,117.141,78.102,window80.gds
142,286,20,7,195.236,68.339,204.998,78.102,window56.gds
142,287,21,7,204.998,68.339,214.759,78.102,window45.gds
142,290,24,7,234.283,68.339,244.045,78.102,window112.gds
142,291,25,7,244.045,68.339,253.807,78.102,window37.gds
142,293,27,7,263.568,68.339,273.330,78.102,window12.gds
142,294,28,7,273.330,68.339,283.092,78.102,window6.gds
142,295,29,7,283.092,68.339,292.854,78.102,window8.gds
142,296,30,7,292.854,68.339,302.615,78.102,window28.gds
142,299,33,7,322.139,68.339,331.901,78.102,window100.gds
142,300,34,7,331.901,68.339,341.663,78.102,window96.gds
142,308,4,8,39.047,78.102,48.809,87.865,window99.gds
142,312,8,8,78.094,78.102,87.856,87.865,window38.gds
142,316,12,8,117.141,78.102,126.903,87.865,window72.gds
142,322,18,8,175.712,78.102,185.474,87.865,window51.gds
142,323,19,8,185.474,78.102,195.236,87.865,window83.gds
142,326,22,8,214.759,78.102,224.521,87.865,window50.gds
142,329,25,8,244.045,78.102,253.807,87.865,window32.gds
142,333,29,8,283.092,78.102,292.854,87.865,window23.gds
142,334,30,8,292.854,78.102,302.615,87.865,window26.gds
142,351,9,9,87.856,87.865,97.618,97.627,window61.gds
142,352,10,9,97.618,87.865,107.380,97.627,window101.gds
142,355,13,9,126.903,87.865,136.665,97.627,window85.gds
142,362,20,9,195.236,87.865,204.998,97.627,window4.gds
142,363,21,9,204.998,87.865,214.759,97.627,window2.gds
142,364,22,9,214.759,87.865,224.521,97.627,window66.gds
142,365,23,9,224.521,87.865,234.283,97.627,window84.gds
142,368,26,9,253.807,87.865,263.568,97.627,window17.gds
142,370,28,9,273.330,87.865,283.092,97.627,window15.gds
142,371,29,9,283.092,87.865,292.854,97.627,window21.gds
142,373,31,9,302.615,87.865,312.377,97.627,window106.gds
142,383,3,10,29.285,97.627,39.047,107.390,window97.gds
142,386,6,10,58.571,97.627,68.333,107.390,window54.gds
142,387,7,10,68.333,97.627,78.094,107.390,window41.gds
142,390,10,10,97.618,97.627,107.380,107.390,window92.gds
142,391,11,10,107.380,97.627,117.141,107.390,window87.gds
142,392,12,10,117.141,97.627,126.903,107.390,window74.gds
142,398,18,10,175.712,97.627,185.474,107.390,window60.gds
142,399,19,10,185.474,97.627,195.236,107.390,window1.gds
142,400,20,10,195.236,97.627,204.998,107.390,window14.gds
142,402,22,10,214.759,97.627,224.521,107.390,window114.gds
142,403,23,10,224.521,97.627,234.283,107.390,window91.gds
142,404,24,10,234.283,97.627,244.045,107.390,window128.gds
142,405,25,10,244.045,97.627,253.807,107.390,window40.gds
142,407,27,10,263.568,97.627,273.330,107.390,window20.gds
142,408,28,10,273.330,97.627,283.092,107.390,window11.gds
142,409,29,10,283.092,97.627,292.854,107.390,window19.gds
142,413,33,10,322.139,97.627,331.901,107.390,window136.gds
142,421,3,11,29.285,107.390,39.047,117.153,window95.gds
142,422,4,11,39.047,107.390,48.809,117.153,window82.gds
142,423,5,11,48.809,107.390,58.571,117.153,window48.gds
142,424,6,11,58.571,107.390,68.333,117.153,window30.gds
142,426,8,11,78.094,107.390,87.856,117.153,window39.gds
142,428,10,11,97.618,107.390,107.380,117.153,window67.gds
142,429,11,11,107.380,107.390,117.141,117.153,window52.gds
142,430,12,11,117.141,107.390,126.903,117.153,window113.gds
142,433,15,11,146.427,107.390,156.189,117.153,window103.gds
142,439,21,11,204.998,107.390,214.759,117.153,window16.gds
142,441,23,11,224.521,107.390,234.283,117.153,window120.gds
142,443,25,11,244.045,107.390,253.807,117.153,window44.gds
142,445,27,11,263.568,107.390,273.330,117.153,window18.gds
142,458,2,12,19.524,117.153,29.285,126.916,window135.gds
142,461,5,12,48.809,117.153,58.571,126.916,window62.gds
142,462,6,12,58.571,117.153,68.333,126.916,window63.gds
142,466,10,12,97.618,117.153,107.380,126.916,window90.gds
142,468,12,12,117.141,117.153,126.903,126.916,window115.gds
142,469,13,12,126.903,117.153,136.665,126.916,window69.gds
142,471,15,12,146.427,117.153,156.189,126.916,window24.gds
142,472,16,12,156.189,117.153,165.950,126.916,window7.gds
142,473,17,12,165.950,117.153,175.712,126.916,window36.gds
142,477,21,12,204.998,117.153,214.759,126.916,window108.gds
142,480,24,12,234.283,117.153,244.045,126.916,window70.gds
142,481,25,12,244.045,117.153,253.807,126.916,window76.gds
142,482,26,12,253.807,117.153,263.568,126.916,window58.gds
142,483,27,12,263.568,117.153,273.330,126.916,window46.gds
142,484,28,12,273.330,117.153,283.092,126.916,window42.gds
142,485,29,12,283.092,117.153,292.854,126.916,window47.gds
142,487,31,12,302.615,117.153,312.377,126.916,window127.gds
142,488,32,12,312.377,117.153,322.139,126.916,window119.gds
142,497,3,13,29.285,126.916,39.047,136.678,window118.gds
142,498,4,13,39.047,126.916,48.809,136.678,window64.gds
142,499,5,13,48.809,126.916,58.571,136.678,window75.gds
142,500,6,13,58.571,126.916,68.333,136.678,window88.gds
142,504,10,13,97.618,126.916,107.380,136.678,window71.gds
142,507,13,13,126.903,126.916,136.665,136.678,window33.gds
142,512,18,13,175.712,126.916,185.474,136.678,window27.gds
142,513,19,13,185.474,126.916,195.236,136.678,window25.gds
142,514,20,13,195.236,126.916,204.998,136.678,window13.gds
142,519,25,13,244.045,126.916,253.807,136.678,window34.gds
142,522,28,13,273.330,126.916,283.092,136.678,window65.gds
142,533,1,14,9.762,136.678,19.524,146.441,window129.gds
142,543,11,14,107.380,136.678,117.141,146.441,window131.gds
142,546,14,14,136.665,136.678,146.427,146.441,window93.gds
142,547,15,14,146.427,136.678,156.189,146.441,window123.gds
142,548,16,14,156.189,136.678,165.950,146.441,window107.gds
142,550,18,14,175.712,136.678,185.474,146.441,window102.gds
142,552,20,14,195.236,136.678,204.998,146.441,window110.gds
142,555,23,14,224.521,136.678,234.283,146.441,window109.gds
142,561,29,14,283.092,136.678,292.854,146.441,window111.gds
142,575,5,15,48.809,146.441,58.571,156.204,window139.gds
142,585,15,15,146.427,146.441,156.189,156.204,window143.gds
142,620,12,16,117.141,156.204,126.903,165.967,window144.gds
142,648,2,17,19.524,165.967,29.285,175.729,window140.gds
