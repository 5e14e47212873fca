# DRC windows of seed 12, written by scripts/drc_windows.py record from the run's clips
# die 370.948 x 185.492 um; check pass; markers 0; stock markers 189031
seed,window,column,row,x0,y0,x1,y1,clip
12,26,26,0,253.807,0.000,263.568,9.763,window139.gds
12,40,2,1,19.524,9.763,29.285,19.525,window141.gds
12,85,9,2,87.856,19.525,97.618,29.288,window144.gds
12,157,5,4,48.809,39.051,58.571,48.814,window100.gds
12,160,8,4,78.094,39.051,87.856,48.814,window118.gds
12,165,13,4,126.903,39.051,136.665,48.814,window99.gds
12,169,17,4,165.950,39.051,175.712,48.814,window102.gds
12,170,18,4,175.712,39.051,185.474,48.814,window101.gds
12,171,19,4,185.474,39.051,195.236,48.814,window109.gds
12,172,20,4,195.236,39.051,204.998,48.814,window123.gds
12,173,21,4,204.998,39.051,214.759,48.814,window44.gds
12,180,28,4,273.330,39.051,283.092,48.814,window121.gds
12,181,29,4,283.092,39.051,292.854,48.814,window98.gds
12,183,31,4,302.615,39.051,312.377,48.814,window134.gds
12,192,2,5,19.524,48.814,29.285,58.576,window125.gds
12,196,6,5,58.571,48.814,68.333,58.576,window21.gds
12,197,7,5,68.333,48.814,78.094,58.576,window38.gds
12,199,9,5,87.856,48.814,97.618,58.576,window72.gds
12,200,10,5,97.618,48.814,107.380,58.576,window57.gds
12,204,14,5,136.665,48.814,146.427,58.576,window35.gds
12,206,16,5,156.189,48.814,165.950,58.576,window9.gds
12,207,17,5,165.950,48.814,175.712,58.576,window4.gds
12,208,18,5,175.712,48.814,185.474,58.576,window7.gds
12,210,20,5,195.236,48.814,204.998,58.576,window87.gds
12,211,21,5,204.998,48.814,214.759,58.576,window0.gds
12,212,22,5,214.759,48.814,224.521,58.576,window8.gds
12,213,23,5,224.521,48.814,234.283,58.576,window29.gds
12,214,24,5,234.283,48.814,244.045,58.576,window45.gds
12,216,26,5,253.807,48.814,263.568,58.576,window58.gds
12,218,28,5,273.330,48.814,283.092,58.576,window46.gds
12,220,30,5,292.854,48.814,302.615,58.576,window68.gds
12,222,32,5,312.377,48.814,322.139,58.576,window95.gds
12,234,6,6,58.571,58.576,68.333,68.339,window130.gds
12,238,10,6,97.618,58.576,107.380,68.339,window88.gds
12,243,15,6,146.427,58.576,156.189,68.339,window43.gds
12,244,16,6,156.189,58.576,165.950,68.339,window3.gds
12,245,17,6,165.950,58.576,175.712,68.339,window41.gds
12,247,19,6,185.474,58.576,195.236,68.339,window133.gds
12,249,21,6,204.998,58.576,214.759,68.339,window56.gds
12,251,23,6,224.521,58.576,234.283,68.339,window65.gds
12,252,24,6,234.283,58.576,244.045,68.339,window78.gds
12,253,25,6,244.045,58.576,253.807,68.339,window60.gds
12,254,26,6,253.807,58.576,263.568,68.339,window24.gds
12,257,29,6,283.092,58.576,292.854,68.339,window32.gds
12,258,30,6,292.854,58.576,302.615,68.339,window76.gds
12,260,32,6,312.377,58.576,322.139,68.339,window113.gds
12,261,33,6,322.139,58.576,331.901,68.339,window120.gds
12,271,5,7,48.809,68.339,58.571,78.102,window89.gds
12,273,7,7,68.333,68.339,78.094,78.102,window79.gds
12,285,19,7,185.474,68.339,195.236,78.102,window80.gds
12,286,20,7,195.236,68.339,204.998,78.102,window64.gds
12,289,23,7,224.521,68.339,234.283,78.102,window96.gds
12,295,29,7,283.092,68.339,292.854,78.102,window6.gds
12,296,30,7,292.854,68.339,302.615,78.102,window31.gds
12,298,32,7,312.377,68.339,322.139,78.102,window116.gds
12,309,5,8,48.809,78.102,58.571,87.865,window75.gds
12,310,6,8,58.571,78.102,68.333,87.865,window63.gds
12,312,8,8,78.094,78.102,87.856,87.865,window42.gds
12,325,21,8,204.998,78.102,214.759,87.865,window33.gds
12,329,25,8,244.045,78.102,253.807,87.865,window36.gds
12,331,27,8,263.568,78.102,273.330,87.865,window13.gds
12,332,28,8,273.330,78.102,283.092,87.865,window18.gds
12,333,29,8,283.092,78.102,292.854,87.865,window27.gds
12,345,3,9,29.285,87.865,39.047,97.627,window132.gds
12,348,6,9,58.571,87.865,68.333,97.627,window50.gds
12,350,8,9,78.094,87.865,87.856,97.627,window49.gds
12,353,11,9,107.380,87.865,117.141,97.627,window83.gds
12,354,12,9,117.141,87.865,126.903,97.627,window69.gds
12,359,17,9,165.950,87.865,175.712,97.627,window110.gds
12,363,21,9,204.998,87.865,214.759,97.627,window2.gds
12,364,22,9,214.759,87.865,224.521,97.627,window71.gds
12,365,23,9,224.521,87.865,234.283,97.627,window85.gds
12,366,24,9,234.283,87.865,244.045,97.627,window73.gds
12,367,25,9,244.045,87.865,253.807,97.627,window19.gds
12,368,26,9,253.807,87.865,263.568,97.627,window15.gds
12,370,28,9,273.330,87.865,283.092,97.627,window12.gds
12,371,29,9,283.092,87.865,292.854,97.627,window20.gds
12,373,31,9,302.615,87.865,312.377,97.627,window112.gds
12,383,3,10,29.285,97.627,39.047,107.390,window97.gds
12,384,4,10,39.047,97.627,48.809,107.390,window82.gds
12,386,6,10,58.571,97.627,68.333,107.390,window59.gds
12,394,14,10,136.665,97.627,146.427,107.390,window81.gds
12,399,19,10,185.474,97.627,195.236,107.390,window1.gds
12,400,20,10,195.236,97.627,204.998,107.390,window11.gds
12,402,22,10,214.759,97.627,224.521,107.390,window119.gds
12,403,23,10,224.521,97.627,234.283,107.390,window93.gds
12,409,29,10,283.092,97.627,292.854,107.390,window17.gds
12,410,30,10,292.854,97.627,302.615,107.390,window26.gds
12,413,33,10,322.139,97.627,331.901,107.390,window137.gds
12,423,5,11,48.809,107.390,58.571,117.153,window53.gds
12,424,6,11,58.571,107.390,68.333,117.153,window34.gds
12,433,15,11,146.427,107.390,156.189,117.153,window104.gds
12,438,20,11,195.236,107.390,204.998,117.153,window30.gds
12,439,21,11,204.998,107.390,214.759,117.153,window14.gds
12,440,22,11,214.759,107.390,224.521,117.153,window131.gds
12,441,23,11,224.521,107.390,234.283,117.153,window128.gds
12,444,26,11,253.807,107.390,263.568,117.153,window25.gds
12,445,27,11,263.568,107.390,273.330,117.153,window16.gds
12,447,29,11,283.092,107.390,292.854,117.153,window23.gds
12,450,32,11,312.377,107.390,322.139,117.153,window111.gds
12,451,33,11,322.139,107.390,331.901,117.153,window105.gds
12,452,34,11,331.901,107.390,341.663,117.153,window135.gds
12,459,3,12,29.285,117.153,39.047,126.916,window107.gds
12,462,6,12,58.571,117.153,68.333,126.916,window70.gds
12,463,7,12,68.333,117.153,78.094,126.916,window62.gds
12,465,9,12,87.856,117.153,97.618,126.916,window86.gds
12,467,11,12,107.380,117.153,117.141,126.916,window54.gds
12,468,12,12,117.141,117.153,126.903,126.916,window122.gds
12,469,13,12,126.903,117.153,136.665,126.916,window74.gds
12,471,15,12,146.427,117.153,156.189,126.916,window28.gds
12,474,18,12,175.712,117.153,185.474,126.916,window106.gds
12,479,23,12,224.521,117.153,234.283,126.916,window91.gds
12,482,26,12,253.807,117.153,263.568,126.916,window66.gds
12,483,27,12,263.568,117.153,273.330,126.916,window47.gds
12,485,29,12,283.092,117.153,292.854,126.916,window48.gds
12,488,32,12,312.377,117.153,322.139,126.916,window126.gds
12,489,33,12,322.139,117.153,331.901,126.916,window92.gds
12,490,34,12,331.901,117.153,341.663,126.916,window115.gds
12,503,9,13,87.856,126.916,97.618,136.678,window55.gds
12,507,13,13,126.903,126.916,136.665,136.678,window39.gds
12,508,14,13,136.665,126.916,146.427,136.678,window37.gds
12,510,16,13,156.189,126.916,165.950,136.678,window5.gds
12,514,20,13,195.236,126.916,204.998,136.678,window10.gds
12,515,21,13,204.998,126.916,214.759,136.678,window22.gds
12,516,22,13,214.759,126.916,224.521,136.678,window114.gds
12,517,23,13,224.521,126.916,234.283,136.678,window51.gds
12,519,25,13,244.045,126.916,253.807,136.678,window40.gds
12,527,33,13,322.139,126.916,331.901,136.678,window67.gds
12,534,2,14,19.524,136.678,29.285,146.441,window129.gds
12,537,5,14,48.809,136.678,58.571,146.441,window90.gds
12,538,6,14,58.571,136.678,68.333,146.441,window52.gds
12,540,8,14,78.094,136.678,87.856,146.441,window117.gds
12,542,10,14,97.618,136.678,107.380,146.441,window124.gds
12,545,13,14,126.903,136.678,136.665,146.441,window84.gds
12,546,14,14,136.665,136.678,146.427,146.441,window94.gds
12,550,18,14,175.712,136.678,185.474,146.441,window103.gds
12,553,21,14,204.998,136.678,214.759,146.441,window61.gds
12,554,22,14,214.759,136.678,224.521,146.441,window108.gds
12,556,24,14,234.283,136.678,244.045,146.441,window127.gds
12,557,25,14,244.045,136.678,253.807,146.441,window77.gds
12,603,33,15,322.139,146.441,331.901,156.204,window142.gds
12,604,34,15,331.901,146.441,341.663,156.204,window140.gds
12,642,34,16,331.901,156.204,341.663,165.967,window143.gds
12,660,14,17,136.665,165.967,146.427,175.729,window138.gds
12,713,29,18,283.092,175.729,292.854,185.492,window136.gds
