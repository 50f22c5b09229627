seed,inbound,requests,cycles,held,general_queue_max,probe_queue_max,window_queue_max,window_pool_holds,window_other_holds,pool_holds,bank_holds,shared_bank_holds,older_writeback_holds,writebacks,picker_meetings,picker_behind,picker_judged,picker_judged_behind,reads_judged,reads_judged_behind,bench_errors,verdict,exit,wall_s,failed
1,0.9999,399968,400000,32,17,17,17,1,42,1,42,0,0,0,81179,84813,0,0,1,0,2,FAIL,0,104.7,bench FAIL, exit 0; 399968 requests in 400000 cycles; 32 held cycles
2,0.9999,399974,400000,26,19,19,19,0,35,0,35,0,0,0,81199,84836,0,0,1,0,2,FAIL,0,102.2,bench FAIL, exit 0; 399974 requests in 400000 cycles; 26 held cycles
3,1.0000,399982,400000,18,16,16,16,3,25,3,25,0,0,0,81101,84818,0,0,1,0,2,FAIL,0,108.2,bench FAIL, exit 0; 399982 requests in 400000 cycles; 18 held cycles
4,0.9999,399972,400000,28,17,17,17,0,38,0,38,0,0,0,81290,85014,1,1,1,1,2,FAIL,0,102.5,bench FAIL, exit 0; 399972 requests in 400000 cycles; 28 held cycles
5,1.0000,399987,400000,13,14,14,14,0,19,0,19,0,0,0,81130,84875,0,0,1,0,2,FAIL,0,100.0,bench FAIL, exit 0; 399987 requests in 400000 cycles; 13 held cycles
6,1.0000,399988,400000,12,13,13,13,0,22,0,22,0,0,0,81189,84921,0,0,1,0,2,FAIL,0,100.8,bench FAIL, exit 0; 399988 requests in 400000 cycles; 12 held cycles
