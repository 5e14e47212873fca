# DRC windows of seed 27, written by scripts/drc_windows.py record from the run's clips
# die 370.948 x 185.492 um; check pass; markers 0; stock markers 199488
seed,window,column,row,x0,y0,x1,y1,clip
27,27,27,0,263.568,0.000,273.330,9.763,window143.gds
27,68,30,1,292.854,9.763,302.615,19.525,window144.gds
27,78,2,2,19.524,19.525,29.285,29.288,window140.gds
27,116,2,3,19.524,29.288,29.285,39.051,window136.gds
27,119,5,3,48.809,29.288,58.571,39.051,window138.gds
27,128,14,3,136.665,29.288,146.427,39.051,window134.gds
27,132,18,3,175.712,29.288,185.474,39.051,window133.gds
27,140,26,3,253.807,29.288,263.568,39.051,window139.gds
27,154,2,4,19.524,39.051,29.285,48.814,window124.gds
27,156,4,4,39.047,39.051,48.809,48.814,window123.gds
27,158,6,4,58.571,39.051,68.333,48.814,window37.gds
27,160,8,4,78.094,39.051,87.856,48.814,window118.gds
27,161,9,4,87.856,39.051,97.618,48.814,window117.gds
27,165,13,4,126.903,39.051,136.665,48.814,window104.gds
27,166,14,4,136.665,39.051,146.427,48.814,window97.gds
27,167,15,4,146.427,39.051,156.189,48.814,window125.gds
27,174,22,4,214.759,39.051,224.521,48.814,window103.gds
27,181,29,4,283.092,39.051,292.854,48.814,window105.gds
27,194,4,5,39.047,48.814,48.809,58.576,window100.gds
27,200,10,5,97.618,48.814,107.380,58.576,window48.gds
27,201,11,5,107.380,48.814,117.141,58.576,window78.gds
27,205,15,5,146.427,48.814,156.189,58.576,window10.gds
27,206,16,5,156.189,48.814,165.950,58.576,window6.gds
27,207,17,5,165.950,48.814,175.712,58.576,window11.gds
27,208,18,5,175.712,48.814,185.474,58.576,window7.gds
27,209,19,5,185.474,48.814,195.236,58.576,window88.gds
27,213,23,5,224.521,48.814,234.283,58.576,window31.gds
27,214,24,5,234.283,48.814,244.045,58.576,window53.gds
27,217,27,5,263.568,48.814,273.330,58.576,window40.gds
27,219,29,5,283.092,48.814,292.854,58.576,window38.gds
27,220,30,5,292.854,48.814,302.615,58.576,window72.gds
27,221,31,5,302.615,48.814,312.377,58.576,window122.gds
27,223,33,5,322.139,48.814,331.901,58.576,window110.gds
27,237,9,6,87.856,58.576,97.618,68.339,window82.gds
27,245,17,6,165.950,58.576,175.712,68.339,window45.gds
27,246,18,6,175.712,58.576,185.474,68.339,window89.gds
27,248,20,6,195.236,58.576,204.998,68.339,window130.gds
27,249,21,6,204.998,58.576,214.759,68.339,window52.gds
27,250,22,6,214.759,58.576,224.521,68.339,window70.gds
27,253,25,6,244.045,58.576,253.807,68.339,window62.gds
27,255,27,6,263.568,58.576,273.330,68.339,window18.gds
27,256,28,6,273.330,58.576,283.092,68.339,window20.gds
27,257,29,6,283.092,58.576,292.854,68.339,window27.gds
27,258,30,6,292.854,58.576,302.615,68.339,window77.gds
27,259,31,6,302.615,58.576,312.377,68.339,window128.gds
27,260,32,6,312.377,58.576,322.139,68.339,window114.gds
27,261,33,6,322.139,58.576,331.901,68.339,window119.gds
27,262,34,6,331.901,58.576,341.663,68.339,window102.gds
27,275,9,7,87.856,68.339,97.618,78.102,window83.gds
27,277,11,7,107.380,68.339,117.141,78.102,window73.gds
27,285,19,7,185.474,68.339,195.236,78.102,window84.gds
27,289,23,7,224.521,68.339,234.283,78.102,window95.gds
27,291,25,7,244.045,68.339,253.807,78.102,window34.gds
27,295,29,7,283.092,68.339,292.854,78.102,window4.gds
27,296,30,7,292.854,68.339,302.615,78.102,window30.gds
27,298,32,7,312.377,68.339,322.139,78.102,window112.gds
27,309,5,8,48.809,78.102,58.571,87.865,window69.gds
27,310,6,8,58.571,78.102,68.333,87.865,window57.gds
27,313,9,8,87.856,78.102,97.618,87.865,window60.gds
27,321,17,8,165.950,78.102,175.712,87.865,window115.gds
27,322,18,8,175.712,78.102,185.474,87.865,window54.gds
27,323,19,8,185.474,78.102,195.236,87.865,window87.gds
27,324,20,8,195.236,78.102,204.998,87.865,window36.gds
27,327,23,8,224.521,78.102,234.283,87.865,window85.gds
27,333,29,8,283.092,78.102,292.854,87.865,window19.gds
27,334,30,8,292.854,78.102,302.615,87.865,window25.gds
27,335,31,8,302.615,78.102,312.377,87.865,window127.gds
27,346,4,9,39.047,87.865,48.809,97.627,window67.gds
27,350,8,9,78.094,87.865,87.856,97.627,window56.gds
27,351,9,9,87.856,87.865,97.618,97.627,window61.gds
27,354,12,9,117.141,87.865,126.903,97.627,window64.gds
27,360,18,9,175.712,87.865,185.474,97.627,window74.gds
27,361,19,9,185.474,87.865,195.236,97.627,window23.gds
27,363,21,9,204.998,87.865,214.759,97.627,window2.gds
27,365,23,9,224.521,87.865,234.283,97.627,window79.gds
27,367,25,9,244.045,87.865,253.807,97.627,window13.gds
27,371,29,9,283.092,87.865,292.854,97.627,window14.gds
27,372,30,9,292.854,87.865,302.615,97.627,window24.gds
27,376,34,9,331.901,87.865,341.663,97.627,window129.gds
27,383,3,10,29.285,97.627,39.047,107.390,window92.gds
27,386,6,10,58.571,97.627,68.333,107.390,window58.gds
27,389,9,10,87.856,97.627,97.618,107.390,window86.gds
27,393,13,10,126.903,97.627,136.665,107.390,window80.gds
27,398,18,10,175.712,97.627,185.474,107.390,window68.gds
27,399,19,10,185.474,97.627,195.236,107.390,window1.gds
27,400,20,10,195.236,97.627,204.998,107.390,window12.gds
27,401,21,10,204.998,97.627,214.759,107.390,window0.gds
27,403,23,10,224.521,97.627,234.283,107.390,window96.gds
27,405,25,10,244.045,97.627,253.807,107.390,window44.gds
27,408,28,10,273.330,97.627,283.092,107.390,window9.gds
27,410,30,10,292.854,97.627,302.615,107.390,window26.gds
27,421,3,11,29.285,107.390,39.047,117.153,window99.gds
27,423,5,11,48.809,107.390,58.571,117.153,window51.gds
27,424,6,11,58.571,107.390,68.333,117.153,window29.gds
27,425,7,11,68.333,107.390,78.094,117.153,window47.gds
27,426,8,11,78.094,107.390,87.856,117.153,window43.gds
27,429,11,11,107.380,107.390,117.141,117.153,window55.gds
27,433,15,11,146.427,107.390,156.189,117.153,window107.gds
27,439,21,11,204.998,107.390,214.759,117.153,window16.gds
27,441,23,11,224.521,107.390,234.283,117.153,window120.gds
27,443,25,11,244.045,107.390,253.807,117.153,window42.gds
27,445,27,11,263.568,107.390,273.330,117.153,window15.gds
27,446,28,11,273.330,107.390,283.092,117.153,window17.gds
27,459,3,12,29.285,117.153,39.047,126.916,window106.gds
27,460,4,12,39.047,117.153,48.809,126.916,window90.gds
27,461,5,12,48.809,117.153,58.571,126.916,window65.gds
27,464,8,12,78.094,117.153,87.856,126.916,window41.gds
27,469,13,12,126.903,117.153,136.665,126.916,window75.gds
27,470,14,12,136.665,117.153,146.427,126.916,window46.gds
27,471,15,12,146.427,117.153,156.189,126.916,window22.gds
27,472,16,12,156.189,117.153,165.950,126.916,window5.gds
27,473,17,12,165.950,117.153,175.712,126.916,window28.gds
27,474,18,12,175.712,117.153,185.474,126.916,window108.gds
27,480,24,12,234.283,117.153,244.045,126.916,window76.gds
27,482,26,12,253.807,117.153,263.568,126.916,window63.gds
27,483,27,12,263.568,117.153,273.330,126.916,window50.gds
27,484,28,12,273.330,117.153,283.092,126.916,window49.gds
27,485,29,12,283.092,117.153,292.854,126.916,window39.gds
27,486,30,12,292.854,117.153,302.615,126.916,window94.gds
27,489,33,12,322.139,117.153,331.901,126.916,window93.gds
27,490,34,12,331.901,117.153,341.663,126.916,window116.gds
27,502,8,13,78.094,126.916,87.856,136.678,window66.gds
27,503,9,13,87.856,126.916,97.618,136.678,window59.gds
27,506,12,13,117.141,126.916,126.903,136.678,window131.gds
27,507,13,13,126.903,126.916,136.665,136.678,window32.gds
27,509,15,13,146.427,126.916,156.189,136.678,window8.gds
27,510,16,13,156.189,126.916,165.950,136.678,window3.gds
27,512,18,13,175.712,126.916,185.474,136.678,window33.gds
27,513,19,13,185.474,126.916,195.236,136.678,window35.gds
27,514,20,13,195.236,126.916,204.998,136.678,window21.gds
27,522,28,13,273.330,126.916,283.092,136.678,window81.gds
27,523,29,13,283.092,126.916,292.854,136.678,window109.gds
27,525,31,13,302.615,126.916,312.377,136.678,window135.gds
27,526,32,13,312.377,126.916,322.139,136.678,window101.gds
27,542,10,14,97.618,136.678,107.380,146.441,window121.gds
27,544,12,14,117.141,136.678,126.903,146.441,window132.gds
27,545,13,14,126.903,136.678,136.665,146.441,window91.gds
27,546,14,14,136.665,136.678,146.427,146.441,window98.gds
27,553,21,14,204.998,136.678,214.759,146.441,window71.gds
27,554,22,14,214.759,136.678,224.521,146.441,window111.gds
27,555,23,14,224.521,136.678,234.283,146.441,window113.gds
27,560,28,14,273.330,136.678,283.092,146.441,window126.gds
27,587,17,15,165.950,146.441,175.712,156.204,window137.gds
27,648,2,17,19.524,165.967,29.285,175.729,window141.gds
27,663,17,17,165.950,165.967,175.712,175.729,window142.gds
