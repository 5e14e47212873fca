# DRC windows of seed 19, written by scripts/drc_windows.py record from the run's clips
# die 370.948 x 185.492 um; check pass; markers 0; stock markers 195677
seed,window,column,row,x0,y0,x1,y1,clip
19,11,11,0,107.380,0.000,117.141,9.763,window144.gds
19,23,23,0,224.521,0.000,234.283,9.763,window137.gds
19,30,30,0,292.854,0.000,302.615,9.763,window138.gds
19,70,32,1,312.377,9.763,322.139,19.525,window143.gds
19,72,34,1,331.901,9.763,341.663,19.525,window142.gds
19,153,1,4,9.762,39.051,19.524,48.814,window134.gds
19,159,7,4,68.333,39.051,78.094,48.814,window104.gds
19,162,10,4,97.618,39.051,107.380,48.814,window102.gds
19,163,11,4,107.380,39.051,117.141,48.814,window128.gds
19,168,16,4,156.189,39.051,165.950,48.814,window115.gds
19,169,17,4,165.950,39.051,175.712,48.814,window103.gds
19,170,18,4,175.712,39.051,185.474,48.814,window97.gds
19,171,19,4,185.474,39.051,195.236,48.814,window108.gds
19,172,20,4,195.236,39.051,204.998,48.814,window107.gds
19,174,22,4,214.759,39.051,224.521,48.814,window96.gds
19,175,23,4,224.521,39.051,234.283,48.814,window118.gds
19,177,25,4,244.045,39.051,253.807,48.814,window62.gds
19,180,28,4,273.330,39.051,283.092,48.814,window117.gds
19,182,30,4,292.854,39.051,302.615,48.814,window125.gds
19,184,32,4,312.377,39.051,322.139,48.814,window133.gds
19,196,6,5,58.571,48.814,68.333,58.576,window26.gds
19,205,15,5,146.427,48.814,156.189,58.576,window13.gds
19,206,16,5,156.189,48.814,165.950,58.576,window9.gds
19,207,17,5,165.950,48.814,175.712,58.576,window14.gds
19,208,18,5,175.712,48.814,185.474,58.576,window10.gds
19,210,20,5,195.236,48.814,204.998,58.576,window83.gds
19,211,21,5,204.998,48.814,214.759,58.576,window1.gds
19,213,23,5,224.521,48.814,234.283,58.576,window37.gds
19,216,26,5,253.807,48.814,263.568,58.576,window50.gds
19,220,30,5,292.854,48.814,302.615,58.576,window60.gds
19,236,8,6,78.094,58.576,87.856,68.339,window93.gds
19,237,9,6,87.856,58.576,97.618,68.339,window73.gds
19,238,10,6,97.618,58.576,107.380,68.339,window80.gds
19,239,11,6,107.380,58.576,117.141,68.339,window78.gds
19,241,13,6,126.903,58.576,136.665,68.339,window101.gds
19,243,15,6,146.427,58.576,156.189,68.339,window36.gds
19,245,17,6,165.950,58.576,175.712,68.339,window44.gds
19,253,25,6,244.045,58.576,253.807,68.339,window52.gds
19,255,27,6,263.568,58.576,273.330,68.339,window22.gds
19,256,28,6,273.330,58.576,283.092,68.339,window24.gds
19,260,32,6,312.377,58.576,322.139,68.339,window111.gds
19,272,6,7,58.571,68.339,68.333,78.102,window70.gds
19,273,7,7,68.333,68.339,78.094,78.102,window69.gds
19,274,8,7,78.094,68.339,87.856,78.102,window82.gds
19,276,10,7,97.618,68.339,107.380,78.102,window75.gds
19,288,22,7,214.759,68.339,224.521,78.102,window127.gds
19,292,26,7,253.807,68.339,263.568,78.102,window12.gds
19,293,27,7,263.568,68.339,273.330,78.102,window11.gds
19,294,28,7,273.330,68.339,283.092,78.102,window6.gds
19,295,29,7,283.092,68.339,292.854,78.102,window7.gds
19,296,30,7,292.854,68.339,302.615,78.102,window35.gds
19,298,32,7,312.377,68.339,322.139,78.102,window109.gds
19,300,34,7,331.901,68.339,341.663,78.102,window90.gds
19,309,5,8,48.809,78.102,58.571,87.865,window57.gds
19,311,7,8,68.333,78.102,78.094,87.865,window49.gds
19,314,10,8,97.618,78.102,107.380,87.865,window64.gds
19,316,12,8,117.141,78.102,126.903,87.865,window61.gds
19,322,18,8,175.712,78.102,185.474,87.865,window47.gds
19,323,19,8,185.474,78.102,195.236,87.865,window81.gds
19,324,20,8,195.236,78.102,204.998,87.865,window40.gds
19,327,23,8,224.521,78.102,234.283,87.865,window74.gds
19,330,26,8,253.807,78.102,263.568,87.865,window33.gds
19,331,27,8,263.568,78.102,273.330,87.865,window17.gds
19,332,28,8,273.330,78.102,283.092,87.865,window16.gds
19,333,29,8,283.092,78.102,292.854,87.865,window23.gds
19,334,30,8,292.854,78.102,302.615,87.865,window31.gds
19,335,31,8,302.615,78.102,312.377,87.865,window126.gds
19,344,2,9,19.524,87.865,29.285,97.627,window141.gds
19,346,4,9,39.047,87.865,48.809,97.627,window56.gds
19,347,5,9,48.809,87.865,58.571,97.627,window51.gds
19,355,13,9,126.903,87.865,136.665,97.627,window76.gds
19,363,21,9,204.998,87.865,214.759,97.627,window3.gds
19,366,24,9,234.283,87.865,244.045,97.627,window54.gds
19,367,25,9,244.045,87.865,253.807,97.627,window19.gds
19,368,26,9,253.807,87.865,263.568,97.627,window15.gds
19,369,27,9,263.568,87.865,273.330,97.627,window4.gds
19,371,29,9,283.092,87.865,292.854,97.627,window20.gds
19,372,30,9,292.854,87.865,302.615,97.627,window30.gds
19,387,7,10,68.333,97.627,78.094,107.390,window45.gds
19,389,9,10,87.856,97.627,97.618,107.390,window79.gds
19,392,12,10,117.141,97.627,126.903,107.390,window67.gds
19,394,14,10,136.665,97.627,146.427,107.390,window66.gds
19,399,19,10,185.474,97.627,195.236,107.390,window2.gds
19,401,21,10,204.998,97.627,214.759,107.390,window0.gds
19,403,23,10,224.521,97.627,234.283,107.390,window91.gds
19,405,25,10,244.045,97.627,253.807,107.390,window43.gds
19,409,29,10,283.092,97.627,292.854,107.390,window18.gds
19,411,31,10,302.615,97.627,312.377,107.390,window112.gds
19,421,3,11,29.285,107.390,39.047,117.153,window94.gds
19,424,6,11,58.571,107.390,68.333,117.153,window34.gds
19,426,8,11,78.094,107.390,87.856,117.153,window42.gds
19,427,9,11,87.856,107.390,97.618,117.153,window68.gds
19,429,11,11,107.380,107.390,117.141,117.153,window48.gds
19,432,14,11,136.665,107.390,146.427,117.153,window123.gds
19,435,17,11,165.950,107.390,175.712,117.153,window136.gds
19,437,19,11,185.474,107.390,195.236,117.153,window72.gds
19,440,22,11,214.759,107.390,224.521,117.153,window130.gds
19,441,23,11,224.521,107.390,234.283,117.153,window119.gds
19,442,24,11,234.283,107.390,244.045,117.153,window98.gds
19,445,27,11,263.568,107.390,273.330,117.153,window21.gds
19,451,33,11,322.139,107.390,331.901,117.153,window100.gds
19,459,3,12,29.285,117.153,39.047,126.916,window99.gds
19,464,8,12,78.094,117.153,87.856,126.916,window41.gds
19,465,9,12,87.856,117.153,97.618,126.916,window77.gds
19,466,10,12,97.618,117.153,107.380,126.916,window89.gds
19,468,12,12,117.141,117.153,126.903,126.916,window116.gds
19,469,13,12,126.903,117.153,136.665,126.916,window63.gds
19,472,16,12,156.189,117.153,165.950,126.916,window8.gds
19,473,17,12,165.950,117.153,175.712,126.916,window32.gds
19,476,20,12,195.236,117.153,204.998,126.916,window84.gds
19,479,23,12,224.521,117.153,234.283,126.916,window86.gds
19,480,24,12,234.283,117.153,244.045,126.916,window65.gds
19,483,27,12,263.568,117.153,273.330,126.916,window46.gds
19,486,30,12,292.854,117.153,302.615,126.916,window88.gds
19,490,34,12,331.901,117.153,341.663,126.916,window113.gds
19,501,7,13,68.333,126.916,78.094,136.678,window129.gds
19,502,8,13,78.094,126.916,87.856,136.678,window55.gds
19,508,14,13,136.665,126.916,146.427,136.678,window29.gds
19,510,16,13,156.189,126.916,165.950,136.678,window5.gds
19,511,17,13,165.950,126.916,175.712,136.678,window28.gds
19,512,18,13,175.712,126.916,185.474,136.678,window39.gds
19,514,20,13,195.236,126.916,204.998,136.678,window25.gds
19,515,21,13,204.998,126.916,214.759,136.678,window38.gds
19,517,23,13,224.521,126.916,234.283,136.678,window53.gds
19,519,25,13,244.045,126.916,253.807,136.678,window27.gds
19,522,28,13,273.330,126.916,283.092,136.678,window71.gds
19,523,29,13,283.092,126.916,292.854,136.678,window105.gds
19,528,34,13,331.901,126.916,341.663,136.678,window87.gds
19,534,2,14,19.524,136.678,29.285,146.441,window122.gds
19,537,5,14,48.809,136.678,58.571,146.441,window85.gds
19,541,9,14,87.856,136.678,97.618,146.441,window114.gds
19,542,10,14,97.618,136.678,107.380,146.441,window120.gds
19,544,12,14,117.141,136.678,126.903,146.441,window135.gds
19,549,17,14,165.950,136.678,175.712,146.441,window95.gds
19,550,18,14,175.712,136.678,185.474,146.441,window92.gds
19,553,21,14,204.998,136.678,214.759,146.441,window59.gds
19,554,22,14,214.759,136.678,224.521,146.441,window106.gds
19,555,23,14,224.521,136.678,234.283,146.441,window110.gds
19,556,24,14,234.283,136.678,244.045,146.441,window121.gds
19,557,25,14,244.045,136.678,253.807,146.441,window58.gds
19,560,28,14,273.330,136.678,283.092,146.441,window124.gds
19,564,32,14,312.377,136.678,322.139,146.441,window132.gds
19,566,34,14,331.901,136.678,341.663,146.441,window131.gds
19,687,3,18,29.285,175.729,39.047,185.492,window139.gds
19,714,30,18,292.854,175.729,302.615,185.492,window140.gds
