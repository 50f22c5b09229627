seed,inbound,requests,cycles,held,general_queue_max,probe_queue_max,window_queue_max,window_pool_holds,window_other_holds,pool_holds,bank_holds,shared_bank_holds,older_writeback_holds,writebacks,picker_meetings,picker_behind,picker_judged,picker_judged_behind,reads_judged,reads_judged_behind,bench_errors,verdict,exit,wall_s,failed
1,1.0000,399999,400000,0,23,23,23,131180,22025,131671,25,22148,0,153960,79379,87738,0,0,1,0,1,FAIL,0,417.4,bench FAIL, exit 0; 399999 requests in 400000 cycles
2,1.0000,399999,400000,0,25,25,25,131424,22103,131985,21,22237,0,154294,79536,87891,0,0,1,0,1,FAIL,0,425.5,bench FAIL, exit 0; 399999 requests in 400000 cycles
3,1.0000,400000,400000,0,23,23,23,131366,22024,131950,10,22166,0,154157,79593,88011,0,0,1,0,0,PASS,0,427.6,
4,1.0000,399999,400000,0,26,26,26,130441,22504,130971,25,22609,0,153703,79216,87551,1,1,1,1,1,FAIL,0,417.3,bench FAIL, exit 0; 399999 requests in 400000 cycles
5,1.0000,399991,400000,9,27,27,27,130961,21920,131600,16,22031,0,153653,79209,87489,0,0,2,0,2,FAIL,0,429.1,bench FAIL, exit 0; 399991 requests in 400000 cycles; 9 held cycles
6,1.0000,399998,400000,1,27,27,27,130877,22159,131474,28,22281,0,153816,79286,87549,0,0,1,0,2,FAIL,0,432.1,bench FAIL, exit 0; 399998 requests in 400000 cycles; 1 held cycles
7,1.0000,400000,400000,0,29,29,29,130963,22319,131550,35,22440,0,154070,79754,88108,1,1,1,1,1,FAIL,0,437.5,bench FAIL, exit 0; general queue 29 over 27
8,1.0000,399998,400000,1,27,27,27,130785,22178,131339,34,22298,0,153725,79530,87748,1,0,1,0,2,FAIL,0,430.0,bench FAIL, exit 0; 399998 requests in 400000 cycles; 1 held cycles
