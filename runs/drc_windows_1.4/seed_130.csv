# DRC windows of seed 130, written by scripts/drc_windows.py record from the run's clips
# die 370.948 x 185.492 um; check pass; markers 0; stock markers 182527
seed,window,column,row,x0,y0,x1,y1,clip
130,30,30,0,292.854,0.000,302.615,9.763,window137.gds
130,66,28,1,273.330,9.763,283.092,19.525,window144.gds
130,67,29,1,283.092,9.763,292.854,19.525,window132.gds
130,75,37,1,361.186,9.763,370.948,19.525,window138.gds
130,86,10,2,97.618,19.525,107.380,29.288,window136.gds
130,94,18,2,175.712,19.525,185.474,29.288,window133.gds
130,148,34,3,331.901,29.288,341.663,39.051,window135.gds
130,153,1,4,9.762,39.051,19.524,48.814,window128.gds
130,156,4,4,39.047,39.051,48.809,48.814,window116.gds
130,157,5,4,48.809,39.051,58.571,48.814,window93.gds
130,160,8,4,78.094,39.051,87.856,48.814,window102.gds
130,173,21,4,204.998,39.051,214.759,48.814,window42.gds
130,176,24,4,234.283,39.051,244.045,48.814,window111.gds
130,178,26,4,253.807,39.051,263.568,48.814,window112.gds
130,179,27,4,263.568,39.051,273.330,48.814,window119.gds
130,180,28,4,273.330,39.051,283.092,48.814,window104.gds
130,182,30,4,292.854,39.051,302.615,48.814,window108.gds
130,190,0,5,0.000,48.814,9.762,58.576,window130.gds
130,192,2,5,19.524,48.814,29.285,58.576,window110.gds
130,193,3,5,29.285,48.814,39.047,58.576,window117.gds
130,194,4,5,39.047,48.814,48.809,58.576,window89.gds
130,195,5,5,48.809,48.814,58.571,58.576,window96.gds
130,196,6,5,58.571,48.814,68.333,58.576,window21.gds
130,197,7,5,68.333,48.814,78.094,58.576,window37.gds
130,198,8,5,78.094,48.814,87.856,58.576,window51.gds
130,200,10,5,97.618,48.814,107.380,58.576,window49.gds
130,201,11,5,107.380,48.814,117.141,58.576,window76.gds
130,204,14,5,136.665,48.814,146.427,58.576,window34.gds
130,205,15,5,146.427,48.814,156.189,58.576,window7.gds
130,206,16,5,156.189,48.814,165.950,58.576,window12.gds
130,207,17,5,165.950,48.814,175.712,58.576,window3.gds
130,208,18,5,175.712,48.814,185.474,58.576,window8.gds
130,209,19,5,185.474,48.814,195.236,58.576,window83.gds
130,210,20,5,195.236,48.814,204.998,58.576,window81.gds
130,212,22,5,214.759,48.814,224.521,58.576,window9.gds
130,214,24,5,234.283,48.814,244.045,58.576,window43.gds
130,216,26,5,253.807,48.814,263.568,58.576,window50.gds
130,221,31,5,302.615,48.814,312.377,58.576,window115.gds
130,234,6,6,58.571,58.576,68.333,68.339,window122.gds
130,235,7,6,68.333,58.576,78.094,68.339,window98.gds
130,238,10,6,97.618,58.576,107.380,68.339,window82.gds
130,242,14,6,136.665,58.576,146.427,68.339,window64.gds
130,244,16,6,156.189,58.576,165.950,68.339,window1.gds
130,247,19,6,185.474,58.576,195.236,68.339,window127.gds
130,251,23,6,224.521,58.576,234.283,68.339,window57.gds
130,254,26,6,253.807,58.576,263.568,68.339,window25.gds
130,255,27,6,263.568,58.576,273.330,68.339,window20.gds
130,256,28,6,273.330,58.576,283.092,68.339,window23.gds
130,257,29,6,283.092,58.576,292.854,68.339,window32.gds
130,261,33,6,322.139,58.576,331.901,68.339,window103.gds
130,262,34,6,331.901,58.576,341.663,68.339,window92.gds
130,271,5,7,48.809,68.339,58.571,78.102,window84.gds
130,272,6,7,58.571,68.339,68.333,78.102,window71.gds
130,273,7,7,68.333,68.339,78.094,78.102,window73.gds
130,275,9,7,87.856,68.339,97.618,78.102,window79.gds
130,276,10,7,97.618,68.339,107.380,78.102,window77.gds
130,286,20,7,195.236,68.339,204.998,78.102,window55.gds
130,288,22,7,214.759,68.339,224.521,78.102,window121.gds
130,291,25,7,244.045,68.339,253.807,78.102,window39.gds
130,292,26,7,253.807,68.339,263.568,78.102,window10.gds
130,294,28,7,273.330,68.339,283.092,78.102,window4.gds
130,295,29,7,283.092,68.339,292.854,78.102,window6.gds
130,296,30,7,292.854,68.339,302.615,78.102,window30.gds
130,297,31,7,302.615,68.339,312.377,78.102,window123.gds
130,299,33,7,322.139,68.339,331.901,78.102,window94.gds
130,300,34,7,331.901,68.339,341.663,78.102,window91.gds
130,312,8,8,78.094,78.102,87.856,87.865,window40.gds
130,315,11,8,107.380,78.102,117.141,87.865,window54.gds
130,321,17,8,165.950,78.102,175.712,87.865,window105.gds
130,323,19,8,185.474,78.102,195.236,87.865,window78.gds
130,324,20,8,195.236,78.102,204.998,87.865,window31.gds
130,329,25,8,244.045,78.102,253.807,87.865,window35.gds
130,331,27,8,263.568,78.102,273.330,87.865,window15.gds
130,332,28,8,273.330,78.102,283.092,87.865,window18.gds
130,334,30,8,292.854,78.102,302.615,87.865,window29.gds
130,335,31,8,302.615,78.102,312.377,87.865,window124.gds
130,346,4,9,39.047,87.865,48.809,97.627,window65.gds
130,347,5,9,48.809,87.865,58.571,97.627,window52.gds
130,349,7,9,68.333,87.865,78.094,97.627,window56.gds
130,351,9,9,87.856,87.865,97.618,97.627,window60.gds
130,354,12,9,117.141,87.865,126.903,97.627,window59.gds
130,355,13,9,126.903,87.865,136.665,97.627,window80.gds
130,356,14,9,136.665,87.865,146.427,97.627,window109.gds
130,359,17,9,165.950,87.865,175.712,97.627,window97.gds
130,360,18,9,175.712,87.865,185.474,97.627,window58.gds
130,362,20,9,195.236,87.865,204.998,97.627,window2.gds
130,364,22,9,214.759,87.865,224.521,97.627,window63.gds
130,367,25,9,244.045,87.865,253.807,97.627,window19.gds
130,368,26,9,253.807,87.865,263.568,97.627,window16.gds
130,369,27,9,263.568,87.865,273.330,97.627,window5.gds
130,370,28,9,273.330,87.865,283.092,97.627,window14.gds
130,374,32,9,312.377,87.865,322.139,97.627,window129.gds
130,377,35,9,341.663,87.865,351.424,97.627,window143.gds
130,382,2,10,19.524,97.627,29.285,107.390,window139.gds
130,387,7,10,68.333,97.627,78.094,107.390,window44.gds
130,389,9,10,87.856,97.627,97.618,107.390,window75.gds
130,390,10,10,97.618,97.627,107.380,107.390,window88.gds
130,393,13,10,126.903,97.627,136.665,107.390,window67.gds
130,400,20,10,195.236,97.627,204.998,107.390,window13.gds
130,409,29,10,283.092,97.627,292.854,107.390,window17.gds
130,410,30,10,292.854,97.627,302.615,107.390,window27.gds
130,417,37,10,361.186,97.627,370.948,107.390,window140.gds
130,423,5,11,48.809,107.390,58.571,117.153,window46.gds
130,424,6,11,58.571,107.390,68.333,117.153,window33.gds
130,426,8,11,78.094,107.390,87.856,117.153,window41.gds
130,429,11,11,107.380,107.390,117.141,117.153,window48.gds
130,437,19,11,185.474,107.390,195.236,117.153,window74.gds
130,441,23,11,224.521,107.390,234.283,117.153,window114.gds
130,444,26,11,253.807,107.390,263.568,117.153,window26.gds
130,446,28,11,273.330,107.390,283.092,117.153,window22.gds
130,448,30,11,292.854,107.390,302.615,117.153,window69.gds
130,466,10,12,97.618,117.153,107.380,126.916,window87.gds
130,467,11,12,107.380,117.153,117.141,126.916,window47.gds
130,471,15,12,146.427,117.153,156.189,126.916,window28.gds
130,479,23,12,224.521,117.153,234.283,126.916,window86.gds
130,481,25,12,244.045,117.153,253.807,126.916,window70.gds
130,485,29,12,283.092,117.153,292.854,126.916,window45.gds
130,488,32,12,312.377,117.153,322.139,126.916,window113.gds
130,496,2,13,19.524,126.916,29.285,136.678,window107.gds
130,498,4,13,39.047,126.916,48.809,136.678,window61.gds
130,499,5,13,48.809,126.916,58.571,136.678,window68.gds
130,504,10,13,97.618,126.916,107.380,136.678,window66.gds
130,508,14,13,136.665,126.916,146.427,136.678,window36.gds
130,509,15,13,146.427,126.916,156.189,136.678,window0.gds
130,511,17,13,165.950,126.916,175.712,136.678,window11.gds
130,515,21,13,204.998,126.916,214.759,136.678,window24.gds
130,519,25,13,244.045,126.916,253.807,136.678,window38.gds
130,522,28,13,273.330,126.916,283.092,136.678,window62.gds
130,526,32,13,312.377,126.916,322.139,136.678,window90.gds
130,533,1,14,9.762,136.678,19.524,146.441,window126.gds
130,534,2,14,19.524,136.678,29.285,146.441,window118.gds
130,535,3,14,29.285,136.678,39.047,146.441,window120.gds
130,537,5,14,48.809,136.678,58.571,146.441,window85.gds
130,540,8,14,78.094,136.678,87.856,146.441,window101.gds
130,541,9,14,87.856,136.678,97.618,146.441,window106.gds
130,549,17,14,165.950,136.678,175.712,146.441,window95.gds
130,553,21,14,204.998,136.678,214.759,146.441,window53.gds
130,555,23,14,224.521,136.678,234.283,146.441,window99.gds
130,557,25,14,244.045,136.678,253.807,146.441,window72.gds
130,561,29,14,283.092,136.678,292.854,146.441,window100.gds
130,566,34,14,331.901,136.678,341.663,146.441,window125.gds
130,572,2,15,19.524,146.441,29.285,156.204,window134.gds
130,583,13,15,126.903,146.441,136.665,156.204,window131.gds
130,609,1,16,9.762,156.204,19.524,165.967,window141.gds
130,715,31,18,302.615,175.729,312.377,185.492,window142.gds
