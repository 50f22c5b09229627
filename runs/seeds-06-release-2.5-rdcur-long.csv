seed,inbound,requests,cycles,held,general_queue_max,probe_queue_max,window_queue_max,window_pool_holds,window_other_holds,pool_holds,bank_holds,shared_bank_holds,older_writeback_holds,writebacks,picker_meetings,picker_behind,picker_judged,picker_judged_behind,reads_judged,reads_judged_behind,bench_errors,verdict,exit,wall_s,failed
9,1.0000,400000,400000,0,5,5,5,2,1,2,1,0,0,0,80918,84618,0,0,1,0,0,PASS,0,111.1,
10,1.0000,399997,400000,3,13,13,13,0,12,0,12,0,0,0,81401,85159,1,1,1,1,2,FAIL,0,112.2,bench FAIL, exit 0; 399997 requests in 400000 cycles; 3 held cycles
11,1.0000,400000,400000,0,6,6,6,1,3,1,3,0,0,0,81124,84807,0,0,1,0,0,PASS,0,110.9,
12,1.0000,400000,400000,0,4,4,4,0,3,0,3,0,0,0,81477,85155,0,0,1,0,0,PASS,0,116.5,
13,1.0000,399995,400000,5,11,11,11,1,10,1,10,0,0,0,81279,84825,1,1,1,1,2,FAIL,0,121.8,bench FAIL, exit 0; 399995 requests in 400000 cycles; 5 held cycles
14,1.0000,400000,400000,0,1,1,1,0,0,0,0,0,0,0,81259,84977,0,0,1,0,0,PASS,0,118.3,
15,1.0000,400000,400000,0,9,9,9,2,5,2,5,0,0,0,81057,84788,0,0,1,0,0,PASS,0,115.8,
16,1.0000,400000,400000,0,3,3,3,0,1,0,1,0,0,0,81008,84706,1,1,1,1,0,PASS,0,111.5,
17,1.0000,399992,400000,8,15,15,15,1,16,1,16,0,0,0,81546,85176,1,1,1,1,2,FAIL,0,129.7,bench FAIL, exit 0; 399992 requests in 400000 cycles; 8 held cycles
18,1.0000,399997,400000,3,9,9,9,1,7,1,7,0,0,0,81387,85111,0,0,1,0,2,FAIL,0,114.2,bench FAIL, exit 0; 399997 requests in 400000 cycles; 3 held cycles
19,1.0000,400000,400000,0,7,7,7,1,5,1,5,0,0,0,81275,85104,0,0,1,0,0,PASS,0,103.0,
20,1.0000,400000,400000,0,5,5,5,1,2,1,2,0,0,0,81131,84808,0,0,1,0,0,PASS,0,98.9,
21,1.0000,399997,400000,3,11,11,11,3,9,3,9,0,0,0,80959,84623,1,0,1,0,2,FAIL,0,100.6,bench FAIL, exit 0; 399997 requests in 400000 cycles; 3 held cycles
22,1.0000,400000,400000,0,7,7,7,0,5,0,5,0,0,0,81339,85125,0,0,1,0,0,PASS,0,99.6,
23,1.0000,400000,400000,0,4,4,4,0,3,0,3,0,0,0,81143,84826,0,0,1,0,0,PASS,0,108.1,
24,1.0000,400000,400000,0,4,4,4,0,3,0,3,0,0,0,81051,84842,0,0,1,0,0,PASS,0,97.8,
