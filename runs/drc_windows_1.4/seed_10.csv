# DRC windows of seed 10, written by scripts/drc_windows.py record from the run's clips
# die 370.948 x 185.492 um; check pass; markers 0; stock markers 192037
seed,window,column,row,x0,y0,x1,y1,clip
10,26,26,0,253.807,0.000,263.568,9.763,window142.gds
10,98,22,2,214.759,19.525,224.521,29.288,window143.gds
10,109,33,2,322.139,19.525,331.901,29.288,window144.gds
10,143,29,3,283.092,29.288,292.854,39.051,window139.gds
10,157,5,4,48.809,39.051,58.571,48.814,window109.gds
10,158,6,4,58.571,39.051,68.333,48.814,window58.gds
10,159,7,4,68.333,39.051,78.094,48.814,window119.gds
10,162,10,4,97.618,39.051,107.380,48.814,window116.gds
10,168,16,4,156.189,39.051,165.950,48.814,window125.gds
10,170,18,4,175.712,39.051,185.474,48.814,window110.gds
10,171,19,4,185.474,39.051,195.236,48.814,window114.gds
10,174,22,4,214.759,39.051,224.521,48.814,window112.gds
10,176,24,4,234.283,39.051,244.045,48.814,window126.gds
10,177,25,4,244.045,39.051,253.807,48.814,window101.gds
10,180,28,4,273.330,39.051,283.092,48.814,window122.gds
10,181,29,4,283.092,39.051,292.854,48.814,window106.gds
10,194,4,5,39.047,48.814,48.809,58.576,window104.gds
10,195,5,5,48.809,48.814,58.571,58.576,window113.gds
10,198,8,5,78.094,48.814,87.856,58.576,window65.gds
10,200,10,5,97.618,48.814,107.380,58.576,window62.gds
10,201,11,5,107.380,48.814,117.141,58.576,window88.gds
10,203,13,5,126.903,48.814,136.665,58.576,window87.gds
10,204,14,5,136.665,48.814,146.427,58.576,window40.gds
10,205,15,5,146.427,48.814,156.189,58.576,window11.gds
10,206,16,5,156.189,48.814,165.950,58.576,window16.gds
10,207,17,5,165.950,48.814,175.712,58.576,window7.gds
10,208,18,5,175.712,48.814,185.474,58.576,window12.gds
10,211,21,5,204.998,48.814,214.759,58.576,window1.gds
10,213,23,5,224.521,48.814,234.283,58.576,window31.gds
10,214,24,5,234.283,48.814,244.045,58.576,window48.gds
10,216,26,5,253.807,48.814,263.568,58.576,window63.gds
10,217,27,5,263.568,48.814,273.330,58.576,window46.gds
10,218,28,5,273.330,48.814,283.092,58.576,window50.gds
10,221,31,5,302.615,48.814,312.377,58.576,window128.gds
10,230,2,6,19.524,58.576,29.285,68.339,window140.gds
10,235,7,6,68.333,58.576,78.094,68.339,window117.gds
10,237,9,6,87.856,58.576,97.618,68.339,window70.gds
10,242,14,6,136.665,58.576,146.427,68.339,window78.gds
10,244,16,6,156.189,58.576,165.950,68.339,window5.gds
10,245,17,6,165.950,58.576,175.712,68.339,window42.gds
10,246,18,6,175.712,58.576,185.474,68.339,window96.gds
10,247,19,6,185.474,58.576,195.236,68.339,window134.gds
10,250,22,6,214.759,58.576,224.521,68.339,window81.gds
10,253,25,6,244.045,58.576,253.807,68.339,window67.gds
10,254,26,6,253.807,58.576,263.568,68.339,window27.gds
10,257,29,6,283.092,58.576,292.854,68.339,window37.gds
10,258,30,6,292.854,58.576,302.615,68.339,window82.gds
10,259,31,6,302.615,58.576,312.377,68.339,window131.gds
10,262,34,6,331.901,58.576,341.663,68.339,window107.gds
10,274,8,7,78.094,68.339,87.856,78.102,window85.gds
10,275,9,7,87.856,68.339,97.618,78.102,window93.gds
10,280,14,7,136.665,68.339,146.427,78.102,window129.gds
10,287,21,7,204.998,68.339,214.759,78.102,window52.gds
10,291,25,7,244.045,68.339,253.807,78.102,window44.gds
10,292,26,7,253.807,68.339,263.568,78.102,window13.gds
10,294,28,7,273.330,68.339,283.092,78.102,window8.gds
10,295,29,7,283.092,68.339,292.854,78.102,window10.gds
10,308,4,8,39.047,78.102,48.809,87.865,window108.gds
10,323,19,8,185.474,78.102,195.236,87.865,window91.gds
10,325,21,8,204.998,78.102,214.759,87.865,window38.gds
10,326,22,8,214.759,78.102,224.521,87.865,window60.gds
10,328,24,8,234.283,78.102,244.045,87.865,window95.gds
10,332,28,8,273.330,78.102,283.092,87.865,window23.gds
10,334,30,8,292.854,78.102,302.615,87.865,window34.gds
10,345,3,9,29.285,87.865,39.047,97.627,window132.gds
10,346,4,9,39.047,87.865,48.809,97.627,window79.gds
10,347,5,9,48.809,87.865,58.571,97.627,window66.gds
10,348,6,9,58.571,87.865,68.333,97.627,window54.gds
10,349,7,9,68.333,87.865,78.094,97.627,window69.gds
10,350,8,9,78.094,87.865,87.856,97.627,window53.gds
10,353,11,9,107.380,87.865,117.141,97.627,window90.gds
10,354,12,9,117.141,87.865,126.903,97.627,window74.gds
10,355,13,9,126.903,87.865,136.665,97.627,window94.gds
10,357,15,9,146.427,87.865,156.189,97.627,window137.gds
10,358,16,9,156.189,87.865,165.950,97.627,window141.gds
10,360,18,9,175.712,87.865,185.474,97.627,window71.gds
10,361,19,9,185.474,87.865,195.236,97.627,window32.gds
10,362,20,9,195.236,87.865,204.998,97.627,window6.gds
10,363,21,9,204.998,87.865,214.759,97.627,window4.gds
10,365,23,9,224.521,87.865,234.283,97.627,window92.gds
10,366,24,9,234.283,87.865,244.045,97.627,window77.gds
10,367,25,9,244.045,87.865,253.807,97.627,window24.gds
10,368,26,9,253.807,87.865,263.568,97.627,window19.gds
10,369,27,9,263.568,87.865,273.330,97.627,window9.gds
10,370,28,9,273.330,87.865,283.092,97.627,window18.gds
10,372,30,9,292.854,87.865,302.615,97.627,window39.gds
10,384,4,10,39.047,97.627,48.809,107.390,window89.gds
10,385,5,10,48.809,97.627,58.571,107.390,window73.gds
10,386,6,10,58.571,97.627,68.333,107.390,window64.gds
10,388,8,10,78.094,97.627,87.856,107.390,window76.gds
10,395,15,10,146.427,97.627,156.189,107.390,window133.gds
10,397,17,10,165.950,97.627,175.712,107.390,window136.gds
10,399,19,10,185.474,97.627,195.236,107.390,window2.gds
10,401,21,10,204.998,97.627,214.759,107.390,window0.gds
10,405,25,10,244.045,97.627,253.807,107.390,window47.gds
10,407,27,10,263.568,97.627,273.330,107.390,window22.gds
10,408,28,10,273.330,97.627,283.092,107.390,window14.gds
10,409,29,10,283.092,97.627,292.854,107.390,window21.gds
10,410,30,10,292.854,97.627,302.615,107.390,window29.gds
10,411,31,10,302.615,97.627,312.377,107.390,window121.gds
10,421,3,11,29.285,107.390,39.047,117.153,window105.gds
10,423,5,11,48.809,107.390,58.571,117.153,window56.gds
10,426,8,11,78.094,107.390,87.856,117.153,window45.gds
10,429,11,11,107.380,107.390,117.141,117.153,window61.gds
10,437,19,11,185.474,107.390,195.236,117.153,window86.gds
10,438,20,11,195.236,107.390,204.998,117.153,window35.gds
10,441,23,11,224.521,107.390,234.283,117.153,window127.gds
10,442,24,11,234.283,107.390,244.045,117.153,window111.gds
10,443,25,11,244.045,107.390,253.807,117.153,window51.gds
10,444,26,11,253.807,107.390,263.568,117.153,window28.gds
10,445,27,11,263.568,107.390,273.330,117.153,window20.gds
10,446,28,11,273.330,107.390,283.092,117.153,window25.gds
10,450,32,11,312.377,107.390,322.139,117.153,window115.gds
10,466,10,12,97.618,117.153,107.380,126.916,window100.gds
10,467,11,12,107.380,117.153,117.141,126.916,window57.gds
10,471,15,12,146.427,117.153,156.189,126.916,window30.gds
10,473,17,12,165.950,117.153,175.712,126.916,window43.gds
10,479,23,12,224.521,117.153,234.283,126.916,window98.gds
10,480,24,12,234.283,117.153,244.045,126.916,window80.gds
10,484,28,12,273.330,117.153,283.092,126.916,window49.gds
10,486,30,12,292.854,117.153,302.615,126.916,window102.gds
10,496,2,13,19.524,126.916,29.285,136.678,window124.gds
10,500,6,13,58.571,126.916,68.333,136.678,window97.gds
10,501,7,13,68.333,126.916,78.094,136.678,window130.gds
10,502,8,13,78.094,126.916,87.856,136.678,window75.gds
10,503,9,13,87.856,126.916,97.618,136.678,window59.gds
10,507,13,13,126.903,126.916,136.665,136.678,window41.gds
10,509,15,13,146.427,126.916,156.189,136.678,window3.gds
10,511,17,13,165.950,126.916,175.712,136.678,window15.gds
10,512,18,13,175.712,126.916,185.474,136.678,window36.gds
10,513,19,13,185.474,126.916,195.236,136.678,window33.gds
10,514,20,13,195.236,126.916,204.998,136.678,window17.gds
10,515,21,13,204.998,126.916,214.759,136.678,window26.gds
10,517,23,13,224.521,126.916,234.283,136.678,window55.gds
10,520,26,13,253.807,126.916,263.568,136.678,window99.gds
10,521,27,13,263.568,126.916,273.330,136.678,window84.gds
10,523,29,13,283.092,126.916,292.854,136.678,window103.gds
10,527,33,13,322.139,126.916,331.901,136.678,window72.gds
10,540,8,14,78.094,136.678,87.856,146.441,window120.gds
10,542,10,14,97.618,136.678,107.380,146.441,window123.gds
10,543,11,14,107.380,136.678,117.141,146.441,window135.gds
10,553,21,14,204.998,136.678,214.759,146.441,window68.gds
10,555,23,14,224.521,136.678,234.283,146.441,window118.gds
10,557,25,14,244.045,136.678,253.807,146.441,window83.gds
10,580,10,15,97.618,146.441,107.380,156.204,window138.gds
