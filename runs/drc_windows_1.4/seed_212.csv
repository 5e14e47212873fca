# DRC windows of seed 212, written by scripts/drc_windows.py record from the run's clips
# die 370.948 x 185.492 um; check pass; markers 0; stock markers 186414
seed,window,column,row,x0,y0,x1,y1,clip
212,35,35,0,341.663,0.000,351.424,9.763,window142.gds
212,67,29,1,283.092,9.763,292.854,19.525,window132.gds
212,73,35,1,341.663,9.763,351.424,19.525,window141.gds
212,126,12,3,117.141,29.288,126.903,39.051,window139.gds
212,127,13,3,126.903,29.288,136.665,39.051,window130.gds
212,140,26,3,253.807,29.288,263.568,39.051,window135.gds
212,147,33,3,322.139,29.288,331.901,39.051,window138.gds
212,158,6,4,58.571,39.051,68.333,48.814,window51.gds
212,160,8,4,78.094,39.051,87.856,48.814,window104.gds
212,162,10,4,97.618,39.051,107.380,48.814,window102.gds
212,167,15,4,146.427,39.051,156.189,48.814,window119.gds
212,169,17,4,165.950,39.051,175.712,48.814,window99.gds
212,175,23,4,224.521,39.051,234.283,48.814,window106.gds
212,183,31,4,302.615,39.051,312.377,48.814,window127.gds
212,187,35,4,341.663,39.051,351.424,48.814,window133.gds
212,192,2,5,19.524,48.814,29.285,58.576,window110.gds
212,198,8,5,78.094,48.814,87.856,58.576,window56.gds
212,200,10,5,97.618,48.814,107.380,58.576,window53.gds
212,204,14,5,136.665,48.814,146.427,58.576,window33.gds
212,205,15,5,146.427,48.814,156.189,58.576,window7.gds
212,206,16,5,156.189,48.814,165.950,58.576,window10.gds
212,207,17,5,165.950,48.814,175.712,58.576,window3.gds
212,208,18,5,175.712,48.814,185.474,58.576,window8.gds
212,209,19,5,185.474,48.814,195.236,58.576,window84.gds
212,210,20,5,195.236,48.814,204.998,58.576,window83.gds
212,212,22,5,214.759,48.814,224.521,58.576,window9.gds
212,215,25,5,244.045,48.814,253.807,58.576,window54.gds
212,218,28,5,273.330,48.814,283.092,58.576,window44.gds
212,221,31,5,302.615,48.814,312.377,58.576,window117.gds
212,223,33,5,322.139,48.814,331.901,58.576,window101.gds
212,236,8,6,78.094,58.576,87.856,68.339,window90.gds
212,237,9,6,87.856,58.576,97.618,68.339,window59.gds
212,242,14,6,136.665,58.576,146.427,68.339,window69.gds
212,243,15,6,146.427,58.576,156.189,68.339,window40.gds
212,245,17,6,165.950,58.576,175.712,68.339,window37.gds
212,246,18,6,175.712,58.576,185.474,68.339,window86.gds
212,252,24,6,234.283,58.576,244.045,68.339,window76.gds
212,254,26,6,253.807,58.576,263.568,68.339,window20.gds
212,255,27,6,263.568,58.576,273.330,68.339,window16.gds
212,256,28,6,273.330,58.576,283.092,68.339,window18.gds
212,257,29,6,283.092,58.576,292.854,68.339,window30.gds
212,258,30,6,292.854,58.576,302.615,68.339,window72.gds
212,261,33,6,322.139,58.576,331.901,68.339,window107.gds
212,272,6,7,58.571,68.339,68.333,78.102,window75.gds
212,277,11,7,107.380,68.339,117.141,78.102,window77.gds
212,283,17,7,165.950,68.339,175.712,78.102,window126.gds
212,285,19,7,185.474,68.339,195.236,78.102,window78.gds
212,286,20,7,195.236,68.339,204.998,78.102,window58.gds
212,287,21,7,204.998,68.339,214.759,78.102,window47.gds
212,295,29,7,283.092,68.339,292.854,78.102,window6.gds
212,296,30,7,292.854,68.339,302.615,78.102,window28.gds
212,311,7,8,68.333,78.102,78.094,87.865,window63.gds
212,321,17,8,165.950,78.102,175.712,87.865,window108.gds
212,323,19,8,185.474,78.102,195.236,87.865,window80.gds
212,324,20,8,195.236,78.102,204.998,87.865,window29.gds
212,325,21,8,204.998,78.102,214.759,87.865,window31.gds
212,327,23,8,224.521,78.102,234.283,87.865,window85.gds
212,329,25,8,244.045,78.102,253.807,87.865,window34.gds
212,330,26,8,253.807,78.102,263.568,87.865,window23.gds
212,331,27,8,263.568,78.102,273.330,87.865,window11.gds
212,332,28,8,273.330,78.102,283.092,87.865,window14.gds
212,334,30,8,292.854,78.102,302.615,87.865,window27.gds
212,345,3,9,29.285,87.865,39.047,97.627,window124.gds
212,347,5,9,48.809,87.865,58.571,97.627,window57.gds
212,351,9,9,87.856,87.865,97.618,97.627,window65.gds
212,355,13,9,126.903,87.865,136.665,97.627,window81.gds
212,360,18,9,175.712,87.865,185.474,97.627,window61.gds
212,361,19,9,185.474,87.865,195.236,97.627,window25.gds
212,363,21,9,204.998,87.865,214.759,97.627,window2.gds
212,366,24,9,234.283,87.865,244.045,97.627,window68.gds
212,368,26,9,253.807,87.865,263.568,97.627,window12.gds
212,369,27,9,263.568,87.865,273.330,97.627,window4.gds
212,371,29,9,283.092,87.865,292.854,97.627,window15.gds
212,374,32,9,312.377,87.865,322.139,97.627,window128.gds
212,376,34,9,331.901,87.865,341.663,97.627,window121.gds
212,383,3,10,29.285,97.627,39.047,107.390,window97.gds
212,386,6,10,58.571,97.627,68.333,107.390,window55.gds
212,387,7,10,68.333,97.627,78.094,107.390,window42.gds
212,388,8,10,78.094,97.627,87.856,107.390,window67.gds
212,391,11,10,107.380,97.627,117.141,107.390,window87.gds
212,392,12,10,117.141,97.627,126.903,107.390,window71.gds
212,394,14,10,136.665,97.627,146.427,107.390,window79.gds
212,398,18,10,175.712,97.627,185.474,107.390,window64.gds
212,401,21,10,204.998,97.627,214.759,107.390,window0.gds
212,402,22,10,214.759,97.627,224.521,107.390,window105.gds
212,403,23,10,224.521,97.627,234.283,107.390,window93.gds
212,409,29,10,283.092,97.627,292.854,107.390,window13.gds
212,410,30,10,292.854,97.627,302.615,107.390,window22.gds
212,412,32,10,312.377,97.627,322.139,107.390,window129.gds
212,423,5,11,48.809,107.390,58.571,117.153,window50.gds
212,424,6,11,58.571,107.390,68.333,117.153,window32.gds
212,425,7,11,68.333,107.390,78.094,117.153,window41.gds
212,426,8,11,78.094,107.390,87.856,117.153,window39.gds
212,431,13,11,126.903,107.390,136.665,117.153,window114.gds
212,432,14,11,136.665,107.390,146.427,117.153,window118.gds
212,441,23,11,224.521,107.390,234.283,117.153,window115.gds
212,442,24,11,234.283,107.390,244.045,117.153,window98.gds
212,444,26,11,253.807,107.390,263.568,117.153,window21.gds
212,446,28,11,273.330,107.390,283.092,117.153,window17.gds
212,447,29,11,283.092,107.390,292.854,117.153,window19.gds
212,448,30,11,292.854,107.390,302.615,117.153,window74.gds
212,449,31,11,302.615,107.390,312.377,117.153,window109.gds
212,461,5,12,48.809,117.153,58.571,126.916,window66.gds
212,464,8,12,78.094,117.153,87.856,126.916,window46.gds
212,465,9,12,87.856,117.153,97.618,126.916,window82.gds
212,469,13,12,126.903,117.153,136.665,126.916,window70.gds
212,471,15,12,146.427,117.153,156.189,126.916,window24.gds
212,472,16,12,156.189,117.153,165.950,126.916,window5.gds
212,473,17,12,165.950,117.153,175.712,126.916,window38.gds
212,482,26,12,253.807,117.153,263.568,126.916,window60.gds
212,483,27,12,263.568,117.153,273.330,126.916,window48.gds
212,484,28,12,273.330,117.153,283.092,126.916,window43.gds
212,485,29,12,283.092,117.153,292.854,126.916,window49.gds
212,486,30,12,292.854,117.153,302.615,126.916,window94.gds
212,489,33,12,322.139,117.153,331.901,126.916,window91.gds
212,495,1,13,9.762,126.916,19.524,136.678,window123.gds
212,497,3,13,29.285,126.916,39.047,136.678,window111.gds
212,499,5,13,48.809,126.916,58.571,136.678,window73.gds
212,500,6,13,58.571,126.916,68.333,136.678,window89.gds
212,503,9,13,87.856,126.916,97.618,136.678,window52.gds
212,507,13,13,126.903,126.916,136.665,136.678,window35.gds
212,509,15,13,146.427,126.916,156.189,136.678,window1.gds
212,513,19,13,185.474,126.916,195.236,136.678,window26.gds
212,516,22,13,214.759,126.916,224.521,136.678,window103.gds
212,518,24,13,234.283,126.916,244.045,136.678,window45.gds
212,519,25,13,244.045,126.916,253.807,136.678,window36.gds
212,520,26,13,253.807,126.916,263.568,136.678,window92.gds
212,523,29,13,283.092,126.916,292.854,136.678,window95.gds
212,527,33,13,322.139,126.916,331.901,136.678,window62.gds
212,537,5,14,48.809,136.678,58.571,146.441,window88.gds
212,546,14,14,136.665,136.678,146.427,146.441,window96.gds
212,547,15,14,146.427,136.678,156.189,146.441,window120.gds
212,551,19,14,185.474,136.678,195.236,146.441,window100.gds
212,556,24,14,234.283,136.678,244.045,146.441,window113.gds
212,559,27,14,263.568,136.678,273.330,146.441,window116.gds
212,560,28,14,273.330,136.678,283.092,146.441,window112.gds
212,564,32,14,312.377,136.678,322.139,146.441,window125.gds
212,566,34,14,331.901,136.678,341.663,146.441,window122.gds
212,579,9,15,87.856,146.441,97.618,156.204,window143.gds
212,583,13,15,126.903,146.441,136.665,156.204,window131.gds
212,604,34,15,331.901,146.441,341.663,156.204,window137.gds
212,654,8,17,78.094,165.967,87.856,175.729,window144.gds
212,655,9,17,87.856,165.967,97.618,175.729,window140.gds
212,686,2,18,19.524,175.729,29.285,185.492,window134.gds
212,690,6,18,58.571,175.729,68.333,185.492,window136.gds
