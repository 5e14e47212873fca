# DRC windows of seed 13, written by scripts/drc_windows.py record from the run's clips
# die 370.948 x 185.492 um; check pass; markers 0; stock markers 184416
seed,window,column,row,x0,y0,x1,y1,clip
13,94,18,2,175.712,19.525,185.474,29.288,window137.gds
13,151,37,3,361.186,29.288,370.948,39.051,window139.gds
13,157,5,4,48.809,39.051,58.571,48.814,window99.gds
13,159,7,4,68.333,39.051,78.094,48.814,window109.gds
13,165,13,4,126.903,39.051,136.665,48.814,window98.gds
13,169,17,4,165.950,39.051,175.712,48.814,window101.gds
13,173,21,4,204.998,39.051,214.759,48.814,window43.gds
13,177,25,4,244.045,39.051,253.807,48.814,window92.gds
13,178,26,4,253.807,39.051,263.568,48.814,window115.gds
13,181,29,4,283.092,39.051,292.854,48.814,window97.gds
13,182,30,4,292.854,39.051,302.615,48.814,window113.gds
13,185,33,4,322.139,39.051,331.901,48.814,window132.gds
13,192,2,5,19.524,48.814,29.285,58.576,window114.gds
13,193,3,5,29.285,48.814,39.047,58.576,window122.gds
13,195,5,5,48.809,48.814,58.571,58.576,window104.gds
13,197,7,5,68.333,48.814,78.094,58.576,window37.gds
13,203,13,5,126.903,48.814,136.665,58.576,window77.gds
13,205,15,5,146.427,48.814,156.189,58.576,window8.gds
13,206,16,5,156.189,48.814,165.950,58.576,window13.gds
13,208,18,5,175.712,48.814,185.474,58.576,window9.gds
13,211,21,5,204.998,48.814,214.759,58.576,window0.gds
13,212,22,5,214.759,48.814,224.521,58.576,window10.gds
13,216,26,5,253.807,48.814,263.568,58.576,window52.gds
13,217,27,5,263.568,48.814,273.330,58.576,window41.gds
13,222,32,5,312.377,48.814,322.139,58.576,window94.gds
13,224,34,5,331.901,48.814,341.663,58.576,window86.gds
13,234,6,6,58.571,58.576,68.333,68.339,window124.gds
13,236,8,6,78.094,58.576,87.856,68.339,window89.gds
13,237,9,6,87.856,58.576,97.618,68.339,window59.gds
13,238,10,6,97.618,58.576,107.380,68.339,window85.gds
13,239,11,6,107.380,58.576,117.141,68.339,window90.gds
13,240,12,6,117.141,58.576,126.903,68.339,window134.gds
13,241,13,6,126.903,58.576,136.665,68.339,window106.gds
13,244,16,6,156.189,58.576,165.950,68.339,window3.gds
13,246,18,6,175.712,58.576,185.474,68.339,window88.gds
13,247,19,6,185.474,58.576,195.236,68.339,window130.gds
13,248,20,6,195.236,58.576,204.998,68.339,window128.gds
13,249,21,6,204.998,58.576,214.759,68.339,window51.gds
13,254,26,6,253.807,58.576,263.568,68.339,window25.gds
13,255,27,6,263.568,58.576,273.330,68.339,window21.gds
13,256,28,6,273.330,58.576,283.092,68.339,window23.gds
13,257,29,6,283.092,58.576,292.854,68.339,window34.gds
13,258,30,6,292.854,58.576,302.615,68.339,window71.gds
13,259,31,6,302.615,58.576,312.377,68.339,window125.gds
13,274,8,7,78.094,68.339,87.856,78.102,window75.gds
13,275,9,7,87.856,68.339,97.618,78.102,window82.gds
13,281,15,7,146.427,68.339,156.189,78.102,window119.gds
13,286,20,7,195.236,68.339,204.998,78.102,window57.gds
13,287,21,7,204.998,68.339,214.759,78.102,window47.gds
13,289,23,7,224.521,68.339,234.283,78.102,window96.gds
13,290,24,7,234.283,68.339,244.045,78.102,window110.gds
13,291,25,7,244.045,68.339,253.807,78.102,window38.gds
13,293,27,7,263.568,68.339,273.330,78.102,window12.gds
13,294,28,7,273.330,68.339,283.092,78.102,window5.gds
13,296,30,7,292.854,68.339,302.615,78.102,window32.gds
13,300,34,7,331.901,68.339,341.663,78.102,window95.gds
13,303,37,7,361.186,68.339,370.948,78.102,window140.gds
13,311,7,8,68.333,78.102,78.094,87.865,window61.gds
13,312,8,8,78.094,78.102,87.856,87.865,window39.gds
13,315,11,8,107.380,78.102,117.141,87.865,window55.gds
13,316,12,8,117.141,78.102,126.903,87.865,window69.gds
13,321,17,8,165.950,78.102,175.712,87.865,window111.gds
13,324,20,8,195.236,78.102,204.998,87.865,window33.gds
13,328,24,8,234.283,78.102,244.045,87.865,window87.gds
13,329,25,8,244.045,78.102,253.807,87.865,window36.gds
13,330,26,8,253.807,78.102,263.568,87.865,window29.gds
13,331,27,8,263.568,78.102,273.330,87.865,window15.gds
13,332,28,8,273.330,78.102,283.092,87.865,window19.gds
13,333,29,8,283.092,78.102,292.854,87.865,window28.gds
13,335,31,8,302.615,78.102,312.377,87.865,window126.gds
13,346,4,9,39.047,87.865,48.809,97.627,window68.gds
13,347,5,9,48.809,87.865,58.571,97.627,window53.gds
13,349,7,9,68.333,87.865,78.094,97.627,window58.gds
13,351,9,9,87.856,87.865,97.618,97.627,window64.gds
13,352,10,9,97.618,87.865,107.380,97.627,window100.gds
13,353,11,9,107.380,87.865,117.141,97.627,window80.gds
13,357,15,9,146.427,87.865,156.189,97.627,window135.gds
13,361,19,9,185.474,87.865,195.236,97.627,window30.gds
13,362,20,9,195.236,87.865,204.998,97.627,window4.gds
13,363,21,9,204.998,87.865,214.759,97.627,window2.gds
13,365,23,9,224.521,87.865,234.283,97.627,window81.gds
13,367,25,9,244.045,87.865,253.807,97.627,window20.gds
13,369,27,9,263.568,87.865,273.330,97.627,window6.gds
13,372,30,9,292.854,87.865,302.615,97.627,window35.gds
13,373,31,9,302.615,87.865,312.377,97.627,window107.gds
13,385,5,10,48.809,97.627,58.571,107.390,window62.gds
13,387,7,10,68.333,97.627,78.094,107.390,window44.gds
13,388,8,10,78.094,97.627,87.856,107.390,window66.gds
13,389,9,10,87.856,97.627,97.618,107.390,window78.gds
13,390,10,10,97.618,97.627,107.380,107.390,window93.gds
13,392,12,10,117.141,97.627,126.903,107.390,window70.gds
13,394,14,10,136.665,97.627,146.427,107.390,window76.gds
13,398,18,10,175.712,97.627,185.474,107.390,window63.gds
13,399,19,10,185.474,97.627,195.236,107.390,window1.gds
13,405,25,10,244.045,97.627,253.807,107.390,window42.gds
13,407,27,10,263.568,97.627,273.330,107.390,window18.gds
13,408,28,10,273.330,97.627,283.092,107.390,window11.gds
13,409,29,10,283.092,97.627,292.854,107.390,window17.gds
13,410,30,10,292.854,97.627,302.615,107.390,window27.gds
13,412,32,10,312.377,97.627,322.139,107.390,window133.gds
13,422,4,11,39.047,107.390,48.809,117.153,window79.gds
13,426,8,11,78.094,107.390,87.856,117.153,window40.gds
13,427,9,11,87.856,107.390,97.618,117.153,window83.gds
13,428,10,11,97.618,107.390,107.380,117.153,window67.gds
13,432,14,11,136.665,107.390,146.427,117.153,window121.gds
13,433,15,11,146.427,107.390,156.189,117.153,window103.gds
13,438,20,11,195.236,107.390,204.998,117.153,window31.gds
13,439,21,11,204.998,107.390,214.759,117.153,window16.gds
13,443,25,11,244.045,107.390,253.807,117.153,window46.gds
13,444,26,11,253.807,107.390,263.568,117.153,window26.gds
13,446,28,11,273.330,107.390,283.092,117.153,window22.gds
13,448,30,11,292.854,107.390,302.615,117.153,window72.gds
13,463,7,12,68.333,117.153,78.094,126.916,window56.gds
13,465,9,12,87.856,117.153,97.618,126.916,window84.gds
13,472,16,12,156.189,117.153,165.950,126.916,window7.gds
13,481,25,12,244.045,117.153,253.807,126.916,window73.gds
13,483,27,12,263.568,117.153,273.330,126.916,window48.gds
13,485,29,12,283.092,117.153,292.854,126.916,window49.gds
13,487,31,12,302.615,117.153,312.377,126.916,window127.gds
13,488,32,12,312.377,117.153,322.139,126.916,window116.gds
13,501,7,13,68.333,126.916,78.094,136.678,window123.gds
13,502,8,13,78.094,126.916,87.856,136.678,window65.gds
13,514,20,13,195.236,126.916,204.998,136.678,window14.gds
13,515,21,13,204.998,126.916,214.759,136.678,window24.gds
13,518,24,13,234.283,126.916,244.045,136.678,window45.gds
13,520,26,13,253.807,126.916,263.568,136.678,window91.gds
13,521,27,13,263.568,126.916,273.330,136.678,window74.gds
13,527,33,13,322.139,126.916,331.901,136.678,window60.gds
13,538,6,14,58.571,136.678,68.333,146.441,window50.gds
13,544,12,14,117.141,136.678,126.903,146.441,window131.gds
13,548,16,14,156.189,136.678,165.950,146.441,window108.gds
13,549,17,14,165.950,136.678,175.712,146.441,window102.gds
13,551,19,14,185.474,136.678,195.236,146.441,window105.gds
13,553,21,14,204.998,136.678,214.759,146.441,window54.gds
13,556,24,14,234.283,136.678,244.045,146.441,window118.gds
13,558,26,14,253.807,136.678,263.568,146.441,window112.gds
13,559,27,14,263.568,136.678,273.330,146.441,window120.gds
13,560,28,14,273.330,136.678,283.092,146.441,window117.gds
13,564,32,14,312.377,136.678,322.139,146.441,window129.gds
13,574,4,15,39.047,146.441,48.809,156.204,window144.gds
13,589,19,15,185.474,146.441,195.236,156.204,window142.gds
13,591,21,15,204.998,146.441,214.759,156.204,window136.gds
13,625,17,16,165.950,156.204,175.712,165.967,window143.gds
13,659,13,17,126.903,165.967,136.665,175.729,window138.gds
13,667,21,17,204.998,165.967,214.759,175.729,window141.gds
