# DRC windows of seed 61, written by scripts/drc_windows.py record from the run's clips
# die 370.948 x 185.492 um; check pass; markers 0; stock markers 186969
seed,window,column,row,x0,y0,x1,y1,clip
61,149,35,3,341.663,29.288,351.424,39.051,window143.gds
61,152,0,4,0.000,39.051,9.762,48.814,window126.gds
61,156,4,4,39.047,39.051,48.809,48.814,window121.gds
61,157,5,4,48.809,39.051,58.571,48.814,window93.gds
61,161,9,4,87.856,39.051,97.618,48.814,window115.gds
61,172,20,4,195.236,39.051,204.998,48.814,window122.gds
61,173,21,4,204.998,39.051,214.759,48.814,window30.gds
61,179,27,4,263.568,39.051,273.330,48.814,window128.gds
61,184,32,4,312.377,39.051,322.139,48.814,window133.gds
61,192,2,5,19.524,48.814,29.285,58.576,window124.gds
61,197,7,5,68.333,48.814,78.094,58.576,window31.gds
61,199,9,5,87.856,48.814,97.618,58.576,window92.gds
61,200,10,5,97.618,48.814,107.380,58.576,window107.gds
61,203,13,5,126.903,48.814,136.665,58.576,window51.gds
61,204,14,5,136.665,48.814,146.427,58.576,window38.gds
61,205,15,5,146.427,48.814,156.189,58.576,window13.gds
61,206,16,5,156.189,48.814,165.950,58.576,window6.gds
61,207,17,5,165.950,48.814,175.712,58.576,window20.gds
61,209,19,5,185.474,48.814,195.236,58.576,window80.gds
61,211,21,5,204.998,48.814,214.759,58.576,window2.gds
61,212,22,5,214.759,48.814,224.521,58.576,window27.gds
61,214,24,5,234.283,48.814,244.045,58.576,window52.gds
61,215,25,5,244.045,48.814,253.807,58.576,window62.gds
61,228,0,6,0.000,58.576,9.762,68.339,window135.gds
61,241,13,6,126.903,58.576,136.665,68.339,window105.gds
61,248,20,6,195.236,58.576,204.998,68.339,window56.gds
61,250,22,6,214.759,58.576,224.521,68.339,window43.gds
61,252,24,6,234.283,58.576,244.045,68.339,window44.gds
61,254,26,6,253.807,58.576,263.568,68.339,window22.gds
61,256,28,6,273.330,58.576,283.092,68.339,window98.gds
61,257,29,6,283.092,58.576,292.854,68.339,window87.gds
61,262,34,6,331.901,58.576,341.663,68.339,window91.gds
61,274,8,7,78.094,68.339,87.856,78.102,window116.gds
61,281,15,7,146.427,68.339,156.189,78.102,window130.gds
61,285,19,7,185.474,68.339,195.236,78.102,window123.gds
61,286,20,7,195.236,68.339,204.998,78.102,window45.gds
61,289,23,7,224.521,68.339,234.283,78.102,window9.gds
61,292,26,7,253.807,68.339,263.568,78.102,window15.gds
61,293,27,7,263.568,68.339,273.330,78.102,window63.gds
61,294,28,7,273.330,68.339,283.092,78.102,window11.gds
61,296,30,7,292.854,68.339,302.615,78.102,window21.gds
61,297,31,7,302.615,68.339,312.377,78.102,window24.gds
61,300,34,7,331.901,68.339,341.663,78.102,window138.gds
61,304,0,8,0.000,78.102,9.762,87.865,window142.gds
61,308,4,8,39.047,78.102,48.809,87.865,window71.gds
61,310,6,8,58.571,78.102,68.333,87.865,window65.gds
61,313,9,8,87.856,78.102,97.618,87.865,window57.gds
61,314,10,8,97.618,78.102,107.380,87.865,window72.gds
61,322,18,8,175.712,78.102,185.474,87.865,window95.gds
61,324,20,8,195.236,78.102,204.998,87.865,window82.gds
61,325,21,8,204.998,78.102,214.759,87.865,window78.gds
61,326,22,8,214.759,78.102,224.521,87.865,window70.gds
61,327,23,8,224.521,78.102,234.283,87.865,window41.gds
61,328,24,8,234.283,78.102,244.045,87.865,window10.gds
61,330,26,8,253.807,78.102,263.568,87.865,window73.gds
61,331,27,8,263.568,78.102,273.330,87.865,window14.gds
61,332,28,8,273.330,78.102,283.092,87.865,window8.gds
61,333,29,8,283.092,78.102,292.854,87.865,window35.gds
61,334,30,8,292.854,78.102,302.615,87.865,window33.gds
61,342,0,9,0.000,87.865,9.762,97.627,window144.gds
61,346,4,9,39.047,87.865,48.809,97.627,window69.gds
61,348,6,9,58.571,87.865,68.333,97.627,window49.gds
61,349,7,9,68.333,87.865,78.094,97.627,window47.gds
61,351,9,9,87.856,87.865,97.618,97.627,window53.gds
61,352,10,9,97.618,87.865,107.380,97.627,window39.gds
61,354,12,9,117.141,87.865,126.903,97.627,window61.gds
61,361,19,9,185.474,87.865,195.236,97.627,window60.gds
61,366,24,9,234.283,87.865,244.045,97.627,window36.gds
61,367,25,9,244.045,87.865,253.807,97.627,window26.gds
61,368,26,9,253.807,87.865,263.568,97.627,window32.gds
61,369,27,9,263.568,87.865,273.330,97.627,window3.gds
61,370,28,9,273.330,87.865,283.092,97.627,window1.gds
61,371,29,9,283.092,87.865,292.854,97.627,window29.gds
61,372,30,9,292.854,87.865,302.615,97.627,window18.gds
61,382,2,10,19.524,97.627,29.285,107.390,window103.gds
61,383,3,10,29.285,97.627,39.047,107.390,window101.gds
61,384,4,10,39.047,97.627,48.809,107.390,window84.gds
61,386,6,10,58.571,97.627,68.333,107.390,window97.gds
61,387,7,10,68.333,97.627,78.094,107.390,window75.gds
61,389,9,10,87.856,97.627,97.618,107.390,window76.gds
61,392,12,10,117.141,97.627,126.903,107.390,window58.gds
61,396,16,10,156.189,97.627,165.950,107.390,window137.gds
61,402,22,10,214.759,97.627,224.521,107.390,window79.gds
61,405,25,10,244.045,97.627,253.807,107.390,window23.gds
61,407,27,10,263.568,97.627,273.330,107.390,window4.gds
61,408,28,10,273.330,97.627,283.092,107.390,window5.gds
61,412,32,10,312.377,97.627,322.139,107.390,window83.gds
61,413,33,10,322.139,97.627,331.901,107.390,window125.gds
61,421,3,11,29.285,107.390,39.047,117.153,window99.gds
61,426,8,11,78.094,107.390,87.856,117.153,window66.gds
61,428,10,11,97.618,107.390,107.380,117.153,window54.gds
61,433,15,11,146.427,107.390,156.189,117.153,window110.gds
61,442,24,11,234.283,107.390,244.045,117.153,window132.gds
61,446,28,11,273.330,107.390,283.092,117.153,window28.gds
61,447,29,11,283.092,107.390,292.854,117.153,window40.gds
61,458,2,12,19.524,117.153,29.285,126.916,window68.gds
61,459,3,12,29.285,117.153,39.047,126.916,window102.gds
61,460,4,12,39.047,117.153,48.809,126.916,window85.gds
61,461,5,12,48.809,117.153,58.571,126.916,window88.gds
61,463,7,12,68.333,117.153,78.094,126.916,window55.gds
61,464,8,12,78.094,117.153,87.856,126.916,window59.gds
61,475,19,12,185.474,117.153,195.236,126.916,window118.gds
61,476,20,12,195.236,117.153,204.998,126.916,window111.gds
61,478,22,12,214.759,117.153,224.521,126.916,window46.gds
61,479,23,12,224.521,117.153,234.283,126.916,window67.gds
61,480,24,12,234.283,117.153,244.045,126.916,window109.gds
61,481,25,12,244.045,117.153,253.807,126.916,window120.gds
61,482,26,12,253.807,117.153,263.568,126.916,window42.gds
61,485,29,12,283.092,117.153,292.854,126.916,window25.gds
61,486,30,12,292.854,117.153,302.615,126.916,window19.gds
61,487,31,12,302.615,117.153,312.377,126.916,window17.gds
61,493,37,12,361.186,117.153,370.948,126.916,window140.gds
61,499,5,13,48.809,126.916,58.571,136.678,window81.gds
61,500,6,13,58.571,126.916,68.333,136.678,window77.gds
61,502,8,13,78.094,126.916,87.856,136.678,window96.gds
61,503,9,13,87.856,126.916,97.618,136.678,window50.gds
61,507,13,13,126.903,126.916,136.665,136.678,window37.gds
61,509,15,13,146.427,126.916,156.189,136.678,window12.gds
61,511,17,13,165.950,126.916,175.712,136.678,window7.gds
61,512,18,13,175.712,126.916,185.474,136.678,window16.gds
61,513,19,13,185.474,126.916,195.236,136.678,window34.gds
61,515,21,13,204.998,126.916,214.759,136.678,window0.gds
61,517,23,13,224.521,126.916,234.283,136.678,window48.gds
61,520,26,13,253.807,126.916,263.568,136.678,window108.gds
61,521,27,13,263.568,126.916,273.330,136.678,window89.gds
61,522,28,13,273.330,126.916,283.092,136.678,window74.gds
61,525,31,13,302.615,126.916,312.377,136.678,window131.gds
61,527,33,13,322.139,126.916,331.901,136.678,window94.gds
61,528,34,13,331.901,126.916,341.663,136.678,window86.gds
61,538,6,14,58.571,136.678,68.333,146.441,window64.gds
61,540,8,14,78.094,136.678,87.856,146.441,window112.gds
61,542,10,14,97.618,136.678,107.380,146.441,window106.gds
61,544,12,14,117.141,136.678,126.903,146.441,window127.gds
61,548,16,14,156.189,136.678,165.950,146.441,window104.gds
61,549,17,14,165.950,136.678,175.712,146.441,window90.gds
61,552,20,14,195.236,136.678,204.998,146.441,window113.gds
61,554,22,14,214.759,136.678,224.521,146.441,window114.gds
61,556,24,14,234.283,136.678,244.045,146.441,window117.gds
61,557,25,14,244.045,136.678,253.807,146.441,window100.gds
61,558,26,14,253.807,136.678,263.568,146.441,window119.gds
61,563,31,14,302.615,136.678,312.377,146.441,window136.gds
61,564,32,14,312.377,136.678,322.139,146.441,window134.gds
61,565,33,14,322.139,136.678,331.901,146.441,window129.gds
61,613,5,16,48.809,156.204,58.571,165.967,window139.gds
61,683,37,17,361.186,165.967,370.948,175.729,window141.gds
