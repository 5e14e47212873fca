# DRC windows of seed 21, written by scripts/drc_windows.py record from the run's clips
# die 370.948 x 185.492 um; check pass; markers 0; stock markers 188441
seed,window,column,row,x0,y0,x1,y1,clip
21,153,1,4,9.762,39.051,19.524,48.814,window135.gds
21,156,4,4,39.047,39.051,48.809,48.814,window121.gds
21,157,5,4,48.809,39.051,58.571,48.814,window96.gds
21,159,7,4,68.333,39.051,78.094,48.814,window107.gds
21,161,9,4,87.856,39.051,97.618,48.814,window115.gds
21,166,14,4,136.665,39.051,146.427,48.814,window101.gds
21,167,15,4,146.427,39.051,156.189,48.814,window123.gds
21,172,20,4,195.236,39.051,204.998,48.814,window116.gds
21,174,22,4,214.759,39.051,224.521,48.814,window100.gds
21,181,29,4,283.092,39.051,292.854,48.814,window94.gds
21,185,33,4,322.139,39.051,331.901,48.814,window134.gds
21,190,0,5,0.000,48.814,9.762,58.576,window137.gds
21,193,3,5,29.285,48.814,39.047,58.576,window122.gds
21,196,6,5,58.571,48.814,68.333,58.576,window24.gds
21,197,7,5,68.333,48.814,78.094,58.576,window40.gds
21,198,8,5,78.094,48.814,87.856,58.576,window58.gds
21,203,13,5,126.903,48.814,136.665,58.576,window78.gds
21,204,14,5,136.665,48.814,146.427,58.576,window38.gds
21,205,15,5,146.427,48.814,156.189,58.576,window10.gds
21,206,16,5,156.189,48.814,165.950,58.576,window15.gds
21,207,17,5,165.950,48.814,175.712,58.576,window6.gds
21,211,21,5,204.998,48.814,214.759,58.576,window1.gds
21,212,22,5,214.759,48.814,224.521,58.576,window11.gds
21,213,23,5,224.521,48.814,234.283,58.576,window29.gds
21,218,28,5,273.330,48.814,283.092,58.576,window49.gds
21,219,29,5,283.092,48.814,292.854,58.576,window37.gds
21,222,32,5,312.377,48.814,322.139,58.576,window92.gds
21,223,33,5,322.139,48.814,331.901,58.576,window103.gds
21,228,0,6,0.000,58.576,9.762,68.339,window133.gds
21,236,8,6,78.094,58.576,87.856,68.339,window87.gds
21,237,9,6,87.856,58.576,97.618,68.339,window64.gds
21,239,11,6,107.380,58.576,117.141,68.339,window88.gds
21,242,14,6,136.665,58.576,146.427,68.339,window70.gds
21,243,15,6,146.427,58.576,156.189,68.339,window45.gds
21,245,17,6,165.950,58.576,175.712,68.339,window42.gds
21,247,19,6,185.474,58.576,195.236,68.339,window130.gds
21,249,21,6,204.998,58.576,214.759,68.339,window55.gds
21,251,23,6,224.521,58.576,234.283,68.339,window63.gds
21,255,27,6,263.568,58.576,273.330,68.339,window23.gds
21,257,29,6,283.092,58.576,292.854,68.339,window34.gds
21,260,32,6,312.377,58.576,322.139,68.339,window106.gds
21,274,8,7,78.094,68.339,87.856,78.102,window76.gds
21,275,9,7,87.856,68.339,97.618,78.102,window83.gds
21,276,10,7,97.618,68.339,107.380,78.102,window81.gds
21,285,19,7,185.474,68.339,195.236,78.102,window77.gds
21,286,20,7,195.236,68.339,204.998,78.102,window62.gds
21,287,21,7,204.998,68.339,214.759,78.102,window50.gds
21,290,24,7,234.283,68.339,244.045,78.102,window109.gds
21,291,25,7,244.045,68.339,253.807,78.102,window43.gds
21,293,27,7,263.568,68.339,273.330,78.102,window14.gds
21,294,28,7,273.330,68.339,283.092,78.102,window7.gds
21,295,29,7,283.092,68.339,292.854,78.102,window9.gds
21,297,31,7,302.615,68.339,312.377,78.102,window126.gds
21,308,4,8,39.047,78.102,48.809,87.865,window95.gds
21,310,6,8,58.571,78.102,68.333,87.865,window61.gds
21,315,11,8,107.380,78.102,117.141,87.865,window59.gds
21,316,12,8,117.141,78.102,126.903,87.865,window72.gds
21,317,13,8,126.903,78.102,136.665,87.865,window131.gds
21,318,14,8,136.665,78.102,146.427,87.865,window136.gds
21,324,20,8,195.236,78.102,204.998,87.865,window33.gds
21,325,21,8,204.998,78.102,214.759,87.865,window35.gds
21,326,22,8,214.759,78.102,224.521,87.865,window56.gds
21,329,25,8,244.045,78.102,253.807,87.865,window39.gds
21,332,28,8,273.330,78.102,283.092,87.865,window20.gds
21,333,29,8,283.092,78.102,292.854,87.865,window28.gds
21,336,32,8,312.377,78.102,322.139,87.865,window138.gds
21,351,9,9,87.856,87.865,97.618,97.627,window67.gds
21,352,10,9,97.618,87.865,107.380,97.627,window97.gds
21,355,13,9,126.903,87.865,136.665,97.627,window84.gds
21,360,18,9,175.712,87.865,185.474,97.627,window65.gds
21,361,19,9,185.474,87.865,195.236,97.627,window30.gds
21,362,20,9,195.236,87.865,204.998,97.627,window5.gds
21,363,21,9,204.998,87.865,214.759,97.627,window4.gds
21,367,25,9,244.045,87.865,253.807,97.627,window21.gds
21,370,28,9,273.330,87.865,283.092,97.627,window16.gds
21,371,29,9,283.092,87.865,292.854,97.627,window22.gds
21,372,30,9,292.854,87.865,302.615,97.627,window36.gds
21,385,5,10,48.809,97.627,58.571,107.390,window66.gds
21,386,6,10,58.571,97.627,68.333,107.390,window57.gds
21,389,9,10,87.856,97.627,97.618,107.390,window79.gds
21,390,10,10,97.618,97.627,107.380,107.390,window91.gds
21,393,13,10,126.903,97.627,136.665,107.390,window73.gds
21,399,19,10,185.474,97.627,195.236,107.390,window2.gds
21,401,21,10,204.998,97.627,214.759,107.390,window0.gds
21,402,22,10,214.759,97.627,224.521,107.390,window112.gds
21,405,25,10,244.045,97.627,253.807,107.390,window46.gds
21,406,26,10,253.807,97.627,263.568,107.390,window31.gds
21,408,28,10,273.330,97.627,283.092,107.390,window12.gds
21,409,29,10,283.092,97.627,292.854,107.390,window19.gds
21,410,30,10,292.854,97.627,302.615,107.390,window27.gds
21,411,31,10,302.615,97.627,312.377,107.390,window110.gds
21,414,34,10,331.901,97.627,341.663,107.390,window129.gds
21,422,4,11,39.047,107.390,48.809,117.153,window80.gds
21,425,7,11,68.333,107.390,78.094,117.153,window47.gds
21,426,8,11,78.094,107.390,87.856,117.153,window44.gds
21,430,12,11,117.141,107.390,126.903,117.153,window111.gds
21,439,21,11,204.998,107.390,214.759,117.153,window17.gds
21,441,23,11,224.521,107.390,234.283,117.153,window120.gds
21,442,24,11,234.283,107.390,244.045,117.153,window98.gds
21,445,27,11,263.568,107.390,273.330,117.153,window18.gds
21,447,29,11,283.092,107.390,292.854,117.153,window26.gds
21,462,6,12,58.571,117.153,68.333,126.916,window68.gds
21,463,7,12,68.333,117.153,78.094,126.916,window60.gds
21,467,11,12,107.380,117.153,117.141,126.916,window53.gds
21,468,12,12,117.141,117.153,126.903,126.916,window114.gds
21,469,13,12,126.903,117.153,136.665,126.916,window71.gds
21,472,16,12,156.189,117.153,165.950,126.916,window8.gds
21,477,21,12,204.998,117.153,214.759,126.916,window104.gds
21,478,22,12,214.759,117.153,224.521,126.916,window132.gds
21,479,23,12,224.521,117.153,234.283,126.916,window89.gds
21,484,28,12,273.330,117.153,283.092,126.916,window48.gds
21,497,3,13,29.285,126.916,39.047,136.678,window119.gds
21,499,5,13,48.809,126.916,58.571,136.678,window74.gds
21,501,7,13,68.333,126.916,78.094,136.678,window125.gds
21,503,9,13,87.856,126.916,97.618,136.678,window54.gds
21,507,13,13,126.903,126.916,136.665,136.678,window41.gds
21,509,15,13,146.427,126.916,156.189,136.678,window3.gds
21,511,17,13,165.950,126.916,175.712,136.678,window13.gds
21,512,18,13,175.712,126.916,185.474,136.678,window32.gds
21,515,21,13,204.998,126.916,214.759,136.678,window25.gds
21,516,22,13,214.759,126.916,224.521,136.678,window108.gds
21,517,23,13,224.521,126.916,234.283,136.678,window51.gds
21,520,26,13,253.807,126.916,263.568,136.678,window90.gds
21,522,28,13,273.330,126.916,283.092,136.678,window69.gds
21,524,30,13,292.854,126.916,302.615,136.678,window128.gds
21,526,32,13,312.377,126.916,322.139,136.678,window93.gds
21,528,34,13,331.901,126.916,341.663,136.678,window85.gds
21,532,0,14,0.000,136.678,9.762,146.441,window139.gds
21,536,4,14,39.047,136.678,48.809,146.441,window113.gds
21,537,5,14,48.809,136.678,58.571,146.441,window86.gds
21,538,6,14,58.571,136.678,68.333,146.441,window52.gds
21,542,10,14,97.618,136.678,107.380,146.441,window117.gds
21,545,13,14,126.903,136.678,136.665,146.441,window82.gds
21,547,15,14,146.427,136.678,156.189,146.441,window124.gds
21,549,17,14,165.950,136.678,175.712,146.441,window99.gds
21,554,22,14,214.759,136.678,224.521,146.441,window102.gds
21,555,23,14,224.521,136.678,234.283,146.441,window105.gds
21,557,25,14,244.045,136.678,253.807,146.441,window75.gds
21,558,26,14,253.807,136.678,263.568,146.441,window118.gds
21,566,34,14,331.901,136.678,341.663,146.441,window127.gds
21,677,31,17,302.615,165.967,312.377,175.729,window144.gds
21,698,14,18,136.665,175.729,146.427,185.492,window143.gds
21,706,22,18,214.759,175.729,224.521,185.492,window142.gds
21,707,23,18,224.521,175.729,234.283,185.492,window141.gds
21,709,25,18,244.045,175.729,253.807,185.492,window140.gds
