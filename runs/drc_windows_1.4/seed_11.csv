# DRC windows of seed 11, written by scripts/drc_windows.py record from the run's clips
# die 370.948 x 185.492 um; check pass; markers 0; stock markers 186754
seed,window,column,row,x0,y0,x1,y1,clip
11,1,1,0,9.762,0.000,19.524,9.763,window139.gds
11,16,16,0,156.189,0.000,165.950,9.763,window142.gds
11,29,29,0,283.092,0.000,292.854,9.763,window135.gds
11,40,2,1,19.524,9.763,29.285,19.525,window143.gds
11,135,21,3,204.998,29.288,214.759,39.051,window133.gds
11,154,2,4,19.524,39.051,29.285,48.814,window122.gds
11,155,3,4,29.285,39.051,39.047,48.814,window129.gds
11,157,5,4,48.809,39.051,58.571,48.814,window96.gds
11,158,6,4,58.571,39.051,68.333,48.814,window55.gds
11,159,7,4,68.333,39.051,78.094,48.814,window110.gds
11,160,8,4,78.094,39.051,87.856,48.814,window115.gds
11,165,13,4,126.903,39.051,136.665,48.814,window95.gds
11,166,14,4,136.665,39.051,146.427,48.814,window103.gds
11,169,17,4,165.950,39.051,175.712,48.814,window99.gds
11,171,19,4,185.474,39.051,195.236,48.814,window106.gds
11,179,27,4,263.568,39.051,273.330,48.814,window124.gds
11,180,28,4,273.330,39.051,283.092,48.814,window116.gds
11,181,29,4,283.092,39.051,292.854,48.814,window94.gds
11,185,33,4,322.139,39.051,331.901,48.814,window131.gds
11,187,35,4,341.663,39.051,351.424,48.814,window137.gds
11,195,5,5,48.809,48.814,58.571,58.576,window104.gds
11,196,6,5,58.571,48.814,68.333,58.576,window24.gds
11,198,8,5,78.094,48.814,87.856,58.576,window59.gds
11,204,14,5,136.665,48.814,146.427,58.576,window39.gds
11,205,15,5,146.427,48.814,156.189,58.576,window11.gds
11,206,16,5,156.189,48.814,165.950,58.576,window16.gds
11,207,17,5,165.950,48.814,175.712,58.576,window6.gds
11,209,19,5,185.474,48.814,195.236,58.576,window85.gds
11,211,21,5,204.998,48.814,214.759,58.576,window1.gds
11,212,22,5,214.759,48.814,224.521,58.576,window12.gds
11,234,6,6,58.571,58.576,68.333,68.339,window127.gds
11,235,7,6,68.333,58.576,78.094,68.339,window108.gds
11,236,8,6,78.094,58.576,87.856,68.339,window86.gds
11,237,9,6,87.856,58.576,97.618,68.339,window65.gds
11,238,10,6,97.618,58.576,107.380,68.339,window84.gds
11,239,11,6,107.380,58.576,117.141,68.339,window87.gds
11,240,12,6,117.141,58.576,126.903,68.339,window134.gds
11,242,14,6,136.665,58.576,146.427,68.339,window71.gds
11,243,15,6,146.427,58.576,156.189,68.339,window45.gds
11,244,16,6,156.189,58.576,165.950,68.339,window4.gds
11,252,24,6,234.283,58.576,244.045,68.339,window79.gds
11,254,26,6,253.807,58.576,263.568,68.339,window28.gds
11,256,28,6,273.330,58.576,283.092,68.339,window25.gds
11,275,9,7,87.856,68.339,97.618,78.102,window83.gds
11,280,14,7,136.665,68.339,146.427,78.102,window123.gds
11,281,15,7,146.427,68.339,156.189,78.102,window120.gds
11,284,18,7,175.712,68.339,185.474,78.102,window132.gds
11,285,19,7,185.474,68.339,195.236,78.102,window80.gds
11,291,25,7,244.045,68.339,253.807,78.102,window42.gds
11,292,26,7,253.807,68.339,263.568,78.102,window13.gds
11,293,27,7,263.568,68.339,273.330,78.102,window15.gds
11,294,28,7,273.330,68.339,283.092,78.102,window7.gds
11,295,29,7,283.092,68.339,292.854,78.102,window10.gds
11,296,30,7,292.854,68.339,302.615,78.102,window36.gds
11,298,32,7,312.377,68.339,322.139,78.102,window112.gds
11,301,35,7,341.663,68.339,351.424,78.102,window144.gds
11,310,6,8,58.571,78.102,68.333,87.865,window63.gds
11,311,7,8,68.333,78.102,78.094,87.865,window67.gds
11,312,8,8,78.094,78.102,87.856,87.865,window43.gds
11,314,10,8,97.618,78.102,107.380,87.865,window74.gds
11,315,11,8,107.380,78.102,117.141,87.865,window61.gds
11,322,18,8,175.712,78.102,185.474,87.865,window57.gds
11,325,21,8,204.998,78.102,214.759,87.865,window37.gds
11,329,25,8,244.045,78.102,253.807,87.865,window40.gds
11,330,26,8,253.807,78.102,263.568,87.865,window32.gds
11,331,27,8,263.568,78.102,273.330,87.865,window18.gds
11,332,28,8,273.330,78.102,283.092,87.865,window21.gds
11,333,29,8,283.092,78.102,292.854,87.865,window31.gds
11,349,7,9,68.333,87.865,78.094,97.627,window64.gds
11,351,9,9,87.856,87.865,97.618,97.627,window70.gds
11,352,10,9,97.618,87.865,107.380,97.627,window97.gds
11,354,12,9,117.141,87.865,126.903,97.627,window68.gds
11,359,17,9,165.950,87.865,175.712,97.627,window107.gds
11,360,18,9,175.712,87.865,185.474,97.627,window66.gds
11,362,20,9,195.236,87.865,204.998,97.627,window5.gds
11,363,21,9,204.998,87.865,214.759,97.627,window3.gds
11,367,25,9,244.045,87.865,253.807,97.627,window22.gds
11,368,26,9,253.807,87.865,263.568,97.627,window19.gds
11,369,27,9,263.568,87.865,273.330,97.627,window8.gds
11,370,28,9,273.330,87.865,283.092,97.627,window17.gds
11,371,29,9,283.092,87.865,292.854,97.627,window23.gds
11,372,30,9,292.854,87.865,302.615,97.627,window38.gds
11,378,36,9,351.424,87.865,361.186,97.627,window141.gds
11,383,3,10,29.285,97.627,39.047,107.390,window93.gds
11,384,4,10,39.047,97.627,48.809,107.390,window82.gds
11,386,6,10,58.571,97.627,68.333,107.390,window58.gds
11,387,7,10,68.333,97.627,78.094,107.390,window48.gds
11,390,10,10,97.618,97.627,107.380,107.390,window92.gds
11,392,12,10,117.141,97.627,126.903,107.390,window75.gds
11,394,14,10,136.665,97.627,146.427,107.390,window81.gds
11,395,15,10,146.427,97.627,156.189,107.390,window130.gds
11,398,18,10,175.712,97.627,185.474,107.390,window69.gds
11,399,19,10,185.474,97.627,195.236,107.390,window2.gds
11,401,21,10,204.998,97.627,214.759,107.390,window0.gds
11,403,23,10,224.521,97.627,234.283,107.390,window91.gds
11,405,25,10,244.045,97.627,253.807,107.390,window46.gds
11,407,27,10,263.568,97.627,273.330,107.390,window20.gds
11,408,28,10,273.330,97.627,283.092,107.390,window14.gds
11,410,30,10,292.854,97.627,302.615,107.390,window30.gds
11,411,31,10,302.615,97.627,312.377,107.390,window114.gds
11,425,7,11,68.333,107.390,78.094,117.153,window47.gds
11,426,8,11,78.094,107.390,87.856,117.153,window44.gds
11,431,13,11,126.903,107.390,136.665,117.153,window119.gds
11,433,15,11,146.427,107.390,156.189,117.153,window101.gds
11,436,18,11,175.712,107.390,185.474,117.153,window125.gds
11,441,23,11,224.521,107.390,234.283,117.153,window121.gds
11,442,24,11,234.283,107.390,244.045,117.153,window98.gds
11,443,25,11,244.045,107.390,253.807,117.153,window50.gds
11,444,26,11,253.807,107.390,263.568,117.153,window29.gds
11,447,29,11,283.092,107.390,292.854,117.153,window27.gds
11,458,2,12,19.524,117.153,29.285,126.916,window136.gds
11,459,3,12,29.285,117.153,39.047,126.916,window105.gds
11,463,7,12,68.333,117.153,78.094,126.916,window62.gds
11,464,8,12,78.094,117.153,87.856,126.916,window51.gds
11,467,11,12,107.380,117.153,117.141,126.916,window54.gds
11,469,13,12,126.903,117.153,136.665,126.916,window72.gds
11,471,15,12,146.427,117.153,156.189,126.916,window33.gds
11,474,18,12,175.712,117.153,185.474,126.916,window102.gds
11,477,21,12,204.998,117.153,214.759,126.916,window109.gds
11,479,23,12,224.521,117.153,234.283,126.916,window88.gds
11,480,24,12,234.283,117.153,244.045,126.916,window73.gds
11,481,25,12,244.045,117.153,253.807,126.916,window77.gds
11,483,27,12,263.568,117.153,273.330,126.916,window52.gds
11,484,28,12,273.330,117.153,283.092,126.916,window49.gds
11,487,31,12,302.615,117.153,312.377,126.916,window128.gds
11,489,33,12,322.139,117.153,331.901,126.916,window89.gds
11,499,5,13,48.809,126.916,58.571,136.678,window76.gds
11,501,7,13,68.333,126.916,78.094,136.678,window126.gds
11,503,9,13,87.856,126.916,97.618,136.678,window56.gds
11,510,16,13,156.189,126.916,165.950,136.678,window9.gds
11,512,18,13,175.712,126.916,185.474,136.678,window35.gds
11,513,19,13,185.474,126.916,195.236,136.678,window34.gds
11,515,21,13,204.998,126.916,214.759,136.678,window26.gds
11,516,22,13,214.759,126.916,224.521,136.678,window111.gds
11,517,23,13,224.521,126.916,234.283,136.678,window53.gds
11,519,25,13,244.045,126.916,253.807,136.678,window41.gds
11,520,26,13,253.807,126.916,263.568,136.678,window90.gds
11,540,8,14,78.094,136.678,87.856,146.441,window113.gds
11,550,18,14,175.712,136.678,185.474,146.441,window100.gds
11,553,21,14,204.998,136.678,214.759,146.441,window60.gds
11,557,25,14,244.045,136.678,253.807,146.441,window78.gds
11,558,26,14,253.807,136.678,263.568,146.441,window117.gds
11,560,28,14,273.330,136.678,283.092,146.441,window118.gds
11,581,11,15,107.380,146.441,117.141,156.204,window138.gds
11,701,17,18,165.950,175.729,175.712,185.492,window140.gds
