# DRC windows of seed 39, written by scripts/drc_windows.py record from the run's clips
# die 370.948 x 185.492 um; check pass; markers 0; stock markers 186357
seed,window,column,row,x0,y0,x1,y1,clip
39,18,18,0,175.712,0.000,185.474,9.763,window134.gds
39,34,34,0,331.901,0.000,341.663,9.763,window144.gds
39,72,34,1,331.901,9.763,341.663,19.525,window143.gds
39,151,37,3,361.186,29.288,370.948,39.051,window133.gds
39,157,5,4,48.809,39.051,58.571,48.814,window92.gds
39,162,10,4,97.618,39.051,107.380,48.814,window106.gds
39,166,14,4,136.665,39.051,146.427,48.814,window91.gds
39,170,18,4,175.712,39.051,185.474,48.814,window104.gds
39,172,20,4,195.236,39.051,204.998,48.814,window124.gds
39,174,22,4,214.759,39.051,224.521,48.814,window115.gds
39,177,25,4,244.045,39.051,253.807,48.814,window114.gds
39,182,30,4,292.854,39.051,302.615,48.814,window121.gds
39,183,31,4,302.615,39.051,312.377,48.814,window128.gds
39,184,32,4,312.377,39.051,322.139,48.814,window126.gds
39,194,4,5,39.047,48.814,48.809,58.576,window96.gds
39,195,5,5,48.809,48.814,58.571,58.576,window105.gds
39,200,10,5,97.618,48.814,107.380,58.576,window102.gds
39,206,16,5,156.189,48.814,165.950,58.576,window6.gds
39,207,17,5,165.950,48.814,175.712,58.576,window21.gds
39,208,18,5,175.712,48.814,185.474,58.576,window28.gds
39,212,22,5,214.759,48.814,224.521,58.576,window31.gds
39,213,23,5,224.521,48.814,234.283,58.576,window77.gds
39,214,24,5,234.283,48.814,244.045,58.576,window58.gds
39,218,28,5,273.330,48.814,283.092,58.576,window120.gds
39,222,32,5,312.377,48.814,322.139,58.576,window111.gds
39,234,6,6,58.571,58.576,68.333,68.339,window109.gds
39,240,12,6,117.141,58.576,126.903,68.339,window127.gds
39,241,13,6,126.903,58.576,136.665,68.339,window100.gds
39,242,14,6,136.665,58.576,146.427,68.339,window46.gds
39,243,15,6,146.427,58.576,156.189,68.339,window26.gds
39,244,16,6,156.189,58.576,165.950,68.339,window10.gds
39,246,18,6,175.712,58.576,185.474,68.339,window89.gds
39,249,21,6,204.998,58.576,214.759,68.339,window12.gds
39,250,22,6,214.759,58.576,224.521,68.339,window48.gds
39,251,23,6,224.521,58.576,234.283,68.339,window76.gds
39,253,25,6,244.045,58.576,253.807,68.339,window13.gds
39,254,26,6,253.807,58.576,263.568,68.339,window23.gds
39,258,30,6,292.854,58.576,302.615,68.339,window101.gds
39,282,16,7,156.189,68.339,165.950,78.102,window129.gds
39,287,21,7,204.998,68.339,214.759,78.102,window52.gds
39,290,24,7,234.283,68.339,244.045,78.102,window16.gds
39,291,25,7,244.045,68.339,253.807,78.102,window1.gds
39,297,31,7,302.615,68.339,312.377,78.102,window27.gds
39,300,34,7,331.901,68.339,341.663,78.102,window138.gds
39,310,6,8,58.571,78.102,68.333,87.865,window70.gds
39,313,9,8,87.856,78.102,97.618,87.865,window60.gds
39,314,10,8,97.618,78.102,107.380,87.865,window74.gds
39,315,11,8,107.380,78.102,117.141,87.865,window49.gds
39,316,12,8,117.141,78.102,126.903,87.865,window65.gds
39,324,20,8,195.236,78.102,204.998,87.865,window82.gds
39,328,24,8,234.283,78.102,244.045,87.865,window9.gds
39,329,25,8,244.045,78.102,253.807,87.865,window2.gds
39,332,28,8,273.330,78.102,283.092,87.865,window8.gds
39,334,30,8,292.854,78.102,302.615,87.865,window38.gds
39,336,32,8,312.377,78.102,322.139,87.865,window81.gds
39,338,34,8,331.901,78.102,341.663,87.865,window123.gds
39,345,3,9,29.285,87.865,39.047,97.627,window112.gds
39,347,5,9,48.809,87.865,58.571,97.627,window69.gds
39,348,6,9,58.571,87.865,68.333,97.627,window54.gds
39,349,7,9,68.333,87.865,78.094,97.627,window51.gds
39,354,12,9,117.141,87.865,126.903,97.627,window66.gds
39,361,19,9,185.474,87.865,195.236,97.627,window64.gds
39,364,22,9,214.759,87.865,224.521,97.627,window35.gds
39,366,24,9,234.283,87.865,244.045,97.627,window39.gds
39,367,25,9,244.045,87.865,253.807,97.627,window29.gds
39,368,26,9,253.807,87.865,263.568,97.627,window37.gds
39,371,29,9,283.092,87.865,292.854,97.627,window34.gds
39,372,30,9,292.854,87.865,302.615,97.627,window19.gds
39,383,3,10,29.285,97.627,39.047,107.390,window97.gds
39,384,4,10,39.047,97.627,48.809,107.390,window83.gds
39,385,5,10,48.809,97.627,58.571,107.390,window62.gds
39,388,8,10,78.094,97.627,87.856,107.390,window86.gds
39,390,10,10,97.618,97.627,107.380,107.390,window72.gds
39,391,11,10,107.380,97.627,117.141,107.390,window79.gds
39,392,12,10,117.141,97.627,126.903,107.390,window61.gds
39,394,14,10,136.665,97.627,146.427,107.390,window98.gds
39,402,22,10,214.759,97.627,224.521,107.390,window80.gds
39,403,23,10,224.521,97.627,234.283,107.390,window103.gds
39,405,25,10,244.045,97.627,253.807,107.390,window24.gds
39,406,26,10,253.807,97.627,263.568,107.390,window11.gds
39,407,27,10,263.568,97.627,273.330,107.390,window4.gds
39,408,28,10,273.330,97.627,283.092,107.390,window5.gds
39,409,29,10,283.092,97.627,292.854,107.390,window36.gds
39,411,31,10,302.615,97.627,312.377,107.390,window17.gds
39,420,2,11,19.524,107.390,29.285,117.153,window90.gds
39,424,6,11,58.571,107.390,68.333,117.153,window67.gds
39,426,8,11,78.094,107.390,87.856,117.153,window71.gds
39,430,12,11,117.141,107.390,126.903,117.153,window107.gds
39,432,14,11,136.665,107.390,146.427,117.153,window113.gds
39,435,17,11,165.950,107.390,175.712,117.153,window132.gds
39,443,25,11,244.045,107.390,253.807,117.153,window42.gds
39,444,26,11,253.807,107.390,263.568,117.153,window32.gds
39,446,28,11,273.330,107.390,283.092,117.153,window33.gds
39,447,29,11,283.092,107.390,292.854,117.153,window45.gds
39,448,30,11,292.854,107.390,302.615,117.153,window43.gds
39,449,31,11,302.615,107.390,312.377,117.153,window44.gds
39,450,32,11,312.377,107.390,322.139,117.153,window94.gds
39,458,2,12,19.524,117.153,29.285,126.916,window73.gds
39,460,4,12,39.047,117.153,48.809,126.916,window84.gds
39,462,6,12,58.571,117.153,68.333,126.916,window78.gds
39,464,8,12,78.094,117.153,87.856,126.916,window63.gds
39,470,14,12,136.665,117.153,146.427,126.916,window22.gds
39,472,16,12,156.189,117.153,165.950,126.916,window25.gds
39,474,18,12,175.712,117.153,185.474,126.916,window57.gds
39,477,21,12,204.998,117.153,214.759,126.916,window41.gds
39,478,22,12,214.759,117.153,224.521,126.916,window50.gds
39,483,27,12,263.568,117.153,273.330,126.916,window15.gds
39,484,28,12,273.330,117.153,283.092,126.916,window14.gds
39,486,30,12,292.854,117.153,302.615,126.916,window20.gds
39,487,31,12,302.615,117.153,312.377,126.916,window18.gds
39,494,0,13,0.000,126.916,9.762,136.678,window130.gds
39,495,1,13,9.762,126.916,19.524,136.678,window122.gds
39,496,2,13,19.524,126.916,29.285,136.678,window116.gds
39,498,4,13,39.047,126.916,48.809,136.678,window88.gds
39,503,9,13,87.856,126.916,97.618,136.678,window55.gds
39,508,14,13,136.665,126.916,146.427,136.678,window40.gds
39,510,16,13,156.189,126.916,165.950,136.678,window3.gds
39,511,17,13,165.950,126.916,175.712,136.678,window7.gds
39,514,20,13,195.236,126.916,204.998,136.678,window30.gds
39,515,21,13,204.998,126.916,214.759,136.678,window0.gds
39,516,22,13,214.759,126.916,224.521,136.678,window56.gds
39,517,23,13,224.521,126.916,234.283,136.678,window53.gds
39,518,24,13,234.283,126.916,244.045,136.678,window59.gds
39,522,28,13,273.330,126.916,283.092,136.678,window75.gds
39,526,32,13,312.377,126.916,322.139,136.678,window110.gds
39,527,33,13,322.139,126.916,331.901,136.678,window93.gds
39,528,34,13,331.901,126.916,341.663,136.678,window85.gds
39,535,3,14,29.285,136.678,39.047,146.441,window119.gds
39,538,6,14,58.571,136.678,68.333,146.441,window68.gds
39,541,9,14,87.856,136.678,97.618,146.441,window108.gds
39,545,13,14,126.903,136.678,136.665,146.441,window47.gds
39,546,14,14,136.665,136.678,146.427,146.441,window87.gds
39,550,18,14,175.712,136.678,185.474,146.441,window99.gds
39,551,19,14,185.474,136.678,195.236,146.441,window117.gds
39,557,25,14,244.045,136.678,253.807,146.441,window95.gds
39,558,26,14,253.807,136.678,263.568,146.441,window118.gds
39,566,34,14,331.901,136.678,341.663,146.441,window125.gds
39,567,35,14,341.663,136.678,351.424,146.441,window131.gds
39,596,26,15,253.807,146.441,263.568,156.204,window140.gds
39,613,5,16,48.809,156.204,58.571,165.967,window141.gds
39,629,21,16,204.998,156.204,214.759,165.967,window139.gds
39,633,25,16,244.045,156.204,253.807,165.967,window135.gds
39,671,25,17,244.045,165.967,253.807,175.729,window136.gds
39,682,36,17,351.424,165.967,361.186,175.729,window142.gds
39,698,14,18,136.665,175.729,146.427,185.492,window137.gds
