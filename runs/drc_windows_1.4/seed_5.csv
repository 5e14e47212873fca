# DRC windows of seed 5, written by scripts/drc_windows.py record from the run's clips
# die 370.948 x 185.492 um; check pass; markers 0; stock markers 191438
seed,window,column,row,x0,y0,x1,y1,clip
5,38,0,1,0.000,9.763,9.762,19.525,window142.gds
5,51,13,1,126.903,9.763,136.665,19.525,window138.gds
5,64,26,1,253.807,9.763,263.568,19.525,window141.gds
5,104,28,2,273.330,19.525,283.092,29.288,window144.gds
5,136,22,3,214.759,29.288,224.521,39.051,window139.gds
5,153,1,4,9.762,39.051,19.524,48.814,window135.gds
5,154,2,4,19.524,39.051,29.285,48.814,window123.gds
5,156,4,4,39.047,39.051,48.809,48.814,window122.gds
5,157,5,4,48.809,39.051,58.571,48.814,window103.gds
5,158,6,4,58.571,39.051,68.333,48.814,window54.gds
5,163,11,4,107.380,39.051,117.141,48.814,window130.gds
5,165,13,4,126.903,39.051,136.665,48.814,window101.gds
5,167,15,4,146.427,39.051,156.189,48.814,window126.gds
5,168,16,4,156.189,39.051,165.950,48.814,window117.gds
5,171,19,4,185.474,39.051,195.236,48.814,window105.gds
5,173,21,4,204.998,39.051,214.759,48.814,window44.gds
5,176,24,4,234.283,39.051,244.045,48.814,window118.gds
5,181,29,4,283.092,39.051,292.854,48.814,window100.gds
5,196,6,5,58.571,48.814,68.333,58.576,window22.gds
5,199,9,5,87.856,48.814,97.618,58.576,window75.gds
5,200,10,5,97.618,48.814,107.380,58.576,window59.gds
5,201,11,5,107.380,48.814,117.141,58.576,window84.gds
5,204,14,5,136.665,48.814,146.427,58.576,window36.gds
5,205,15,5,146.427,48.814,156.189,58.576,window8.gds
5,206,16,5,156.189,48.814,165.950,58.576,window12.gds
5,207,17,5,165.950,48.814,175.712,58.576,window5.gds
5,209,19,5,185.474,48.814,195.236,58.576,window89.gds
5,210,20,5,195.236,48.814,204.998,58.576,window88.gds
5,212,22,5,214.759,48.814,224.521,58.576,window9.gds
5,213,23,5,224.521,48.814,234.283,58.576,window28.gds
5,214,24,5,234.283,48.814,244.045,58.576,window45.gds
5,215,25,5,244.045,48.814,253.807,58.576,window61.gds
5,216,26,5,253.807,48.814,263.568,58.576,window60.gds
5,217,27,5,263.568,48.814,273.330,58.576,window42.gds
5,218,28,5,273.330,48.814,283.092,58.576,window48.gds
5,220,30,5,292.854,48.814,302.615,58.576,window72.gds
5,224,34,5,331.901,48.814,341.663,58.576,window91.gds
5,232,4,6,39.047,58.576,48.809,68.339,window134.gds
5,234,6,6,58.571,58.576,68.333,68.339,window128.gds
5,235,7,6,68.333,58.576,78.094,68.339,window109.gds
5,237,9,6,87.856,58.576,97.618,68.339,window66.gds
5,242,14,6,136.665,58.576,146.427,68.339,window77.gds
5,243,15,6,146.427,58.576,156.189,68.339,window41.gds
5,244,16,6,156.189,58.576,165.950,68.339,window4.gds
5,245,17,6,165.950,58.576,175.712,68.339,window39.gds
5,246,18,6,175.712,58.576,185.474,68.339,window93.gds
5,249,21,6,204.998,58.576,214.759,68.339,window56.gds
5,252,24,6,234.283,58.576,244.045,68.339,window81.gds
5,254,26,6,253.807,58.576,263.568,68.339,window25.gds
5,257,29,6,283.092,58.576,292.854,68.339,window34.gds
5,259,31,6,302.615,58.576,312.377,68.339,window129.gds
5,261,33,6,322.139,58.576,331.901,68.339,window116.gds
5,262,34,6,331.901,58.576,341.663,68.339,window102.gds
5,271,5,7,48.809,68.339,58.571,78.102,window90.gds
5,277,11,7,107.380,68.339,117.141,78.102,window82.gds
5,280,14,7,136.665,68.339,146.427,78.102,window124.gds
5,286,20,7,195.236,68.339,204.998,78.102,window65.gds
5,290,24,7,234.283,68.339,244.045,78.102,window113.gds
5,294,28,7,273.330,68.339,283.092,78.102,window6.gds
5,295,29,7,283.092,68.339,292.854,78.102,window7.gds
5,296,30,7,292.854,68.339,302.615,78.102,window33.gds
5,311,7,8,68.333,78.102,78.094,87.865,window70.gds
5,313,9,8,87.856,78.102,97.618,87.865,window68.gds
5,315,11,8,107.380,78.102,117.141,87.865,window64.gds
5,317,13,8,126.903,78.102,136.665,87.865,window133.gds
5,322,18,8,175.712,78.102,185.474,87.865,window58.gds
5,325,21,8,204.998,78.102,214.759,87.865,window35.gds
5,326,22,8,214.759,78.102,224.521,87.865,window57.gds
5,332,28,8,273.330,78.102,283.092,87.865,window19.gds
5,345,3,9,29.285,87.865,39.047,97.627,window131.gds
5,347,5,9,48.809,87.865,58.571,97.627,window62.gds
5,348,6,9,58.571,87.865,68.333,97.627,window50.gds
5,350,8,9,78.094,87.865,87.856,97.627,window49.gds
5,353,11,9,107.380,87.865,117.141,97.627,window86.gds
5,359,17,9,165.950,87.865,175.712,97.627,window107.gds
5,361,19,9,185.474,87.865,195.236,97.627,window29.gds
5,363,21,9,204.998,87.865,214.759,97.627,window3.gds
5,364,22,9,214.759,87.865,224.521,97.627,window74.gds
5,366,24,9,234.283,87.865,244.045,97.627,window76.gds
5,367,25,9,244.045,87.865,253.807,97.627,window20.gds
5,368,26,9,253.807,87.865,263.568,97.627,window16.gds
5,370,28,9,273.330,87.865,283.092,97.627,window14.gds
5,371,29,9,283.092,87.865,292.854,97.627,window21.gds
5,384,4,10,39.047,97.627,48.809,107.390,window85.gds
5,385,5,10,48.809,97.627,58.571,107.390,window71.gds
5,391,11,10,107.380,97.627,117.141,107.390,window94.gds
5,399,19,10,185.474,97.627,195.236,107.390,window1.gds
5,400,20,10,195.236,97.627,204.998,107.390,window13.gds
5,401,21,10,204.998,97.627,214.759,107.390,window0.gds
5,405,25,10,244.045,97.627,253.807,107.390,window43.gds
5,406,26,10,253.807,97.627,263.568,107.390,window31.gds
5,407,27,10,263.568,97.627,273.330,107.390,window18.gds
5,408,28,10,273.330,97.627,283.092,107.390,window10.gds
5,409,29,10,283.092,97.627,292.854,107.390,window17.gds
5,410,30,10,292.854,97.627,302.615,107.390,window26.gds
5,411,31,10,302.615,97.627,312.377,107.390,window114.gds
5,412,32,10,312.377,97.627,322.139,107.390,window136.gds
5,421,3,11,29.285,107.390,39.047,117.153,window99.gds
5,423,5,11,48.809,107.390,58.571,117.153,window52.gds
5,425,7,11,68.333,107.390,78.094,117.153,window46.gds
5,426,8,11,78.094,107.390,87.856,117.153,window40.gds
5,430,12,11,117.141,107.390,126.903,117.153,window115.gds
5,431,13,11,126.903,107.390,136.665,117.153,window120.gds
5,437,19,11,185.474,107.390,195.236,117.153,window83.gds
5,439,21,11,204.998,107.390,214.759,117.153,window15.gds
5,441,23,11,224.521,107.390,234.283,117.153,window121.gds
5,442,24,11,234.283,107.390,244.045,117.153,window104.gds
5,446,28,11,273.330,107.390,283.092,117.153,window23.gds
5,448,30,11,292.854,107.390,302.615,117.153,window79.gds
5,457,1,12,9.762,117.153,19.524,126.916,window143.gds
5,467,11,12,107.380,117.153,117.141,126.916,window53.gds
5,471,15,12,146.427,117.153,156.189,126.916,window27.gds
5,476,20,12,195.236,117.153,204.998,126.916,window87.gds
5,479,23,12,224.521,117.153,234.283,126.916,window96.gds
5,481,25,12,244.045,117.153,253.807,126.916,window80.gds
5,482,26,12,253.807,117.153,263.568,126.916,window67.gds
5,484,28,12,273.330,117.153,283.092,126.916,window47.gds
5,489,33,12,322.139,117.153,331.901,126.916,window97.gds
5,499,5,13,48.809,126.916,58.571,136.678,window78.gds
5,502,8,13,78.094,126.916,87.856,136.678,window73.gds
5,503,9,13,87.856,126.916,97.618,136.678,window55.gds
5,505,11,13,107.380,126.916,117.141,136.678,window132.gds
5,507,13,13,126.903,126.916,136.665,136.678,window37.gds
5,509,15,13,146.427,126.916,156.189,136.678,window2.gds
5,511,17,13,165.950,126.916,175.712,136.678,window11.gds
5,512,18,13,175.712,126.916,185.474,136.678,window32.gds
5,513,19,13,185.474,126.916,195.236,136.678,window30.gds
5,515,21,13,204.998,126.916,214.759,136.678,window24.gds
5,516,22,13,214.759,126.916,224.521,136.678,window112.gds
5,517,23,13,224.521,126.916,234.283,136.678,window51.gds
5,519,25,13,244.045,126.916,253.807,136.678,window38.gds
5,527,33,13,322.139,126.916,331.901,136.678,window69.gds
5,528,34,13,331.901,126.916,341.663,136.678,window92.gds
5,534,2,14,19.524,136.678,29.285,146.441,window125.gds
5,535,3,14,29.285,136.678,39.047,146.441,window127.gds
5,537,5,14,48.809,136.678,58.571,146.441,window95.gds
5,546,14,14,136.665,136.678,146.427,146.441,window98.gds
5,548,16,14,156.189,136.678,165.950,146.441,window110.gds
5,551,19,14,185.474,136.678,195.236,146.441,window108.gds
5,552,20,14,195.236,136.678,204.998,146.441,window111.gds
5,553,21,14,204.998,136.678,214.759,146.441,window63.gds
5,554,22,14,214.759,136.678,224.521,146.441,window106.gds
5,556,24,14,234.283,136.678,244.045,146.441,window119.gds
5,583,13,15,126.903,146.441,136.665,156.204,window137.gds
5,634,26,16,253.807,156.204,263.568,165.967,window140.gds
