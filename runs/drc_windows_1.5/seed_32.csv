# DRC windows of seed 32, written by scripts/drc_windows.py record from the run's clips
# die 370.948 x 185.492 um; check pass; markers 0; stock markers 186014
seed,window,column,row,x0,y0,x1,y1,clip
32,16,16,0,156.189,0.000,165.950,9.763,window140.gds
32,67,29,1,283.092,9.763,292.854,19.525,window139.gds
32,108,32,2,312.377,19.525,322.139,29.288,window143.gds
32,119,5,3,48.809,29.288,58.571,39.051,window135.gds
32,154,2,4,19.524,39.051,29.285,48.814,window122.gds
32,158,6,4,58.571,39.051,68.333,48.814,window96.gds
32,161,9,4,87.856,39.051,97.618,48.814,window110.gds
32,166,14,4,136.665,39.051,146.427,48.814,window83.gds
32,170,18,4,175.712,39.051,185.474,48.814,window101.gds
32,171,19,4,185.474,39.051,195.236,48.814,window119.gds
32,172,20,4,195.236,39.051,204.998,48.814,window124.gds
32,175,23,4,224.521,39.051,234.283,48.814,window116.gds
32,183,31,4,302.615,39.051,312.377,48.814,window132.gds
32,187,35,4,341.663,39.051,351.424,48.814,window134.gds
32,190,0,5,0.000,48.814,9.762,58.576,window129.gds
32,191,1,5,9.762,48.814,19.524,58.576,window126.gds
32,194,4,5,39.047,48.814,48.809,58.576,window89.gds
32,195,5,5,48.809,48.814,58.571,58.576,window102.gds
32,196,6,5,58.571,48.814,68.333,58.576,window35.gds
32,197,7,5,68.333,48.814,78.094,58.576,window27.gds
32,203,13,5,126.903,48.814,136.665,58.576,window48.gds
32,205,15,5,146.427,48.814,156.189,58.576,window8.gds
32,206,16,5,156.189,48.814,165.950,58.576,window3.gds
32,207,17,5,165.950,48.814,175.712,58.576,window19.gds
32,208,18,5,175.712,48.814,185.474,58.576,window23.gds
32,209,19,5,185.474,48.814,195.236,58.576,window70.gds
32,212,22,5,214.759,48.814,224.521,58.576,window25.gds
32,213,23,5,224.521,48.814,234.283,58.576,window66.gds
32,218,28,5,273.330,48.814,283.092,58.576,window121.gds
32,223,33,5,322.139,48.814,331.901,58.576,window85.gds
32,224,34,5,331.901,48.814,341.663,58.576,window43.gds
32,229,1,6,9.762,58.576,19.524,68.339,window136.gds
32,235,7,6,68.333,58.576,78.094,68.339,window120.gds
32,238,10,6,97.618,58.576,107.380,68.339,window103.gds
32,246,18,6,175.712,58.576,185.474,68.339,window80.gds
32,247,19,6,185.474,58.576,195.236,68.339,window98.gds
32,248,20,6,195.236,58.576,204.998,68.339,window53.gds
32,249,21,6,204.998,58.576,214.759,68.339,window10.gds
32,250,22,6,214.759,58.576,224.521,68.339,window37.gds
32,252,24,6,234.283,58.576,244.045,68.339,window38.gds
32,253,25,6,244.045,58.576,253.807,68.339,window12.gds
32,258,30,6,292.854,58.576,302.615,68.339,window97.gds
32,262,34,6,331.901,58.576,341.663,68.339,window82.gds
32,278,12,7,117.141,68.339,126.903,78.102,window128.gds
32,286,20,7,195.236,68.339,204.998,78.102,window40.gds
32,292,26,7,253.807,68.339,263.568,78.102,window14.gds
32,307,3,8,29.285,78.102,39.047,87.865,window127.gds
32,308,4,8,39.047,78.102,48.809,87.865,window63.gds
32,309,5,8,48.809,78.102,58.571,87.865,window50.gds
32,311,7,8,68.333,78.102,78.094,87.865,window58.gds
32,313,9,8,87.856,78.102,97.618,87.865,window54.gds
32,315,11,8,107.380,78.102,117.141,87.865,window39.gds
32,318,14,8,136.665,78.102,146.427,87.865,window130.gds
32,321,17,8,165.950,78.102,175.712,87.865,window111.gds
32,325,21,8,204.998,78.102,214.759,87.865,window69.gds
32,327,23,8,224.521,78.102,234.283,87.865,window34.gds
32,328,24,8,234.283,78.102,244.045,87.865,window6.gds
32,332,28,8,273.330,78.102,283.092,87.865,window5.gds
32,336,32,8,312.377,78.102,322.139,87.865,window71.gds
32,342,0,9,0.000,87.865,9.762,97.627,window144.gds
32,344,2,9,19.524,87.865,29.285,97.627,window131.gds
32,345,3,9,29.285,87.865,39.047,97.627,window105.gds
32,347,5,9,48.809,87.865,58.571,97.627,window60.gds
32,349,7,9,68.333,87.865,78.094,97.627,window44.gds
32,350,8,9,78.094,87.865,87.856,97.627,window81.gds
32,352,10,9,97.618,87.865,107.380,97.627,window32.gds
32,353,11,9,107.380,87.865,117.141,97.627,window42.gds
32,358,16,9,156.189,87.865,165.950,97.627,window114.gds
32,363,21,9,204.998,87.865,214.759,97.627,window57.gds
32,364,22,9,214.759,87.865,224.521,97.627,window28.gds
32,372,30,9,292.854,87.865,302.615,97.627,window17.gds
32,373,31,9,302.615,87.865,312.377,97.627,window11.gds
32,383,3,10,29.285,97.627,39.047,107.390,window90.gds
32,385,5,10,48.809,97.627,58.571,107.390,window55.gds
32,386,6,10,58.571,97.627,68.333,107.390,window86.gds
32,387,7,10,68.333,97.627,78.094,107.390,window64.gds
32,388,8,10,78.094,97.627,87.856,107.390,window75.gds
32,389,9,10,87.856,97.627,97.618,107.390,window65.gds
32,390,10,10,97.618,97.627,107.380,107.390,window62.gds
32,393,13,10,126.903,97.627,136.665,107.390,window74.gds
32,401,21,10,204.998,97.627,214.759,107.390,window77.gds
32,405,25,10,244.045,97.627,253.807,107.390,window20.gds
32,406,26,10,253.807,97.627,263.568,107.390,window9.gds
32,407,27,10,263.568,97.627,273.330,107.390,window1.gds
32,408,28,10,273.330,97.627,283.092,107.390,window2.gds
32,410,30,10,292.854,97.627,302.615,107.390,window15.gds
32,411,31,10,302.615,97.627,312.377,107.390,window16.gds
32,421,3,11,29.285,107.390,39.047,117.153,window87.gds
32,424,6,11,58.571,107.390,68.333,117.153,window59.gds
32,426,8,11,78.094,107.390,87.856,117.153,window61.gds
32,427,9,11,87.856,107.390,97.618,117.153,window47.gds
32,432,14,11,136.665,107.390,146.427,117.153,window106.gds
32,435,17,11,165.950,107.390,175.712,117.153,window137.gds
32,440,22,11,214.759,107.390,224.521,117.153,window91.gds
32,441,23,11,224.521,107.390,234.283,117.153,window107.gds
32,443,25,11,244.045,107.390,253.807,117.153,window31.gds
32,444,26,11,253.807,107.390,263.568,117.153,window26.gds
32,447,29,11,283.092,107.390,292.854,117.153,window33.gds
32,450,32,11,312.377,107.390,322.139,117.153,window84.gds
32,459,3,12,29.285,117.153,39.047,126.916,window92.gds
32,460,4,12,39.047,117.153,48.809,126.916,window73.gds
32,462,6,12,58.571,117.153,68.333,126.916,window67.gds
32,463,7,12,68.333,117.153,78.094,126.916,window52.gds
32,464,8,12,78.094,117.153,87.856,126.916,window56.gds
32,473,17,12,165.950,117.153,175.712,126.916,window21.gds
32,474,18,12,175.712,117.153,185.474,126.916,window49.gds
32,475,19,12,185.474,117.153,195.236,126.916,window112.gds
32,477,21,12,204.998,117.153,214.759,126.916,window30.gds
32,478,22,12,214.759,117.153,224.521,126.916,window41.gds
32,481,25,12,244.045,117.153,253.807,126.916,window115.gds
32,482,26,12,253.807,117.153,263.568,126.916,window36.gds
32,484,28,12,273.330,117.153,283.092,126.916,window13.gds
32,485,29,12,283.092,117.153,292.854,126.916,window22.gds
32,486,30,12,292.854,117.153,302.615,126.916,window18.gds
32,497,3,13,29.285,126.916,39.047,136.678,window123.gds
32,498,4,13,39.047,126.916,48.809,136.678,window79.gds
32,500,6,13,58.571,126.916,68.333,136.678,window68.gds
32,503,9,13,87.856,126.916,97.618,136.678,window46.gds
32,507,13,13,126.903,126.916,136.665,136.678,window29.gds
32,509,15,13,146.427,126.916,156.189,136.678,window7.gds
32,511,17,13,165.950,126.916,175.712,136.678,window4.gds
32,514,20,13,195.236,126.916,204.998,136.678,window24.gds
32,515,21,13,204.998,126.916,214.759,136.678,window0.gds
32,517,23,13,224.521,126.916,234.283,136.678,window45.gds
32,518,24,13,234.283,126.916,244.045,136.678,window51.gds
32,519,25,13,244.045,126.916,253.807,136.678,window72.gds
32,520,26,13,253.807,126.916,263.568,136.678,window100.gds
32,521,27,13,263.568,126.916,273.330,136.678,window78.gds
32,523,29,13,283.092,126.916,292.854,136.678,window94.gds
32,535,3,14,29.285,136.678,39.047,146.441,window118.gds
32,536,4,14,39.047,136.678,48.809,146.441,window117.gds
32,537,5,14,48.809,136.678,58.571,146.441,window99.gds
32,541,9,14,87.856,136.678,97.618,146.441,window104.gds
32,546,14,14,136.665,136.678,146.427,146.441,window76.gds
32,548,16,14,156.189,136.678,165.950,146.441,window95.gds
32,550,18,14,175.712,136.678,185.474,146.441,window93.gds
32,552,20,14,195.236,136.678,204.998,146.441,window108.gds
32,554,22,14,214.759,136.678,224.521,146.441,window109.gds
32,557,25,14,244.045,136.678,253.807,146.441,window88.gds
32,558,26,14,253.807,136.678,263.568,146.441,window113.gds
32,559,27,14,263.568,136.678,273.330,146.441,window125.gds
32,572,2,15,19.524,146.441,29.285,156.204,window138.gds
32,621,13,16,126.903,156.204,136.665,165.967,window133.gds
32,667,21,17,204.998,165.967,214.759,175.729,window141.gds
32,721,37,18,361.186,175.729,370.948,185.492,window142.gds
