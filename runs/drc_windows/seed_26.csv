# DRC windows of seed 26, written by scripts/drc_windows.py record from the run's clips
# die 370.948 x 185.492 um; check pass; markers 0; stock markers 197420
seed,window,column,row,x0,y0,x1,y1,clip
26,22,22,0,214.759,0.000,224.521,9.763,window138.gds
26,23,23,0,224.521,0.000,234.283,9.763,window139.gds
26,36,36,0,351.424,0.000,361.186,9.763,window144.gds
26,51,13,1,126.903,9.763,136.665,19.525,window137.gds
26,60,22,1,214.759,9.763,224.521,19.525,window143.gds
26,156,4,4,39.047,39.051,48.809,48.814,window117.gds
26,158,6,4,58.571,39.051,68.333,48.814,window33.gds
26,159,7,4,68.333,39.051,78.094,48.814,window109.gds
26,165,13,4,126.903,39.051,136.665,48.814,window101.gds
26,169,17,4,165.950,39.051,175.712,48.814,window108.gds
26,170,18,4,175.712,39.051,185.474,48.814,window100.gds
26,172,20,4,195.236,39.051,204.998,48.814,window112.gds
26,173,21,4,204.998,39.051,214.759,48.814,window35.gds
26,178,26,4,253.807,39.051,263.568,48.814,window115.gds
26,179,27,4,263.568,39.051,273.330,48.814,window127.gds
26,181,29,4,283.092,39.051,292.854,48.814,window102.gds
26,185,33,4,322.139,39.051,331.901,48.814,window133.gds
26,186,34,4,331.901,39.051,341.663,48.814,window123.gds
26,194,4,5,39.047,48.814,48.809,58.576,window96.gds
26,195,5,5,48.809,48.814,58.571,58.576,window91.gds
26,198,8,5,78.094,48.814,87.856,58.576,window72.gds
26,199,9,5,87.856,48.814,97.618,58.576,window58.gds
26,200,10,5,97.618,48.814,107.380,58.576,window44.gds
26,203,13,5,126.903,48.814,136.665,58.576,window78.gds
26,204,14,5,136.665,48.814,146.427,58.576,window25.gds
26,205,15,5,146.427,48.814,156.189,58.576,window8.gds
26,206,16,5,156.189,48.814,165.950,58.576,window3.gds
26,208,18,5,175.712,48.814,185.474,58.576,window4.gds
26,209,19,5,185.474,48.814,195.236,58.576,window87.gds
26,212,22,5,214.759,48.814,224.521,58.576,window10.gds
26,215,25,5,244.045,48.814,253.807,58.576,window45.gds
26,216,26,5,253.807,48.814,263.568,58.576,window51.gds
26,217,27,5,263.568,48.814,273.330,58.576,window38.gds
26,219,29,5,283.092,48.814,292.854,58.576,window34.gds
26,220,30,5,292.854,48.814,302.615,58.576,window70.gds
26,221,31,5,302.615,48.814,312.377,58.576,window116.gds
26,222,32,5,312.377,48.814,322.139,58.576,window95.gds
26,223,33,5,322.139,48.814,331.901,58.576,window110.gds
26,224,34,5,331.901,48.814,341.663,58.576,window90.gds
26,232,4,6,39.047,58.576,48.809,68.339,window131.gds
26,234,6,6,58.571,58.576,68.333,68.339,window125.gds
26,235,7,6,68.333,58.576,78.094,68.339,window111.gds
26,237,9,6,87.856,58.576,97.618,68.339,window83.gds
26,238,10,6,97.618,58.576,107.380,68.339,window86.gds
26,239,11,6,107.380,58.576,117.141,68.339,window85.gds
26,241,13,6,126.903,58.576,136.665,68.339,window106.gds
26,242,14,6,136.665,58.576,146.427,68.339,window64.gds
26,243,15,6,146.427,58.576,156.189,68.339,window28.gds
26,244,16,6,156.189,58.576,165.950,68.339,window1.gds
26,246,18,6,175.712,58.576,185.474,68.339,window88.gds
26,248,20,6,195.236,58.576,204.998,68.339,window128.gds
26,250,22,6,214.759,58.576,224.521,68.339,window68.gds
26,258,30,6,292.854,58.576,302.615,68.339,window77.gds
26,262,34,6,331.901,58.576,341.663,68.339,window99.gds
26,270,4,7,39.047,68.339,48.809,78.102,window126.gds
26,277,11,7,107.380,68.339,117.141,78.102,window74.gds
26,278,12,7,117.141,68.339,126.903,78.102,window130.gds
26,291,25,7,244.045,68.339,253.807,78.102,window32.gds
26,292,26,7,253.807,68.339,263.568,78.102,window7.gds
26,295,29,7,283.092,68.339,292.854,78.102,window2.gds
26,296,30,7,292.854,68.339,302.615,78.102,window27.gds
26,297,31,7,302.615,68.339,312.377,78.102,window122.gds
26,299,33,7,322.139,68.339,331.901,78.102,window98.gds
26,300,34,7,331.901,68.339,341.663,78.102,window92.gds
26,309,5,8,48.809,78.102,58.571,87.865,window66.gds
26,311,7,8,68.333,78.102,78.094,87.865,window49.gds
26,312,8,8,78.094,78.102,87.856,87.865,window37.gds
26,315,11,8,107.380,78.102,117.141,87.865,window53.gds
26,316,12,8,117.141,78.102,126.903,87.865,window71.gds
26,330,26,8,253.807,78.102,263.568,87.865,window24.gds
26,333,29,8,283.092,78.102,292.854,87.865,window17.gds
26,334,30,8,292.854,78.102,302.615,87.865,window22.gds
26,346,4,9,39.047,87.865,48.809,97.627,window63.gds
26,347,5,9,48.809,87.865,58.571,97.627,window54.gds
26,349,7,9,68.333,87.865,78.094,97.627,window57.gds
26,350,8,9,78.094,87.865,87.856,97.627,window50.gds
26,351,9,9,87.856,87.865,97.618,97.627,window56.gds
26,352,10,9,97.618,87.865,107.380,97.627,window97.gds
26,354,12,9,117.141,87.865,126.903,97.627,window61.gds
26,359,17,9,165.950,87.865,175.712,97.627,window103.gds
26,360,18,9,175.712,87.865,185.474,97.627,window75.gds
26,366,24,9,234.283,87.865,244.045,97.627,window60.gds
26,367,25,9,244.045,87.865,253.807,97.627,window13.gds
26,369,27,9,263.568,87.865,273.330,97.627,window0.gds
26,370,28,9,273.330,87.865,283.092,97.627,window11.gds
26,371,29,9,283.092,87.865,292.854,97.627,window14.gds
26,384,4,10,39.047,97.627,48.809,107.390,window81.gds
26,387,7,10,68.333,97.627,78.094,107.390,window42.gds
26,390,10,10,97.618,97.627,107.380,107.390,window93.gds
26,393,13,10,126.903,97.627,136.665,107.390,window79.gds
26,394,14,10,136.665,97.627,146.427,107.390,window76.gds
26,398,18,10,175.712,97.627,185.474,107.390,window65.gds
26,400,20,10,195.236,97.627,204.998,107.390,window9.gds
26,406,26,10,253.807,97.627,263.568,107.390,window21.gds
26,408,28,10,273.330,97.627,283.092,107.390,window6.gds
26,409,29,10,283.092,97.627,292.854,107.390,window12.gds
26,422,4,11,39.047,107.390,48.809,117.153,window80.gds
26,423,5,11,48.809,107.390,58.571,117.153,window48.gds
26,424,6,11,58.571,107.390,68.333,117.153,window26.gds
26,425,7,11,68.333,107.390,78.094,117.153,window43.gds
26,432,14,11,136.665,107.390,146.427,117.153,window119.gds
26,433,15,11,146.427,107.390,156.189,117.153,window107.gds
26,437,19,11,185.474,107.390,195.236,117.153,window82.gds
26,439,21,11,204.998,107.390,214.759,117.153,window15.gds
26,442,24,11,234.283,107.390,244.045,117.153,window104.gds
26,444,26,11,253.807,107.390,263.568,117.153,window20.gds
26,446,28,11,273.330,107.390,283.092,117.153,window16.gds
26,458,2,12,19.524,117.153,29.285,126.916,window136.gds
26,459,3,12,29.285,117.153,39.047,126.916,window105.gds
26,462,6,12,58.571,117.153,68.333,126.916,window73.gds
26,464,8,12,78.094,117.153,87.856,126.916,window40.gds
26,465,9,12,87.856,117.153,97.618,126.916,window84.gds
26,467,11,12,107.380,117.153,117.141,126.916,window39.gds
26,470,14,12,136.665,117.153,146.427,126.916,window41.gds
26,473,17,12,165.950,117.153,175.712,126.916,window23.gds
26,476,20,12,195.236,117.153,204.998,126.916,window89.gds
26,483,27,12,263.568,117.153,273.330,126.916,window47.gds
26,484,28,12,273.330,117.153,283.092,126.916,window46.gds
26,487,31,12,302.615,117.153,312.377,126.916,window121.gds
26,490,34,12,331.901,117.153,341.663,126.916,window113.gds
26,501,7,13,68.333,126.916,78.094,136.678,window124.gds
26,502,8,13,78.094,126.916,87.856,136.678,window62.gds
26,503,9,13,87.856,126.916,97.618,136.678,window55.gds
26,506,12,13,117.141,126.916,126.903,136.678,window132.gds
26,507,13,13,126.903,126.916,136.665,136.678,window29.gds
26,508,14,13,136.665,126.916,146.427,136.678,window19.gds
26,509,15,13,146.427,126.916,156.189,136.678,window5.gds
26,512,18,13,175.712,126.916,185.474,136.678,window31.gds
26,514,20,13,195.236,126.916,204.998,136.678,window18.gds
26,515,21,13,204.998,126.916,214.759,136.678,window30.gds
26,517,23,13,224.521,126.916,234.283,136.678,window59.gds
26,527,33,13,322.139,126.916,331.901,136.678,window52.gds
26,534,2,14,19.524,136.678,29.285,146.441,window118.gds
26,538,6,14,58.571,136.678,68.333,146.441,window36.gds
26,541,9,14,87.856,136.678,97.618,146.441,window114.gds
26,546,14,14,136.665,136.678,146.427,146.441,window94.gds
26,547,15,14,146.427,136.678,156.189,146.441,window120.gds
26,553,21,14,204.998,136.678,214.759,146.441,window69.gds
26,557,25,14,244.045,136.678,253.807,146.441,window67.gds
26,562,30,14,292.854,136.678,302.615,146.441,window134.gds
26,565,33,14,322.139,136.678,331.901,146.441,window129.gds
26,582,12,15,117.141,146.441,126.903,156.204,window135.gds
26,586,16,15,156.189,146.441,165.950,156.204,window141.gds
26,640,32,16,312.377,156.204,322.139,165.967,window142.gds
26,687,3,18,29.285,175.729,39.047,185.492,window140.gds
