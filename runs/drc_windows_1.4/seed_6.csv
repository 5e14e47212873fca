# DRC windows of seed 6, written by scripts/drc_windows.py record from the run's clips
# die 370.948 x 185.492 um; check pass; markers 0; stock markers 186146
seed,window,column,row,x0,y0,x1,y1,clip
6,56,18,1,175.712,9.763,185.474,19.525,window131.gds
6,98,22,2,214.759,19.525,224.521,29.288,window139.gds
6,103,27,2,263.568,19.525,273.330,29.288,window142.gds
6,131,17,3,165.950,29.288,175.712,39.051,window135.gds
6,134,20,3,195.236,29.288,204.998,39.051,window132.gds
6,136,22,3,214.759,29.288,224.521,39.051,window133.gds
6,150,36,3,351.424,29.288,361.186,39.051,window136.gds
6,155,3,4,29.285,39.051,39.047,48.814,window126.gds
6,160,8,4,78.094,39.051,87.856,48.814,window111.gds
6,162,10,4,97.618,39.051,107.380,48.814,window104.gds
6,168,16,4,156.189,39.051,165.950,48.814,window117.gds
6,169,17,4,165.950,39.051,175.712,48.814,window98.gds
6,172,20,4,195.236,39.051,204.998,48.814,window113.gds
6,176,24,4,234.283,39.051,244.045,48.814,window119.gds
6,177,25,4,244.045,39.051,253.807,48.814,window94.gds
6,181,29,4,283.092,39.051,292.854,48.814,window96.gds
6,192,2,5,19.524,48.814,29.285,58.576,window118.gds
6,194,4,5,39.047,48.814,48.809,58.576,window95.gds
6,200,10,5,97.618,48.814,107.380,58.576,window47.gds
6,207,17,5,165.950,48.814,175.712,58.576,window5.gds
6,211,21,5,204.998,48.814,214.759,58.576,window1.gds
6,212,22,5,214.759,48.814,224.521,58.576,window10.gds
6,216,26,5,253.807,48.814,263.568,58.576,window48.gds
6,217,27,5,263.568,48.814,273.330,58.576,window37.gds
6,218,28,5,273.330,48.814,283.092,58.576,window40.gds
6,220,30,5,292.854,48.814,302.615,58.576,window57.gds
6,223,33,5,322.139,48.814,331.901,58.576,window103.gds
6,224,34,5,331.901,48.814,341.663,58.576,window87.gds
6,235,7,6,68.333,58.576,78.094,68.339,window105.gds
6,236,8,6,78.094,58.576,87.856,68.339,window91.gds
6,242,14,6,136.665,58.576,146.427,68.339,window65.gds
6,245,17,6,165.950,58.576,175.712,68.339,window34.gds
6,246,18,6,175.712,58.576,185.474,68.339,window89.gds
6,250,22,6,214.759,58.576,224.521,68.339,window71.gds
6,253,25,6,244.045,58.576,253.807,68.339,window50.gds
6,254,26,6,253.807,58.576,263.568,68.339,window24.gds
6,260,32,6,312.377,58.576,322.139,68.339,window107.gds
6,271,5,7,48.809,68.339,58.571,78.102,window86.gds
6,272,6,7,58.571,68.339,68.333,78.102,window77.gds
6,273,7,7,68.333,68.339,78.094,78.102,window79.gds
6,277,11,7,107.380,68.339,117.141,78.102,window80.gds
6,281,15,7,146.427,68.339,156.189,78.102,window122.gds
6,285,19,7,185.474,68.339,195.236,78.102,window82.gds
6,286,20,7,195.236,68.339,204.998,78.102,window52.gds
6,287,21,7,204.998,68.339,214.759,78.102,window42.gds
6,291,25,7,244.045,68.339,253.807,78.102,window35.gds
6,292,26,7,253.807,68.339,263.568,78.102,window11.gds
6,293,27,7,263.568,68.339,273.330,78.102,window14.gds
6,295,29,7,283.092,68.339,292.854,78.102,window9.gds
6,298,32,7,312.377,68.339,322.139,78.102,window110.gds
6,301,35,7,341.663,68.339,351.424,78.102,window141.gds
6,308,4,8,39.047,78.102,48.809,87.865,window97.gds
6,309,5,8,48.809,78.102,58.571,87.865,window69.gds
6,310,6,8,58.571,78.102,68.333,87.865,window51.gds
6,313,9,8,87.856,78.102,97.618,87.865,window54.gds
6,314,10,8,97.618,78.102,107.380,87.865,window73.gds
6,318,14,8,136.665,78.102,146.427,87.865,window129.gds
6,323,19,8,185.474,78.102,195.236,87.865,window85.gds
6,327,23,8,224.521,78.102,234.283,87.865,window88.gds
6,330,26,8,253.807,78.102,263.568,87.865,window27.gds
6,333,29,8,283.092,78.102,292.854,87.865,window26.gds
6,346,4,9,39.047,87.865,48.809,97.627,window67.gds
6,347,5,9,48.809,87.865,58.571,97.627,window49.gds
6,349,7,9,68.333,87.865,78.094,97.627,window53.gds
6,351,9,9,87.856,87.865,97.618,97.627,window59.gds
6,356,14,9,136.665,87.865,146.427,97.627,window116.gds
6,359,17,9,165.950,87.865,175.712,97.627,window102.gds
6,360,18,9,175.712,87.865,185.474,97.627,window55.gds
6,361,19,9,185.474,87.865,195.236,97.627,window28.gds
6,363,21,9,204.998,87.865,214.759,97.627,window4.gds
6,366,24,9,234.283,87.865,244.045,97.627,window64.gds
6,369,27,9,263.568,87.865,273.330,97.627,window6.gds
6,370,28,9,273.330,87.865,283.092,97.627,window17.gds
6,371,29,9,283.092,87.865,292.854,97.627,window21.gds
6,384,4,10,39.047,97.627,48.809,107.390,window84.gds
6,385,5,10,48.809,97.627,58.571,107.390,window56.gds
6,388,8,10,78.094,97.627,87.856,107.390,window63.gds
6,392,12,10,117.141,97.627,126.903,107.390,window74.gds
6,393,13,10,126.903,97.627,136.665,107.390,window72.gds
6,398,18,10,175.712,97.627,185.474,107.390,window58.gds
6,399,19,10,185.474,97.627,195.236,107.390,window2.gds
6,400,20,10,195.236,97.627,204.998,107.390,window16.gds
6,401,21,10,204.998,97.627,214.759,107.390,window0.gds
6,405,25,10,244.045,97.627,253.807,107.390,window38.gds
6,406,26,10,253.807,97.627,263.568,107.390,window30.gds
6,407,27,10,263.568,97.627,273.330,107.390,window20.gds
6,408,28,10,273.330,97.627,283.092,107.390,window12.gds
6,409,29,10,283.092,97.627,292.854,107.390,window19.gds
6,410,30,10,292.854,97.627,302.615,107.390,window25.gds
6,422,4,11,39.047,107.390,48.809,117.153,window83.gds
6,424,6,11,58.571,107.390,68.333,117.153,window32.gds
6,426,8,11,78.094,107.390,87.856,117.153,window36.gds
6,432,14,11,136.665,107.390,146.427,117.153,window124.gds
6,437,19,11,185.474,107.390,195.236,117.153,window81.gds
6,438,20,11,195.236,107.390,204.998,117.153,window31.gds
6,440,22,11,214.759,107.390,224.521,117.153,window125.gds
6,445,27,11,263.568,107.390,273.330,117.153,window18.gds
6,447,29,11,283.092,107.390,292.854,117.153,window23.gds
6,451,33,11,322.139,107.390,331.901,117.153,window99.gds
6,459,3,12,29.285,117.153,39.047,126.916,window101.gds
6,462,6,12,58.571,117.153,68.333,126.916,window60.gds
6,464,8,12,78.094,117.153,87.856,126.916,window41.gds
6,466,10,12,97.618,117.153,107.380,126.916,window93.gds
6,467,11,12,107.380,117.153,117.141,126.916,window45.gds
6,469,13,12,126.903,117.153,136.665,126.916,window66.gds
6,472,16,12,156.189,117.153,165.950,126.916,window8.gds
6,474,18,12,175.712,117.153,185.474,126.916,window100.gds
6,477,21,12,204.998,117.153,214.759,126.916,window106.gds
6,480,24,12,234.283,117.153,244.045,126.916,window68.gds
6,481,25,12,244.045,117.153,253.807,126.916,window76.gds
6,483,27,12,263.568,117.153,273.330,126.916,window43.gds
6,484,28,12,273.330,117.153,283.092,126.916,window39.gds
6,495,1,13,9.762,126.916,19.524,136.678,window127.gds
6,496,2,13,19.524,126.916,29.285,136.678,window115.gds
6,498,4,13,39.047,126.916,48.809,136.678,window61.gds
6,499,5,13,48.809,126.916,58.571,136.678,window75.gds
6,502,8,13,78.094,126.916,87.856,136.678,window62.gds
6,503,9,13,87.856,126.916,97.618,136.678,window46.gds
6,504,10,13,97.618,126.916,107.380,136.678,window70.gds
6,508,14,13,136.665,126.916,146.427,136.678,window33.gds
6,509,15,13,146.427,126.916,156.189,136.678,window3.gds
6,510,16,13,156.189,126.916,165.950,136.678,window7.gds
6,511,17,13,165.950,126.916,175.712,136.678,window13.gds
6,513,19,13,185.474,126.916,195.236,136.678,window29.gds
6,514,20,13,195.236,126.916,204.998,136.678,window15.gds
6,515,21,13,204.998,126.916,214.759,136.678,window22.gds
6,520,26,13,253.807,126.916,263.568,136.678,window92.gds
6,536,4,14,39.047,136.678,48.809,146.441,window112.gds
6,537,5,14,48.809,136.678,58.571,146.441,window90.gds
6,538,6,14,58.571,136.678,68.333,146.441,window44.gds
6,542,10,14,97.618,136.678,107.380,146.441,window114.gds
6,543,11,14,107.380,136.678,117.141,146.441,window128.gds
6,552,20,14,195.236,136.678,204.998,146.441,window108.gds
6,556,24,14,234.283,136.678,244.045,146.441,window121.gds
6,557,25,14,244.045,136.678,253.807,146.441,window78.gds
6,559,27,14,263.568,136.678,273.330,146.441,window123.gds
6,560,28,14,273.330,136.678,283.092,146.441,window120.gds
6,561,29,14,283.092,136.678,292.854,146.441,window109.gds
6,562,30,14,292.854,136.678,302.615,146.441,window130.gds
6,567,35,14,341.663,136.678,351.424,146.441,window134.gds
6,574,4,15,39.047,146.441,48.809,156.204,window143.gds
6,610,2,16,19.524,156.204,29.285,165.967,window137.gds
6,663,17,17,165.950,165.967,175.712,175.729,window138.gds
6,677,31,17,302.615,165.967,312.377,175.729,window144.gds
6,715,31,18,302.615,175.729,312.377,185.492,window140.gds
