# DRC windows of seed 15, written by scripts/drc_windows.py record from the run's clips
# die 370.948 x 185.492 um; check pass; markers 0; stock markers 198887
seed,window,column,row,x0,y0,x1,y1,clip
15,67,29,1,283.092,9.763,292.854,19.525,window136.gds
15,126,12,3,117.141,29.288,126.903,39.051,window142.gds
15,139,25,3,244.045,29.288,253.807,39.051,window135.gds
15,154,2,4,19.524,39.051,29.285,48.814,window117.gds
15,165,13,4,126.903,39.051,136.665,48.814,window95.gds
15,166,14,4,136.665,39.051,146.427,48.814,window88.gds
15,170,18,4,175.712,39.051,185.474,48.814,window94.gds
15,171,19,4,185.474,39.051,195.236,48.814,window103.gds
15,172,20,4,195.236,39.051,204.998,48.814,window102.gds
15,180,28,4,273.330,39.051,283.092,48.814,window111.gds
15,181,29,4,283.092,39.051,292.854,48.814,window96.gds
15,182,30,4,292.854,39.051,302.615,48.814,window119.gds
15,186,34,4,331.901,39.051,341.663,48.814,window123.gds
15,192,2,5,19.524,48.814,29.285,58.576,window115.gds
15,193,3,5,29.285,48.814,39.047,58.576,window120.gds
15,194,4,5,39.047,48.814,48.809,58.576,window91.gds
15,199,9,5,87.856,48.814,97.618,58.576,window54.gds
15,204,14,5,136.665,48.814,146.427,58.576,window31.gds
15,205,15,5,146.427,48.814,156.189,58.576,window8.gds
15,207,17,5,165.950,48.814,175.712,58.576,window9.gds
15,208,18,5,175.712,48.814,185.474,58.576,window6.gds
15,212,22,5,214.759,48.814,224.521,58.576,window11.gds
15,214,24,5,234.283,48.814,244.045,58.576,window47.gds
15,215,25,5,244.045,48.814,253.807,58.576,window45.gds
15,232,4,6,39.047,58.576,48.809,68.339,window128.gds
15,235,7,6,68.333,58.576,78.094,68.339,window101.gds
15,242,14,6,136.665,58.576,146.427,68.339,window59.gds
15,244,16,6,156.189,58.576,165.950,68.339,window3.gds
15,249,21,6,204.998,58.576,214.759,68.339,window46.gds
15,251,23,6,224.521,58.576,234.283,68.339,window43.gds
15,252,24,6,234.283,58.576,244.045,68.339,window68.gds
15,256,28,6,273.330,58.576,283.092,68.339,window19.gds
15,257,29,6,283.092,58.576,292.854,68.339,window29.gds
15,260,32,6,312.377,58.576,322.139,68.339,window107.gds
15,261,33,6,322.139,58.576,331.901,68.339,window112.gds
15,272,6,7,58.571,68.339,68.333,78.102,window70.gds
15,275,9,7,87.856,68.339,97.618,78.102,window73.gds
15,279,13,7,126.903,68.339,136.665,78.102,window129.gds
15,280,14,7,136.665,68.339,146.427,78.102,window121.gds
15,284,18,7,175.712,68.339,185.474,78.102,window130.gds
15,285,19,7,185.474,68.339,195.236,78.102,window75.gds
15,286,20,7,195.236,68.339,204.998,78.102,window57.gds
15,288,22,7,214.759,68.339,224.521,78.102,window122.gds
15,289,23,7,224.521,68.339,234.283,78.102,window85.gds
15,290,24,7,234.283,68.339,244.045,78.102,window108.gds
15,294,28,7,273.330,68.339,283.092,78.102,window2.gds
15,295,29,7,283.092,68.339,292.854,78.102,window4.gds
15,296,30,7,292.854,68.339,302.615,78.102,window32.gds
15,299,33,7,322.139,68.339,331.901,78.102,window93.gds
15,300,34,7,331.901,68.339,341.663,78.102,window81.gds
15,308,4,8,39.047,78.102,48.809,87.865,window87.gds
15,309,5,8,48.809,78.102,58.571,87.865,window60.gds
15,315,11,8,107.380,78.102,117.141,87.865,window50.gds
15,323,19,8,185.474,78.102,195.236,87.865,window78.gds
15,324,20,8,195.236,78.102,204.998,87.865,window37.gds
15,327,23,8,224.521,78.102,234.283,87.865,window76.gds
15,328,24,8,234.283,78.102,244.045,87.865,window84.gds
15,331,27,8,263.568,78.102,273.330,87.865,window14.gds
15,334,30,8,292.854,78.102,302.615,87.865,window26.gds
15,338,34,8,331.901,78.102,341.663,87.865,window131.gds
15,345,3,9,29.285,87.865,39.047,97.627,window126.gds
15,347,5,9,48.809,87.865,58.571,97.627,window51.gds
15,348,6,9,58.571,87.865,68.333,97.627,window44.gds
15,352,10,9,97.618,87.865,107.380,97.627,window92.gds
15,356,14,9,136.665,87.865,146.427,97.627,window104.gds
15,357,15,9,146.427,87.865,156.189,97.627,window134.gds
15,359,17,9,165.950,87.865,175.712,97.627,window97.gds
15,365,23,9,224.521,87.865,234.283,97.627,window65.gds
15,368,26,9,253.807,87.865,263.568,97.627,window13.gds
15,370,28,9,273.330,87.865,283.092,97.627,window12.gds
15,371,29,9,283.092,87.865,292.854,97.627,window16.gds
15,372,30,9,292.854,87.865,302.615,97.627,window23.gds
15,373,31,9,302.615,87.865,312.377,97.627,window99.gds
15,384,4,10,39.047,97.627,48.809,107.390,window71.gds
15,385,5,10,48.809,97.627,58.571,107.390,window56.gds
15,386,6,10,58.571,97.627,68.333,107.390,window52.gds
15,388,8,10,78.094,97.627,87.856,107.390,window62.gds
15,389,9,10,87.856,97.627,97.618,107.390,window77.gds
15,391,11,10,107.380,97.627,117.141,107.390,window83.gds
15,393,13,10,126.903,97.627,136.665,107.390,window66.gds
15,394,14,10,136.665,97.627,146.427,107.390,window64.gds
15,397,17,10,165.950,97.627,175.712,107.390,window132.gds
15,400,20,10,195.236,97.627,204.998,107.390,window10.gds
15,401,21,10,204.998,97.627,214.759,107.390,window0.gds
15,403,23,10,224.521,97.627,234.283,107.390,window86.gds
15,405,25,10,244.045,97.627,253.807,107.390,window41.gds
15,406,26,10,253.807,97.627,263.568,107.390,window25.gds
15,407,27,10,263.568,97.627,273.330,107.390,window15.gds
15,408,28,10,273.330,97.627,283.092,107.390,window7.gds
15,410,30,10,292.854,97.627,302.615,107.390,window27.gds
15,420,2,11,19.524,107.390,29.285,117.153,window138.gds
15,422,4,11,39.047,107.390,48.809,117.153,window69.gds
15,427,9,11,87.856,107.390,97.618,117.153,window67.gds
15,429,11,11,107.380,107.390,117.141,117.153,window48.gds
15,430,12,11,117.141,107.390,126.903,117.153,window100.gds
15,432,14,11,136.665,107.390,146.427,117.153,window118.gds
15,437,19,11,185.474,107.390,195.236,117.153,window72.gds
15,438,20,11,195.236,107.390,204.998,117.153,window33.gds
15,444,26,11,253.807,107.390,263.568,117.153,window24.gds
15,445,27,11,263.568,107.390,273.330,117.153,window17.gds
15,446,28,11,273.330,107.390,283.092,117.153,window18.gds
15,447,29,11,283.092,107.390,292.854,117.153,window28.gds
15,452,34,11,331.901,107.390,341.663,117.153,window133.gds
15,459,3,12,29.285,117.153,39.047,126.916,window98.gds
15,460,4,12,39.047,117.153,48.809,126.916,window80.gds
15,464,8,12,78.094,117.153,87.856,126.916,window40.gds
15,466,10,12,97.618,117.153,107.380,126.916,window82.gds
15,469,13,12,126.903,117.153,136.665,126.916,window63.gds
15,470,14,12,136.665,117.153,146.427,126.916,window42.gds
15,471,15,12,146.427,117.153,156.189,126.916,window20.gds
15,472,16,12,156.189,117.153,165.950,126.916,window5.gds
15,473,17,12,165.950,117.153,175.712,126.916,window30.gds
15,485,29,12,283.092,117.153,292.854,126.916,window39.gds
15,500,6,13,58.571,126.916,68.333,136.678,window74.gds
15,501,7,13,68.333,126.916,78.094,136.678,window124.gds
15,502,8,13,78.094,126.916,87.856,136.678,window58.gds
15,503,9,13,87.856,126.916,97.618,136.678,window53.gds
15,507,13,13,126.903,126.916,136.665,136.678,window34.gds
15,508,14,13,136.665,126.916,146.427,136.678,window22.gds
15,510,16,13,156.189,126.916,165.950,136.678,window1.gds
15,511,17,13,165.950,126.916,175.712,136.678,window21.gds
15,513,19,13,185.474,126.916,195.236,136.678,window36.gds
15,515,21,13,204.998,126.916,214.759,136.678,window35.gds
15,517,23,13,224.521,126.916,234.283,136.678,window55.gds
15,520,26,13,253.807,126.916,263.568,136.678,window79.gds
15,527,33,13,322.139,126.916,331.901,136.678,window49.gds
15,536,4,14,39.047,136.678,48.809,146.441,window114.gds
15,538,6,14,58.571,136.678,68.333,146.441,window38.gds
15,539,7,14,68.333,136.678,78.094,146.441,window125.gds
15,540,8,14,78.094,136.678,87.856,146.441,window106.gds
15,541,9,14,87.856,136.678,97.618,146.441,window109.gds
15,542,10,14,97.618,136.678,107.380,146.441,window113.gds
15,546,14,14,136.665,136.678,146.427,146.441,window89.gds
15,550,18,14,175.712,136.678,185.474,146.441,window90.gds
15,553,21,14,204.998,136.678,214.759,146.441,window61.gds
15,555,23,14,224.521,136.678,234.283,146.441,window105.gds
15,556,24,14,234.283,136.678,244.045,146.441,window116.gds
15,561,29,14,283.092,136.678,292.854,146.441,window110.gds
15,566,34,14,331.901,136.678,341.663,146.441,window127.gds
15,608,0,16,0.000,156.204,9.762,165.967,window144.gds
15,614,6,16,58.571,156.204,68.333,165.967,window137.gds
15,651,5,17,48.809,165.967,58.571,175.729,window139.gds
15,667,21,17,204.998,165.967,214.759,175.729,window141.gds
15,668,22,17,214.759,165.967,224.521,175.729,window143.gds
15,720,36,18,351.424,175.729,361.186,185.492,window140.gds
