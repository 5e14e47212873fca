# DRC windows of seed 24, written by scripts/drc_windows.py record from the run's clips
# die 370.948 x 185.492 um; check pass; markers 0; stock markers 189287
seed,window,column,row,x0,y0,x1,y1,clip
24,14,14,0,136.665,0.000,146.427,9.763,window135.gds
24,21,21,0,204.998,0.000,214.759,9.763,window136.gds
24,28,28,0,273.330,0.000,283.092,9.763,window138.gds
24,31,31,0,302.615,0.000,312.377,9.763,window139.gds
24,44,6,1,58.571,9.763,68.333,19.525,window137.gds
24,91,15,2,146.427,19.525,156.189,29.288,window144.gds
24,105,29,2,283.092,19.525,292.854,29.288,window131.gds
24,132,18,3,175.712,29.288,185.474,39.051,window129.gds
24,155,3,4,29.285,39.051,39.047,48.814,window127.gds
24,158,6,4,58.571,39.051,68.333,48.814,window50.gds
24,159,7,4,68.333,39.051,78.094,48.814,window114.gds
24,161,9,4,87.856,39.051,97.618,48.814,window117.gds
24,162,10,4,97.618,39.051,107.380,48.814,window109.gds
24,166,14,4,136.665,39.051,146.427,48.814,window107.gds
24,170,18,4,175.712,39.051,185.474,48.814,window103.gds
24,171,19,4,185.474,39.051,195.236,48.814,window108.gds
24,172,20,4,195.236,39.051,204.998,48.814,window118.gds
24,174,22,4,214.759,39.051,224.521,48.814,window106.gds
24,177,25,4,244.045,39.051,253.807,48.814,window94.gds
24,178,26,4,253.807,39.051,263.568,48.814,window122.gds
24,180,28,4,273.330,39.051,283.092,48.814,window115.gds
24,181,29,4,283.092,39.051,292.854,48.814,window100.gds
24,182,30,4,292.854,39.051,302.615,48.814,window120.gds
24,192,2,5,19.524,48.814,29.285,58.576,window121.gds
24,194,4,5,39.047,48.814,48.809,58.576,window97.gds
24,197,7,5,68.333,48.814,78.094,58.576,window38.gds
24,198,8,5,78.094,48.814,87.856,58.576,window56.gds
24,200,10,5,97.618,48.814,107.380,58.576,window52.gds
24,203,13,5,126.903,48.814,136.665,58.576,window79.gds
24,204,14,5,136.665,48.814,146.427,58.576,window35.gds
24,205,15,5,146.427,48.814,156.189,58.576,window8.gds
24,206,16,5,156.189,48.814,165.950,58.576,window12.gds
24,207,17,5,165.950,48.814,175.712,58.576,window4.gds
24,208,18,5,175.712,48.814,185.474,58.576,window9.gds
24,211,21,5,204.998,48.814,214.759,58.576,window1.gds
24,212,22,5,214.759,48.814,224.521,58.576,window10.gds
24,215,25,5,244.045,48.814,253.807,58.576,window53.gds
24,217,27,5,263.568,48.814,273.330,58.576,window44.gds
24,218,28,5,273.330,48.814,283.092,58.576,window46.gds
24,221,31,5,302.615,48.814,312.377,58.576,window124.gds
24,224,34,5,331.901,48.814,341.663,58.576,window86.gds
24,231,3,6,29.285,58.576,39.047,68.339,window134.gds
24,234,6,6,58.571,58.576,68.333,68.339,window126.gds
24,236,8,6,78.094,58.576,87.856,68.339,window91.gds
24,237,9,6,87.856,58.576,97.618,68.339,window62.gds
24,238,10,6,97.618,58.576,107.380,68.339,window84.gds
24,243,15,6,146.427,58.576,156.189,68.339,window43.gds
24,253,25,6,244.045,58.576,253.807,68.339,window58.gds
24,254,26,6,253.807,58.576,263.568,68.339,window26.gds
24,255,27,6,263.568,58.576,273.330,68.339,window22.gds
24,256,28,6,273.330,58.576,283.092,68.339,window23.gds
24,257,29,6,283.092,58.576,292.854,68.339,window32.gds
24,260,32,6,312.377,58.576,322.139,68.339,window113.gds
24,272,6,7,58.571,68.339,68.333,78.102,window76.gds
24,281,15,7,146.427,68.339,156.189,78.102,window123.gds
24,285,19,7,185.474,68.339,195.236,78.102,window78.gds
24,291,25,7,244.045,68.339,253.807,78.102,window40.gds
24,292,26,7,253.807,68.339,263.568,78.102,window11.gds
24,294,28,7,273.330,68.339,283.092,78.102,window5.gds
24,296,30,7,292.854,68.339,302.615,78.102,window31.gds
24,299,33,7,322.139,68.339,331.901,78.102,window102.gds
24,308,4,8,39.047,78.102,48.809,87.865,window101.gds
24,309,5,8,48.809,78.102,58.571,87.865,window71.gds
24,310,6,8,58.571,78.102,68.333,87.865,window61.gds
24,311,7,8,68.333,78.102,78.094,87.865,window64.gds
24,312,8,8,78.094,78.102,87.856,87.865,window41.gds
24,315,11,8,107.380,78.102,117.141,87.865,window59.gds
24,316,12,8,117.141,78.102,126.903,87.865,window72.gds
24,321,17,8,165.950,78.102,175.712,87.865,window116.gds
24,327,23,8,224.521,78.102,234.283,87.865,window87.gds
24,329,25,8,244.045,78.102,253.807,87.865,window36.gds
24,330,26,8,253.807,78.102,263.568,87.865,window27.gds
24,331,27,8,263.568,78.102,273.330,87.865,window16.gds
24,332,28,8,273.330,78.102,283.092,87.865,window20.gds
24,334,30,8,292.854,78.102,302.615,87.865,window30.gds
24,337,33,8,322.139,78.102,331.901,87.865,window130.gds
24,347,5,9,48.809,87.865,58.571,97.627,window57.gds
24,351,9,9,87.856,87.865,97.618,97.627,window66.gds
24,353,11,9,107.380,87.865,117.141,97.627,window81.gds
24,354,12,9,117.141,87.865,126.903,97.627,window65.gds
24,361,19,9,185.474,87.865,195.236,97.627,window29.gds
24,362,20,9,195.236,87.865,204.998,97.627,window3.gds
24,365,23,9,224.521,87.865,234.283,97.627,window83.gds
24,366,24,9,234.283,87.865,244.045,97.627,window68.gds
24,367,25,9,244.045,87.865,253.807,97.627,window21.gds
24,369,27,9,263.568,87.865,273.330,97.627,window6.gds
24,370,28,9,273.330,87.865,283.092,97.627,window15.gds
24,372,30,9,292.854,87.865,302.615,97.627,window33.gds
24,383,3,10,29.285,97.627,39.047,107.390,window99.gds
24,386,6,10,58.571,97.627,68.333,107.390,window55.gds
24,389,9,10,87.856,97.627,97.618,107.390,window80.gds
24,390,10,10,97.618,97.627,107.380,107.390,window96.gds
24,391,11,10,107.380,97.627,117.141,107.390,window88.gds
24,393,13,10,126.903,97.627,136.665,107.390,window73.gds
24,395,15,10,146.427,97.627,156.189,107.390,window128.gds
24,399,19,10,185.474,97.627,195.236,107.390,window2.gds
24,400,20,10,195.236,97.627,204.998,107.390,window14.gds
24,401,21,10,204.998,97.627,214.759,107.390,window0.gds
24,403,23,10,224.521,97.627,234.283,107.390,window95.gds
24,409,29,10,283.092,97.627,292.854,107.390,window19.gds
24,421,3,11,29.285,107.390,39.047,117.153,window98.gds
24,424,6,11,58.571,107.390,68.333,117.153,window34.gds
24,425,7,11,68.333,107.390,78.094,117.153,window45.gds
24,426,8,11,78.094,107.390,87.856,117.153,window42.gds
24,428,10,11,97.618,107.390,107.380,117.153,window69.gds
24,433,15,11,146.427,107.390,156.189,117.153,window105.gds
24,439,21,11,204.998,107.390,214.759,117.153,window17.gds
24,442,24,11,234.283,107.390,244.045,117.153,window104.gds
24,445,27,11,263.568,107.390,273.330,117.153,window18.gds
24,447,29,11,283.092,107.390,292.854,117.153,window25.gds
24,457,1,12,9.762,117.153,19.524,126.916,window140.gds
24,460,4,12,39.047,117.153,48.809,126.916,window85.gds
24,463,7,12,68.333,117.153,78.094,126.916,window60.gds
24,467,11,12,107.380,117.153,117.141,126.916,window49.gds
24,470,14,12,136.665,117.153,146.427,126.916,window54.gds
24,471,15,12,146.427,117.153,156.189,126.916,window28.gds
24,472,16,12,156.189,117.153,165.950,126.916,window7.gds
24,477,21,12,204.998,117.153,214.759,126.916,window111.gds
24,479,23,12,224.521,117.153,234.283,126.916,window92.gds
24,480,24,12,234.283,117.153,244.045,126.916,window70.gds
24,481,25,12,244.045,117.153,253.807,126.916,window75.gds
24,482,26,12,253.807,117.153,263.568,126.916,window63.gds
24,485,29,12,283.092,117.153,292.854,126.916,window47.gds
24,499,5,13,48.809,126.916,58.571,136.678,window74.gds
24,500,6,13,58.571,126.916,68.333,136.678,window90.gds
24,503,9,13,87.856,126.916,97.618,136.678,window51.gds
24,507,13,13,126.903,126.916,136.665,136.678,window39.gds
24,508,14,13,136.665,126.916,146.427,136.678,window37.gds
24,514,20,13,195.236,126.916,204.998,136.678,window13.gds
24,515,21,13,204.998,126.916,214.759,136.678,window24.gds
24,517,23,13,224.521,126.916,234.283,136.678,window48.gds
24,520,26,13,253.807,126.916,263.568,136.678,window93.gds
24,522,28,13,273.330,126.916,283.092,136.678,window67.gds
24,535,3,14,29.285,136.678,39.047,146.441,window125.gds
24,537,5,14,48.809,136.678,58.571,146.441,window89.gds
24,542,10,14,97.618,136.678,107.380,146.441,window119.gds
24,545,13,14,126.903,136.678,136.665,146.441,window82.gds
24,548,16,14,156.189,136.678,165.950,146.441,window110.gds
24,555,23,14,224.521,136.678,234.283,146.441,window112.gds
24,557,25,14,244.045,136.678,253.807,146.441,window77.gds
24,581,11,15,107.380,146.441,117.141,156.204,window132.gds
24,605,35,15,341.663,146.441,351.424,156.204,window141.gds
24,639,31,16,302.615,156.204,312.377,165.967,window143.gds
24,650,4,17,39.047,165.967,48.809,175.729,window142.gds
24,686,2,18,19.524,175.729,29.285,185.492,window133.gds
