seed,inbound,requests,cycles,held,general_queue_max,probe_queue_max,window_queue_max,window_pool_holds,window_other_holds,pool_holds,bank_holds,shared_bank_holds,older_writeback_holds,writebacks,picker_meetings,picker_behind,picker_judged,picker_judged_behind,reads_judged,reads_judged_behind,bench_errors,verdict,exit,wall_s,failed
1,1.0000,400000,400000,0,8,8,8,0,6,0,6,0,0,0,81365,85047,0,0,1,0,0,PASS,0,93.6,
2,1.0000,400000,400000,0,7,7,7,0,5,0,5,0,0,0,80834,84479,0,0,1,0,0,PASS,0,94.0,
3,1.0000,400000,400000,0,8,8,8,0,6,0,6,0,0,0,81114,84829,0,0,1,0,0,PASS,0,94.5,
4,1.0000,400000,400000,0,5,5,5,1,2,1,2,0,0,0,81352,85058,1,1,1,1,0,PASS,0,92.5,
5,1.0000,400000,400000,0,7,7,7,0,5,0,5,0,0,0,81427,85129,0,0,1,0,0,PASS,0,95.6,
6,1.0000,400000,400000,0,5,5,5,1,2,1,2,0,0,0,81069,84747,0,0,1,0,0,PASS,0,97.6,
7,1.0000,400000,400000,0,4,4,4,0,3,0,3,0,0,0,80843,84633,1,1,1,1,0,PASS,0,94.6,
8,1.0000,400000,400000,0,6,6,6,0,4,0,4,0,0,0,81762,85449,1,0,1,0,0,PASS,0,96.0,
