run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
first synthesis,dce14a2,synthesis,,,,,,3120000,77622 cells at PQ_SEGMENTS 128
sizing,33d64e8,synthesis,,,,,,3112056,74935 cells at PQ_SEGMENTS 64
placement,33d64e8,detailed placement,0.24,0.00,0.09,,,3297599,ss setup and ff hold with ideal clocks
ci rehearsal,42fd648,global placement and scan,,,,,,,make -j 2 ci on a clean clone: all passed in 32 min
backend trial,c0c9665 placement,detailed route (scratch),-0.18,-0.18,-0.04,0,318,,insertion 6.57 ns and skew 1.08 ns at ss; scripts not landed in this state
sign-off first,1995510,final (whole signoff run),-1.50,-12.19,-0.079,0,22,863690,8 clock trunk nets open; insertion 6.20 ns skew 1.49 ns
sign-off second,f738d91,final (whole signoff run),-1.48,-12.24,0.084,0,0,863675,DRC and LVS clean; insertion 6.20 ns skew 1.20 ns; IR 0.57% after the feed points were generated again (a8d015a)
