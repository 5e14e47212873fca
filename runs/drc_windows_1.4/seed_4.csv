# DRC windows of seed 4, written by scripts/drc_windows.py record from the run's clips
# die 370.948 x 185.492 um; check pass; markers 0; stock markers 186321
seed,window,column,row,x0,y0,x1,y1,clip
4,33,33,0,322.139,0.000,331.901,9.763,window140.gds
4,34,34,0,331.901,0.000,341.663,9.763,window139.gds
4,36,36,0,351.424,0.000,361.186,9.763,window138.gds
4,41,3,1,29.285,9.763,39.047,19.525,window144.gds
4,50,12,1,117.141,9.763,126.903,19.525,window142.gds
4,60,22,1,214.759,9.763,224.521,19.525,window137.gds
4,89,13,2,126.903,19.525,136.665,29.288,window132.gds
4,135,21,3,204.998,29.288,214.759,39.051,window131.gds
4,155,3,4,29.285,39.051,39.047,48.814,window123.gds
4,158,6,4,58.571,39.051,68.333,48.814,window54.gds
4,163,11,4,107.380,39.051,117.141,48.814,window122.gds
4,172,20,4,195.236,39.051,204.998,48.814,window112.gds
4,173,21,4,204.998,39.051,214.759,48.814,window41.gds
4,174,22,4,214.759,39.051,224.521,48.814,window101.gds
4,175,23,4,224.521,39.051,234.283,48.814,window109.gds
4,177,25,4,244.045,39.051,253.807,48.814,window96.gds
4,186,34,4,331.901,39.051,341.663,48.814,window120.gds
4,193,3,5,29.285,48.814,39.047,58.576,window118.gds
4,195,5,5,48.809,48.814,58.571,58.576,window102.gds
4,197,7,5,68.333,48.814,78.094,58.576,window37.gds
4,202,12,5,117.141,48.814,126.903,58.576,window130.gds
4,205,15,5,146.427,48.814,156.189,58.576,window8.gds
4,206,16,5,156.189,48.814,165.950,58.576,window12.gds
4,207,17,5,165.950,48.814,175.712,58.576,window5.gds
4,208,18,5,175.712,48.814,185.474,58.576,window9.gds
4,211,21,5,204.998,48.814,214.759,58.576,window0.gds
4,212,22,5,214.759,48.814,224.521,58.576,window10.gds
4,213,23,5,224.521,48.814,234.283,58.576,window27.gds
4,214,24,5,234.283,48.814,244.045,58.576,window42.gds
4,218,28,5,273.330,48.814,283.092,58.576,window44.gds
4,224,34,5,331.901,48.814,341.663,58.576,window89.gds
4,232,4,6,39.047,58.576,48.809,68.339,window128.gds
4,235,7,6,68.333,58.576,78.094,68.339,window104.gds
4,239,11,6,107.380,58.576,117.141,68.339,window93.gds
4,242,14,6,136.665,58.576,146.427,68.339,window69.gds
4,244,16,6,156.189,58.576,165.950,68.339,window3.gds
4,249,21,6,204.998,58.576,214.759,68.339,window55.gds
4,251,23,6,224.521,58.576,234.283,68.339,window61.gds
4,252,24,6,234.283,58.576,244.045,68.339,window78.gds
4,255,27,6,263.568,58.576,273.330,68.339,window21.gds
4,256,28,6,273.330,58.576,283.092,68.339,window23.gds
4,257,29,6,283.092,58.576,292.854,68.339,window34.gds
4,258,30,6,292.854,58.576,302.615,68.339,window73.gds
4,262,34,6,331.901,58.576,341.663,68.339,window98.gds
4,270,4,7,39.047,68.339,48.809,78.102,window121.gds
4,271,5,7,48.809,68.339,58.571,78.102,window88.gds
4,276,10,7,97.618,68.339,107.380,78.102,window85.gds
4,277,11,7,107.380,68.339,117.141,78.102,window79.gds
4,283,17,7,165.950,68.339,175.712,78.102,window127.gds
4,285,19,7,185.474,68.339,195.236,78.102,window80.gds
4,286,20,7,195.236,68.339,204.998,78.102,window60.gds
4,287,21,7,204.998,68.339,214.759,78.102,window48.gds
4,290,24,7,234.283,68.339,244.045,78.102,window105.gds
4,291,25,7,244.045,68.339,253.807,78.102,window39.gds
4,292,26,7,253.807,68.339,263.568,78.102,window11.gds
4,294,28,7,273.330,68.339,283.092,78.102,window6.gds
4,295,29,7,283.092,68.339,292.854,78.102,window7.gds
4,296,30,7,292.854,68.339,302.615,78.102,window32.gds
4,299,33,7,322.139,68.339,331.901,78.102,window99.gds
4,310,6,8,58.571,78.102,68.333,87.865,window59.gds
4,311,7,8,68.333,78.102,78.094,87.865,window62.gds
4,312,8,8,78.094,78.102,87.856,87.865,window40.gds
4,323,19,8,185.474,78.102,195.236,87.865,window86.gds
4,324,20,8,195.236,78.102,204.998,87.865,window33.gds
4,325,21,8,204.998,78.102,214.759,87.865,window35.gds
4,326,22,8,214.759,78.102,224.521,87.865,window56.gds
4,327,23,8,224.521,78.102,234.283,87.865,window91.gds
4,330,26,8,253.807,78.102,263.568,87.865,window26.gds
4,332,28,8,273.330,78.102,283.092,87.865,window20.gds
4,334,30,8,292.854,78.102,302.615,87.865,window30.gds
4,345,3,9,29.285,87.865,39.047,97.627,window126.gds
4,346,4,9,39.047,87.865,48.809,97.627,window70.gds
4,350,8,9,78.094,87.865,87.856,97.627,window50.gds
4,353,11,9,107.380,87.865,117.141,97.627,window84.gds
4,361,19,9,185.474,87.865,195.236,97.627,window28.gds
4,362,20,9,195.236,87.865,204.998,97.627,window4.gds
4,364,22,9,214.759,87.865,224.521,97.627,window66.gds
4,365,23,9,224.521,87.865,234.283,97.627,window87.gds
4,366,24,9,234.283,87.865,244.045,97.627,window67.gds
4,368,26,9,253.807,87.865,263.568,97.627,window16.gds
4,370,28,9,273.330,87.865,283.092,97.627,window14.gds
4,384,4,10,39.047,97.627,48.809,107.390,window83.gds
4,387,7,10,68.333,97.627,78.094,107.390,window43.gds
4,389,9,10,87.856,97.627,97.618,107.390,window82.gds
4,394,14,10,136.665,97.627,146.427,107.390,window81.gds
4,399,19,10,185.474,97.627,195.236,107.390,window1.gds
4,407,27,10,263.568,97.627,273.330,107.390,window19.gds
4,409,29,10,283.092,97.627,292.854,107.390,window18.gds
4,411,31,10,302.615,97.627,312.377,107.390,window107.gds
4,420,2,11,19.524,107.390,29.285,117.153,window134.gds
4,423,5,11,48.809,107.390,58.571,117.153,window53.gds
4,428,10,11,97.618,107.390,107.380,117.153,window68.gds
4,429,11,11,107.380,107.390,117.141,117.153,window57.gds
4,430,12,11,117.141,107.390,126.903,117.153,window108.gds
4,431,13,11,126.903,107.390,136.665,117.153,window116.gds
4,432,14,11,136.665,107.390,146.427,117.153,window117.gds
4,439,21,11,204.998,107.390,214.759,117.153,window15.gds
4,443,25,11,244.045,107.390,253.807,117.153,window46.gds
4,444,26,11,253.807,107.390,263.568,117.153,window25.gds
4,445,27,11,263.568,107.390,273.330,117.153,window17.gds
4,446,28,11,273.330,107.390,283.092,117.153,window22.gds
4,447,29,11,283.092,107.390,292.854,117.153,window24.gds
4,448,30,11,292.854,107.390,302.615,117.153,window75.gds
4,449,31,11,302.615,107.390,312.377,117.153,window113.gds
4,450,32,11,312.377,107.390,322.139,117.153,window103.gds
4,452,34,11,331.901,107.390,341.663,117.153,window129.gds
4,462,6,12,58.571,117.153,68.333,126.916,window63.gds
4,464,8,12,78.094,117.153,87.856,126.916,window47.gds
4,466,10,12,97.618,117.153,107.380,126.916,window95.gds
4,470,14,12,136.665,117.153,146.427,126.916,window58.gds
4,480,24,12,234.283,117.153,244.045,126.916,window71.gds
4,483,27,12,263.568,117.153,273.330,126.916,window49.gds
4,490,34,12,331.901,117.153,341.663,126.916,window106.gds
4,498,4,13,39.047,126.916,48.809,136.678,window64.gds
4,499,5,13,48.809,126.916,58.571,136.678,window74.gds
4,504,10,13,97.618,126.916,107.380,136.678,window72.gds
4,508,14,13,136.665,126.916,146.427,136.678,window36.gds
4,509,15,13,146.427,126.916,156.189,136.678,window2.gds
4,512,18,13,175.712,126.916,185.474,136.678,window31.gds
4,513,19,13,185.474,126.916,195.236,136.678,window29.gds
4,514,20,13,195.236,126.916,204.998,136.678,window13.gds
4,517,23,13,224.521,126.916,234.283,136.678,window51.gds
4,518,24,13,234.283,126.916,244.045,136.678,window45.gds
4,519,25,13,244.045,126.916,253.807,136.678,window38.gds
4,520,26,13,253.807,126.916,263.568,136.678,window94.gds
4,521,27,13,263.568,126.916,273.330,136.678,window77.gds
4,522,28,13,273.330,126.916,283.092,136.678,window65.gds
4,524,30,13,292.854,126.916,302.615,136.678,window124.gds
4,526,32,13,312.377,126.916,322.139,136.678,window97.gds
4,528,34,13,331.901,126.916,341.663,136.678,window90.gds
4,536,4,14,39.047,136.678,48.809,146.441,window110.gds
4,537,5,14,48.809,136.678,58.571,146.441,window92.gds
4,538,6,14,58.571,136.678,68.333,146.441,window52.gds
4,541,9,14,87.856,136.678,97.618,146.441,window111.gds
4,547,15,14,146.427,136.678,156.189,146.441,window119.gds
4,549,17,14,165.950,136.678,175.712,146.441,window100.gds
4,556,24,14,234.283,136.678,244.045,146.441,window115.gds
4,557,25,14,244.045,136.678,253.807,146.441,window76.gds
4,560,28,14,273.330,136.678,283.092,146.441,window114.gds
4,565,33,14,322.139,136.678,331.901,146.441,window125.gds
4,597,27,15,263.568,146.441,273.330,156.204,window141.gds
4,618,10,16,97.618,156.204,107.380,165.967,window135.gds
4,670,24,17,234.283,165.967,244.045,175.729,window143.gds
4,675,29,17,283.092,165.967,292.854,175.729,window133.gds
4,683,37,17,361.186,165.967,370.948,175.729,window136.gds
