# DRC windows of seed 22, written by scripts/drc_windows.py record from the run's clips
# die 370.948 x 185.492 um; check pass; markers 0; stock markers 186779
seed,window,column,row,x0,y0,x1,y1,clip
22,8,8,0,78.094,0.000,87.856,9.763,window138.gds
22,16,16,0,156.189,0.000,165.950,9.763,window141.gds
22,26,26,0,253.807,0.000,263.568,9.763,window139.gds
22,124,10,3,97.618,29.288,107.380,39.051,window136.gds
22,130,16,3,156.189,29.288,165.950,39.051,window142.gds
22,133,19,3,185.474,29.288,195.236,39.051,window137.gds
22,135,21,3,204.998,29.288,214.759,39.051,window133.gds
22,160,8,4,78.094,39.051,87.856,48.814,window112.gds
22,165,13,4,126.903,39.051,136.665,48.814,window94.gds
22,169,17,4,165.950,39.051,175.712,48.814,window98.gds
22,173,21,4,204.998,39.051,214.759,48.814,window43.gds
22,174,22,4,214.759,39.051,224.521,48.814,window100.gds
22,182,30,4,292.854,39.051,302.615,48.814,window116.gds
22,183,31,4,302.615,39.051,312.377,48.814,window131.gds
22,195,5,5,48.809,48.814,58.571,58.576,window102.gds
22,198,8,5,78.094,48.814,87.856,58.576,window54.gds
22,200,10,5,97.618,48.814,107.380,58.576,window52.gds
22,201,11,5,107.380,48.814,117.141,58.576,window78.gds
22,204,14,5,136.665,48.814,146.427,58.576,window35.gds
22,205,15,5,146.427,48.814,156.189,58.576,window5.gds
22,206,16,5,156.189,48.814,165.950,58.576,window10.gds
22,208,18,5,175.712,48.814,185.474,58.576,window6.gds
22,210,20,5,195.236,48.814,204.998,58.576,window82.gds
22,214,24,5,234.283,48.814,244.045,58.576,window44.gds
22,220,30,5,292.854,48.814,302.615,58.576,window63.gds
22,222,32,5,312.377,48.814,322.139,58.576,window93.gds
22,232,4,6,39.047,58.576,48.809,68.339,window130.gds
22,237,9,6,87.856,58.576,97.618,68.339,window58.gds
22,238,10,6,97.618,58.576,107.380,68.339,window83.gds
22,241,13,6,126.903,58.576,136.665,68.339,window105.gds
22,243,15,6,146.427,58.576,156.189,68.339,window42.gds
22,247,19,6,185.474,58.576,195.236,68.339,window128.gds
22,253,25,6,244.045,58.576,253.807,68.339,window56.gds
22,254,26,6,253.807,58.576,263.568,68.339,window23.gds
22,255,27,6,263.568,58.576,273.330,68.339,window18.gds
22,256,28,6,273.330,58.576,283.092,68.339,window20.gds
22,260,32,6,312.377,58.576,322.139,68.339,window108.gds
22,261,33,6,322.139,58.576,331.901,68.339,window114.gds
22,262,34,6,331.901,58.576,341.663,68.339,window95.gds
22,270,4,7,39.047,68.339,48.809,78.102,window122.gds
22,271,5,7,48.809,68.339,58.571,78.102,window84.gds
22,272,6,7,58.571,68.339,68.333,78.102,window74.gds
22,274,8,7,78.094,68.339,87.856,78.102,window76.gds
22,285,19,7,185.474,68.339,195.236,78.102,window77.gds
22,290,24,7,234.283,68.339,244.045,78.102,window110.gds
22,291,25,7,244.045,68.339,253.807,78.102,window40.gds
22,292,26,7,253.807,68.339,263.568,78.102,window7.gds
22,294,28,7,273.330,68.339,283.092,78.102,window2.gds
22,295,29,7,283.092,68.339,292.854,78.102,window4.gds
22,296,30,7,292.854,68.339,302.615,78.102,window31.gds
22,298,32,7,312.377,68.339,322.139,78.102,window111.gds
22,299,33,7,322.139,68.339,331.901,78.102,window96.gds
22,312,8,8,78.094,78.102,87.856,87.865,window41.gds
22,313,9,8,87.856,78.102,97.618,87.865,window59.gds
22,315,11,8,107.380,78.102,117.141,87.865,window57.gds
22,318,14,8,136.665,78.102,146.427,87.865,window132.gds
22,322,18,8,175.712,78.102,185.474,87.865,window50.gds
22,323,19,8,185.474,78.102,195.236,87.865,window80.gds
22,324,20,8,195.236,78.102,204.998,87.865,window32.gds
22,325,21,8,204.998,78.102,214.759,87.865,window33.gds
22,326,22,8,214.759,78.102,224.521,87.865,window49.gds
22,329,25,8,244.045,78.102,253.807,87.865,window36.gds
22,332,28,8,273.330,78.102,283.092,87.865,window15.gds
22,333,29,8,283.092,78.102,292.854,87.865,window25.gds
22,334,30,8,292.854,78.102,302.615,87.865,window29.gds
22,335,31,8,302.615,78.102,312.377,87.865,window121.gds
22,347,5,9,48.809,87.865,58.571,97.627,window55.gds
22,352,10,9,97.618,87.865,107.380,97.627,window97.gds
22,354,12,9,117.141,87.865,126.903,97.627,window64.gds
22,356,14,9,136.665,87.865,146.427,97.627,window117.gds
22,360,18,9,175.712,87.865,185.474,97.627,window60.gds
22,361,19,9,185.474,87.865,195.236,97.627,window27.gds
22,362,20,9,195.236,87.865,204.998,97.627,window1.gds
22,363,21,9,204.998,87.865,214.759,97.627,window0.gds
22,364,22,9,214.759,87.865,224.521,97.627,window69.gds
22,367,25,9,244.045,87.865,253.807,97.627,window16.gds
22,370,28,9,273.330,87.865,283.092,97.627,window12.gds
22,371,29,9,283.092,87.865,292.854,97.627,window17.gds
22,372,30,9,292.854,87.865,302.615,97.627,window34.gds
22,373,31,9,302.615,87.865,312.377,97.627,window107.gds
22,376,34,9,331.901,87.865,341.663,97.627,window123.gds
22,385,5,10,48.809,97.627,58.571,107.390,window62.gds
22,387,7,10,68.333,97.627,78.094,107.390,window45.gds
22,388,8,10,78.094,97.627,87.856,107.390,window68.gds
22,390,10,10,97.618,97.627,107.380,107.390,window92.gds
22,391,11,10,107.380,97.627,117.141,107.390,window86.gds
22,392,12,10,117.141,97.627,126.903,107.390,window73.gds
22,393,13,10,126.903,97.627,136.665,107.390,window72.gds
22,402,22,10,214.759,97.627,224.521,107.390,window113.gds
22,403,23,10,224.521,97.627,234.283,107.390,window90.gds
22,404,24,10,234.283,97.627,244.045,107.390,window124.gds
22,406,26,10,253.807,97.627,263.568,107.390,window28.gds
22,408,28,10,273.330,97.627,283.092,107.390,window8.gds
22,409,29,10,283.092,97.627,292.854,107.390,window14.gds
22,410,30,10,292.854,97.627,302.615,107.390,window24.gds
22,414,34,10,331.901,97.627,341.663,107.390,window126.gds
22,422,4,11,39.047,107.390,48.809,117.153,window79.gds
22,429,11,11,107.380,107.390,117.141,117.153,window51.gds
22,432,14,11,136.665,107.390,146.427,117.153,window118.gds
22,436,18,11,175.712,107.390,185.474,117.153,window119.gds
22,439,21,11,204.998,107.390,214.759,117.153,window13.gds
22,443,25,11,244.045,107.390,253.807,117.153,window47.gds
22,446,28,11,273.330,107.390,283.092,117.153,window19.gds
22,447,29,11,283.092,107.390,292.854,117.153,window22.gds
22,450,32,11,312.377,107.390,322.139,117.153,window106.gds
22,451,33,11,322.139,107.390,331.901,117.153,window101.gds
22,460,4,12,39.047,117.153,48.809,126.916,window85.gds
22,461,5,12,48.809,117.153,58.571,126.916,window65.gds
22,466,10,12,97.618,117.153,107.380,126.916,window89.gds
22,468,12,12,117.141,117.153,126.903,126.916,window115.gds
22,469,13,12,126.903,117.153,136.665,126.916,window70.gds
22,470,14,12,136.665,117.153,146.427,126.916,window53.gds
22,471,15,12,146.427,117.153,156.189,126.916,window26.gds
22,473,17,12,165.950,117.153,175.712,126.916,window39.gds
22,479,23,12,224.521,117.153,234.283,126.916,window88.gds
22,484,28,12,273.330,117.153,283.092,126.916,window46.gds
22,485,29,12,283.092,117.153,292.854,126.916,window48.gds
22,486,30,12,292.854,117.153,302.615,126.916,window91.gds
22,498,4,13,39.047,126.916,48.809,136.678,window66.gds
22,500,6,13,58.571,126.916,68.333,136.678,window87.gds
22,504,10,13,97.618,126.916,107.380,136.678,window71.gds
22,508,14,13,136.665,126.916,146.427,136.678,window37.gds
22,510,16,13,156.189,126.916,165.950,136.678,window3.gds
22,511,17,13,165.950,126.916,175.712,136.678,window9.gds
22,512,18,13,175.712,126.916,185.474,136.678,window30.gds
22,514,20,13,195.236,126.916,204.998,136.678,window11.gds
22,515,21,13,204.998,126.916,214.759,136.678,window21.gds
22,516,22,13,214.759,126.916,224.521,136.678,window109.gds
22,519,25,13,244.045,126.916,253.807,136.678,window38.gds
22,522,28,13,273.330,126.916,283.092,136.678,window67.gds
22,524,30,13,292.854,126.916,302.615,136.678,window125.gds
22,527,33,13,322.139,126.916,331.901,136.678,window61.gds
22,532,0,14,0.000,136.678,9.762,146.441,window134.gds
22,535,3,14,29.285,136.678,39.047,146.441,window120.gds
22,544,12,14,117.141,136.678,126.903,146.441,window129.gds
22,545,13,14,126.903,136.678,136.665,146.441,window81.gds
22,549,17,14,165.950,136.678,175.712,146.441,window99.gds
22,551,19,14,185.474,136.678,195.236,146.441,window104.gds
22,554,22,14,214.759,136.678,224.521,146.441,window103.gds
22,557,25,14,244.045,136.678,253.807,146.441,window75.gds
22,564,32,14,312.377,136.678,322.139,146.441,window127.gds
22,569,37,14,361.186,136.678,370.948,146.441,window140.gds
22,616,8,16,78.094,156.204,87.856,165.967,window144.gds
22,709,25,18,244.045,175.729,253.807,185.492,window135.gds
22,718,34,18,331.901,175.729,341.663,185.492,window143.gds
