# DRC windows of seed 53, written by scripts/drc_windows.py record from the run's clips
# die 370.948 x 185.492 um; check pass; markers 0; stock markers 188018
seed,window,column,row,x0,y0,x1,y1,clip
53,94,18,2,175.712,19.525,185.474,29.288,window140.gds
53,152,0,4,0.000,39.051,9.762,48.814,window139.gds
53,156,4,4,39.047,39.051,48.809,48.814,window128.gds
53,157,5,4,48.809,39.051,58.571,48.814,window107.gds
53,158,6,4,58.571,39.051,68.333,48.814,window50.gds
53,161,9,4,87.856,39.051,97.618,48.814,window120.gds
53,166,14,4,136.665,39.051,146.427,48.814,window110.gds
53,167,15,4,146.427,39.051,156.189,48.814,window130.gds
53,172,20,4,195.236,39.051,204.998,48.814,window121.gds
53,173,21,4,204.998,39.051,214.759,48.814,window43.gds
53,176,24,4,234.283,39.051,244.045,48.814,window124.gds
53,184,32,4,312.377,39.051,322.139,48.814,window137.gds
53,194,4,5,39.047,48.814,48.809,58.576,window102.gds
53,195,5,5,48.809,48.814,58.571,58.576,window111.gds
53,198,8,5,78.094,48.814,87.856,58.576,window53.gds
53,205,15,5,146.427,48.814,156.189,58.576,window10.gds
53,206,16,5,156.189,48.814,165.950,58.576,window16.gds
53,207,17,5,165.950,48.814,175.712,58.576,window6.gds
53,208,18,5,175.712,48.814,185.474,58.576,window11.gds
53,209,19,5,185.474,48.814,195.236,58.576,window90.gds
53,210,20,5,195.236,48.814,204.998,58.576,window89.gds
53,211,21,5,204.998,48.814,214.759,58.576,window1.gds
53,213,23,5,224.521,48.814,234.283,58.576,window29.gds
53,218,28,5,273.330,48.814,283.092,58.576,window45.gds
53,219,29,5,283.092,48.814,292.854,58.576,window37.gds
53,220,30,5,292.854,48.814,302.615,58.576,window63.gds
53,222,32,5,312.377,48.814,322.139,58.576,window101.gds
53,235,7,6,68.333,58.576,78.094,68.339,window115.gds
53,237,9,6,87.856,58.576,97.618,68.339,window58.gds
53,239,11,6,107.380,58.576,117.141,68.339,window96.gds
53,242,14,6,136.665,58.576,146.427,68.339,window67.gds
53,243,15,6,146.427,58.576,156.189,68.339,window42.gds
53,244,16,6,156.189,58.576,165.950,68.339,window4.gds
53,245,17,6,165.950,58.576,175.712,68.339,window39.gds
53,246,18,6,175.712,58.576,185.474,68.339,window94.gds
53,250,22,6,214.759,58.576,224.521,68.339,window70.gds
53,251,23,6,224.521,58.576,234.283,68.339,window57.gds
53,254,26,6,253.807,58.576,263.568,68.339,window26.gds
53,255,27,6,263.568,58.576,273.330,68.339,window21.gds
53,256,28,6,273.330,58.576,283.092,68.339,window23.gds
53,257,29,6,283.092,58.576,292.854,68.339,window34.gds
53,260,32,6,312.377,58.576,322.139,68.339,window117.gds
53,262,34,6,331.901,58.576,341.663,68.339,window105.gds
53,270,4,7,39.047,68.339,48.809,78.102,window136.gds
53,271,5,7,48.809,68.339,58.571,78.102,window91.gds
53,273,7,7,68.333,68.339,78.094,78.102,window76.gds
53,274,8,7,78.094,68.339,87.856,78.102,window75.gds
53,276,10,7,97.618,68.339,107.380,78.102,window84.gds
53,277,11,7,107.380,68.339,117.141,78.102,window77.gds
53,281,15,7,146.427,68.339,156.189,78.102,window127.gds
53,285,19,7,185.474,68.339,195.236,78.102,window79.gds
53,286,20,7,195.236,68.339,204.998,78.102,window56.gds
53,287,21,7,204.998,68.339,214.759,78.102,window47.gds
53,291,25,7,244.045,68.339,253.807,78.102,window41.gds
53,292,26,7,253.807,68.339,263.568,78.102,window12.gds
53,293,27,7,263.568,68.339,273.330,78.102,window15.gds
53,296,30,7,292.854,68.339,302.615,78.102,window33.gds
53,297,31,7,302.615,68.339,312.377,78.102,window133.gds
53,298,32,7,312.377,68.339,322.139,78.102,window118.gds
53,308,4,8,39.047,78.102,48.809,87.865,window106.gds
53,309,5,8,48.809,78.102,58.571,87.865,window68.gds
53,311,7,8,68.333,78.102,78.094,87.865,window61.gds
53,316,12,8,117.141,78.102,126.903,87.865,window69.gds
53,322,18,8,175.712,78.102,185.474,87.865,window51.gds
53,323,19,8,185.474,78.102,195.236,87.865,window85.gds
53,325,21,8,204.998,78.102,214.759,87.865,window35.gds
53,333,29,8,283.092,78.102,292.854,87.865,window27.gds
53,335,31,8,302.615,78.102,312.377,87.865,window135.gds
53,338,34,8,331.901,78.102,341.663,87.865,window138.gds
53,347,5,9,48.809,87.865,58.571,97.627,window54.gds
53,348,6,9,58.571,87.865,68.333,97.627,window48.gds
53,355,13,9,126.903,87.865,136.665,97.627,window87.gds
53,356,14,9,136.665,87.865,146.427,97.627,window122.gds
53,359,17,9,165.950,87.865,175.712,97.627,window112.gds
53,360,18,9,175.712,87.865,185.474,97.627,window60.gds
53,362,20,9,195.236,87.865,204.998,97.627,window5.gds
53,363,21,9,204.998,87.865,214.759,97.627,window3.gds
53,364,22,9,214.759,87.865,224.521,97.627,window65.gds
53,365,23,9,224.521,87.865,234.283,97.627,window86.gds
53,369,27,9,263.568,87.865,273.330,97.627,window7.gds
53,370,28,9,273.330,87.865,283.092,97.627,window17.gds
53,371,29,9,283.092,87.865,292.854,97.627,window20.gds
53,383,3,10,29.285,97.627,39.047,107.390,window104.gds
53,384,4,10,39.047,97.627,48.809,107.390,window82.gds
53,385,5,10,48.809,97.627,58.571,107.390,window62.gds
53,389,9,10,87.856,97.627,97.618,107.390,window80.gds
53,392,12,10,117.141,97.627,126.903,107.390,window71.gds
53,398,18,10,175.712,97.627,185.474,107.390,window64.gds
53,401,21,10,204.998,97.627,214.759,107.390,window0.gds
53,406,26,10,253.807,97.627,263.568,107.390,window30.gds
53,408,28,10,273.330,97.627,283.092,107.390,window13.gds
53,409,29,10,283.092,97.627,292.854,107.390,window19.gds
53,422,4,11,39.047,107.390,48.809,117.153,window81.gds
53,424,6,11,58.571,107.390,68.333,117.153,window36.gds
53,428,10,11,97.618,107.390,107.380,117.153,window66.gds
53,429,11,11,107.380,107.390,117.141,117.153,window52.gds
53,437,19,11,185.474,107.390,195.236,117.153,window78.gds
53,438,20,11,195.236,107.390,204.998,117.153,window31.gds
53,439,21,11,204.998,107.390,214.759,117.153,window18.gds
53,440,22,11,214.759,107.390,224.521,117.153,window134.gds
53,443,25,11,244.045,107.390,253.807,117.153,window46.gds
53,446,28,11,273.330,107.390,283.092,117.153,window22.gds
53,447,29,11,283.092,107.390,292.854,117.153,window25.gds
53,450,32,11,312.377,107.390,322.139,117.153,window114.gds
53,460,4,12,39.047,117.153,48.809,126.916,window92.gds
53,463,7,12,68.333,117.153,78.094,126.916,window55.gds
53,465,9,12,87.856,117.153,97.618,126.916,window88.gds
53,467,11,12,107.380,117.153,117.141,126.916,window49.gds
53,471,15,12,146.427,117.153,156.189,126.916,window28.gds
53,472,16,12,156.189,117.153,165.950,126.916,window9.gds
53,473,17,12,165.950,117.153,175.712,126.916,window40.gds
53,474,18,12,175.712,117.153,185.474,126.916,window109.gds
53,476,20,12,195.236,117.153,204.998,126.916,window83.gds
53,479,23,12,224.521,117.153,234.283,126.916,window97.gds
53,481,25,12,244.045,117.153,253.807,126.916,window73.gds
53,482,26,12,253.807,117.153,263.568,126.916,window59.gds
53,484,28,12,273.330,117.153,283.092,126.916,window44.gds
53,488,32,12,312.377,117.153,322.139,126.916,window125.gds
53,497,3,13,29.285,126.916,39.047,136.678,window123.gds
53,499,5,13,48.809,126.916,58.571,136.678,window72.gds
53,501,7,13,68.333,126.916,78.094,136.678,window132.gds
53,508,14,13,136.665,126.916,146.427,136.678,window38.gds
53,509,15,13,146.427,126.916,156.189,136.678,window2.gds
53,510,16,13,156.189,126.916,165.950,136.678,window8.gds
53,511,17,13,165.950,126.916,175.712,136.678,window14.gds
53,512,18,13,175.712,126.916,185.474,136.678,window32.gds
53,515,21,13,204.998,126.916,214.759,136.678,window24.gds
53,520,26,13,253.807,126.916,263.568,136.678,window98.gds
53,521,27,13,263.568,126.916,273.330,136.678,window74.gds
53,523,29,13,283.092,126.916,292.854,136.678,window99.gds
53,526,32,13,312.377,126.916,322.139,136.678,window103.gds
53,528,34,13,331.901,126.916,341.663,136.678,window93.gds
53,534,2,14,19.524,136.678,29.285,146.441,window129.gds
53,537,5,14,48.809,136.678,58.571,146.441,window95.gds
53,541,9,14,87.856,136.678,97.618,146.441,window119.gds
53,546,14,14,136.665,136.678,146.427,146.441,window100.gds
53,547,15,14,146.427,136.678,156.189,146.441,window131.gds
53,549,17,14,165.950,136.678,175.712,146.441,window108.gds
53,551,19,14,185.474,136.678,195.236,146.441,window113.gds
53,555,23,14,224.521,136.678,234.283,146.441,window116.gds
53,560,28,14,273.330,136.678,283.092,146.441,window126.gds
53,607,37,15,361.186,146.441,370.948,156.204,window142.gds
53,637,29,16,283.092,156.204,292.854,165.967,window141.gds
53,656,10,17,97.618,165.967,107.380,175.729,window143.gds
53,718,34,18,331.901,175.729,341.663,185.492,window144.gds
