# DRC windows of seed 190, written by scripts/drc_windows.py record from the run's clips
# die 370.948 x 185.492 um; check pass; markers 0; stock markers 189330
seed,window,column,row,x0,y0,x1,y1,clip
190,18,18,0,175.712,0.000,185.474,9.763,window136.gds
190,81,5,2,48.809,19.525,58.571,29.288,window140.gds
190,88,12,2,117.141,19.525,126.903,29.288,window143.gds
190,89,13,2,126.903,19.525,136.665,29.288,window134.gds
190,108,32,2,312.377,19.525,322.139,29.288,window141.gds
190,124,10,3,97.618,29.288,107.380,39.051,window135.gds
190,153,1,4,9.762,39.051,19.524,48.814,window131.gds
190,154,2,4,19.524,39.051,29.285,48.814,window125.gds
190,157,5,4,48.809,39.051,58.571,48.814,window101.gds
190,158,6,4,58.571,39.051,68.333,48.814,window52.gds
190,168,16,4,156.189,39.051,165.950,48.814,window120.gds
190,169,17,4,165.950,39.051,175.712,48.814,window104.gds
190,170,18,4,175.712,39.051,185.474,48.814,window103.gds
190,171,19,4,185.474,39.051,195.236,48.814,window107.gds
190,175,23,4,224.521,39.051,234.283,48.814,window116.gds
190,180,28,4,273.330,39.051,283.092,48.814,window118.gds
190,181,29,4,283.092,39.051,292.854,48.814,window100.gds
190,195,5,5,48.809,48.814,58.571,58.576,window106.gds
190,196,6,5,58.571,48.814,68.333,58.576,window21.gds
190,197,7,5,68.333,48.814,78.094,58.576,window40.gds
190,198,8,5,78.094,48.814,87.856,58.576,window59.gds
190,200,10,5,97.618,48.814,107.380,58.576,window55.gds
190,204,14,5,136.665,48.814,146.427,58.576,window39.gds
190,205,15,5,146.427,48.814,156.189,58.576,window7.gds
190,206,16,5,156.189,48.814,165.950,58.576,window12.gds
190,207,17,5,165.950,48.814,175.712,58.576,window2.gds
190,208,18,5,175.712,48.814,185.474,58.576,window8.gds
190,210,20,5,195.236,48.814,204.998,58.576,window89.gds
190,211,21,5,204.998,48.814,214.759,58.576,window0.gds
190,213,23,5,224.521,48.814,234.283,58.576,window30.gds
190,216,26,5,253.807,48.814,263.568,58.576,window56.gds
190,218,28,5,273.330,48.814,283.092,58.576,window47.gds
190,219,29,5,283.092,48.814,292.854,58.576,window38.gds
190,220,30,5,292.854,48.814,302.615,58.576,window66.gds
190,238,10,6,97.618,58.576,107.380,68.339,window90.gds
190,241,13,6,126.903,58.576,136.665,68.339,window110.gds
190,243,15,6,146.427,58.576,156.189,68.339,window45.gds
190,244,16,6,156.189,58.576,165.950,68.339,window1.gds
190,245,17,6,165.950,58.576,175.712,68.339,window41.gds
190,250,22,6,214.759,58.576,224.521,68.339,window77.gds
190,251,23,6,224.521,58.576,234.283,68.339,window63.gds
190,252,24,6,234.283,58.576,244.045,68.339,window82.gds
190,253,25,6,244.045,58.576,253.807,68.339,window60.gds
190,254,26,6,253.807,58.576,263.568,68.339,window25.gds
190,255,27,6,263.568,58.576,273.330,68.339,window20.gds
190,261,33,6,322.139,58.576,331.901,68.339,window117.gds
190,270,4,7,39.047,68.339,48.809,78.102,window127.gds
190,271,5,7,48.809,68.339,58.571,78.102,window91.gds
190,274,8,7,78.094,68.339,87.856,78.102,window81.gds
190,277,11,7,107.380,68.339,117.141,78.102,window83.gds
190,283,17,7,165.950,68.339,175.712,78.102,window130.gds
190,285,19,7,185.474,68.339,195.236,78.102,window84.gds
190,289,23,7,224.521,68.339,234.283,78.102,window99.gds
190,291,25,7,244.045,68.339,253.807,78.102,window43.gds
190,292,26,7,253.807,68.339,263.568,78.102,window9.gds
190,293,27,7,263.568,68.339,273.330,78.102,window11.gds
190,294,28,7,273.330,68.339,283.092,78.102,window3.gds
190,295,29,7,283.092,68.339,292.854,78.102,window6.gds
190,296,30,7,292.854,68.339,302.615,78.102,window35.gds
190,309,5,8,48.809,78.102,58.571,87.865,window76.gds
190,310,6,8,58.571,78.102,68.333,87.865,window61.gds
190,312,8,8,78.094,78.102,87.856,87.865,window44.gds
190,326,22,8,214.759,78.102,224.521,87.865,window54.gds
190,328,24,8,234.283,78.102,244.045,87.865,window94.gds
190,330,26,8,253.807,78.102,263.568,87.865,window29.gds
190,333,29,8,283.092,78.102,292.854,87.865,window28.gds
190,334,30,8,292.854,78.102,302.615,87.865,window33.gds
190,348,6,9,58.571,87.865,68.333,97.627,window50.gds
190,349,7,9,68.333,87.865,78.094,97.627,window62.gds
190,352,10,9,97.618,87.865,107.380,97.627,window102.gds
190,354,12,9,117.141,87.865,126.903,97.627,window67.gds
190,365,23,9,224.521,87.865,234.283,97.627,window87.gds
190,366,24,9,234.283,87.865,244.045,97.627,window72.gds
190,367,25,9,244.045,87.865,253.807,97.627,window18.gds
190,371,29,9,283.092,87.865,292.854,97.627,window19.gds
190,372,30,9,292.854,87.865,302.615,97.627,window36.gds
190,385,5,10,48.809,97.627,58.571,107.390,window65.gds
190,386,6,10,58.571,97.627,68.333,107.390,window58.gds
190,388,8,10,78.094,97.627,87.856,107.390,window71.gds
190,394,14,10,136.665,97.627,146.427,107.390,window85.gds
190,400,20,10,195.236,97.627,204.998,107.390,window14.gds
190,406,26,10,253.807,97.627,263.568,107.390,window32.gds
190,409,29,10,283.092,97.627,292.854,107.390,window17.gds
190,410,30,10,292.854,97.627,302.615,107.390,window27.gds
190,423,5,11,48.809,107.390,58.571,117.153,window51.gds
190,424,6,11,58.571,107.390,68.333,117.153,window37.gds
190,428,10,11,97.618,107.390,107.380,117.153,window73.gds
190,431,13,11,126.903,107.390,136.665,117.153,window124.gds
190,439,21,11,204.998,107.390,214.759,117.153,window15.gds
190,440,22,11,214.759,107.390,224.521,117.153,window126.gds
190,443,25,11,244.045,107.390,253.807,117.153,window48.gds
190,444,26,11,253.807,107.390,263.568,117.153,window26.gds
190,445,27,11,263.568,107.390,273.330,117.153,window16.gds
190,446,28,11,273.330,107.390,283.092,117.153,window22.gds
190,447,29,11,283.092,107.390,292.854,117.153,window24.gds
190,449,31,11,302.615,107.390,312.377,117.153,window121.gds
190,452,34,11,331.901,107.390,341.663,117.153,window132.gds
190,460,4,12,39.047,117.153,48.809,126.916,window92.gds
190,465,9,12,87.856,117.153,97.618,126.916,window88.gds
190,469,13,12,126.903,117.153,136.665,126.916,window74.gds
190,470,14,12,136.665,117.153,146.427,126.916,window57.gds
190,472,16,12,156.189,117.153,165.950,126.916,window5.gds
190,473,17,12,165.950,117.153,175.712,126.916,window42.gds
190,480,24,12,234.283,117.153,244.045,126.916,window75.gds
190,481,25,12,244.045,117.153,253.807,126.916,window79.gds
190,482,26,12,253.807,117.153,263.568,126.916,window64.gds
190,483,27,12,263.568,117.153,273.330,126.916,window49.gds
190,484,28,12,273.330,117.153,283.092,126.916,window46.gds
190,490,34,12,331.901,117.153,341.663,126.916,window114.gds
190,495,1,13,9.762,126.916,19.524,136.678,window128.gds
190,498,4,13,39.047,126.916,48.809,136.678,window68.gds
190,499,5,13,48.809,126.916,58.571,136.678,window78.gds
190,502,8,13,78.094,126.916,87.856,136.678,window69.gds
190,503,9,13,87.856,126.916,97.618,136.678,window53.gds
190,510,16,13,156.189,126.916,165.950,136.678,window4.gds
190,511,17,13,165.950,126.916,175.712,136.678,window10.gds
190,512,18,13,175.712,126.916,185.474,136.678,window34.gds
190,513,19,13,185.474,126.916,195.236,136.678,window31.gds
190,514,20,13,195.236,126.916,204.998,136.678,window13.gds
190,515,21,13,204.998,126.916,214.759,136.678,window23.gds
190,520,26,13,253.807,126.916,263.568,136.678,window96.gds
190,521,27,13,263.568,126.916,273.330,136.678,window80.gds
190,522,28,13,273.330,126.916,283.092,136.678,window70.gds
190,526,32,13,312.377,126.916,322.139,136.678,window98.gds
190,528,34,13,331.901,126.916,341.663,136.678,window93.gds
190,533,1,14,9.762,136.678,19.524,146.441,window129.gds
190,537,5,14,48.809,136.678,58.571,146.441,window95.gds
190,540,8,14,78.094,136.678,87.856,146.441,window115.gds
190,541,9,14,87.856,136.678,97.618,146.441,window119.gds
190,543,11,14,107.380,136.678,117.141,146.441,window133.gds
190,545,13,14,126.903,136.678,136.665,146.441,window86.gds
190,546,14,14,136.665,136.678,146.427,146.441,window97.gds
190,548,16,14,156.189,136.678,165.950,146.441,window111.gds
190,550,18,14,175.712,136.678,185.474,146.441,window105.gds
190,551,19,14,185.474,136.678,195.236,146.441,window109.gds
190,552,20,14,195.236,136.678,204.998,146.441,window112.gds
190,554,22,14,214.759,136.678,224.521,146.441,window108.gds
190,556,24,14,234.283,136.678,244.045,146.441,window123.gds
190,560,28,14,273.330,136.678,283.092,146.441,window122.gds
190,561,29,14,283.092,136.678,292.854,146.441,window113.gds
190,577,7,15,68.333,146.441,78.094,156.204,window144.gds
190,581,11,15,107.380,146.441,117.141,156.204,window137.gds
190,599,29,15,283.092,146.441,292.854,156.204,window138.gds
190,646,0,17,0.000,165.967,9.762,175.729,window142.gds
190,702,18,18,175.712,175.729,185.474,185.492,window139.gds
