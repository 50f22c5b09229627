seed,inbound,requests,cycles,held,general_queue_max,probe_queue_max,window_queue_max,window_pool_holds,window_other_holds,pool_full_share,home_wait,completion_wait,parked,pipeline_and_home,pool_holds,bank_holds,shared_bank_holds,older_writeback_holds,writebacks,picker_meetings,picker_behind,picker_judged,picker_judged_behind,reads_judged,reads_judged_behind,bench_errors,verdict,exit,wall_s,failed
1,1.0000,400000,400000,0,1,1,1,0,0,0.0,7.06,6.83,0.01,37.32,0,0,0,0,0,81211,84970,0,0,1,0,0,PASS,0,159.2,
2,1.0000,400000,400000,0,1,1,1,0,0,0.0,8.96,5.74,0.01,37.04,0,0,0,0,0,81341,85055,0,0,1,0,0,PASS,0,173.9,
3,1.0000,400000,400000,0,1,1,1,0,0,0.0,7.9,5.62,0.01,37.01,0,0,0,0,0,81438,85173,0,0,1,0,0,PASS,0,162.9,
4,1.0000,400000,400000,0,1,1,1,0,0,0.0,7.29,6.63,0.01,37.25,0,0,0,0,0,81106,84769,1,1,1,1,0,PASS,0,166.4,
