# DRC windows of seed 20, written by scripts/drc_windows.py record from the run's clips
# die 370.948 x 185.492 um; check pass; markers 0; stock markers 201637
seed,window,column,row,x0,y0,x1,y1,clip
20,39,1,1,9.762,9.763,19.524,19.525,window142.gds
20,70,32,1,312.377,9.763,322.139,19.525,window143.gds
20,79,3,2,29.285,19.525,39.047,29.288,window144.gds
20,143,29,3,283.092,29.288,292.854,39.051,window137.gds
20,151,37,3,361.186,29.288,370.948,39.051,window140.gds
20,156,4,4,39.047,39.051,48.809,48.814,window123.gds
20,157,5,4,48.809,39.051,58.571,48.814,window109.gds
20,158,6,4,58.571,39.051,68.333,48.814,window41.gds
20,163,11,4,107.380,39.051,117.141,48.814,window129.gds
20,172,20,4,195.236,39.051,204.998,48.814,window118.gds
20,173,21,4,204.998,39.051,214.759,48.814,window43.gds
20,179,27,4,263.568,39.051,273.330,48.814,window131.gds
20,196,6,5,58.571,48.814,68.333,58.576,window24.gds
20,199,9,5,87.856,48.814,97.618,58.576,window65.gds
20,200,10,5,97.618,48.814,107.380,58.576,window51.gds
20,201,11,5,107.380,48.814,117.141,58.576,window79.gds
20,205,15,5,146.427,48.814,156.189,58.576,window10.gds
20,206,16,5,156.189,48.814,165.950,58.576,window5.gds
20,207,17,5,165.950,48.814,175.712,58.576,window11.gds
20,208,18,5,175.712,48.814,185.474,58.576,window6.gds
20,209,19,5,185.474,48.814,195.236,58.576,window94.gds
20,210,20,5,195.236,48.814,204.998,58.576,window95.gds
20,211,21,5,204.998,48.814,214.759,58.576,window1.gds
20,215,25,5,244.045,48.814,253.807,58.576,window52.gds
20,216,26,5,253.807,48.814,263.568,58.576,window59.gds
20,217,27,5,263.568,48.814,273.330,58.576,window44.gds
20,219,29,5,283.092,48.814,292.854,58.576,window42.gds
20,222,32,5,312.377,48.814,322.139,58.576,window106.gds
20,235,7,6,68.333,58.576,78.094,68.339,window117.gds
20,243,15,6,146.427,58.576,156.189,68.339,window37.gds
20,246,18,6,175.712,58.576,185.474,68.339,window97.gds
20,249,21,6,204.998,58.576,214.759,68.339,window54.gds
20,251,23,6,224.521,58.576,234.283,68.339,window50.gds
20,254,26,6,253.807,58.576,263.568,68.339,window16.gds
20,255,27,6,263.568,58.576,273.330,68.339,window20.gds
20,256,28,6,273.330,58.576,283.092,68.339,window22.gds
20,257,29,6,283.092,58.576,292.854,68.339,window32.gds
20,258,30,6,292.854,58.576,302.615,68.339,window78.gds
20,260,32,6,312.377,58.576,322.139,68.339,window120.gds
20,262,34,6,331.901,58.576,341.663,68.339,window111.gds
20,271,5,7,48.809,68.339,58.571,78.102,window104.gds
20,277,11,7,107.380,68.339,117.141,78.102,window75.gds
20,278,12,7,117.141,68.339,126.903,78.102,window133.gds
20,280,14,7,136.665,68.339,146.427,78.102,window128.gds
20,281,15,7,146.427,68.339,156.189,78.102,window124.gds
20,282,16,7,156.189,68.339,165.950,78.102,window135.gds
20,285,19,7,185.474,68.339,195.236,78.102,window89.gds
20,292,26,7,253.807,68.339,263.568,78.102,window9.gds
20,294,28,7,273.330,68.339,283.092,78.102,window4.gds
20,296,30,7,292.854,68.339,302.615,78.102,window35.gds
20,300,34,7,331.901,68.339,341.663,78.102,window103.gds
20,308,4,8,39.047,78.102,48.809,87.865,window105.gds
20,311,7,8,68.333,78.102,78.094,87.865,window56.gds
20,316,12,8,117.141,78.102,126.903,87.865,window72.gds
20,321,17,8,165.950,78.102,175.712,87.865,window121.gds
20,323,19,8,185.474,78.102,195.236,87.865,window93.gds
20,325,21,8,204.998,78.102,214.759,87.865,window33.gds
20,326,22,8,214.759,78.102,224.521,87.865,window62.gds
20,329,25,8,244.045,78.102,253.807,87.865,window36.gds
20,332,28,8,273.330,78.102,283.092,87.865,window14.gds
20,333,29,8,283.092,78.102,292.854,87.865,window21.gds
20,334,30,8,292.854,78.102,302.615,87.865,window31.gds
20,335,31,8,302.615,78.102,312.377,87.865,window126.gds
20,338,34,8,331.901,78.102,341.663,87.865,window136.gds
20,347,5,9,48.809,87.865,58.571,97.627,window61.gds
20,349,7,9,68.333,87.865,78.094,97.627,window64.gds
20,350,8,9,78.094,87.865,87.856,97.627,window58.gds
20,352,10,9,97.618,87.865,107.380,97.627,window108.gds
20,353,11,9,107.380,87.865,117.141,97.627,window87.gds
20,354,12,9,117.141,87.865,126.903,97.627,window68.gds
20,355,13,9,126.903,87.865,136.665,97.627,window90.gds
20,360,18,9,175.712,87.865,185.474,97.627,window76.gds
20,361,19,9,185.474,87.865,195.236,97.627,window28.gds
20,363,21,9,204.998,87.865,214.759,97.627,window2.gds
20,365,23,9,224.521,87.865,234.283,97.627,window81.gds
20,368,26,9,253.807,87.865,263.568,97.627,window13.gds
20,369,27,9,263.568,87.865,273.330,97.627,window3.gds
20,371,29,9,283.092,87.865,292.854,97.627,window18.gds
20,384,4,10,39.047,97.627,48.809,107.390,window84.gds
20,385,5,10,48.809,97.627,58.571,107.390,window67.gds
20,388,8,10,78.094,97.627,87.856,107.390,window73.gds
20,389,9,10,87.856,97.627,97.618,107.390,window92.gds
20,398,18,10,175.712,97.627,185.474,107.390,window70.gds
20,400,20,10,195.236,97.627,204.998,107.390,window12.gds
20,401,21,10,204.998,97.627,214.759,107.390,window0.gds
20,406,26,10,253.807,97.627,263.568,107.390,window30.gds
20,407,27,10,263.568,97.627,273.330,107.390,window17.gds
20,408,28,10,273.330,97.627,283.092,107.390,window8.gds
20,409,29,10,283.092,97.627,292.854,107.390,window15.gds
20,424,6,11,58.571,107.390,68.333,117.153,window34.gds
20,425,7,11,68.333,107.390,78.094,117.153,window49.gds
20,426,8,11,78.094,107.390,87.856,117.153,window47.gds
20,428,10,11,97.618,107.390,107.380,117.153,window74.gds
20,429,11,11,107.380,107.390,117.141,117.153,window55.gds
20,433,15,11,146.427,107.390,156.189,117.153,window112.gds
20,437,19,11,185.474,107.390,195.236,117.153,window86.gds
20,444,26,11,253.807,107.390,263.568,117.153,window29.gds
20,446,28,11,273.330,107.390,283.092,117.153,window19.gds
20,448,30,11,292.854,107.390,302.615,117.153,window80.gds
20,450,32,11,312.377,107.390,322.139,117.153,window115.gds
20,463,7,12,68.333,117.153,78.094,126.916,window63.gds
20,464,8,12,78.094,117.153,87.856,126.916,window46.gds
20,465,9,12,87.856,117.153,97.618,126.916,window91.gds
20,467,11,12,107.380,117.153,117.141,126.916,window45.gds
20,470,14,12,136.665,117.153,146.427,126.916,window48.gds
20,474,18,12,175.712,117.153,185.474,126.916,window114.gds
20,479,23,12,224.521,117.153,234.283,126.916,window100.gds
20,481,25,12,244.045,117.153,253.807,126.916,window77.gds
20,483,27,12,263.568,117.153,273.330,126.916,window53.gds
20,486,30,12,292.854,117.153,302.615,126.916,window102.gds
20,499,5,13,48.809,126.916,58.571,136.678,window99.gds
20,500,6,13,58.571,126.916,68.333,136.678,window88.gds
20,501,7,13,68.333,126.916,78.094,136.678,window130.gds
20,502,8,13,78.094,126.916,87.856,136.678,window69.gds
20,504,10,13,97.618,126.916,107.380,136.678,window82.gds
20,505,11,13,107.380,126.916,117.141,136.678,window132.gds
20,507,13,13,126.903,126.916,136.665,136.678,window38.gds
20,508,14,13,136.665,126.916,146.427,136.678,window27.gds
20,509,15,13,146.427,126.916,156.189,136.678,window7.gds
20,511,17,13,165.950,126.916,175.712,136.678,window26.gds
20,512,18,13,175.712,126.916,185.474,136.678,window40.gds
20,514,20,13,195.236,126.916,204.998,136.678,window23.gds
20,515,21,13,204.998,126.916,214.759,136.678,window39.gds
20,517,23,13,224.521,126.916,234.283,136.678,window66.gds
20,518,24,13,234.283,126.916,244.045,136.678,window57.gds
20,519,25,13,244.045,126.916,253.807,136.678,window25.gds
20,520,26,13,253.807,126.916,263.568,136.678,window96.gds
20,521,27,13,263.568,126.916,273.330,136.678,window83.gds
20,522,28,13,273.330,126.916,283.092,136.678,window85.gds
20,526,32,13,312.377,126.916,322.139,136.678,window110.gds
20,527,33,13,322.139,126.916,331.901,136.678,window60.gds
20,528,34,13,331.901,126.916,341.663,136.678,window101.gds
20,534,2,14,19.524,136.678,29.285,146.441,window125.gds
20,537,5,14,48.809,136.678,58.571,146.441,window98.gds
20,540,8,14,78.094,136.678,87.856,146.441,window119.gds
20,549,17,14,165.950,136.678,175.712,146.441,window107.gds
20,552,20,14,195.236,136.678,204.998,146.441,window122.gds
20,553,21,14,204.998,136.678,214.759,146.441,window71.gds
20,554,22,14,214.759,136.678,224.521,146.441,window116.gds
20,558,26,14,253.807,136.678,263.568,146.441,window113.gds
20,559,27,14,263.568,136.678,273.330,146.441,window127.gds
20,564,32,14,312.377,136.678,322.139,146.441,window134.gds
20,660,14,17,136.665,165.967,146.427,175.729,window138.gds
20,708,24,18,234.283,175.729,244.045,185.492,window139.gds
20,720,36,18,351.424,175.729,361.186,185.492,window141.gds
