# DRC windows of seed 201, written by scripts/drc_windows.py record from the run's clips
# die 370.948 x 185.492 um; check pass; markers 0; stock markers 187341
seed,window,column,row,x0,y0,x1,y1,clip
201,8,8,0,78.094,0.000,87.856,9.763,window137.gds
201,9,9,0,87.856,0.000,97.618,9.763,window134.gds
201,55,17,1,165.950,9.763,175.712,19.525,window138.gds
201,78,2,2,19.524,19.525,29.285,29.288,window136.gds
201,87,11,2,107.380,19.525,117.141,29.288,window143.gds
201,100,24,2,234.283,19.525,244.045,29.288,window142.gds
201,156,4,4,39.047,39.051,48.809,48.814,window119.gds
201,158,6,4,58.571,39.051,68.333,48.814,window52.gds
201,161,9,4,87.856,39.051,97.618,48.814,window114.gds
201,165,13,4,126.903,39.051,136.665,48.814,window102.gds
201,167,15,4,146.427,39.051,156.189,48.814,window120.gds
201,172,20,4,195.236,39.051,204.998,48.814,window115.gds
201,173,21,4,204.998,39.051,214.759,48.814,window42.gds
201,177,25,4,244.045,39.051,253.807,48.814,window97.gds
201,178,26,4,253.807,39.051,263.568,48.814,window118.gds
201,180,28,4,273.330,39.051,283.092,48.814,window113.gds
201,186,34,4,331.901,39.051,341.663,48.814,window122.gds
201,191,1,5,9.762,48.814,19.524,58.576,window130.gds
201,194,4,5,39.047,48.814,48.809,58.576,window101.gds
201,195,5,5,48.809,48.814,58.571,58.576,window107.gds
201,197,7,5,68.333,48.814,78.094,58.576,window37.gds
201,198,8,5,78.094,48.814,87.856,58.576,window58.gds
201,199,9,5,87.856,48.814,97.618,58.576,window72.gds
201,200,10,5,97.618,48.814,107.380,58.576,window56.gds
201,201,11,5,107.380,48.814,117.141,58.576,window85.gds
201,204,14,5,136.665,48.814,146.427,58.576,window34.gds
201,206,16,5,156.189,48.814,165.950,58.576,window11.gds
201,209,19,5,185.474,48.814,195.236,58.576,window90.gds
201,211,21,5,204.998,48.814,214.759,58.576,window1.gds
201,212,22,5,214.759,48.814,224.521,58.576,window8.gds
201,213,23,5,224.521,48.814,234.283,58.576,window25.gds
201,214,24,5,234.283,48.814,244.045,58.576,window43.gds
201,217,27,5,263.568,48.814,273.330,58.576,window41.gds
201,218,28,5,273.330,48.814,283.092,58.576,window45.gds
201,220,30,5,292.854,48.814,302.615,58.576,window66.gds
201,225,35,5,341.663,48.814,351.424,58.576,window133.gds
201,236,8,6,78.094,58.576,87.856,68.339,window95.gds
201,238,10,6,97.618,58.576,107.380,68.339,window89.gds
201,239,11,6,107.380,58.576,117.141,68.339,window96.gds
201,241,13,6,126.903,58.576,136.665,68.339,window109.gds
201,250,22,6,214.759,58.576,224.521,68.339,window76.gds
201,253,25,6,244.045,58.576,253.807,68.339,window60.gds
201,255,27,6,263.568,58.576,273.330,68.339,window20.gds
201,256,28,6,273.330,58.576,283.092,68.339,window21.gds
201,257,29,6,283.092,58.576,292.854,68.339,window32.gds
201,270,4,7,39.047,68.339,48.809,78.102,window124.gds
201,271,5,7,48.809,68.339,58.571,78.102,window91.gds
201,272,6,7,58.571,68.339,68.333,78.102,window81.gds
201,274,8,7,78.094,68.339,87.856,78.102,window83.gds
201,278,12,7,117.141,68.339,126.903,78.102,window128.gds
201,287,21,7,204.998,68.339,214.759,78.102,window47.gds
201,291,25,7,244.045,68.339,253.807,78.102,window39.gds
201,292,26,7,253.807,68.339,263.568,78.102,window9.gds
201,294,28,7,273.330,68.339,283.092,78.102,window4.gds
201,295,29,7,283.092,68.339,292.854,78.102,window7.gds
201,296,30,7,292.854,68.339,302.615,78.102,window31.gds
201,302,36,7,351.424,68.339,361.186,78.102,window139.gds
201,309,5,8,48.809,78.102,58.571,87.865,window74.gds
201,310,6,8,58.571,78.102,68.333,87.865,window62.gds
201,311,7,8,68.333,78.102,78.094,87.865,window65.gds
201,315,11,8,107.380,78.102,117.141,87.865,window61.gds
201,316,12,8,117.141,78.102,126.903,87.865,window75.gds
201,322,18,8,175.712,78.102,185.474,87.865,window54.gds
201,326,22,8,214.759,78.102,224.521,87.865,window53.gds
201,327,23,8,224.521,78.102,234.283,87.865,window92.gds
201,329,25,8,244.045,78.102,253.807,87.865,window35.gds
201,330,26,8,253.807,78.102,263.568,87.865,window23.gds
201,331,27,8,263.568,78.102,273.330,87.865,window14.gds
201,332,28,8,273.330,78.102,283.092,87.865,window19.gds
201,333,29,8,283.092,78.102,292.854,87.865,window22.gds
201,334,30,8,292.854,78.102,302.615,87.865,window28.gds
201,335,31,8,302.615,78.102,312.377,87.865,window123.gds
201,347,5,9,48.809,87.865,58.571,97.627,window59.gds
201,351,9,9,87.856,87.865,97.618,97.627,window68.gds
201,354,12,9,117.141,87.865,126.903,97.627,window67.gds
201,356,14,9,136.665,87.865,146.427,97.627,window116.gds
201,358,16,9,156.189,87.865,165.950,97.627,window135.gds
201,360,18,9,175.712,87.865,185.474,97.627,window63.gds
201,363,21,9,204.998,87.865,214.759,97.627,window3.gds
201,368,26,9,253.807,87.865,263.568,97.627,window16.gds
201,369,27,9,263.568,87.865,273.330,97.627,window5.gds
201,372,30,9,292.854,87.865,302.615,97.627,window33.gds
201,384,4,10,39.047,97.627,48.809,107.390,window86.gds
201,386,6,10,58.571,97.627,68.333,107.390,window57.gds
201,390,10,10,97.618,97.627,107.380,107.390,window99.gds
201,391,11,10,107.380,97.627,117.141,107.390,window93.gds
201,392,12,10,117.141,97.627,126.903,107.390,window78.gds
201,393,13,10,126.903,97.627,136.665,107.390,window77.gds
201,397,17,10,165.950,97.627,175.712,107.390,window129.gds
201,400,20,10,195.236,97.627,204.998,107.390,window13.gds
201,401,21,10,204.998,97.627,214.759,107.390,window0.gds
201,403,23,10,224.521,97.627,234.283,107.390,window98.gds
201,406,26,10,253.807,97.627,263.568,107.390,window27.gds
201,407,27,10,263.568,97.627,273.330,107.390,window18.gds
201,409,29,10,283.092,97.627,292.854,107.390,window17.gds
201,411,31,10,302.615,97.627,312.377,107.390,window111.gds
201,425,7,11,68.333,107.390,78.094,117.153,window44.gds
201,426,8,11,78.094,107.390,87.856,117.153,window40.gds
201,427,9,11,87.856,107.390,97.618,117.153,window87.gds
201,429,11,11,107.380,107.390,117.141,117.153,window55.gds
201,433,15,11,146.427,107.390,156.189,117.153,window105.gds
201,434,16,11,156.189,107.390,165.950,117.153,window132.gds
201,437,19,11,185.474,107.390,195.236,117.153,window84.gds
201,438,20,11,195.236,107.390,204.998,117.153,window29.gds
201,439,21,11,204.998,107.390,214.759,117.153,window15.gds
201,442,24,11,234.283,107.390,244.045,117.153,window103.gds
201,443,25,11,244.045,107.390,253.807,117.153,window46.gds
201,449,31,11,302.615,107.390,312.377,117.153,window117.gds
201,450,32,11,312.377,107.390,322.139,117.153,window110.gds
201,451,33,11,322.139,107.390,331.901,117.153,window106.gds
201,458,2,12,19.524,117.153,29.285,126.916,window131.gds
201,462,6,12,58.571,117.153,68.333,126.916,window69.gds
201,465,9,12,87.856,117.153,97.618,126.916,window88.gds
201,467,11,12,107.380,117.153,117.141,126.916,window51.gds
201,469,13,12,126.903,117.153,136.665,126.916,window73.gds
201,471,15,12,146.427,117.153,156.189,126.916,window24.gds
201,481,25,12,244.045,117.153,253.807,126.916,window80.gds
201,483,27,12,263.568,117.153,273.330,126.916,window48.gds
201,485,29,12,283.092,117.153,292.854,126.916,window49.gds
201,499,5,13,48.809,126.916,58.571,136.678,window79.gds
201,500,6,13,58.571,126.916,68.333,136.678,window94.gds
201,502,8,13,78.094,126.916,87.856,136.678,window70.gds
201,507,13,13,126.903,126.916,136.665,136.678,window38.gds
201,508,14,13,136.665,126.916,146.427,136.678,window36.gds
201,509,15,13,146.427,126.916,156.189,136.678,window2.gds
201,510,16,13,156.189,126.916,165.950,136.678,window6.gds
201,511,17,13,165.950,126.916,175.712,136.678,window10.gds
201,512,18,13,175.712,126.916,185.474,136.678,window30.gds
201,513,19,13,185.474,126.916,195.236,136.678,window26.gds
201,514,20,13,195.236,126.916,204.998,136.678,window12.gds
201,517,23,13,224.521,126.916,234.283,136.678,window50.gds
201,522,28,13,273.330,126.916,283.092,136.678,window71.gds
201,524,30,13,292.854,126.916,302.615,136.678,window126.gds
201,527,33,13,322.139,126.916,331.901,136.678,window64.gds
201,536,4,14,39.047,136.678,48.809,146.441,window112.gds
201,546,14,14,136.665,136.678,146.427,146.441,window100.gds
201,547,15,14,146.427,136.678,156.189,146.441,window121.gds
201,550,18,14,175.712,136.678,185.474,146.441,window104.gds
201,554,22,14,214.759,136.678,224.521,146.441,window108.gds
201,557,25,14,244.045,136.678,253.807,146.441,window82.gds
201,564,32,14,312.377,136.678,322.139,146.441,window127.gds
201,566,34,14,331.901,136.678,341.663,146.441,window125.gds
201,578,8,15,78.094,146.441,87.856,156.204,window144.gds
201,632,24,16,234.283,156.204,244.045,165.967,window141.gds
201,654,8,17,78.094,165.967,87.856,175.729,window140.gds
