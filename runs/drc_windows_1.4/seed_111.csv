# DRC windows of seed 111, written by scripts/drc_windows.py record from the run's clips
# die 370.948 x 185.492 um; check pass; markers 0; stock markers 188828
seed,window,column,row,x0,y0,x1,y1,clip
111,10,10,0,97.618,0.000,107.380,9.763,window133.gds
111,24,24,0,234.283,0.000,244.045,9.763,window137.gds
111,44,6,1,58.571,9.763,68.333,19.525,window138.gds
111,111,35,2,341.663,19.525,351.424,29.288,window142.gds
111,127,13,3,126.903,29.288,136.665,39.051,window132.gds
111,151,37,3,361.186,29.288,370.948,39.051,window135.gds
111,158,6,4,58.571,39.051,68.333,48.814,window60.gds
111,165,13,4,126.903,39.051,136.665,48.814,window102.gds
111,166,14,4,136.665,39.051,146.427,48.814,window109.gds
111,170,18,4,175.712,39.051,185.474,48.814,window105.gds
111,173,21,4,204.998,39.051,214.759,48.814,window48.gds
111,182,30,4,292.854,39.051,302.615,48.814,window120.gds
111,194,4,5,39.047,48.814,48.809,58.576,window100.gds
111,196,6,5,58.571,48.814,68.333,58.576,window23.gds
111,197,7,5,68.333,48.814,78.094,58.576,window42.gds
111,203,13,5,126.903,48.814,136.665,58.576,window85.gds
111,205,15,5,146.427,48.814,156.189,58.576,window11.gds
111,207,17,5,165.950,48.814,175.712,58.576,window6.gds
111,208,18,5,175.712,48.814,185.474,58.576,window12.gds
111,210,20,5,195.236,48.814,204.998,58.576,window89.gds
111,211,21,5,204.998,48.814,214.759,58.576,window1.gds
111,212,22,5,214.759,48.814,224.521,58.576,window13.gds
111,213,23,5,224.521,48.814,234.283,58.576,window29.gds
111,214,24,5,234.283,48.814,244.045,58.576,window49.gds
111,216,26,5,253.807,48.814,263.568,58.576,window62.gds
111,217,27,5,263.568,48.814,273.330,58.576,window46.gds
111,218,28,5,273.330,48.814,283.092,58.576,window53.gds
111,219,29,5,283.092,48.814,292.854,58.576,window39.gds
111,220,30,5,292.854,48.814,302.615,58.576,window69.gds
111,221,31,5,302.615,48.814,312.377,58.576,window122.gds
111,224,34,5,331.901,48.814,341.663,58.576,window92.gds
111,233,5,6,48.809,58.576,58.571,68.339,window131.gds
111,236,8,6,78.094,58.576,87.856,68.339,window97.gds
111,238,10,6,97.618,58.576,107.380,68.339,window90.gds
111,241,13,6,126.903,58.576,136.665,68.339,window113.gds
111,243,15,6,146.427,58.576,156.189,68.339,window45.gds
111,244,16,6,156.189,58.576,165.950,68.339,window5.gds
111,245,17,6,165.950,58.576,175.712,68.339,window43.gds
111,246,18,6,175.712,58.576,185.474,68.339,window94.gds
111,249,21,6,204.998,58.576,214.759,68.339,window61.gds
111,257,29,6,283.092,58.576,292.854,68.339,window36.gds
111,258,30,6,292.854,58.576,302.615,68.339,window80.gds
111,261,33,6,322.139,58.576,331.901,68.339,window117.gds
111,271,5,7,48.809,68.339,58.571,78.102,window91.gds
111,272,6,7,58.571,68.339,68.333,78.102,window82.gds
111,283,17,7,165.950,68.339,175.712,78.102,window130.gds
111,287,21,7,204.998,68.339,214.759,78.102,window55.gds
111,293,27,7,263.568,68.339,273.330,78.102,window16.gds
111,294,28,7,273.330,68.339,283.092,78.102,window7.gds
111,295,29,7,283.092,68.339,292.854,78.102,window10.gds
111,299,33,7,322.139,68.339,331.901,78.102,window104.gds
111,308,4,8,39.047,78.102,48.809,87.865,window103.gds
111,311,7,8,68.333,78.102,78.094,87.865,window68.gds
111,313,9,8,87.856,78.102,97.618,87.865,window66.gds
111,314,10,8,97.618,78.102,107.380,87.865,window78.gds
111,321,17,8,165.950,78.102,175.712,87.865,window118.gds
111,325,21,8,204.998,78.102,214.759,87.865,window37.gds
111,328,24,8,234.283,78.102,244.045,87.865,window93.gds
111,329,25,8,244.045,78.102,253.807,87.865,window40.gds
111,330,26,8,253.807,78.102,263.568,87.865,window28.gds
111,331,27,8,263.568,78.102,273.330,87.865,window19.gds
111,334,30,8,292.854,78.102,302.615,87.865,window33.gds
111,335,31,8,302.615,78.102,312.377,87.865,window126.gds
111,343,1,9,9.762,87.865,19.524,97.627,window139.gds
111,344,2,9,19.524,87.865,29.285,97.627,window141.gds
111,346,4,9,39.047,87.865,48.809,97.627,window76.gds
111,347,5,9,48.809,87.865,58.571,97.627,window64.gds
111,348,6,9,58.571,87.865,68.333,97.627,window57.gds
111,351,9,9,87.856,87.865,97.618,97.627,window71.gds
111,355,13,9,126.903,87.865,136.665,97.627,window88.gds
111,356,14,9,136.665,87.865,146.427,97.627,window121.gds
111,360,18,9,175.712,87.865,185.474,97.627,window67.gds
111,361,19,9,185.474,87.865,195.236,97.627,window30.gds
111,363,21,9,204.998,87.865,214.759,97.627,window4.gds
111,367,25,9,244.045,87.865,253.807,97.627,window22.gds
111,369,27,9,263.568,87.865,273.330,97.627,window8.gds
111,370,28,9,273.330,87.865,283.092,97.627,window18.gds
111,372,30,9,292.854,87.865,302.615,97.627,window38.gds
111,376,34,9,331.901,87.865,341.663,97.627,window127.gds
111,384,4,10,39.047,97.627,48.809,107.390,window86.gds
111,387,7,10,68.333,97.627,78.094,107.390,window51.gds
111,392,12,10,117.141,97.627,126.903,107.390,window79.gds
111,394,14,10,136.665,97.627,146.427,107.390,window84.gds
111,398,18,10,175.712,97.627,185.474,107.390,window70.gds
111,399,19,10,185.474,97.627,195.236,107.390,window2.gds
111,401,21,10,204.998,97.627,214.759,107.390,window0.gds
111,405,25,10,244.045,97.627,253.807,107.390,window47.gds
111,406,26,10,253.807,97.627,263.568,107.390,window32.gds
111,407,27,10,263.568,97.627,273.330,107.390,window21.gds
111,408,28,10,273.330,97.627,283.092,107.390,window14.gds
111,425,7,11,68.333,107.390,78.094,117.153,window50.gds
111,426,8,11,78.094,107.390,87.856,117.153,window44.gds
111,428,10,11,97.618,107.390,107.380,117.153,window74.gds
111,433,15,11,146.427,107.390,156.189,117.153,window108.gds
111,438,20,11,195.236,107.390,204.998,117.153,window34.gds
111,442,24,11,234.283,107.390,244.045,117.153,window106.gds
111,444,26,11,253.807,107.390,263.568,117.153,window27.gds
111,445,27,11,263.568,107.390,273.330,117.153,window20.gds
111,446,28,11,273.330,107.390,283.092,117.153,window24.gds
111,447,29,11,283.092,107.390,292.854,117.153,window26.gds
111,459,3,12,29.285,117.153,39.047,126.916,window110.gds
111,461,5,12,48.809,117.153,58.571,126.916,window72.gds
111,462,6,12,58.571,117.153,68.333,126.916,window73.gds
111,467,11,12,107.380,117.153,117.141,126.916,window59.gds
111,469,13,12,126.903,117.153,136.665,126.916,window75.gds
111,470,14,12,136.665,117.153,146.427,126.916,window63.gds
111,472,16,12,156.189,117.153,165.950,126.916,window9.gds
111,477,21,12,204.998,117.153,214.759,126.916,window114.gds
111,479,23,12,224.521,117.153,234.283,126.916,window98.gds
111,480,24,12,234.283,117.153,244.045,126.916,window77.gds
111,481,25,12,244.045,117.153,253.807,126.916,window81.gds
111,482,26,12,253.807,117.153,263.568,126.916,window65.gds
111,483,27,12,263.568,117.153,273.330,126.916,window56.gds
111,484,28,12,273.330,117.153,283.092,126.916,window52.gds
111,486,30,12,292.854,117.153,302.615,126.916,window99.gds
111,500,6,13,58.571,126.916,68.333,136.678,window96.gds
111,501,7,13,68.333,126.916,78.094,136.678,window125.gds
111,508,14,13,136.665,126.916,146.427,136.678,window41.gds
111,509,15,13,146.427,126.916,156.189,136.678,window3.gds
111,511,17,13,165.950,126.916,175.712,136.678,window15.gds
111,512,18,13,175.712,126.916,185.474,136.678,window35.gds
111,513,19,13,185.474,126.916,195.236,136.678,window31.gds
111,514,20,13,195.236,126.916,204.998,136.678,window17.gds
111,515,21,13,204.998,126.916,214.759,136.678,window25.gds
111,516,22,13,214.759,126.916,224.521,136.678,window115.gds
111,517,23,13,224.521,126.916,234.283,136.678,window58.gds
111,518,24,13,234.283,126.916,244.045,136.678,window54.gds
111,521,27,13,263.568,126.916,273.330,136.678,window83.gds
111,526,32,13,312.377,126.916,322.139,136.678,window101.gds
111,529,35,13,341.663,126.916,351.424,136.678,window140.gds
111,533,1,14,9.762,136.678,19.524,146.441,window128.gds
111,534,2,14,19.524,136.678,29.285,146.441,window123.gds
111,535,3,14,29.285,136.678,39.047,146.441,window124.gds
111,536,4,14,39.047,136.678,48.809,146.441,window116.gds
111,537,5,14,48.809,136.678,58.571,146.441,window95.gds
111,541,9,14,87.856,136.678,97.618,146.441,window119.gds
111,544,12,14,117.141,136.678,126.903,146.441,window129.gds
111,545,13,14,126.903,136.678,136.665,146.441,window87.gds
111,550,18,14,175.712,136.678,185.474,146.441,window107.gds
111,551,19,14,185.474,136.678,195.236,146.441,window112.gds
111,554,22,14,214.759,136.678,224.521,146.441,window111.gds
111,563,31,14,302.615,136.678,312.377,146.441,window134.gds
111,573,3,15,29.285,146.441,39.047,156.204,window143.gds
111,669,23,17,224.521,165.967,234.283,175.729,window144.gds
111,706,22,18,214.759,175.729,224.521,185.492,window136.gds
