# DRC windows of seed 183, written by scripts/drc_windows.py record from the run's clips
# die 370.948 x 185.492 um; check pass; markers 0; stock markers 189754
seed,window,column,row,x0,y0,x1,y1,clip
183,37,37,0,361.186,0.000,370.948,9.763,window141.gds
183,42,4,1,39.047,9.763,48.809,19.525,window143.gds
183,60,22,1,214.759,9.763,224.521,19.525,window139.gds
183,79,3,2,29.285,19.525,39.047,29.288,window142.gds
183,157,5,4,48.809,39.051,58.571,48.814,window96.gds
183,158,6,4,58.571,39.051,68.333,48.814,window51.gds
183,159,7,4,68.333,39.051,78.094,48.814,window106.gds
183,161,9,4,87.856,39.051,97.618,48.814,window112.gds
183,166,14,4,136.665,39.051,146.427,48.814,window102.gds
183,168,16,4,156.189,39.051,165.950,48.814,window114.gds
183,169,17,4,165.950,39.051,175.712,48.814,window99.gds
183,170,18,4,175.712,39.051,185.474,48.814,window98.gds
183,171,19,4,185.474,39.051,195.236,48.814,window103.gds
183,173,21,4,204.998,39.051,214.759,48.814,window42.gds
183,175,23,4,224.521,39.051,234.283,48.814,window109.gds
183,176,24,4,234.283,39.051,244.045,48.814,window115.gds
183,177,25,4,244.045,39.051,253.807,48.814,window92.gds
183,179,27,4,263.568,39.051,273.330,48.814,window121.gds
183,187,35,4,341.663,39.051,351.424,48.814,window134.gds
183,197,7,5,68.333,48.814,78.094,58.576,window35.gds
183,198,8,5,78.094,48.814,87.856,58.576,window58.gds
183,204,14,5,136.665,48.814,146.427,58.576,window32.gds
183,205,15,5,146.427,48.814,156.189,58.576,window11.gds
183,206,16,5,156.189,48.814,165.950,58.576,window15.gds
183,207,17,5,165.950,48.814,175.712,58.576,window6.gds
183,208,18,5,175.712,48.814,185.474,58.576,window12.gds
183,211,21,5,204.998,48.814,214.759,58.576,window0.gds
183,213,23,5,224.521,48.814,234.283,58.576,window25.gds
183,215,25,5,244.045,48.814,253.807,58.576,window55.gds
183,217,27,5,263.568,48.814,273.330,58.576,window41.gds
183,224,34,5,331.901,48.814,341.663,58.576,window86.gds
183,232,4,6,39.047,58.576,48.809,68.339,window130.gds
183,233,5,6,48.809,58.576,58.571,68.339,window131.gds
183,237,9,6,87.856,58.576,97.618,68.339,window65.gds
183,239,11,6,107.380,58.576,117.141,68.339,window91.gds
183,243,15,6,146.427,58.576,156.189,68.339,window40.gds
183,244,16,6,156.189,58.576,165.950,68.339,window4.gds
183,245,17,6,165.950,58.576,175.712,68.339,window37.gds
183,250,22,6,214.759,58.576,224.521,68.339,window76.gds
183,253,25,6,244.045,58.576,253.807,68.339,window60.gds
183,254,26,6,253.807,58.576,263.568,68.339,window21.gds
183,259,31,6,302.615,58.576,312.377,68.339,window124.gds
183,260,32,6,312.377,58.576,322.139,68.339,window105.gds
183,271,5,7,48.809,68.339,58.571,78.102,window84.gds
183,273,7,7,68.333,68.339,78.094,78.102,window80.gds
183,279,13,7,126.903,68.339,136.665,78.102,window128.gds
183,281,15,7,146.427,68.339,156.189,78.102,window118.gds
183,285,19,7,185.474,68.339,195.236,78.102,window81.gds
183,286,20,7,195.236,68.339,204.998,78.102,window63.gds
183,287,21,7,204.998,68.339,214.759,78.102,window46.gds
183,289,23,7,224.521,68.339,234.283,78.102,window94.gds
183,292,26,7,253.807,68.339,263.568,78.102,window13.gds
183,295,29,7,283.092,68.339,292.854,78.102,window10.gds
183,296,30,7,292.854,68.339,302.615,78.102,window29.gds
183,297,31,7,302.615,68.339,312.377,78.102,window123.gds
183,308,4,8,39.047,78.102,48.809,87.865,window95.gds
183,309,5,8,48.809,78.102,58.571,87.865,window75.gds
183,312,8,8,78.094,78.102,87.856,87.865,window39.gds
183,313,9,8,87.856,78.102,97.618,87.865,window67.gds
183,315,11,8,107.380,78.102,117.141,87.865,window61.gds
183,321,17,8,165.950,78.102,175.712,87.865,window110.gds
183,322,18,8,175.712,78.102,185.474,87.865,window53.gds
183,323,19,8,185.474,78.102,195.236,87.865,window83.gds
183,324,20,8,195.236,78.102,204.998,87.865,window30.gds
183,325,21,8,204.998,78.102,214.759,87.865,window31.gds
183,327,23,8,224.521,78.102,234.283,87.865,window87.gds
183,328,24,8,234.283,78.102,244.045,87.865,window88.gds
183,329,25,8,244.045,78.102,253.807,87.865,window33.gds
183,330,26,8,253.807,78.102,263.568,87.865,window23.gds
183,331,27,8,263.568,78.102,273.330,87.865,window17.gds
183,332,28,8,273.330,78.102,283.092,87.865,window20.gds
183,335,31,8,302.615,78.102,312.377,87.865,window126.gds
183,336,32,8,312.377,78.102,322.139,87.865,window132.gds
183,347,5,9,48.809,87.865,58.571,97.627,window59.gds
183,348,6,9,58.571,87.865,68.333,97.627,window49.gds
183,349,7,9,68.333,87.865,78.094,97.627,window64.gds
183,350,8,9,78.094,87.865,87.856,97.627,window48.gds
183,352,10,9,97.618,87.865,107.380,97.627,window97.gds
183,354,12,9,117.141,87.865,126.903,97.627,window70.gds
183,360,18,9,175.712,87.865,185.474,97.627,window68.gds
183,361,19,9,185.474,87.865,195.236,97.627,window26.gds
183,362,20,9,195.236,87.865,204.998,97.627,window5.gds
183,363,21,9,204.998,87.865,214.759,97.627,window3.gds
183,369,27,9,263.568,87.865,273.330,97.627,window7.gds
183,370,28,9,273.330,87.865,283.092,97.627,window16.gds
183,384,4,10,39.047,97.627,48.809,107.390,window82.gds
183,385,5,10,48.809,97.627,58.571,107.390,window69.gds
183,386,6,10,58.571,97.627,68.333,107.390,window57.gds
183,387,7,10,68.333,97.627,78.094,107.390,window43.gds
183,390,10,10,97.618,97.627,107.380,107.390,window93.gds
183,391,11,10,107.380,97.627,117.141,107.390,window89.gds
183,398,18,10,175.712,97.627,185.474,107.390,window71.gds
183,399,19,10,185.474,97.627,195.236,107.390,window1.gds
183,402,22,10,214.759,97.627,224.521,107.390,window108.gds
183,404,24,10,234.283,97.627,244.045,107.390,window127.gds
183,406,26,10,253.807,97.627,263.568,107.390,window28.gds
183,409,29,10,283.092,97.627,292.854,107.390,window19.gds
183,410,30,10,292.854,97.627,302.615,107.390,window22.gds
183,429,11,11,107.380,107.390,117.141,117.153,window54.gds
183,431,13,11,126.903,107.390,136.665,117.153,window117.gds
183,440,22,11,214.759,107.390,224.521,117.153,window125.gds
183,443,25,11,244.045,107.390,253.807,117.153,window45.gds
183,445,27,11,263.568,107.390,273.330,117.153,window18.gds
183,460,4,12,39.047,117.153,48.809,126.916,window85.gds
183,463,7,12,68.333,117.153,78.094,126.916,window62.gds
183,467,11,12,107.380,117.153,117.141,126.916,window50.gds
183,469,13,12,126.903,117.153,136.665,126.916,window73.gds
183,470,14,12,136.665,117.153,146.427,126.916,window56.gds
183,471,15,12,146.427,117.153,156.189,126.916,window24.gds
183,472,16,12,156.189,117.153,165.950,126.916,window9.gds
183,473,17,12,165.950,117.153,175.712,126.916,window38.gds
183,474,18,12,175.712,117.153,185.474,126.916,window101.gds
183,475,19,12,185.474,117.153,195.236,126.916,window119.gds
183,477,21,12,204.998,117.153,214.759,126.916,window104.gds
183,480,24,12,234.283,117.153,244.045,126.916,window74.gds
183,481,25,12,244.045,117.153,253.807,126.916,window78.gds
183,482,26,12,253.807,117.153,263.568,126.916,window66.gds
183,483,27,12,263.568,117.153,273.330,126.916,window47.gds
183,484,28,12,273.330,117.153,283.092,126.916,window44.gds
183,488,32,12,312.377,117.153,322.139,126.916,window116.gds
183,499,5,13,48.809,126.916,58.571,136.678,window77.gds
183,501,7,13,68.333,126.916,78.094,136.678,window122.gds
183,502,8,13,78.094,126.916,87.856,136.678,window72.gds
183,503,9,13,87.856,126.916,97.618,136.678,window52.gds
183,506,12,13,117.141,126.916,126.903,136.678,window129.gds
183,507,13,13,126.903,126.916,136.665,136.678,window36.gds
183,508,14,13,136.665,126.916,146.427,136.678,window34.gds
183,509,15,13,146.427,126.916,156.189,136.678,window2.gds
183,510,16,13,156.189,126.916,165.950,136.678,window8.gds
183,511,17,13,165.950,126.916,175.712,136.678,window14.gds
183,513,19,13,185.474,126.916,195.236,136.678,window27.gds
183,516,22,13,214.759,126.916,224.521,136.678,window107.gds
183,534,2,14,19.524,136.678,29.285,146.441,window120.gds
183,537,5,14,48.809,136.678,58.571,146.441,window90.gds
183,541,9,14,87.856,136.678,97.618,146.441,window111.gds
183,550,18,14,175.712,136.678,185.474,146.441,window100.gds
183,557,25,14,244.045,136.678,253.807,146.441,window79.gds
183,558,26,14,253.807,136.678,263.568,146.441,window113.gds
183,593,23,15,224.521,146.441,234.283,156.204,window144.gds
183,614,6,16,58.571,156.204,68.333,165.967,window135.gds
183,626,18,16,175.712,156.204,185.474,165.967,window133.gds
183,630,22,16,214.759,156.204,224.521,165.967,window140.gds
183,655,9,17,87.856,165.967,97.618,175.729,window138.gds
183,672,26,17,253.807,165.967,263.568,175.729,window137.gds
183,682,36,17,351.424,165.967,361.186,175.729,window136.gds
