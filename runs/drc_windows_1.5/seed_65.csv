# DRC windows of seed 65, written by scripts/drc_windows.py record from the run's clips
# die 370.948 x 185.492 um; check pass; markers 0; stock markers 182861
seed,window,column,row,x0,y0,x1,y1,clip
65,35,35,0,341.663,0.000,351.424,9.763,window142.gds
65,112,36,2,351.424,19.525,361.186,29.288,window139.gds
65,122,8,3,78.094,29.288,87.856,39.051,window144.gds
65,141,27,3,263.568,29.288,273.330,39.051,window141.gds
65,151,37,3,361.186,29.288,370.948,39.051,window130.gds
65,156,4,4,39.047,39.051,48.809,48.814,window121.gds
65,157,5,4,48.809,39.051,58.571,48.814,window89.gds
65,158,6,4,58.571,39.051,68.333,48.814,window100.gds
65,173,21,4,204.998,39.051,214.759,48.814,window35.gds
65,177,25,4,244.045,39.051,253.807,48.814,window107.gds
65,196,6,5,58.571,48.814,68.333,58.576,window47.gds
65,197,7,5,68.333,48.814,78.094,58.576,window36.gds
65,198,8,5,78.094,48.814,87.856,58.576,window83.gds
65,201,11,5,107.380,48.814,117.141,58.576,window111.gds
65,203,13,5,126.903,48.814,136.665,58.576,window61.gds
65,204,14,5,136.665,48.814,146.427,58.576,window42.gds
65,205,15,5,146.427,48.814,156.189,58.576,window10.gds
65,207,17,5,165.950,48.814,175.712,58.576,window23.gds
65,208,18,5,175.712,48.814,185.474,58.576,window28.gds
65,209,19,5,185.474,48.814,195.236,58.576,window78.gds
65,214,24,5,234.283,48.814,244.045,58.576,window63.gds
65,220,30,5,292.854,48.814,302.615,58.576,window96.gds
65,222,32,5,312.377,48.814,322.139,58.576,window106.gds
65,223,33,5,322.139,48.814,331.901,58.576,window94.gds
65,224,34,5,331.901,48.814,341.663,58.576,window53.gds
65,225,35,5,341.663,48.814,351.424,58.576,window108.gds
65,234,6,6,58.571,58.576,68.333,68.339,window104.gds
65,235,7,6,68.333,58.576,78.094,68.339,window117.gds
65,236,8,6,78.094,58.576,87.856,68.339,window112.gds
65,237,9,6,87.856,58.576,97.618,68.339,window68.gds
65,244,16,6,156.189,58.576,165.950,68.339,window11.gds
65,249,21,6,204.998,58.576,214.759,68.339,window13.gds
65,253,25,6,244.045,58.576,253.807,68.339,window14.gds
65,258,30,6,292.854,58.576,302.615,68.339,window101.gds
65,261,33,6,322.139,58.576,331.901,68.339,window79.gds
65,262,34,6,331.901,58.576,341.663,68.339,window88.gds
65,272,6,7,58.571,68.339,68.333,78.102,window122.gds
65,276,10,7,97.618,68.339,107.380,78.102,window103.gds
65,286,20,7,195.236,68.339,204.998,78.102,window51.gds
65,287,21,7,204.998,68.339,214.759,78.102,window55.gds
65,289,23,7,224.521,68.339,234.283,78.102,window7.gds
65,290,24,7,234.283,68.339,244.045,78.102,window18.gds
65,291,25,7,244.045,68.339,253.807,78.102,window1.gds
65,292,26,7,253.807,68.339,263.568,78.102,window17.gds
65,295,29,7,283.092,68.339,292.854,78.102,window32.gds
65,296,30,7,292.854,68.339,302.615,78.102,window25.gds
65,313,9,8,87.856,78.102,97.618,87.865,window65.gds
65,314,10,8,97.618,78.102,107.380,87.865,window75.gds
65,315,11,8,107.380,78.102,117.141,87.865,window50.gds
65,322,18,8,175.712,78.102,185.474,87.865,window92.gds
65,323,19,8,185.474,78.102,195.236,87.865,window90.gds
65,325,21,8,204.998,78.102,214.759,87.865,window77.gds
65,327,23,8,224.521,78.102,234.283,87.865,window45.gds
65,329,25,8,244.045,78.102,253.807,87.865,window2.gds
65,332,28,8,273.330,78.102,283.092,87.865,window6.gds
65,335,31,8,302.615,78.102,312.377,87.865,window34.gds
65,336,32,8,312.377,78.102,322.139,87.865,window82.gds
65,346,4,9,39.047,87.865,48.809,97.627,window73.gds
65,347,5,9,48.809,87.865,58.571,97.627,window69.gds
65,348,6,9,58.571,87.865,68.333,97.627,window57.gds
65,349,7,9,68.333,87.865,78.094,97.627,window54.gds
65,353,11,9,107.380,87.865,117.141,97.627,window52.gds
65,359,17,9,165.950,87.865,175.712,97.627,window120.gds
65,360,18,9,175.712,87.865,185.474,97.627,window93.gds
65,362,20,9,195.236,87.865,204.998,97.627,window62.gds
65,365,23,9,224.521,87.865,234.283,97.627,window71.gds
65,366,24,9,234.283,87.865,244.045,97.627,window39.gds
65,367,25,9,244.045,87.865,253.807,97.627,window29.gds
65,368,26,9,253.807,87.865,263.568,97.627,window38.gds
65,370,28,9,273.330,87.865,283.092,97.627,window3.gds
65,374,32,9,312.377,87.865,322.139,97.627,window49.gds
65,375,33,9,322.139,87.865,331.901,97.627,window114.gds
65,376,34,9,331.901,87.865,341.663,97.627,window123.gds
65,384,4,10,39.047,97.627,48.809,107.390,window84.gds
65,386,6,10,58.571,97.627,68.333,107.390,window95.gds
65,389,9,10,87.856,97.627,97.618,107.390,window76.gds
65,392,12,10,117.141,97.627,126.903,107.390,window66.gds
65,405,25,10,244.045,97.627,253.807,107.390,window26.gds
65,406,26,10,253.807,97.627,263.568,107.390,window12.gds
65,407,27,10,263.568,97.627,273.330,107.390,window4.gds
65,408,28,10,273.330,97.627,283.092,107.390,window5.gds
65,409,29,10,283.092,97.627,292.854,107.390,window37.gds
65,411,31,10,302.615,97.627,312.377,107.390,window19.gds
65,420,2,11,19.524,107.390,29.285,117.153,window87.gds
65,421,3,11,29.285,107.390,39.047,117.153,window97.gds
65,424,6,11,58.571,107.390,68.333,117.153,window67.gds
65,425,7,11,68.333,107.390,78.094,117.153,window74.gds
65,426,8,11,78.094,107.390,87.856,117.153,window70.gds
65,427,9,11,87.856,107.390,97.618,117.153,window60.gds
65,428,10,11,97.618,107.390,107.380,117.153,window64.gds
65,431,13,11,126.903,107.390,136.665,117.153,window126.gds
65,435,17,11,165.950,107.390,175.712,117.153,window129.gds
65,440,22,11,214.759,107.390,224.521,117.153,window99.gds
65,444,26,11,253.807,107.390,263.568,117.153,window31.gds
65,446,28,11,273.330,107.390,283.092,117.153,window33.gds
65,447,29,11,283.092,107.390,292.854,117.153,window44.gds
65,458,2,12,19.524,117.153,29.285,126.916,window72.gds
65,467,11,12,107.380,117.153,117.141,126.916,window102.gds
65,470,14,12,136.665,117.153,146.427,126.916,window24.gds
65,471,15,12,146.427,117.153,156.189,126.916,window8.gds
65,473,17,12,165.950,117.153,175.712,126.916,window27.gds
65,476,20,12,195.236,117.153,204.998,126.916,window105.gds
65,477,21,12,204.998,117.153,214.759,126.916,window41.gds
65,482,26,12,253.807,117.153,263.568,126.916,window48.gds
65,483,27,12,263.568,117.153,273.330,126.916,window16.gds
65,484,28,12,273.330,117.153,283.092,126.916,window15.gds
65,486,30,12,292.854,117.153,302.615,126.916,window22.gds
65,487,31,12,302.615,117.153,312.377,126.916,window21.gds
65,489,33,12,322.139,117.153,331.901,126.916,window91.gds
65,490,34,12,331.901,117.153,341.663,126.916,window115.gds
65,494,0,13,0.000,126.916,9.762,136.678,window128.gds
65,496,2,13,19.524,126.916,29.285,136.678,window109.gds
65,497,3,13,29.285,126.916,39.047,136.678,window124.gds
65,498,4,13,39.047,126.916,48.809,136.678,window86.gds
65,499,5,13,48.809,126.916,58.571,136.678,window80.gds
65,503,9,13,87.856,126.916,97.618,136.678,window58.gds
65,504,10,13,97.618,126.916,107.380,136.678,window81.gds
65,508,14,13,136.665,126.916,146.427,136.678,window40.gds
65,509,15,13,146.427,126.916,156.189,136.678,window9.gds
65,512,18,13,175.712,126.916,185.474,136.678,window20.gds
65,514,20,13,195.236,126.916,204.998,136.678,window30.gds
65,515,21,13,204.998,126.916,214.759,136.678,window0.gds
65,516,22,13,214.759,126.916,224.521,136.678,window59.gds
65,517,23,13,224.521,126.916,234.283,136.678,window56.gds
65,524,30,13,292.854,126.916,302.615,136.678,window119.gds
65,528,34,13,331.901,126.916,341.663,136.678,window85.gds
65,536,4,14,39.047,136.678,48.809,146.441,window116.gds
65,539,7,14,68.333,136.678,78.094,146.441,window118.gds
65,545,13,14,126.903,136.678,136.665,146.441,window46.gds
65,553,21,14,204.998,136.678,214.759,146.441,window43.gds
65,555,23,14,224.521,136.678,234.283,146.441,window110.gds
65,557,25,14,244.045,136.678,253.807,146.441,window98.gds
65,558,26,14,253.807,136.678,263.568,146.441,window113.gds
65,566,34,14,331.901,136.678,341.663,146.441,window125.gds
65,569,37,14,361.186,136.678,370.948,146.441,window132.gds
65,588,18,15,175.712,146.441,185.474,156.204,window127.gds
65,610,2,16,19.524,156.204,29.285,165.967,window137.gds
65,633,25,16,244.045,156.204,253.807,165.967,window131.gds
65,653,7,17,68.333,165.967,78.094,175.729,window140.gds
65,664,18,17,175.712,165.967,185.474,175.729,window134.gds
65,685,1,18,9.762,175.729,19.524,185.492,window135.gds
65,699,15,18,146.427,175.729,156.189,185.492,window138.gds
65,707,23,18,224.521,175.729,234.283,185.492,window136.gds
65,713,29,18,283.092,175.729,292.854,185.492,window133.gds
65,719,35,18,341.663,175.729,351.424,185.492,window143.gds
