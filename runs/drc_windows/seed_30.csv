# DRC windows of seed 30, written by scripts/drc_windows.py record from the run's clips
# die 370.948 x 185.492 um; check pass; markers 0; stock markers 200199
seed,window,column,row,x0,y0,x1,y1,clip
30,29,29,0,283.092,0.000,292.854,9.763,window137.gds
30,90,14,2,136.665,19.525,146.427,29.288,window138.gds
30,97,21,2,204.998,19.525,214.759,29.288,window140.gds
30,160,8,4,78.094,39.051,87.856,48.814,window116.gds
30,165,13,4,126.903,39.051,136.665,48.814,window103.gds
30,167,15,4,146.427,39.051,156.189,48.814,window123.gds
30,172,20,4,195.236,39.051,204.998,48.814,window109.gds
30,184,32,4,312.377,39.051,322.139,48.814,window132.gds
30,192,2,5,19.524,48.814,29.285,58.576,window120.gds
30,196,6,5,58.571,48.814,68.333,58.576,window28.gds
30,197,7,5,68.333,48.814,78.094,58.576,window42.gds
30,203,13,5,126.903,48.814,136.665,58.576,window76.gds
30,204,14,5,136.665,48.814,146.427,58.576,window36.gds
30,206,16,5,156.189,48.814,165.950,58.576,window7.gds
30,207,17,5,165.950,48.814,175.712,58.576,window11.gds
30,211,21,5,204.998,48.814,214.759,58.576,window1.gds
30,212,22,5,214.759,48.814,224.521,58.576,window13.gds
30,213,23,5,224.521,48.814,234.283,58.576,window40.gds
30,214,24,5,234.283,48.814,244.045,58.576,window57.gds
30,215,25,5,244.045,48.814,253.807,58.576,window55.gds
30,216,26,5,253.807,48.814,263.568,58.576,window60.gds
30,218,28,5,273.330,48.814,283.092,58.576,window50.gds
30,223,33,5,322.139,48.814,331.901,58.576,window107.gds
30,224,34,5,331.901,48.814,341.663,58.576,window94.gds
30,228,0,6,0.000,58.576,9.762,68.339,window133.gds
30,232,4,6,39.047,58.576,48.809,68.339,window131.gds
30,233,5,6,48.809,58.576,58.571,68.339,window135.gds
30,234,6,6,58.571,58.576,68.333,68.339,window128.gds
30,237,9,6,87.856,58.576,97.618,68.339,window82.gds
30,243,15,6,146.427,58.576,156.189,68.339,window39.gds
30,244,16,6,156.189,58.576,165.950,68.339,window5.gds
30,246,18,6,175.712,58.576,185.474,68.339,window89.gds
30,250,22,6,214.759,58.576,224.521,68.339,window69.gds
30,251,23,6,224.521,58.576,234.283,68.339,window54.gds
30,255,27,6,263.568,58.576,273.330,68.339,window24.gds
30,256,28,6,273.330,58.576,283.092,68.339,window26.gds
30,258,30,6,292.854,58.576,302.615,68.339,window74.gds
30,259,31,6,302.615,58.576,312.377,68.339,window126.gds
30,261,33,6,322.139,58.576,331.901,68.339,window117.gds
30,271,5,7,48.809,68.339,58.571,78.102,window98.gds
30,272,6,7,58.571,68.339,68.333,78.102,window80.gds
30,274,8,7,78.094,68.339,87.856,78.102,window88.gds
30,275,9,7,87.856,68.339,97.618,78.102,window83.gds
30,277,11,7,107.380,68.339,117.141,78.102,window71.gds
30,281,15,7,146.427,68.339,156.189,78.102,window122.gds
30,286,20,7,195.236,68.339,204.998,78.102,window67.gds
30,287,21,7,204.998,68.339,214.759,78.102,window53.gds
30,290,24,7,234.283,68.339,244.045,78.102,window112.gds
30,292,26,7,253.807,68.339,263.568,78.102,window10.gds
30,293,27,7,263.568,68.339,273.330,78.102,window8.gds
30,295,29,7,283.092,68.339,292.854,78.102,window6.gds
30,297,31,7,302.615,68.339,312.377,78.102,window127.gds
30,299,33,7,322.139,68.339,331.901,78.102,window102.gds
30,308,4,8,39.047,78.102,48.809,87.865,window101.gds
30,309,5,8,48.809,78.102,58.571,87.865,window68.gds
30,311,7,8,68.333,78.102,78.094,87.865,window58.gds
30,312,8,8,78.094,78.102,87.856,87.865,window46.gds
30,315,11,8,107.380,78.102,117.141,87.865,window61.gds
30,320,16,8,156.189,78.102,165.950,87.865,window142.gds
30,321,17,8,165.950,78.102,175.712,87.865,window113.gds
30,324,20,8,195.236,78.102,204.998,87.865,window45.gds
30,327,23,8,224.521,78.102,234.283,87.865,window86.gds
30,329,25,8,244.045,78.102,253.807,87.865,window38.gds
30,330,26,8,253.807,78.102,263.568,87.865,window35.gds
30,331,27,8,263.568,78.102,273.330,87.865,window16.gds
30,333,29,8,283.092,78.102,292.854,87.865,window25.gds
30,335,31,8,302.615,78.102,312.377,87.865,window125.gds
30,336,32,8,312.377,78.102,322.139,87.865,window136.gds
30,338,34,8,331.901,78.102,341.663,87.865,window134.gds
30,350,8,9,78.094,87.865,87.856,97.627,window59.gds
30,353,11,9,107.380,87.865,117.141,97.627,window84.gds
30,354,12,9,117.141,87.865,126.903,97.627,window66.gds
30,356,14,9,136.665,87.865,146.427,97.627,window110.gds
30,360,18,9,175.712,87.865,185.474,97.627,window72.gds
30,362,20,9,195.236,87.865,204.998,97.627,window4.gds
30,366,24,9,234.283,87.865,244.045,97.627,window65.gds
30,367,25,9,244.045,87.865,253.807,97.627,window18.gds
30,368,26,9,253.807,87.865,263.568,97.627,window15.gds
30,369,27,9,263.568,87.865,273.330,97.627,window3.gds
30,370,28,9,273.330,87.865,283.092,97.627,window14.gds
30,371,29,9,283.092,87.865,292.854,97.627,window20.gds
30,383,3,10,29.285,97.627,39.047,107.390,window95.gds
30,386,6,10,58.571,97.627,68.333,107.390,window62.gds
30,387,7,10,68.333,97.627,78.094,107.390,window52.gds
30,388,8,10,78.094,97.627,87.856,107.390,window70.gds
30,390,10,10,97.618,97.627,107.380,107.390,window99.gds
30,392,12,10,117.141,97.627,126.903,107.390,window75.gds
30,399,19,10,185.474,97.627,195.236,107.390,window2.gds
30,400,20,10,195.236,97.627,204.998,107.390,window12.gds
30,401,21,10,204.998,97.627,214.759,107.390,window0.gds
30,403,23,10,224.521,97.627,234.283,107.390,window100.gds
30,405,25,10,244.045,97.627,253.807,107.390,window49.gds
30,406,26,10,253.807,97.627,263.568,107.390,window31.gds
30,407,27,10,263.568,97.627,273.330,107.390,window19.gds
30,408,28,10,273.330,97.627,283.092,107.390,window9.gds
30,409,29,10,283.092,97.627,292.854,107.390,window17.gds
30,410,30,10,292.854,97.627,302.615,107.390,window32.gds
30,420,2,11,19.524,107.390,29.285,117.153,window139.gds
30,424,6,11,58.571,107.390,68.333,117.153,window37.gds
30,427,9,11,87.856,107.390,97.618,117.153,window77.gds
30,432,14,11,136.665,107.390,146.427,117.153,window124.gds
30,433,15,11,146.427,107.390,156.189,117.153,window104.gds
30,439,21,11,204.998,107.390,214.759,117.153,window22.gds
30,441,23,11,224.521,107.390,234.283,117.153,window118.gds
30,443,25,11,244.045,107.390,253.807,117.153,window48.gds
30,444,26,11,253.807,107.390,263.568,117.153,window30.gds
30,445,27,11,263.568,107.390,273.330,117.153,window21.gds
30,446,28,11,273.330,107.390,283.092,117.153,window23.gds
30,447,29,11,283.092,107.390,292.854,117.153,window33.gds
30,464,8,12,78.094,117.153,87.856,126.916,window47.gds
30,465,9,12,87.856,117.153,97.618,126.916,window87.gds
30,469,13,12,126.903,117.153,136.665,126.916,window73.gds
30,470,14,12,136.665,117.153,146.427,126.916,window51.gds
30,473,17,12,165.950,117.153,175.712,126.916,window34.gds
30,474,18,12,175.712,117.153,185.474,126.916,window105.gds
30,476,20,12,195.236,117.153,204.998,126.916,window91.gds
30,482,26,12,253.807,117.153,263.568,126.916,window63.gds
30,483,27,12,263.568,117.153,273.330,126.916,window56.gds
30,486,30,12,292.854,117.153,302.615,126.916,window97.gds
30,488,32,12,312.377,117.153,322.139,126.916,window119.gds
30,490,34,12,331.901,117.153,341.663,126.916,window114.gds
30,495,1,13,9.762,126.916,19.524,136.678,window129.gds
30,499,5,13,48.809,126.916,58.571,136.678,window93.gds
30,500,6,13,58.571,126.916,68.333,136.678,window85.gds
30,504,10,13,97.618,126.916,107.380,136.678,window78.gds
30,507,13,13,126.903,126.916,136.665,136.678,window41.gds
30,512,18,13,175.712,126.916,185.474,136.678,window43.gds
30,513,19,13,185.474,126.916,195.236,136.678,window44.gds
30,514,20,13,195.236,126.916,204.998,136.678,window27.gds
30,517,23,13,224.521,126.916,234.283,136.678,window64.gds
30,519,25,13,244.045,126.916,253.807,136.678,window29.gds
30,521,27,13,263.568,126.916,273.330,136.678,window79.gds
30,522,28,13,273.330,126.916,283.092,136.678,window81.gds
30,528,34,13,331.901,126.916,341.663,136.678,window96.gds
30,537,5,14,48.809,136.678,58.571,146.441,window92.gds
30,540,8,14,78.094,136.678,87.856,146.441,window111.gds
30,545,13,14,126.903,136.678,136.665,146.441,window90.gds
30,548,16,14,156.189,136.678,165.950,146.441,window106.gds
30,554,22,14,214.759,136.678,224.521,146.441,window108.gds
30,556,24,14,234.283,136.678,244.045,146.441,window121.gds
30,561,29,14,283.092,136.678,292.854,146.441,window115.gds
30,564,32,14,312.377,136.678,322.139,146.441,window130.gds
30,586,16,15,156.189,146.441,165.950,156.204,window143.gds
30,674,28,17,273.330,165.967,283.092,175.729,window144.gds
30,689,5,18,48.809,175.729,58.571,185.492,window141.gds
