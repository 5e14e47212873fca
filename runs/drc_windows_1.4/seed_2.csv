# DRC windows of seed 2, written by scripts/drc_windows.py record from the run's clips
# die 370.948 x 185.492 um; check pass; markers 0; stock markers 190151
seed,window,column,row,x0,y0,x1,y1,clip
2,103,27,2,263.568,19.525,273.330,29.288,window144.gds
2,130,16,3,156.189,29.288,165.950,39.051,window140.gds
2,137,23,3,224.521,29.288,234.283,39.051,window142.gds
2,160,8,4,78.094,39.051,87.856,48.814,window114.gds
2,161,9,4,87.856,39.051,97.618,48.814,window118.gds
2,162,10,4,97.618,39.051,107.380,48.814,window110.gds
2,163,11,4,107.380,39.051,117.141,48.814,window127.gds
2,165,13,4,126.903,39.051,136.665,48.814,window103.gds
2,169,17,4,165.950,39.051,175.712,48.814,window106.gds
2,170,18,4,175.712,39.051,185.474,48.814,window105.gds
2,172,20,4,195.236,39.051,204.998,48.814,window119.gds
2,173,21,4,204.998,39.051,214.759,48.814,window43.gds
2,177,25,4,244.045,39.051,253.807,48.814,window94.gds
2,197,7,5,68.333,48.814,78.094,58.576,window36.gds
2,199,9,5,87.856,48.814,97.618,58.576,window71.gds
2,200,10,5,97.618,48.814,107.380,58.576,window58.gds
2,207,17,5,165.950,48.814,175.712,58.576,window3.gds
2,208,18,5,175.712,48.814,185.474,58.576,window7.gds
2,209,19,5,185.474,48.814,195.236,58.576,window90.gds
2,211,21,5,204.998,48.814,214.759,58.576,window0.gds
2,212,22,5,214.759,48.814,224.521,58.576,window8.gds
2,213,23,5,224.521,48.814,234.283,58.576,window26.gds
2,214,24,5,234.283,48.814,244.045,58.576,window44.gds
2,215,25,5,244.045,48.814,253.807,58.576,window59.gds
2,219,29,5,283.092,48.814,292.854,58.576,window33.gds
2,220,30,5,292.854,48.814,302.615,58.576,window64.gds
2,222,32,5,312.377,48.814,322.139,58.576,window99.gds
2,223,33,5,322.139,48.814,331.901,58.576,window109.gds
2,228,0,6,0.000,58.576,9.762,68.339,window131.gds
2,233,5,6,48.809,58.576,58.571,68.339,window134.gds
2,234,6,6,58.571,58.576,68.333,68.339,window124.gds
2,238,10,6,97.618,58.576,107.380,68.339,window89.gds
2,239,11,6,107.380,58.576,117.141,68.339,window92.gds
2,243,15,6,146.427,58.576,156.189,68.339,window42.gds
2,246,18,6,175.712,58.576,185.474,68.339,window91.gds
2,249,21,6,204.998,58.576,214.759,68.339,window54.gds
2,252,24,6,234.283,58.576,244.045,68.339,window79.gds
2,254,26,6,253.807,58.576,263.568,68.339,window22.gds
2,255,27,6,263.568,58.576,273.330,68.339,window18.gds
2,256,28,6,273.330,58.576,283.092,68.339,window20.gds
2,257,29,6,283.092,58.576,292.854,68.339,window32.gds
2,259,31,6,302.615,58.576,312.377,68.339,window125.gds
2,270,4,7,39.047,68.339,48.809,78.102,window126.gds
2,273,7,7,68.333,68.339,78.094,78.102,window80.gds
2,276,10,7,97.618,68.339,107.380,78.102,window85.gds
2,280,14,7,136.665,68.339,146.427,78.102,window123.gds
2,282,16,7,156.189,68.339,165.950,78.102,window135.gds
2,284,18,7,175.712,68.339,185.474,78.102,window133.gds
2,287,21,7,204.998,68.339,214.759,78.102,window49.gds
2,291,25,7,244.045,68.339,253.807,78.102,window39.gds
2,292,26,7,253.807,68.339,263.568,78.102,window9.gds
2,293,27,7,263.568,68.339,273.330,78.102,window11.gds
2,294,28,7,273.330,68.339,283.092,78.102,window4.gds
2,299,33,7,322.139,68.339,331.901,78.102,window104.gds
2,300,34,7,331.901,68.339,341.663,78.102,window101.gds
2,309,5,8,48.809,78.102,58.571,87.865,window74.gds
2,310,6,8,58.571,78.102,68.333,87.865,window61.gds
2,312,8,8,78.094,78.102,87.856,87.865,window40.gds
2,317,13,8,126.903,78.102,136.665,87.865,window130.gds
2,322,18,8,175.712,78.102,185.474,87.865,window56.gds
2,323,19,8,185.474,78.102,195.236,87.865,window86.gds
2,326,22,8,214.759,78.102,224.521,87.865,window55.gds
2,329,25,8,244.045,78.102,253.807,87.865,window34.gds
2,330,26,8,253.807,78.102,263.568,87.865,window25.gds
2,333,29,8,283.092,78.102,292.854,87.865,window24.gds
2,334,30,8,292.854,78.102,302.615,87.865,window30.gds
2,348,6,9,58.571,87.865,68.333,97.627,window52.gds
2,354,12,9,117.141,87.865,126.903,97.627,window65.gds
2,358,16,9,156.189,87.865,165.950,97.627,window139.gds
2,360,18,9,175.712,87.865,185.474,97.627,window62.gds
2,361,19,9,185.474,87.865,195.236,97.627,window27.gds
2,363,21,9,204.998,87.865,214.759,97.627,window2.gds
2,365,23,9,224.521,87.865,234.283,97.627,window88.gds
2,366,24,9,234.283,87.865,244.045,97.627,window72.gds
2,368,26,9,253.807,87.865,263.568,97.627,window16.gds
2,369,27,9,263.568,87.865,273.330,97.627,window5.gds
2,370,28,9,273.330,87.865,283.092,97.627,window14.gds
2,383,3,10,29.285,97.627,39.047,107.390,window102.gds
2,384,4,10,39.047,97.627,48.809,107.390,window84.gds
2,385,5,10,48.809,97.627,58.571,107.390,window63.gds
2,387,7,10,68.333,97.627,78.094,107.390,window46.gds
2,388,8,10,78.094,97.627,87.856,107.390,window70.gds
2,389,9,10,87.856,97.627,97.618,107.390,window82.gds
2,390,10,10,97.618,97.627,107.380,107.390,window97.gds
2,393,13,10,126.903,97.627,136.665,107.390,window75.gds
2,398,18,10,175.712,97.627,185.474,107.390,window66.gds
2,399,19,10,185.474,97.627,195.236,107.390,window1.gds
2,400,20,10,195.236,97.627,204.998,107.390,window13.gds
2,406,26,10,253.807,97.627,263.568,107.390,window29.gds
2,410,30,10,292.854,97.627,302.615,107.390,window23.gds
2,421,3,11,29.285,107.390,39.047,117.153,window100.gds
2,422,4,11,39.047,107.390,48.809,117.153,window83.gds
2,423,5,11,48.809,107.390,58.571,117.153,window53.gds
2,425,7,11,68.333,107.390,78.094,117.153,window45.gds
2,426,8,11,78.094,107.390,87.856,117.153,window41.gds
2,429,11,11,107.380,107.390,117.141,117.153,window57.gds
2,437,19,11,185.474,107.390,195.236,117.153,window81.gds
2,439,21,11,204.998,107.390,214.759,117.153,window15.gds
2,443,25,11,244.045,107.390,253.807,117.153,window48.gds
2,445,27,11,263.568,107.390,273.330,117.153,window17.gds
2,446,28,11,273.330,107.390,283.092,117.153,window19.gds
2,447,29,11,283.092,107.390,292.854,117.153,window21.gds
2,448,30,11,292.854,107.390,302.615,117.153,window77.gds
2,449,31,11,302.615,107.390,312.377,117.153,window121.gds
2,452,34,11,331.901,107.390,341.663,117.153,window132.gds
2,459,3,12,29.285,117.153,39.047,126.916,window108.gds
2,461,5,12,48.809,117.153,58.571,126.916,window67.gds
2,463,7,12,68.333,117.153,78.094,126.916,window60.gds
2,466,10,12,97.618,117.153,107.380,126.916,window93.gds
2,468,12,12,117.141,117.153,126.903,126.916,window116.gds
2,473,17,12,165.950,117.153,175.712,126.916,window38.gds
2,474,18,12,175.712,117.153,185.474,126.916,window107.gds
2,480,24,12,234.283,117.153,244.045,126.916,window73.gds
2,481,25,12,244.045,117.153,253.807,126.916,window78.gds
2,483,27,12,263.568,117.153,273.330,126.916,window50.gds
2,484,28,12,273.330,117.153,283.092,126.916,window47.gds
2,485,29,12,283.092,117.153,292.854,126.916,window51.gds
2,486,30,12,292.854,117.153,302.615,126.916,window95.gds
2,495,1,13,9.762,126.916,19.524,136.678,window128.gds
2,499,5,13,48.809,126.916,58.571,136.678,window76.gds
2,502,8,13,78.094,126.916,87.856,136.678,window68.gds
2,507,13,13,126.903,126.916,136.665,136.678,window37.gds
2,508,14,13,136.665,126.916,146.427,136.678,window35.gds
2,510,16,13,156.189,126.916,165.950,136.678,window6.gds
2,511,17,13,165.950,126.916,175.712,136.678,window10.gds
2,512,18,13,175.712,126.916,185.474,136.678,window31.gds
2,513,19,13,185.474,126.916,195.236,136.678,window28.gds
2,514,20,13,195.236,126.916,204.998,136.678,window12.gds
2,522,28,13,273.330,126.916,283.092,136.678,window69.gds
2,523,29,13,283.092,126.916,292.854,136.678,window96.gds
2,536,4,14,39.047,136.678,48.809,146.441,window115.gds
2,540,8,14,78.094,136.678,87.856,146.441,window113.gds
2,541,9,14,87.856,136.678,97.618,146.441,window117.gds
2,545,13,14,126.903,136.678,136.665,146.441,window87.gds
2,546,14,14,136.665,136.678,146.427,146.441,window98.gds
2,552,20,14,195.236,136.678,204.998,146.441,window112.gds
2,555,23,14,224.521,136.678,234.283,146.441,window111.gds
2,558,26,14,253.807,136.678,263.568,146.441,window120.gds
2,560,28,14,273.330,136.678,283.092,146.441,window122.gds
2,564,32,14,312.377,136.678,322.139,146.441,window129.gds
2,579,9,15,87.856,146.441,97.618,156.204,window143.gds
2,621,13,16,126.903,156.204,136.665,165.967,window136.gds
2,637,29,16,283.092,156.204,292.854,165.967,window137.gds
2,691,7,18,68.333,175.729,78.094,185.492,window141.gds
2,702,18,18,175.712,175.729,185.474,185.492,window138.gds
