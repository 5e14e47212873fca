# DRC windows of seed 25, written by scripts/drc_windows.py record from the run's clips
# die 370.948 x 185.492 um; check pass; markers 0; stock markers 190068
seed,window,column,row,x0,y0,x1,y1,clip
25,63,25,1,244.045,9.763,253.807,19.525,window139.gds
25,76,0,2,0.000,19.525,9.762,29.288,window140.gds
25,90,14,2,136.665,19.525,146.427,29.288,window135.gds
25,152,0,4,0.000,39.051,9.762,48.814,window134.gds
25,154,2,4,19.524,39.051,29.285,48.814,window128.gds
25,158,6,4,58.571,39.051,68.333,48.814,window55.gds
25,159,7,4,68.333,39.051,78.094,48.814,window114.gds
25,160,8,4,78.094,39.051,87.856,48.814,window117.gds
25,161,9,4,87.856,39.051,97.618,48.814,window119.gds
25,165,13,4,126.903,39.051,136.665,48.814,window107.gds
25,166,14,4,136.665,39.051,146.427,48.814,window111.gds
25,168,16,4,156.189,39.051,165.950,48.814,window123.gds
25,170,18,4,175.712,39.051,185.474,48.814,window109.gds
25,172,20,4,195.236,39.051,204.998,48.814,window120.gds
25,173,21,4,204.998,39.051,214.759,48.814,window45.gds
25,174,22,4,214.759,39.051,224.521,48.814,window110.gds
25,181,29,4,283.092,39.051,292.854,48.814,window106.gds
25,182,30,4,292.854,39.051,302.615,48.814,window122.gds
25,192,2,5,19.524,48.814,29.285,58.576,window124.gds
25,197,7,5,68.333,48.814,78.094,58.576,window41.gds
25,200,10,5,97.618,48.814,107.380,58.576,window58.gds
25,203,13,5,126.903,48.814,136.665,58.576,window89.gds
25,207,17,5,165.950,48.814,175.712,58.576,window4.gds
25,208,18,5,175.712,48.814,185.474,58.576,window8.gds
25,209,19,5,185.474,48.814,195.236,58.576,window98.gds
25,210,20,5,195.236,48.814,204.998,58.576,window97.gds
25,211,21,5,204.998,48.814,214.759,58.576,window0.gds
25,212,22,5,214.759,48.814,224.521,58.576,window9.gds
25,213,23,5,224.521,48.814,234.283,58.576,window30.gds
25,214,24,5,234.283,48.814,244.045,58.576,window46.gds
25,215,25,5,244.045,48.814,253.807,58.576,window59.gds
25,223,33,5,322.139,48.814,331.901,58.576,window112.gds
25,232,4,6,39.047,58.576,48.809,68.339,window133.gds
25,234,6,6,58.571,58.576,68.333,68.339,window129.gds
25,236,8,6,78.094,58.576,87.856,68.339,window103.gds
25,237,9,6,87.856,58.576,97.618,68.339,window69.gds
25,242,14,6,136.665,58.576,146.427,68.339,window77.gds
25,245,17,6,165.950,58.576,175.712,68.339,window42.gds
25,246,18,6,175.712,58.576,185.474,68.339,window101.gds
25,254,26,6,253.807,58.576,263.568,68.339,window25.gds
25,255,27,6,263.568,58.576,273.330,68.339,window21.gds
25,256,28,6,273.330,58.576,283.092,68.339,window23.gds
25,258,30,6,292.854,58.576,302.615,68.339,window84.gds
25,260,32,6,312.377,58.576,322.139,68.339,window113.gds
25,271,5,7,48.809,68.339,58.571,78.102,window99.gds
25,273,7,7,68.333,68.339,78.094,78.102,window87.gds
25,276,10,7,97.618,68.339,107.380,78.102,window94.gds
25,286,20,7,195.236,68.339,204.998,78.102,window67.gds
25,293,27,7,263.568,68.339,273.330,78.102,window11.gds
25,295,29,7,283.092,68.339,292.854,78.102,window7.gds
25,296,30,7,292.854,68.339,302.615,78.102,window35.gds
25,307,3,8,29.285,78.102,39.047,87.865,window141.gds
25,309,5,8,48.809,78.102,58.571,87.865,window81.gds
25,310,6,8,58.571,78.102,68.333,87.865,window66.gds
25,313,9,8,87.856,78.102,97.618,87.865,window70.gds
25,315,11,8,107.380,78.102,117.141,87.865,window64.gds
25,320,16,8,156.189,78.102,165.950,87.865,window136.gds
25,321,17,8,165.950,78.102,175.712,87.865,window118.gds
25,322,18,8,175.712,78.102,185.474,87.865,window57.gds
25,323,19,8,185.474,78.102,195.236,87.865,window95.gds
25,325,21,8,204.998,78.102,214.759,87.865,window36.gds
25,326,22,8,214.759,78.102,224.521,87.865,window56.gds
25,329,25,8,244.045,78.102,253.807,87.865,window39.gds
25,330,26,8,253.807,78.102,263.568,87.865,window29.gds
25,331,27,8,263.568,78.102,273.330,87.865,window14.gds
25,332,28,8,273.330,78.102,283.092,87.865,window18.gds
25,333,29,8,283.092,78.102,292.854,87.865,window28.gds
25,334,30,8,292.854,78.102,302.615,87.865,window34.gds
25,346,4,9,39.047,87.865,48.809,97.627,window79.gds
25,347,5,9,48.809,87.865,58.571,97.627,window62.gds
25,349,7,9,68.333,87.865,78.094,97.627,window68.gds
25,350,8,9,78.094,87.865,87.856,97.627,window52.gds
25,352,10,9,97.618,87.865,107.380,97.627,window108.gds
25,353,11,9,107.380,87.865,117.141,97.627,window92.gds
25,361,19,9,185.474,87.865,195.236,97.627,window31.gds
25,362,20,9,195.236,87.865,204.998,97.627,window3.gds
25,364,22,9,214.759,87.865,224.521,97.627,window75.gds
25,367,25,9,244.045,87.865,253.807,97.627,window19.gds
25,369,27,9,263.568,87.865,273.330,97.627,window5.gds
25,371,29,9,283.092,87.865,292.854,97.627,window20.gds
25,372,30,9,292.854,87.865,302.615,97.627,window37.gds
25,384,4,10,39.047,97.627,48.809,107.390,window91.gds
25,386,6,10,58.571,97.627,68.333,107.390,window61.gds
25,387,7,10,68.333,97.627,78.094,107.390,window48.gds
25,388,8,10,78.094,97.627,87.856,107.390,window74.gds
25,392,12,10,117.141,97.627,126.903,107.390,window83.gds
25,393,13,10,126.903,97.627,136.665,107.390,window82.gds
25,398,18,10,175.712,97.627,185.474,107.390,window72.gds
25,399,19,10,185.474,97.627,195.236,107.390,window1.gds
25,400,20,10,195.236,97.627,204.998,107.390,window13.gds
25,406,26,10,253.807,97.627,263.568,107.390,window33.gds
25,407,27,10,263.568,97.627,273.330,107.390,window17.gds
25,408,28,10,273.330,97.627,283.092,107.390,window10.gds
25,409,29,10,283.092,97.627,292.854,107.390,window16.gds
25,410,30,10,292.854,97.627,302.615,107.390,window27.gds
25,411,31,10,302.615,97.627,312.377,107.390,window116.gds
25,422,4,11,39.047,107.390,48.809,117.153,window90.gds
25,424,6,11,58.571,107.390,68.333,117.153,window38.gds
25,425,7,11,68.333,107.390,78.094,117.153,window47.gds
25,426,8,11,78.094,107.390,87.856,117.153,window44.gds
25,428,10,11,97.618,107.390,107.380,117.153,window76.gds
25,432,14,11,136.665,107.390,146.427,117.153,window127.gds
25,437,19,11,185.474,107.390,195.236,117.153,window88.gds
25,443,25,11,244.045,107.390,253.807,117.153,window49.gds
25,444,26,11,253.807,107.390,263.568,117.153,window26.gds
25,445,27,11,263.568,107.390,273.330,117.153,window15.gds
25,446,28,11,273.330,107.390,283.092,117.153,window22.gds
25,447,29,11,283.092,107.390,292.854,117.153,window24.gds
25,463,7,12,68.333,117.153,78.094,126.916,window65.gds
25,464,8,12,78.094,117.153,87.856,126.916,window50.gds
25,465,9,12,87.856,117.153,97.618,126.916,window96.gds
25,466,10,12,97.618,117.153,107.380,126.916,window105.gds
25,467,11,12,107.380,117.153,117.141,126.916,window54.gds
25,469,13,12,126.903,117.153,136.665,126.916,window78.gds
25,470,14,12,136.665,117.153,146.427,126.916,window60.gds
25,473,17,12,165.950,117.153,175.712,126.916,window43.gds
25,476,20,12,195.236,117.153,204.998,126.916,window93.gds
25,480,24,12,234.283,117.153,244.045,126.916,window80.gds
25,483,27,12,263.568,117.153,273.330,126.916,window51.gds
25,488,32,12,312.377,117.153,322.139,126.916,window126.gds
25,489,33,12,322.139,117.153,331.901,126.916,window104.gds
25,497,3,13,29.285,126.916,39.047,136.678,window125.gds
25,500,6,13,58.571,126.916,68.333,136.678,window102.gds
25,505,11,13,107.380,126.916,117.141,136.678,window132.gds
25,508,14,13,136.665,126.916,146.427,136.678,window40.gds
25,509,15,13,146.427,126.916,156.189,136.678,window2.gds
25,510,16,13,156.189,126.916,165.950,136.678,window6.gds
25,513,19,13,185.474,126.916,195.236,136.678,window32.gds
25,514,20,13,195.236,126.916,204.998,136.678,window12.gds
25,517,23,13,224.521,126.916,234.283,136.678,window53.gds
25,521,27,13,263.568,126.916,273.330,136.678,window86.gds
25,522,28,13,273.330,126.916,283.092,136.678,window73.gds
25,527,33,13,322.139,126.916,331.901,136.678,window71.gds
25,528,34,13,331.901,126.916,341.663,136.678,window100.gds
25,533,1,14,9.762,136.678,19.524,146.441,window131.gds
25,542,10,14,97.618,136.678,107.380,146.441,window121.gds
25,553,21,14,204.998,136.678,214.759,146.441,window63.gds
25,557,25,14,244.045,136.678,253.807,146.441,window85.gds
25,561,29,14,283.092,136.678,292.854,146.441,window115.gds
25,566,34,14,331.901,136.678,341.663,146.441,window130.gds
25,596,26,15,253.807,146.441,263.568,156.204,window137.gds
25,631,23,16,224.521,156.204,234.283,165.967,window144.gds
25,654,8,17,78.094,165.967,87.856,175.729,window143.gds
25,672,26,17,253.807,165.967,263.568,175.729,window138.gds
25,717,33,18,322.139,175.729,331.901,185.492,window142.gds
