# DRC windows of seed 23, written by scripts/drc_windows.py record from the run's clips
# die 370.948 x 185.492 um; check pass; markers 0; stock markers 189079
seed,window,column,row,x0,y0,x1,y1,clip
23,25,25,0,244.045,0.000,253.807,9.763,window137.gds
23,154,2,4,19.524,39.051,29.285,48.814,window126.gds
23,156,4,4,39.047,39.051,48.809,48.814,window125.gds
23,160,8,4,78.094,39.051,87.856,48.814,window115.gds
23,165,13,4,126.903,39.051,136.665,48.814,window103.gds
23,171,19,4,185.474,39.051,195.236,48.814,window110.gds
23,174,22,4,214.759,39.051,224.521,48.814,window106.gds
23,177,25,4,244.045,39.051,253.807,48.814,window101.gds
23,180,28,4,273.330,39.051,283.092,48.814,window117.gds
23,183,31,4,302.615,39.051,312.377,48.814,window133.gds
23,184,32,4,312.377,39.051,322.139,48.814,window130.gds
23,195,5,5,48.809,48.814,58.571,58.576,window108.gds
23,196,6,5,58.571,48.814,68.333,58.576,window25.gds
23,197,7,5,68.333,48.814,78.094,58.576,window38.gds
23,198,8,5,78.094,48.814,87.856,58.576,window57.gds
23,199,9,5,87.856,48.814,97.618,58.576,window74.gds
23,203,13,5,126.903,48.814,136.665,58.576,window88.gds
23,205,15,5,146.427,48.814,156.189,58.576,window9.gds
23,206,16,5,156.189,48.814,165.950,58.576,window14.gds
23,207,17,5,165.950,48.814,175.712,58.576,window4.gds
23,209,19,5,185.474,48.814,195.236,58.576,window93.gds
23,210,20,5,195.236,48.814,204.998,58.576,window92.gds
23,211,21,5,204.998,48.814,214.759,58.576,window1.gds
23,212,22,5,214.759,48.814,224.521,58.576,window10.gds
23,213,23,5,224.521,48.814,234.283,58.576,window31.gds
23,216,26,5,253.807,48.814,263.568,58.576,window55.gds
23,217,27,5,263.568,48.814,273.330,58.576,window45.gds
23,221,31,5,302.615,48.814,312.377,58.576,window123.gds
23,224,34,5,331.901,48.814,341.663,58.576,window96.gds
23,228,0,6,0.000,58.576,9.762,68.339,window132.gds
23,231,3,6,29.285,58.576,39.047,68.339,window138.gds
23,235,7,6,68.333,58.576,78.094,68.339,window113.gds
23,237,9,6,87.856,58.576,97.618,68.339,window66.gds
23,239,11,6,107.380,58.576,117.141,68.339,window98.gds
23,241,13,6,126.903,58.576,136.665,68.339,window111.gds
23,242,14,6,136.665,58.576,146.427,68.339,window76.gds
23,243,15,6,146.427,58.576,156.189,68.339,window44.gds
23,245,17,6,165.950,58.576,175.712,68.339,window40.gds
23,246,18,6,175.712,58.576,185.474,68.339,window97.gds
23,248,20,6,195.236,58.576,204.998,68.339,window129.gds
23,251,23,6,224.521,58.576,234.283,68.339,window65.gds
23,252,24,6,234.283,58.576,244.045,68.339,window85.gds
23,253,25,6,244.045,58.576,253.807,68.339,window59.gds
23,255,27,6,263.568,58.576,273.330,68.339,window24.gds
23,256,28,6,273.330,58.576,283.092,68.339,window26.gds
23,258,30,6,292.854,58.576,302.615,68.339,window81.gds
23,271,5,7,48.809,68.339,58.571,78.102,window94.gds
23,277,11,7,107.380,68.339,117.141,78.102,window86.gds
23,281,15,7,146.427,68.339,156.189,78.102,window122.gds
23,286,20,7,195.236,68.339,204.998,78.102,window63.gds
23,287,21,7,204.998,68.339,214.759,78.102,window50.gds
23,291,25,7,244.045,68.339,253.807,78.102,window41.gds
23,292,26,7,253.807,68.339,263.568,78.102,window11.gds
23,295,29,7,283.092,68.339,292.854,78.102,window8.gds
23,302,36,7,351.424,68.339,361.186,78.102,window140.gds
23,304,0,8,0.000,78.102,9.762,87.865,window143.gds
23,308,4,8,39.047,78.102,48.809,87.865,window104.gds
23,309,5,8,48.809,78.102,58.571,87.865,window78.gds
23,310,6,8,58.571,78.102,68.333,87.865,window62.gds
23,312,8,8,78.094,78.102,87.856,87.865,window42.gds
23,315,11,8,107.380,78.102,117.141,87.865,window61.gds
23,324,20,8,195.236,78.102,204.998,87.865,window36.gds
23,330,26,8,253.807,78.102,263.568,87.865,window29.gds
23,332,28,8,273.330,78.102,283.092,87.865,window21.gds
23,344,2,9,19.524,87.865,29.285,97.627,window141.gds
23,347,5,9,48.809,87.865,58.571,97.627,window58.gds
23,349,7,9,68.333,87.865,78.094,97.627,window64.gds
23,353,11,9,107.380,87.865,117.141,97.627,window89.gds
23,354,12,9,117.141,87.865,126.903,97.627,window69.gds
23,356,14,9,136.665,87.865,146.427,97.627,window120.gds
23,360,18,9,175.712,87.865,185.474,97.627,window67.gds
23,361,19,9,185.474,87.865,195.236,97.627,window32.gds
23,363,21,9,204.998,87.865,214.759,97.627,window3.gds
23,364,22,9,214.759,87.865,224.521,97.627,window73.gds
23,366,24,9,234.283,87.865,244.045,97.627,window75.gds
23,367,25,9,244.045,87.865,253.807,97.627,window22.gds
23,368,26,9,253.807,87.865,263.568,97.627,window18.gds
23,369,27,9,263.568,87.865,273.330,97.627,window5.gds
23,370,28,9,273.330,87.865,283.092,97.627,window16.gds
23,371,29,9,283.092,87.865,292.854,97.627,window23.gds
23,390,10,10,97.618,97.627,107.380,107.390,window102.gds
23,393,13,10,126.903,97.627,136.665,107.390,window80.gds
23,394,14,10,136.665,97.627,146.427,107.390,window87.gds
23,397,17,10,165.950,97.627,175.712,107.390,window134.gds
23,398,18,10,175.712,97.627,185.474,107.390,window70.gds
23,399,19,10,185.474,97.627,195.236,107.390,window2.gds
23,401,21,10,204.998,97.627,214.759,107.390,window0.gds
23,402,22,10,214.759,97.627,224.521,107.390,window116.gds
23,408,28,10,273.330,97.627,283.092,107.390,window12.gds
23,409,29,10,283.092,97.627,292.854,107.390,window20.gds
23,423,5,11,48.809,107.390,58.571,117.153,window53.gds
23,424,6,11,58.571,107.390,68.333,117.153,window37.gds
23,425,7,11,68.333,107.390,78.094,117.153,window46.gds
23,426,8,11,78.094,107.390,87.856,117.153,window43.gds
23,430,12,11,117.141,107.390,126.903,117.153,window114.gds
23,432,14,11,136.665,107.390,146.427,117.153,window124.gds
23,433,15,11,146.427,107.390,156.189,117.153,window105.gds
23,435,17,11,165.950,107.390,175.712,117.153,window135.gds
23,438,20,11,195.236,107.390,204.998,117.153,window34.gds
23,439,21,11,204.998,107.390,214.759,117.153,window17.gds
23,443,25,11,244.045,107.390,253.807,117.153,window48.gds
23,445,27,11,263.568,107.390,273.330,117.153,window19.gds
23,447,29,11,283.092,107.390,292.854,117.153,window28.gds
23,450,32,11,312.377,107.390,322.139,117.153,window112.gds
23,459,3,12,29.285,117.153,39.047,126.916,window109.gds
23,460,4,12,39.047,117.153,48.809,126.916,window95.gds
23,464,8,12,78.094,117.153,87.856,126.916,window49.gds
23,465,9,12,87.856,117.153,97.618,126.916,window91.gds
23,466,10,12,97.618,117.153,107.380,126.916,window100.gds
23,469,13,12,126.903,117.153,136.665,126.916,window77.gds
23,470,14,12,136.665,117.153,146.427,126.916,window56.gds
23,471,15,12,146.427,117.153,156.189,126.916,window30.gds
23,472,16,12,156.189,117.153,165.950,126.916,window7.gds
23,474,18,12,175.712,117.153,185.474,126.916,window107.gds
23,476,20,12,195.236,117.153,204.998,126.916,window90.gds
23,478,22,12,214.759,117.153,224.521,126.916,window131.gds
23,481,25,12,244.045,117.153,253.807,126.916,window83.gds
23,484,28,12,273.330,117.153,283.092,126.916,window47.gds
23,485,29,12,283.092,117.153,292.854,126.916,window51.gds
23,498,4,13,39.047,126.916,48.809,136.678,window71.gds
23,499,5,13,48.809,126.916,58.571,136.678,window82.gds
23,503,9,13,87.856,126.916,97.618,136.678,window54.gds
23,504,10,13,97.618,126.916,107.380,136.678,window79.gds
23,510,16,13,156.189,126.916,165.950,136.678,window6.gds
23,511,17,13,165.950,126.916,175.712,136.678,window13.gds
23,512,18,13,175.712,126.916,185.474,136.678,window35.gds
23,513,19,13,185.474,126.916,195.236,136.678,window33.gds
23,514,20,13,195.236,126.916,204.998,136.678,window15.gds
23,515,21,13,204.998,126.916,214.759,136.678,window27.gds
23,517,23,13,224.521,126.916,234.283,136.678,window52.gds
23,519,25,13,244.045,126.916,253.807,136.678,window39.gds
23,520,26,13,253.807,126.916,263.568,136.678,window99.gds
23,522,28,13,273.330,126.916,283.092,136.678,window72.gds
23,527,33,13,322.139,126.916,331.901,136.678,window68.gds
23,534,2,14,19.524,136.678,29.285,146.441,window127.gds
23,541,9,14,87.856,136.678,97.618,146.441,window118.gds
23,542,10,14,97.618,136.678,107.380,146.441,window119.gds
23,547,15,14,146.427,136.678,156.189,146.441,window128.gds
23,553,21,14,204.998,136.678,214.759,146.441,window60.gds
23,556,24,14,234.283,136.678,244.045,146.441,window121.gds
23,557,25,14,244.045,136.678,253.807,146.441,window84.gds
23,567,35,14,341.663,136.678,351.424,146.441,window139.gds
23,621,13,16,126.903,156.204,136.665,165.967,window136.gds
23,624,16,16,156.189,156.204,165.950,165.967,window144.gds
23,711,27,18,263.568,175.729,273.330,185.492,window142.gds
