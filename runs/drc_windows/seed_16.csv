# DRC windows of seed 16, written by scripts/drc_windows.py record from the run's clips
# die 370.948 x 185.492 um; check pass; markers 0; stock markers 202172
seed,window,column,row,x0,y0,x1,y1,clip
16,18,18,0,175.712,0.000,185.474,9.763,window139.gds
16,154,2,4,19.524,39.051,29.285,48.814,window129.gds
16,157,5,4,48.809,39.051,58.571,48.814,window104.gds
16,160,8,4,78.094,39.051,87.856,48.814,window123.gds
16,162,10,4,97.618,39.051,107.380,48.814,window111.gds
16,170,18,4,175.712,39.051,185.474,48.814,window106.gds
16,171,19,4,185.474,39.051,195.236,48.814,window116.gds
16,173,21,4,204.998,39.051,214.759,48.814,window46.gds
16,174,22,4,214.759,39.051,224.521,48.814,window105.gds
16,178,26,4,253.807,39.051,263.568,48.814,window125.gds
16,180,28,4,273.330,39.051,283.092,48.814,window124.gds
16,185,33,4,322.139,39.051,331.901,48.814,window137.gds
16,192,2,5,19.524,48.814,29.285,58.576,window127.gds
16,193,3,5,29.285,48.814,39.047,58.576,window132.gds
16,195,5,5,48.809,48.814,58.571,58.576,window99.gds
16,198,8,5,78.094,48.814,87.856,58.576,window70.gds
16,200,10,5,97.618,48.814,107.380,58.576,window54.gds
16,204,14,5,136.665,48.814,146.427,58.576,window37.gds
16,206,16,5,156.189,48.814,165.950,58.576,window10.gds
16,208,18,5,175.712,48.814,185.474,58.576,window11.gds
16,210,20,5,195.236,48.814,204.998,58.576,window91.gds
16,211,21,5,204.998,48.814,214.759,58.576,window1.gds
16,212,22,5,214.759,48.814,224.521,58.576,window16.gds
16,214,24,5,234.283,48.814,244.045,58.576,window58.gds
16,215,25,5,244.045,48.814,253.807,58.576,window55.gds
16,217,27,5,263.568,48.814,273.330,58.576,window49.gds
16,222,32,5,312.377,48.814,322.139,58.576,window102.gds
16,224,34,5,331.901,48.814,341.663,58.576,window96.gds
16,232,4,6,39.047,58.576,48.809,68.339,window134.gds
16,234,6,6,58.571,58.576,68.333,68.339,window133.gds
16,235,7,6,68.333,58.576,78.094,68.339,window115.gds
16,237,9,6,87.856,58.576,97.618,68.339,window82.gds
16,238,10,6,97.618,58.576,107.380,68.339,window88.gds
16,241,13,6,126.903,58.576,136.665,68.339,window110.gds
16,242,14,6,136.665,58.576,146.427,68.339,window66.gds
16,243,15,6,146.427,58.576,156.189,68.339,window39.gds
16,244,16,6,156.189,58.576,165.950,68.339,window8.gds
16,249,21,6,204.998,58.576,214.759,68.339,window57.gds
16,252,24,6,234.283,58.576,244.045,68.339,window76.gds
16,255,27,6,263.568,58.576,273.330,68.339,window25.gds
16,257,29,6,283.092,58.576,292.854,68.339,window34.gds
16,258,30,6,292.854,58.576,302.615,68.339,window75.gds
16,260,32,6,312.377,58.576,322.139,68.339,window118.gds
16,265,37,6,361.186,58.576,370.948,68.339,window142.gds
16,271,5,7,48.809,68.339,58.571,78.102,window101.gds
16,273,7,7,68.333,68.339,78.094,78.102,window78.gds
16,274,8,7,78.094,68.339,87.856,78.102,window90.gds
16,279,13,7,126.903,68.339,136.665,78.102,window135.gds
16,281,15,7,146.427,68.339,156.189,78.102,window128.gds
16,285,19,7,185.474,68.339,195.236,78.102,window85.gds
16,291,25,7,244.045,68.339,253.807,78.102,window43.gds
16,292,26,7,253.807,68.339,263.568,78.102,window14.gds
16,293,27,7,263.568,68.339,273.330,78.102,window13.gds
16,294,28,7,273.330,68.339,283.092,78.102,window7.gds
16,296,30,7,292.854,68.339,302.615,78.102,window38.gds
16,298,32,7,312.377,68.339,322.139,78.102,window117.gds
16,300,34,7,331.901,68.339,341.663,78.102,window100.gds
16,309,5,8,48.809,78.102,58.571,87.865,window68.gds
16,311,7,8,68.333,78.102,78.094,87.865,window60.gds
16,312,8,8,78.094,78.102,87.856,87.865,window48.gds
16,314,10,8,97.618,78.102,107.380,87.865,window74.gds
16,321,17,8,165.950,78.102,175.712,87.865,window119.gds
16,322,18,8,175.712,78.102,185.474,87.865,window59.gds
16,323,19,8,185.474,78.102,195.236,87.865,window89.gds
16,324,20,8,195.236,78.102,204.998,87.865,window45.gds
16,330,26,8,253.807,78.102,263.568,87.865,window36.gds
16,331,27,8,263.568,78.102,273.330,87.865,window19.gds
16,332,28,8,273.330,78.102,283.092,87.865,window18.gds
16,334,30,8,292.854,78.102,302.615,87.865,window33.gds
16,352,10,9,97.618,87.865,107.380,97.627,window103.gds
16,353,11,9,107.380,87.865,117.141,97.627,window83.gds
16,360,18,9,175.712,87.865,185.474,97.627,window73.gds
16,361,19,9,185.474,87.865,195.236,97.627,window30.gds
16,362,20,9,195.236,87.865,204.998,97.627,window5.gds
16,363,21,9,204.998,87.865,214.759,97.627,window3.gds
16,364,22,9,214.759,87.865,224.521,97.627,window71.gds
16,366,24,9,234.283,87.865,244.045,97.627,window64.gds
16,369,27,9,263.568,87.865,273.330,97.627,window4.gds
16,370,28,9,273.330,87.865,283.092,97.627,window17.gds
16,371,29,9,283.092,87.865,292.854,97.627,window21.gds
16,383,3,10,29.285,97.627,39.047,107.390,window97.gds
16,384,4,10,39.047,97.627,48.809,107.390,window80.gds
16,385,5,10,48.809,97.627,58.571,107.390,window65.gds
16,386,6,10,58.571,97.627,68.333,107.390,window61.gds
16,389,9,10,87.856,97.627,97.618,107.390,window87.gds
16,398,18,10,175.712,97.627,185.474,107.390,window67.gds
16,399,19,10,185.474,97.627,195.236,107.390,window2.gds
16,400,20,10,195.236,97.627,204.998,107.390,window15.gds
16,401,21,10,204.998,97.627,214.759,107.390,window0.gds
16,405,25,10,244.045,97.627,253.807,107.390,window52.gds
16,406,26,10,253.807,97.627,263.568,107.390,window32.gds
16,409,29,10,283.092,97.627,292.854,107.390,window20.gds
16,412,32,10,312.377,97.627,322.139,107.390,window138.gds
16,439,21,11,204.998,107.390,214.759,117.153,window23.gds
16,442,24,11,234.283,107.390,244.045,117.153,window107.gds
16,443,25,11,244.045,107.390,253.807,117.153,window51.gds
16,444,26,11,253.807,107.390,263.568,117.153,window31.gds
16,445,27,11,263.568,107.390,273.330,117.153,window22.gds
16,446,28,11,273.330,107.390,283.092,117.153,window24.gds
16,450,32,11,312.377,107.390,322.139,117.153,window113.gds
16,451,33,11,322.139,107.390,331.901,117.153,window109.gds
16,456,0,12,0.000,117.153,9.762,126.916,window141.gds
16,459,3,12,29.285,117.153,39.047,126.916,window108.gds
16,460,4,12,39.047,117.153,48.809,126.916,window93.gds
16,462,6,12,58.571,117.153,68.333,126.916,window72.gds
16,463,7,12,68.333,117.153,78.094,126.916,window62.gds
16,464,8,12,78.094,117.153,87.856,126.916,window50.gds
16,465,9,12,87.856,117.153,97.618,126.916,window86.gds
16,470,14,12,136.665,117.153,146.427,126.916,window53.gds
16,471,15,12,146.427,117.153,156.189,126.916,window26.gds
16,472,16,12,156.189,117.153,165.950,126.916,window9.gds
16,473,17,12,165.950,117.153,175.712,126.916,window35.gds
16,476,20,12,195.236,117.153,204.998,126.916,window95.gds
16,479,23,12,224.521,117.153,234.283,126.916,window98.gds
16,484,28,12,273.330,117.153,283.092,126.916,window56.gds
16,490,34,12,331.901,117.153,341.663,126.916,window121.gds
16,496,2,13,19.524,126.916,29.285,136.678,window126.gds
16,500,6,13,58.571,126.916,68.333,136.678,window84.gds
16,504,10,13,97.618,126.916,107.380,136.678,window77.gds
16,507,13,13,126.903,126.916,136.665,136.678,window40.gds
16,508,14,13,136.665,126.916,146.427,136.678,window29.gds
16,509,15,13,146.427,126.916,156.189,136.678,window12.gds
16,510,16,13,156.189,126.916,165.950,136.678,window6.gds
16,511,17,13,165.950,126.916,175.712,136.678,window28.gds
16,512,18,13,175.712,126.916,185.474,136.678,window42.gds
16,513,19,13,185.474,126.916,195.236,136.678,window44.gds
16,515,21,13,204.998,126.916,214.759,136.678,window41.gds
16,517,23,13,224.521,126.916,234.283,136.678,window63.gds
16,519,25,13,244.045,126.916,253.807,136.678,window27.gds
16,520,26,13,253.807,126.916,263.568,136.678,window92.gds
16,521,27,13,263.568,126.916,273.330,136.678,window79.gds
16,522,28,13,273.330,126.916,283.092,136.678,window81.gds
16,523,29,13,283.092,126.916,292.854,136.678,window114.gds
16,534,2,14,19.524,136.678,29.285,146.441,window130.gds
16,538,6,14,58.571,136.678,68.333,146.441,window47.gds
16,544,12,14,117.141,136.678,126.903,146.441,window136.gds
16,545,13,14,126.903,136.678,136.665,146.441,window94.gds
16,548,16,14,156.189,136.678,165.950,146.441,window112.gds
16,552,20,14,195.236,136.678,204.998,146.441,window120.gds
16,553,21,14,204.998,136.678,214.759,146.441,window69.gds
16,560,28,14,273.330,136.678,283.092,146.441,window131.gds
16,561,29,14,283.092,136.678,292.854,146.441,window122.gds
16,589,19,15,185.474,146.441,195.236,156.204,window143.gds
16,627,19,16,185.474,156.204,195.236,165.967,window144.gds
16,720,36,18,351.424,175.729,361.186,185.492,window140.gds
