# DRC windows of seed 3, written by scripts/drc_windows.py record from the run's clips
# die 370.948 x 185.492 um; check pass; markers 0; stock markers 190292
seed,window,column,row,x0,y0,x1,y1,clip
3,3,3,0,29.285,0.000,39.047,9.763,window137.gds
3,4,4,0,39.047,0.000,48.809,9.763,window138.gds
3,40,2,1,19.524,9.763,29.285,19.525,window141.gds
3,121,7,3,68.333,29.288,78.094,39.051,window143.gds
3,155,3,4,29.285,39.051,39.047,48.814,window135.gds
3,156,4,4,39.047,39.051,48.809,48.814,window126.gds
3,158,6,4,58.571,39.051,68.333,48.814,window50.gds
3,159,7,4,68.333,39.051,78.094,48.814,window113.gds
3,167,15,4,146.427,39.051,156.189,48.814,window129.gds
3,171,19,4,185.474,39.051,195.236,48.814,window107.gds
3,173,21,4,204.998,39.051,214.759,48.814,window39.gds
3,174,22,4,214.759,39.051,224.521,48.814,window105.gds
3,176,24,4,234.283,39.051,244.045,48.814,window121.gds
3,178,26,4,253.807,39.051,263.568,48.814,window122.gds
3,179,27,4,263.568,39.051,273.330,48.814,window131.gds
3,193,3,5,29.285,48.814,39.047,58.576,window127.gds
3,197,7,5,68.333,48.814,78.094,58.576,window33.gds
3,198,8,5,78.094,48.814,87.856,58.576,window56.gds
3,199,9,5,87.856,48.814,97.618,58.576,window70.gds
3,200,10,5,97.618,48.814,107.380,58.576,window54.gds
3,203,13,5,126.903,48.814,136.665,58.576,window85.gds
3,207,17,5,165.950,48.814,175.712,58.576,window5.gds
3,208,18,5,175.712,48.814,185.474,58.576,window9.gds
3,211,21,5,204.998,48.814,214.759,58.576,window0.gds
3,212,22,5,214.759,48.814,224.521,58.576,window10.gds
3,213,23,5,224.521,48.814,234.283,58.576,window22.gds
3,214,24,5,234.283,48.814,244.045,58.576,window40.gds
3,215,25,5,244.045,48.814,253.807,58.576,window55.gds
3,218,28,5,273.330,48.814,283.092,58.576,window42.gds
3,219,29,5,283.092,48.814,292.854,58.576,window30.gds
3,220,30,5,292.854,48.814,302.615,58.576,window65.gds
3,221,31,5,302.615,48.814,312.377,58.576,window124.gds
3,222,32,5,312.377,48.814,322.139,58.576,window99.gds
3,224,34,5,331.901,48.814,341.663,58.576,window93.gds
3,239,11,6,107.380,58.576,117.141,68.339,window95.gds
3,242,14,6,136.665,58.576,146.427,68.339,window73.gds
3,244,16,6,156.189,58.576,165.950,68.339,window3.gds
3,245,17,6,165.950,58.576,175.712,68.339,window35.gds
3,249,21,6,204.998,58.576,214.759,68.339,window51.gds
3,250,22,6,214.759,58.576,224.521,68.339,window74.gds
3,253,25,6,244.045,58.576,253.807,68.339,window58.gds
3,257,29,6,283.092,58.576,292.854,68.339,window27.gds
3,258,30,6,292.854,58.576,302.615,68.339,window75.gds
3,262,34,6,331.901,58.576,341.663,68.339,window102.gds
3,270,4,7,39.047,68.339,48.809,78.102,window134.gds
3,272,6,7,58.571,68.339,68.333,78.102,window79.gds
3,273,7,7,68.333,68.339,78.094,78.102,window83.gds
3,274,8,7,78.094,68.339,87.856,78.102,window82.gds
3,281,15,7,146.427,68.339,156.189,78.102,window123.gds
3,286,20,7,195.236,68.339,204.998,78.102,window61.gds
3,288,22,7,214.759,68.339,224.521,78.102,window132.gds
3,289,23,7,224.521,68.339,234.283,78.102,window100.gds
3,290,24,7,234.283,68.339,244.045,78.102,window115.gds
3,292,26,7,253.807,68.339,263.568,78.102,window11.gds
3,295,29,7,283.092,68.339,292.854,78.102,window8.gds
3,296,30,7,292.854,68.339,302.615,78.102,window26.gds
3,298,32,7,312.377,68.339,322.139,78.102,window117.gds
3,311,7,8,68.333,78.102,78.094,87.865,window63.gds
3,312,8,8,78.094,78.102,87.856,87.865,window36.gds
3,315,11,8,107.380,78.102,117.141,87.865,window60.gds
3,321,17,8,165.950,78.102,175.712,87.865,window119.gds
3,326,22,8,214.759,78.102,224.521,87.865,window52.gds
3,329,25,8,244.045,78.102,253.807,87.865,window31.gds
3,330,26,8,253.807,78.102,263.568,87.865,window20.gds
3,335,31,8,302.615,78.102,312.377,87.865,window133.gds
3,347,5,9,48.809,87.865,58.571,97.627,window57.gds
3,348,6,9,58.571,87.865,68.333,97.627,window48.gds
3,350,8,9,78.094,87.865,87.856,97.627,window47.gds
3,351,9,9,87.856,87.865,97.618,97.627,window68.gds
3,352,10,9,97.618,87.865,107.380,97.627,window103.gds
3,353,11,9,107.380,87.865,117.141,97.627,window87.gds
3,354,12,9,117.141,87.865,126.903,97.627,window66.gds
3,355,13,9,126.903,87.865,136.665,97.627,window91.gds
3,361,19,9,185.474,87.865,195.236,97.627,window23.gds
3,362,20,9,195.236,87.865,204.998,97.627,window4.gds
3,365,23,9,224.521,87.865,234.283,97.627,window89.gds
3,366,24,9,234.283,87.865,244.045,97.627,window71.gds
3,367,25,9,244.045,87.865,253.807,97.627,window16.gds
3,368,26,9,253.807,87.865,263.568,97.627,window14.gds
3,369,27,9,263.568,87.865,273.330,97.627,window6.gds
3,371,29,9,283.092,87.865,292.854,97.627,window17.gds
3,372,30,9,292.854,87.865,302.615,97.627,window28.gds
3,383,3,10,29.285,97.627,39.047,107.390,window101.gds
3,384,4,10,39.047,97.627,48.809,107.390,window86.gds
3,385,5,10,48.809,97.627,58.571,107.390,window64.gds
3,387,7,10,68.333,97.627,78.094,107.390,window41.gds
3,390,10,10,97.618,97.627,107.380,107.390,window98.gds
3,391,11,10,107.380,97.627,117.141,107.390,window94.gds
3,394,14,10,136.665,97.627,146.427,107.390,window84.gds
3,398,18,10,175.712,97.627,185.474,107.390,window67.gds
3,399,19,10,185.474,97.627,195.236,107.390,window1.gds
3,402,22,10,214.759,97.627,224.521,107.390,window118.gds
3,405,25,10,244.045,97.627,253.807,107.390,window38.gds
3,406,26,10,253.807,97.627,263.568,107.390,window24.gds
3,409,29,10,283.092,97.627,292.854,107.390,window15.gds
3,424,6,11,58.571,107.390,68.333,117.153,window29.gds
3,426,8,11,78.094,107.390,87.856,117.153,window37.gds
3,427,9,11,87.856,107.390,97.618,117.153,window90.gds
3,428,10,11,97.618,107.390,107.380,117.153,window72.gds
3,429,11,11,107.380,107.390,117.141,117.153,window53.gds
3,432,14,11,136.665,107.390,146.427,117.153,window125.gds
3,438,20,11,195.236,107.390,204.998,117.153,window25.gds
3,442,24,11,234.283,107.390,244.045,117.153,window104.gds
3,443,25,11,244.045,107.390,253.807,117.153,window44.gds
3,447,29,11,283.092,107.390,292.854,117.153,window19.gds
3,448,30,11,292.854,107.390,302.615,117.153,window77.gds
3,450,32,11,312.377,107.390,322.139,117.153,window110.gds
3,459,3,12,29.285,117.153,39.047,126.916,window106.gds
3,465,9,12,87.856,117.153,97.618,126.916,window92.gds
3,466,10,12,97.618,117.153,107.380,126.916,window96.gds
3,471,15,12,146.427,117.153,156.189,126.916,window21.gds
3,477,21,12,204.998,117.153,214.759,126.916,window111.gds
3,481,25,12,244.045,117.153,253.807,126.916,window78.gds
3,483,27,12,263.568,117.153,273.330,126.916,window45.gds
3,485,29,12,283.092,117.153,292.854,126.916,window46.gds
3,486,30,12,292.854,117.153,302.615,126.916,window97.gds
3,490,34,12,331.901,117.153,341.663,126.916,window116.gds
3,496,2,13,19.524,126.916,29.285,136.678,window120.gds
3,498,4,13,39.047,126.916,48.809,136.678,window69.gds
3,499,5,13,48.809,126.916,58.571,136.678,window76.gds
3,507,13,13,126.903,126.916,136.665,136.678,window34.gds
3,508,14,13,136.665,126.916,146.427,136.678,window32.gds
3,509,15,13,146.427,126.916,156.189,136.678,window2.gds
3,510,16,13,156.189,126.916,165.950,136.678,window7.gds
3,511,17,13,165.950,126.916,175.712,136.678,window12.gds
3,514,20,13,195.236,126.916,204.998,136.678,window13.gds
3,515,21,13,204.998,126.916,214.759,136.678,window18.gds
3,516,22,13,214.759,126.916,224.521,136.678,window114.gds
3,518,24,13,234.283,126.916,244.045,136.678,window43.gds
3,521,27,13,263.568,126.916,273.330,136.678,window81.gds
3,527,33,13,322.139,126.916,331.901,136.678,window62.gds
3,534,2,14,19.524,136.678,29.285,146.441,window128.gds
3,538,6,14,58.571,136.678,68.333,146.441,window49.gds
3,545,13,14,126.903,136.678,136.665,146.441,window88.gds
3,547,15,14,146.427,136.678,156.189,146.441,window130.gds
3,551,19,14,185.474,136.678,195.236,146.441,window109.gds
3,553,21,14,204.998,136.678,214.759,146.441,window59.gds
3,554,22,14,214.759,136.678,224.521,146.441,window108.gds
3,555,23,14,224.521,136.678,234.283,146.441,window112.gds
3,557,25,14,244.045,136.678,253.807,146.441,window80.gds
3,610,2,16,19.524,156.204,29.285,165.967,window139.gds
3,649,3,17,29.285,165.967,39.047,175.729,window142.gds
3,657,11,17,107.380,165.967,117.141,175.729,window144.gds
3,687,3,18,29.285,175.729,39.047,185.492,window140.gds
3,697,13,18,126.903,175.729,136.665,185.492,window136.gds
