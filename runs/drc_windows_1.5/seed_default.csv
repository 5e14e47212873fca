# DRC windows of seed default, written by scripts/drc_windows.py record from the run's clips
# die 370.948 x 185.492 um; check pass; markers 0; stock markers 187205
seed,window,column,row,x0,y0,x1,y1,clip
default,13,13,0,126.903,0.000,136.665,9.763,window140.gds
default,31,31,0,302.615,0.000,312.377,9.763,window143.gds
default,132,18,3,175.712,29.288,185.474,39.051,window138.gds
default,155,3,4,29.285,39.051,39.047,48.814,window126.gds
default,158,6,4,58.571,39.051,68.333,48.814,window104.gds
default,165,13,4,126.903,39.051,136.665,48.814,window53.gds
default,168,16,4,156.189,39.051,165.950,48.814,window113.gds
default,170,18,4,175.712,39.051,185.474,48.814,window108.gds
default,172,20,4,195.236,39.051,204.998,48.814,window128.gds
default,176,24,4,234.283,39.051,244.045,48.814,window127.gds
default,179,27,4,263.568,39.051,273.330,48.814,window134.gds
default,185,33,4,322.139,39.051,331.901,48.814,window136.gds
default,186,34,4,331.901,39.051,341.663,48.814,window125.gds
default,189,37,4,361.186,39.051,370.948,48.814,window142.gds
default,191,1,5,9.762,48.814,19.524,58.576,window132.gds
default,192,2,5,19.524,48.814,29.285,58.576,window131.gds
default,194,4,5,39.047,48.814,48.809,58.576,window100.gds
default,196,6,5,58.571,48.814,68.333,58.576,window44.gds
default,197,7,5,68.333,48.814,78.094,58.576,window32.gds
default,198,8,5,78.094,48.814,87.856,58.576,window86.gds
default,201,11,5,107.380,48.814,117.141,58.576,window118.gds
default,206,16,5,156.189,48.814,165.950,58.576,window6.gds
default,207,17,5,165.950,48.814,175.712,58.576,window22.gds
default,208,18,5,175.712,48.814,185.474,58.576,window28.gds
default,210,20,5,195.236,48.814,204.998,58.576,window96.gds
default,211,21,5,204.998,48.814,214.759,58.576,window3.gds
default,212,22,5,214.759,48.814,224.521,58.576,window29.gds
default,213,23,5,224.521,48.814,234.283,58.576,window79.gds
default,215,25,5,244.045,48.814,253.807,58.576,window67.gds
default,222,32,5,312.377,48.814,322.139,58.576,window114.gds
default,223,33,5,322.139,48.814,331.901,58.576,window98.gds
default,224,34,5,331.901,48.814,341.663,58.576,window49.gds
default,235,7,6,68.333,58.576,78.094,68.339,window123.gds
default,248,20,6,195.236,58.576,204.998,68.339,window60.gds
default,250,22,6,214.759,58.576,224.521,68.339,window45.gds
default,252,24,6,234.283,58.576,244.045,68.339,window47.gds
default,253,25,6,244.045,58.576,253.807,68.339,window15.gds
default,254,26,6,253.807,58.576,263.568,68.339,window24.gds
default,255,27,6,263.568,58.576,273.330,68.339,window99.gds
default,258,30,6,292.854,58.576,302.615,68.339,window105.gds
default,260,32,6,312.377,58.576,322.139,68.339,window121.gds
default,261,33,6,322.139,58.576,331.901,68.339,window83.gds
default,275,9,7,87.856,68.339,97.618,78.102,window72.gds
default,277,11,7,107.380,68.339,117.141,78.102,window91.gds
default,280,14,7,136.665,68.339,146.427,78.102,window130.gds
default,287,21,7,204.998,68.339,214.759,78.102,window50.gds
default,289,23,7,224.521,68.339,234.283,78.102,window9.gds
default,290,24,7,234.283,68.339,244.045,78.102,window17.gds
default,292,26,7,253.807,68.339,263.568,78.102,window16.gds
default,295,29,7,283.092,68.339,292.854,78.102,window30.gds
default,297,31,7,302.615,68.339,312.377,78.102,window26.gds
default,301,35,7,341.663,68.339,351.424,78.102,window144.gds
default,309,5,8,48.809,78.102,58.571,87.865,window57.gds
default,310,6,8,58.571,78.102,68.333,87.865,window70.gds
default,315,11,8,107.380,78.102,117.141,87.865,window48.gds
default,316,12,8,117.141,78.102,126.903,87.865,window65.gds
default,320,16,8,156.189,78.102,165.950,87.865,window109.gds
default,323,19,8,185.474,78.102,195.236,87.865,window97.gds
default,324,20,8,195.236,78.102,204.998,87.865,window85.gds
default,326,22,8,214.759,78.102,224.521,87.865,window74.gds
default,328,24,8,234.283,78.102,244.045,87.865,window11.gds
default,329,25,8,244.045,78.102,253.807,87.865,window1.gds
default,330,26,8,253.807,78.102,263.568,87.865,window76.gds
default,332,28,8,273.330,78.102,283.092,87.865,window8.gds
default,333,29,8,283.092,78.102,292.854,87.865,window37.gds
default,334,30,8,292.854,78.102,302.615,87.865,window35.gds
default,335,31,8,302.615,78.102,312.377,87.865,window31.gds
default,344,2,9,19.524,87.865,29.285,97.627,window137.gds
default,346,4,9,39.047,87.865,48.809,97.627,window73.gds
default,347,5,9,48.809,87.865,58.571,97.627,window69.gds
default,348,6,9,58.571,87.865,68.333,97.627,window52.gds
default,350,8,9,78.094,87.865,87.856,97.627,window94.gds
default,352,10,9,97.618,87.865,107.380,97.627,window40.gds
default,354,12,9,117.141,87.865,126.903,97.627,window66.gds
default,356,14,9,136.665,87.865,146.427,97.627,window89.gds
default,361,19,9,185.474,87.865,195.236,97.627,window64.gds
default,363,21,9,204.998,87.865,214.759,97.627,window63.gds
default,368,26,9,253.807,87.865,263.568,97.627,window34.gds
default,369,27,9,263.568,87.865,273.330,97.627,window4.gds
default,370,28,9,273.330,87.865,283.092,97.627,window2.gds
default,373,31,9,302.615,87.865,312.377,97.627,window14.gds
default,374,32,9,312.377,87.865,322.139,97.627,window46.gds
default,382,2,10,19.524,97.627,29.285,107.390,window102.gds
default,384,4,10,39.047,97.627,48.809,107.390,window87.gds
default,385,5,10,48.809,97.627,58.571,107.390,window62.gds
default,387,7,10,68.333,97.627,78.094,107.390,window78.gds
default,391,11,10,107.380,97.627,117.141,107.390,window81.gds
default,392,12,10,117.141,97.627,126.903,107.390,window61.gds
default,393,13,10,126.903,97.627,136.665,107.390,window90.gds
default,394,14,10,136.665,97.627,146.427,107.390,window101.gds
default,396,16,10,156.189,97.627,165.950,107.390,window141.gds
default,401,21,10,204.998,97.627,214.759,107.390,window92.gds
default,402,22,10,214.759,97.627,224.521,107.390,window82.gds
default,405,25,10,244.045,97.627,253.807,107.390,window25.gds
default,406,26,10,253.807,97.627,263.568,107.390,window13.gds
default,409,29,10,283.092,97.627,292.854,107.390,window33.gds
default,410,30,10,292.854,97.627,302.615,107.390,window18.gds
default,411,31,10,302.615,97.627,312.377,107.390,window19.gds
default,413,33,10,322.139,97.627,331.901,107.390,window133.gds
default,422,4,11,39.047,107.390,48.809,117.153,window80.gds
default,423,5,11,48.809,107.390,58.571,117.153,window68.gds
default,425,7,11,68.333,107.390,78.094,117.153,window75.gds
default,427,9,11,87.856,107.390,97.618,117.153,window56.gds
default,428,10,11,97.618,107.390,107.380,117.153,window59.gds
default,439,21,11,204.998,107.390,214.759,117.153,window115.gds
default,441,23,11,224.521,107.390,234.283,117.153,window116.gds
default,445,27,11,263.568,107.390,273.330,117.153,window23.gds
default,447,29,11,283.092,107.390,292.854,117.153,window42.gds
default,449,31,11,302.615,107.390,312.377,117.153,window41.gds
default,451,33,11,322.139,107.390,331.901,117.153,window129.gds
default,460,4,12,39.047,117.153,48.809,126.916,window88.gds
default,461,5,12,48.809,117.153,58.571,126.916,window93.gds
default,471,15,12,146.427,117.153,156.189,126.916,window10.gds
default,475,19,12,185.474,117.153,195.236,126.916,window120.gds
default,479,23,12,224.521,117.153,234.283,126.916,window71.gds
default,480,24,12,234.283,117.153,244.045,126.916,window110.gds
default,485,29,12,283.092,117.153,292.854,126.916,window27.gds
default,486,30,12,292.854,117.153,302.615,126.916,window21.gds
default,487,31,12,302.615,117.153,312.377,126.916,window20.gds
default,501,7,13,68.333,126.916,78.094,136.678,window106.gds
default,503,9,13,87.856,126.916,97.618,136.678,window54.gds
default,504,10,13,97.618,126.916,107.380,136.678,window84.gds
default,507,13,13,126.903,126.916,136.665,136.678,window38.gds
default,509,15,13,146.427,126.916,156.189,136.678,window12.gds
default,510,16,13,156.189,126.916,165.950,136.678,window5.gds
default,511,17,13,165.950,126.916,175.712,136.678,window7.gds
default,513,19,13,185.474,126.916,195.236,136.678,window36.gds
default,515,21,13,204.998,126.916,214.759,136.678,window0.gds
default,516,22,13,214.759,126.916,224.521,136.678,window55.gds
default,517,23,13,224.521,126.916,234.283,136.678,window51.gds
default,518,24,13,234.283,126.916,244.045,136.678,window58.gds
default,522,28,13,273.330,126.916,283.092,136.678,window77.gds
default,525,31,13,302.615,126.916,312.377,136.678,window135.gds
default,526,32,13,312.377,126.916,322.139,136.678,window112.gds
default,535,3,14,29.285,136.678,39.047,146.441,window122.gds
default,537,5,14,48.809,136.678,58.571,146.441,window107.gds
default,541,9,14,87.856,136.678,97.618,146.441,window111.gds
default,545,13,14,126.903,136.678,136.665,146.441,window43.gds
default,548,16,14,156.189,136.678,165.950,146.441,window103.gds
default,549,17,14,165.950,136.678,175.712,146.441,window95.gds
default,551,19,14,185.474,136.678,195.236,146.441,window119.gds
default,552,20,14,195.236,136.678,204.998,146.441,window117.gds
default,553,21,14,204.998,136.678,214.759,146.441,window39.gds
default,560,28,14,273.330,136.678,283.092,146.441,window124.gds
default,595,25,15,244.045,146.441,253.807,156.204,window139.gds
