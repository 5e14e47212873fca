# DRC windows of seed 14, written by scripts/drc_windows.py record from the run's clips
# die 370.948 x 185.492 um; check pass; markers 0; stock markers 186829
seed,window,column,row,x0,y0,x1,y1,clip
14,29,29,0,283.092,0.000,292.854,9.763,window138.gds
14,105,29,2,283.092,19.525,292.854,29.288,window137.gds
14,120,6,3,58.571,29.288,68.333,39.051,window139.gds
14,154,2,4,19.524,39.051,29.285,48.814,window122.gds
14,157,5,4,48.809,39.051,58.571,48.814,window96.gds
14,162,10,4,97.618,39.051,107.380,48.814,window109.gds
14,169,17,4,165.950,39.051,175.712,48.814,window100.gds
14,170,18,4,175.712,39.051,185.474,48.814,window99.gds
14,172,20,4,195.236,39.051,204.998,48.814,window117.gds
14,173,21,4,204.998,39.051,214.759,48.814,window39.gds
14,174,22,4,214.759,39.051,224.521,48.814,window102.gds
14,179,27,4,263.568,39.051,273.330,48.814,window126.gds
14,185,33,4,322.139,39.051,331.901,48.814,window135.gds
14,192,2,5,19.524,48.814,29.285,58.576,window119.gds
14,195,5,5,48.809,48.814,58.571,58.576,window104.gds
14,196,6,5,58.571,48.814,68.333,58.576,window17.gds
14,199,9,5,87.856,48.814,97.618,58.576,window63.gds
14,200,10,5,97.618,48.814,107.380,58.576,window48.gds
14,201,11,5,107.380,48.814,117.141,58.576,window75.gds
14,204,14,5,136.665,48.814,146.427,58.576,window33.gds
14,206,16,5,156.189,48.814,165.950,58.576,window11.gds
14,207,17,5,165.950,48.814,175.712,58.576,window4.gds
14,209,19,5,185.474,48.814,195.236,58.576,window85.gds
14,213,23,5,224.521,48.814,234.283,58.576,window22.gds
14,214,24,5,234.283,48.814,244.045,58.576,window40.gds
14,215,25,5,244.045,48.814,253.807,58.576,window50.gds
14,216,26,5,253.807,48.814,263.568,58.576,window49.gds
14,217,27,5,263.568,48.814,273.330,58.576,window38.gds
14,218,28,5,273.330,48.814,283.092,58.576,window42.gds
14,219,29,5,283.092,48.814,292.854,58.576,window32.gds
14,235,7,6,68.333,58.576,78.094,68.339,window110.gds
14,237,9,6,87.856,58.576,97.618,68.339,window56.gds
14,238,10,6,97.618,58.576,107.380,68.339,window84.gds
14,239,11,6,107.380,58.576,117.141,68.339,window89.gds
14,241,13,6,126.903,58.576,136.665,68.339,window107.gds
14,243,15,6,146.427,58.576,156.189,68.339,window37.gds
14,244,16,6,156.189,58.576,165.950,68.339,window2.gds
14,247,19,6,185.474,58.576,195.236,68.339,window133.gds
14,249,21,6,204.998,58.576,214.759,68.339,window46.gds
14,250,22,6,214.759,58.576,224.521,68.339,window66.gds
14,251,23,6,224.521,58.576,234.283,68.339,window55.gds
14,252,24,6,234.283,58.576,244.045,68.339,window70.gds
14,261,33,6,322.139,58.576,331.901,68.339,window116.gds
14,271,5,7,48.809,68.339,58.571,78.102,window86.gds
14,273,7,7,68.333,68.339,78.094,78.102,window71.gds
14,277,11,7,107.380,68.339,117.141,78.102,window72.gds
14,280,14,7,136.665,68.339,146.427,78.102,window123.gds
14,281,15,7,146.427,68.339,156.189,78.102,window120.gds
14,289,23,7,224.521,68.339,234.283,78.102,window94.gds
14,292,26,7,253.807,68.339,263.568,78.102,window8.gds
14,293,27,7,263.568,68.339,273.330,78.102,window10.gds
14,294,28,7,273.330,68.339,283.092,78.102,window5.gds
14,296,30,7,292.854,68.339,302.615,78.102,window27.gds
14,299,33,7,322.139,68.339,331.901,78.102,window97.gds
14,300,34,7,331.901,68.339,341.663,78.102,window93.gds
14,308,4,8,39.047,78.102,48.809,87.865,window95.gds
14,311,7,8,68.333,78.102,78.094,87.865,window59.gds
14,312,8,8,78.094,78.102,87.856,87.865,window35.gds
14,313,9,8,87.856,78.102,97.618,87.865,window57.gds
14,314,10,8,97.618,78.102,107.380,87.865,window67.gds
14,316,12,8,117.141,78.102,126.903,87.865,window65.gds
14,323,19,8,185.474,78.102,195.236,87.865,window78.gds
14,324,20,8,195.236,78.102,204.998,87.865,window28.gds
14,325,21,8,204.998,78.102,214.759,87.865,window29.gds
14,330,26,8,253.807,78.102,263.568,87.865,window20.gds
14,332,28,8,273.330,78.102,283.092,87.865,window16.gds
14,334,30,8,292.854,78.102,302.615,87.865,window25.gds
14,345,3,9,29.285,87.865,39.047,97.627,window130.gds
14,346,4,9,39.047,87.865,48.809,97.627,window64.gds
14,348,6,9,58.571,87.865,68.333,97.627,window45.gds
14,349,7,9,68.333,87.865,78.094,97.627,window54.gds
14,352,10,9,97.618,87.865,107.380,97.627,window98.gds
14,353,11,9,107.380,87.865,117.141,97.627,window76.gds
14,355,13,9,126.903,87.865,136.665,97.627,window82.gds
14,361,19,9,185.474,87.865,195.236,97.627,window23.gds
14,362,20,9,195.236,87.865,204.998,97.627,window3.gds
14,363,21,9,204.998,87.865,214.759,97.627,window1.gds
14,364,22,9,214.759,87.865,224.521,97.627,window62.gds
14,365,23,9,224.521,87.865,234.283,97.627,window80.gds
14,368,26,9,253.807,87.865,263.568,97.627,window13.gds
14,369,27,9,263.568,87.865,273.330,97.627,window6.gds
14,370,28,9,273.330,87.865,283.092,97.627,window12.gds
14,372,30,9,292.854,87.865,302.615,97.627,window30.gds
14,373,31,9,302.615,87.865,312.377,97.627,window111.gds
14,376,34,9,331.901,87.865,341.663,97.627,window129.gds
14,380,0,10,0.000,97.627,9.762,107.390,window141.gds
14,388,8,10,78.094,97.627,87.856,107.390,window61.gds
14,389,9,10,87.856,97.627,97.618,107.390,window74.gds
14,390,10,10,97.618,97.627,107.380,107.390,window91.gds
14,392,12,10,117.141,97.627,126.903,107.390,window68.gds
14,397,17,10,165.950,97.627,175.712,107.390,window136.gds
14,398,18,10,175.712,97.627,185.474,107.390,window60.gds
14,401,21,10,204.998,97.627,214.759,107.390,window0.gds
14,409,29,10,283.092,97.627,292.854,107.390,window15.gds
14,411,31,10,302.615,97.627,312.377,107.390,window115.gds
14,414,34,10,331.901,97.627,341.663,107.390,window132.gds
14,424,6,11,58.571,107.390,68.333,117.153,window31.gds
14,425,7,11,68.333,107.390,78.094,117.153,window41.gds
14,426,8,11,78.094,107.390,87.856,117.153,window36.gds
14,427,9,11,87.856,107.390,97.618,117.153,window81.gds
14,429,11,11,107.380,107.390,117.141,117.153,window47.gds
14,432,14,11,136.665,107.390,146.427,117.153,window121.gds
14,437,19,11,185.474,107.390,195.236,117.153,window73.gds
14,444,26,11,253.807,107.390,263.568,117.153,window19.gds
14,445,27,11,263.568,107.390,273.330,117.153,window14.gds
14,448,30,11,292.854,107.390,302.615,117.153,window69.gds
14,450,32,11,312.377,107.390,322.139,117.153,window108.gds
14,451,33,11,322.139,107.390,331.901,117.153,window103.gds
14,460,4,12,39.047,117.153,48.809,126.916,window87.gds
14,463,7,12,68.333,117.153,78.094,126.916,window53.gds
14,465,9,12,87.856,117.153,97.618,126.916,window83.gds
14,466,10,12,97.618,117.153,107.380,126.916,window90.gds
14,470,14,12,136.665,117.153,146.427,126.916,window51.gds
14,471,15,12,146.427,117.153,156.189,126.916,window21.gds
14,472,16,12,156.189,117.153,165.950,126.916,window7.gds
14,476,20,12,195.236,117.153,204.998,126.916,window77.gds
14,485,29,12,283.092,117.153,292.854,126.916,window44.gds
14,487,31,12,302.615,117.153,312.377,126.916,window128.gds
14,490,34,12,331.901,117.153,341.663,126.916,window114.gds
14,501,7,13,68.333,126.916,78.094,136.678,window127.gds
14,505,11,13,107.380,126.916,117.141,136.678,window131.gds
14,507,13,13,126.903,126.916,136.665,136.678,window34.gds
14,511,17,13,165.950,126.916,175.712,136.678,window9.gds
14,512,18,13,175.712,126.916,185.474,136.678,window26.gds
14,513,19,13,185.474,126.916,195.236,136.678,window24.gds
14,515,21,13,204.998,126.916,214.759,136.678,window18.gds
14,518,24,13,234.283,126.916,244.045,136.678,window43.gds
14,526,32,13,312.377,126.916,322.139,136.678,window92.gds
14,527,33,13,322.139,126.916,331.901,136.678,window58.gds
14,529,35,13,341.663,126.916,351.424,136.678,window140.gds
14,534,2,14,19.524,136.678,29.285,146.441,window124.gds
14,537,5,14,48.809,136.678,58.571,146.441,window88.gds
14,544,12,14,117.141,136.678,126.903,146.441,window134.gds
14,545,13,14,126.903,136.678,136.665,146.441,window79.gds
14,547,15,14,146.427,136.678,156.189,146.441,window125.gds
14,550,18,14,175.712,136.678,185.474,146.441,window101.gds
14,551,19,14,185.474,136.678,195.236,146.441,window106.gds
14,552,20,14,195.236,136.678,204.998,146.441,window112.gds
14,553,21,14,204.998,136.678,214.759,146.441,window52.gds
14,554,22,14,214.759,136.678,224.521,146.441,window105.gds
14,558,26,14,253.807,136.678,263.568,146.441,window118.gds
14,561,29,14,283.092,136.678,292.854,146.441,window113.gds
14,628,20,16,195.236,156.204,204.998,165.967,window144.gds
14,635,27,16,263.568,156.204,273.330,165.967,window143.gds
14,715,31,18,302.615,175.729,312.377,185.492,window142.gds
