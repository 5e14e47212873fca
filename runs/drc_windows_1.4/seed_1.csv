# DRC windows of seed 1, written by scripts/drc_windows.py record from the run's clips
# die 370.948 x 185.492 um; check pass; markers 0; stock markers 190161
seed,window,column,row,x0,y0,x1,y1,clip
1,13,13,0,126.903,0.000,136.665,9.763,window136.gds
1,29,29,0,283.092,0.000,292.854,9.763,window133.gds
1,52,14,1,136.665,9.763,146.427,19.525,window139.gds
1,93,17,2,165.950,19.525,175.712,29.288,window138.gds
1,110,34,2,331.901,19.525,341.663,29.288,window140.gds
1,153,1,4,9.762,39.051,19.524,48.814,window132.gds
1,154,2,4,19.524,39.051,29.285,48.814,window122.gds
1,155,3,4,29.285,39.051,39.047,48.814,window125.gds
1,157,5,4,48.809,39.051,58.571,48.814,window103.gds
1,158,6,4,58.571,39.051,68.333,48.814,window53.gds
1,159,7,4,68.333,39.051,78.094,48.814,window112.gds
1,163,11,4,107.380,39.051,117.141,48.814,window124.gds
1,172,20,4,195.236,39.051,204.998,48.814,window119.gds
1,174,22,4,214.759,39.051,224.521,48.814,window106.gds
1,177,25,4,244.045,39.051,253.807,48.814,window99.gds
1,181,29,4,283.092,39.051,292.854,48.814,window102.gds
1,185,33,4,322.139,39.051,331.901,48.814,window130.gds
1,186,34,4,331.901,39.051,341.663,48.814,window123.gds
1,196,6,5,58.571,48.814,68.333,58.576,window21.gds
1,197,7,5,68.333,48.814,78.094,58.576,window37.gds
1,203,13,5,126.903,48.814,136.665,58.576,window86.gds
1,204,14,5,136.665,48.814,146.427,58.576,window35.gds
1,205,15,5,146.427,48.814,156.189,58.576,window7.gds
1,206,16,5,156.189,48.814,165.950,58.576,window14.gds
1,208,18,5,175.712,48.814,185.474,58.576,window8.gds
1,211,21,5,204.998,48.814,214.759,58.576,window0.gds
1,212,22,5,214.759,48.814,224.521,58.576,window9.gds
1,214,24,5,234.283,48.814,244.045,58.576,window44.gds
1,216,26,5,253.807,48.814,263.568,58.576,window57.gds
1,219,29,5,283.092,48.814,292.854,58.576,window34.gds
1,220,30,5,292.854,48.814,302.615,58.576,window70.gds
1,221,31,5,302.615,48.814,312.377,58.576,window120.gds
1,223,33,5,322.139,48.814,331.901,58.576,window108.gds
1,231,3,6,29.285,58.576,39.047,68.339,window135.gds
1,238,10,6,97.618,58.576,107.380,68.339,window93.gds
1,239,11,6,107.380,58.576,117.141,68.339,window96.gds
1,242,14,6,136.665,58.576,146.427,68.339,window76.gds
1,243,15,6,146.427,58.576,156.189,68.339,window43.gds
1,245,17,6,165.950,58.576,175.712,68.339,window39.gds
1,246,18,6,175.712,58.576,185.474,68.339,window95.gds
1,248,20,6,195.236,58.576,204.998,68.339,window127.gds
1,249,21,6,204.998,58.576,214.759,68.339,window54.gds
1,251,23,6,224.521,58.576,234.283,68.339,window64.gds
1,253,25,6,244.045,58.576,253.807,68.339,window60.gds
1,257,29,6,283.092,58.576,292.854,68.339,window32.gds
1,260,32,6,312.377,58.576,322.139,68.339,window111.gds
1,285,19,7,185.474,68.339,195.236,78.102,window84.gds
1,286,20,7,195.236,68.339,204.998,78.102,window63.gds
1,287,21,7,204.998,68.339,214.759,78.102,window48.gds
1,290,24,7,234.283,68.339,244.045,78.102,window115.gds
1,291,25,7,244.045,68.339,253.807,78.102,window41.gds
1,292,26,7,253.807,68.339,263.568,78.102,window10.gds
1,293,27,7,263.568,68.339,273.330,78.102,window13.gds
1,296,30,7,292.854,68.339,302.615,78.102,window31.gds
1,309,5,8,48.809,78.102,58.571,87.865,window78.gds
1,311,7,8,68.333,78.102,78.094,87.865,window69.gds
1,313,9,8,87.856,78.102,97.618,87.865,window66.gds
1,314,10,8,97.618,78.102,107.380,87.865,window82.gds
1,315,11,8,107.380,78.102,117.141,87.865,window61.gds
1,316,12,8,117.141,78.102,126.903,87.865,window80.gds
1,317,13,8,126.903,78.102,136.665,87.865,window129.gds
1,326,22,8,214.759,78.102,224.521,87.865,window55.gds
1,328,24,8,234.283,78.102,244.045,87.865,window94.gds
1,329,25,8,244.045,78.102,253.807,87.865,window36.gds
1,330,26,8,253.807,78.102,263.568,87.865,window26.gds
1,333,29,8,283.092,78.102,292.854,87.865,window25.gds
1,334,30,8,292.854,78.102,302.615,87.865,window29.gds
1,338,34,8,331.901,78.102,341.663,87.865,window131.gds
1,346,4,9,39.047,87.865,48.809,97.627,window77.gds
1,347,5,9,48.809,87.865,58.571,97.627,window59.gds
1,348,6,9,58.571,87.865,68.333,97.627,window51.gds
1,351,9,9,87.856,87.865,97.618,97.627,window71.gds
1,353,11,9,107.380,87.865,117.141,97.627,window89.gds
1,355,13,9,126.903,87.865,136.665,97.627,window92.gds
1,360,18,9,175.712,87.865,185.474,97.627,window67.gds
1,361,19,9,185.474,87.865,195.236,97.627,window28.gds
1,362,20,9,195.236,87.865,204.998,97.627,window3.gds
1,363,21,9,204.998,87.865,214.759,97.627,window2.gds
1,368,26,9,253.807,87.865,263.568,97.627,window17.gds
1,369,27,9,263.568,87.865,273.330,97.627,window4.gds
1,371,29,9,283.092,87.865,292.854,97.627,window20.gds
1,383,3,10,29.285,97.627,39.047,107.390,window101.gds
1,384,4,10,39.047,97.627,48.809,107.390,window88.gds
1,386,6,10,58.571,97.627,68.333,107.390,window58.gds
1,388,8,10,78.094,97.627,87.856,107.390,window75.gds
1,389,9,10,87.856,97.627,97.618,107.390,window87.gds
1,393,13,10,126.903,97.627,136.665,107.390,window81.gds
1,394,14,10,136.665,97.627,146.427,107.390,window85.gds
1,399,19,10,185.474,97.627,195.236,107.390,window1.gds
1,400,20,10,195.236,97.627,204.998,107.390,window16.gds
1,408,28,10,273.330,97.627,283.092,107.390,window11.gds
1,409,29,10,283.092,97.627,292.854,107.390,window19.gds
1,410,30,10,292.854,97.627,302.615,107.390,window24.gds
1,411,31,10,302.615,97.627,312.377,107.390,window117.gds
1,424,6,11,58.571,107.390,68.333,117.153,window33.gds
1,425,7,11,68.333,107.390,78.094,117.153,window45.gds
1,426,8,11,78.094,107.390,87.856,117.153,window42.gds
1,427,9,11,87.856,107.390,97.618,117.153,window91.gds
1,429,11,11,107.380,107.390,117.141,117.153,window56.gds
1,432,14,11,136.665,107.390,146.427,117.153,window121.gds
1,433,15,11,146.427,107.390,156.189,117.153,window105.gds
1,442,24,11,234.283,107.390,244.045,117.153,window104.gds
1,443,25,11,244.045,107.390,253.807,117.153,window46.gds
1,444,26,11,253.807,107.390,263.568,117.153,window23.gds
1,445,27,11,263.568,107.390,273.330,117.153,window18.gds
1,459,3,12,29.285,117.153,39.047,126.916,window107.gds
1,462,6,12,58.571,117.153,68.333,126.916,window72.gds
1,463,7,12,68.333,117.153,78.094,126.916,window62.gds
1,464,8,12,78.094,117.153,87.856,126.916,window47.gds
1,471,15,12,146.427,117.153,156.189,126.916,window27.gds
1,472,16,12,156.189,117.153,165.950,126.916,window6.gds
1,473,17,12,165.950,117.153,175.712,126.916,window40.gds
1,476,20,12,195.236,117.153,204.998,126.916,window90.gds
1,477,21,12,204.998,117.153,214.759,126.916,window110.gds
1,479,23,12,224.521,117.153,234.283,126.916,window97.gds
1,482,26,12,253.807,117.153,263.568,126.916,window65.gds
1,483,27,12,263.568,117.153,273.330,126.916,window49.gds
1,485,29,12,283.092,117.153,292.854,126.916,window50.gds
1,495,1,13,9.762,126.916,19.524,136.678,window128.gds
1,499,5,13,48.809,126.916,58.571,136.678,window83.gds
1,502,8,13,78.094,126.916,87.856,136.678,window73.gds
1,504,10,13,97.618,126.916,107.380,136.678,window79.gds
1,507,13,13,126.903,126.916,136.665,136.678,window38.gds
1,510,16,13,156.189,126.916,165.950,136.678,window5.gds
1,511,17,13,165.950,126.916,175.712,136.678,window12.gds
1,512,18,13,175.712,126.916,185.474,136.678,window30.gds
1,514,20,13,195.236,126.916,204.998,136.678,window15.gds
1,515,21,13,204.998,126.916,214.759,136.678,window22.gds
1,516,22,13,214.759,126.916,224.521,136.678,window113.gds
1,520,26,13,253.807,126.916,263.568,136.678,window98.gds
1,522,28,13,273.330,126.916,283.092,136.678,window74.gds
1,524,30,13,292.854,126.916,302.615,136.678,window126.gds
1,526,32,13,312.377,126.916,322.139,136.678,window100.gds
1,527,33,13,322.139,126.916,331.901,136.678,window68.gds
1,536,4,14,39.047,136.678,48.809,146.441,window118.gds
1,538,6,14,58.571,136.678,68.333,146.441,window52.gds
1,540,8,14,78.094,136.678,87.856,146.441,window116.gds
1,548,16,14,156.189,136.678,165.950,146.441,window109.gds
1,561,29,14,283.092,136.678,292.854,146.441,window114.gds
1,589,19,15,185.474,146.441,195.236,156.204,window142.gds
1,655,9,17,87.856,165.967,97.618,175.729,window143.gds
1,656,10,17,97.618,165.967,107.380,175.729,window141.gds
1,660,14,17,136.665,165.967,146.427,175.729,window137.gds
1,668,22,17,214.759,165.967,224.521,175.729,window144.gds
1,694,10,18,97.618,175.729,107.380,185.492,window134.gds
