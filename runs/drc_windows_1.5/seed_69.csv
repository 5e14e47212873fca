# DRC windows of seed 69, written by scripts/drc_windows.py record from the run's clips
# die 370.948 x 185.492 um; check pass; markers 0; stock markers 184749
seed,window,column,row,x0,y0,x1,y1,clip
69,74,36,1,351.424,9.763,361.186,19.525,window141.gds
69,97,21,2,204.998,19.525,214.759,29.288,window134.gds
69,112,36,2,351.424,19.525,361.186,29.288,window142.gds
69,155,3,4,29.285,39.051,39.047,48.814,window117.gds
69,156,4,4,39.047,39.051,48.809,48.814,window116.gds
69,162,10,4,97.618,39.051,107.380,48.814,window102.gds
69,164,12,4,117.141,39.051,126.903,48.814,window124.gds
69,165,13,4,126.903,39.051,136.665,48.814,window47.gds
69,166,14,4,136.665,39.051,146.427,48.814,window84.gds
69,168,16,4,156.189,39.051,165.950,48.814,window104.gds
69,172,20,4,195.236,39.051,204.998,48.814,window121.gds
69,176,24,4,234.283,39.051,244.045,48.814,window118.gds
69,177,25,4,244.045,39.051,253.807,48.814,window107.gds
69,194,4,5,39.047,48.814,48.809,58.576,window92.gds
69,196,6,5,58.571,48.814,68.333,58.576,window41.gds
69,197,7,5,68.333,48.814,78.094,58.576,window30.gds
69,199,9,5,87.856,48.814,97.618,58.576,window82.gds
69,204,14,5,136.665,48.814,146.427,58.576,window35.gds
69,208,18,5,175.712,48.814,185.474,58.576,window24.gds
69,210,20,5,195.236,48.814,204.998,58.576,window83.gds
69,211,21,5,204.998,48.814,214.759,58.576,window0.gds
69,212,22,5,214.759,48.814,224.521,58.576,window26.gds
69,213,23,5,224.521,48.814,234.283,58.576,window69.gds
69,214,24,5,234.283,48.814,244.045,58.576,window52.gds
69,215,25,5,244.045,48.814,253.807,58.576,window60.gds
69,218,28,5,273.330,48.814,283.092,58.576,window114.gds
69,220,30,5,292.854,48.814,302.615,58.576,window90.gds
69,221,31,5,302.615,48.814,312.377,58.576,window125.gds
69,227,37,5,361.186,48.814,370.948,58.576,window133.gds
69,230,2,6,19.524,58.576,29.285,68.339,window143.gds
69,238,10,6,97.618,58.576,107.380,68.339,window101.gds
69,241,13,6,126.903,58.576,136.665,68.339,window96.gds
69,245,17,6,165.950,58.576,175.712,68.339,window32.gds
69,250,22,6,214.759,58.576,224.521,68.339,window43.gds
69,251,23,6,224.521,58.576,234.283,68.339,window68.gds
69,253,25,6,244.045,58.576,253.807,68.339,window10.gds
69,254,26,6,253.807,58.576,263.568,68.339,window20.gds
69,258,30,6,292.854,58.576,302.615,68.339,window97.gds
69,261,33,6,322.139,58.576,331.901,68.339,window74.gds
69,277,11,7,107.380,68.339,117.141,78.102,window78.gds
69,285,19,7,185.474,68.339,195.236,78.102,window122.gds
69,289,23,7,224.521,68.339,234.283,78.102,window4.gds
69,290,24,7,234.283,68.339,244.045,78.102,window13.gds
69,292,26,7,253.807,68.339,263.568,78.102,window12.gds
69,294,28,7,273.330,68.339,283.092,78.102,window7.gds
69,295,29,7,283.092,68.339,292.854,78.102,window28.gds
69,297,31,7,302.615,68.339,312.377,78.102,window22.gds
69,301,35,7,341.663,68.339,351.424,78.102,window144.gds
69,302,36,7,351.424,68.339,361.186,78.102,window137.gds
69,310,6,8,58.571,78.102,68.333,87.865,window63.gds
69,311,7,8,68.333,78.102,78.094,87.865,window59.gds
69,314,10,8,97.618,78.102,107.380,87.865,window67.gds
69,323,19,8,185.474,78.102,195.236,87.865,window86.gds
69,325,21,8,204.998,78.102,214.759,87.865,window73.gds
69,327,23,8,224.521,78.102,234.283,87.865,window40.gds
69,328,24,8,234.283,78.102,244.045,87.865,window6.gds
69,335,31,8,302.615,78.102,312.377,87.865,window29.gds
69,336,32,8,312.377,78.102,322.139,87.865,window75.gds
69,337,33,8,322.139,78.102,331.901,87.865,window115.gds
69,339,35,8,341.663,78.102,351.424,87.865,window128.gds
69,344,2,9,19.524,87.865,29.285,97.627,window126.gds
69,349,7,9,68.333,87.865,78.094,97.627,window45.gds
69,351,9,9,87.856,87.865,97.618,97.627,window53.gds
69,354,12,9,117.141,87.865,126.903,97.627,window58.gds
69,355,13,9,126.903,87.865,136.665,97.627,window85.gds
69,356,14,9,136.665,87.865,146.427,97.627,window77.gds
69,357,15,9,146.427,87.865,156.189,97.627,window127.gds
69,365,23,9,224.521,87.865,234.283,97.627,window65.gds
69,367,25,9,244.045,87.865,253.807,97.627,window25.gds
69,369,27,9,263.568,87.865,273.330,97.627,window1.gds
69,372,30,9,292.854,87.865,302.615,97.627,window17.gds
69,373,31,9,302.615,87.865,312.377,97.627,window9.gds
69,375,33,9,322.139,87.865,331.901,97.627,window111.gds
69,385,5,10,48.809,97.627,58.571,107.390,window56.gds
69,386,6,10,58.571,97.627,68.333,107.390,window89.gds
69,388,8,10,78.094,97.627,87.856,107.390,window80.gds
69,389,9,10,87.856,97.627,97.618,107.390,window70.gds
69,391,11,10,107.380,97.627,117.141,107.390,window71.gds
69,393,13,10,126.903,97.627,136.665,107.390,window79.gds
69,405,25,10,244.045,97.627,253.807,107.390,window21.gds
69,409,29,10,283.092,97.627,292.854,107.390,window31.gds
69,410,30,10,292.854,97.627,302.615,107.390,window14.gds
69,412,32,10,312.377,97.627,322.139,107.390,window76.gds
69,413,33,10,322.139,97.627,331.901,107.390,window123.gds
69,414,34,10,331.901,97.627,341.663,107.390,window139.gds
69,421,3,11,29.285,107.390,39.047,117.153,window91.gds
69,423,5,11,48.809,107.390,58.571,117.153,window62.gds
69,427,9,11,87.856,107.390,97.618,117.153,window50.gds
69,428,10,11,97.618,107.390,107.380,117.153,window55.gds
69,429,11,11,107.380,107.390,117.141,117.153,window64.gds
69,432,14,11,136.665,107.390,146.427,117.153,window106.gds
69,437,19,11,185.474,107.390,195.236,117.153,window136.gds
69,440,22,11,214.759,107.390,224.521,117.153,window93.gds
69,443,25,11,244.045,107.390,253.807,117.153,window36.gds
69,444,26,11,253.807,107.390,263.568,117.153,window27.gds
69,448,30,11,292.854,107.390,302.615,117.153,window37.gds
69,449,31,11,302.615,107.390,312.377,117.153,window39.gds
69,458,2,12,19.524,117.153,29.285,126.916,window66.gds
69,459,3,12,29.285,117.153,39.047,126.916,window94.gds
69,464,8,12,78.094,117.153,87.856,126.916,window57.gds
69,465,9,12,87.856,117.153,97.618,126.916,window110.gds
69,467,11,12,107.380,117.153,117.141,126.916,window98.gds
69,470,14,12,136.665,117.153,146.427,126.916,window19.gds
69,471,15,12,146.427,117.153,156.189,126.916,window5.gds
69,474,18,12,175.712,117.153,185.474,126.916,window51.gds
69,476,20,12,195.236,117.153,204.998,126.916,window105.gds
69,477,21,12,204.998,117.153,214.759,126.916,window34.gds
69,478,22,12,214.759,117.153,224.521,126.916,window44.gds
69,482,26,12,253.807,117.153,263.568,126.916,window42.gds
69,483,27,12,263.568,117.153,273.330,126.916,window11.gds
69,485,29,12,283.092,117.153,292.854,126.916,window23.gds
69,486,30,12,292.854,117.153,302.615,126.916,window18.gds
69,487,31,12,302.615,117.153,312.377,126.916,window16.gds
69,489,33,12,322.139,117.153,331.901,126.916,window87.gds
69,490,34,12,331.901,117.153,341.663,126.916,window112.gds
69,495,1,13,9.762,126.916,19.524,136.678,window119.gds
69,497,3,13,29.285,126.916,39.047,136.678,window120.gds
69,500,6,13,58.571,126.916,68.333,136.678,window72.gds
69,501,7,13,68.333,126.916,78.094,136.678,window99.gds
69,502,8,13,78.094,126.916,87.856,136.678,window88.gds
69,503,9,13,87.856,126.916,97.618,136.678,window48.gds
69,508,14,13,136.665,126.916,146.427,136.678,window33.gds
69,509,15,13,146.427,126.916,156.189,136.678,window8.gds
69,510,16,13,156.189,126.916,165.950,136.678,window2.gds
69,511,17,13,165.950,126.916,175.712,136.678,window3.gds
69,512,18,13,175.712,126.916,185.474,136.678,window15.gds
69,516,22,13,214.759,126.916,224.521,136.678,window49.gds
69,517,23,13,224.521,126.916,234.283,136.678,window46.gds
69,518,24,13,234.283,126.916,244.045,136.678,window54.gds
69,521,27,13,263.568,126.916,273.330,136.678,window81.gds
69,523,29,13,283.092,126.916,292.854,136.678,window95.gds
69,530,36,13,351.424,126.916,361.186,136.678,window140.gds
69,537,5,14,48.809,136.678,58.571,146.441,window100.gds
69,538,6,14,58.571,136.678,68.333,146.441,window61.gds
69,539,7,14,68.333,136.678,78.094,146.441,window113.gds
69,541,9,14,87.856,136.678,97.618,146.441,window103.gds
69,547,15,14,146.427,136.678,156.189,146.441,window108.gds
69,553,21,14,204.998,136.678,214.759,146.441,window38.gds
69,555,23,14,224.521,136.678,234.283,146.441,window109.gds
69,572,2,15,19.524,146.441,29.285,156.204,window129.gds
69,606,36,15,351.424,146.441,361.186,156.204,window132.gds
69,664,18,17,175.712,165.967,185.474,175.729,window130.gds
69,685,1,18,9.762,175.729,19.524,185.492,window131.gds
69,706,22,18,214.759,175.729,224.521,185.492,window135.gds
69,711,27,18,263.568,175.729,273.330,185.492,window138.gds
