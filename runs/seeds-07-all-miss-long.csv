seed,inbound,requests,cycles,held,general_queue_max,probe_queue_max,window_queue_max,window_pool_holds,window_other_holds,pool_full_share,home_wait,completion_wait,parked,pipeline_and_home,pool_holds,bank_holds,shared_bank_holds,older_writeback_holds,writebacks,picker_meetings,picker_behind,picker_judged,picker_judged_behind,reads_judged,reads_judged_behind,bench_errors,verdict,exit,wall_s,failed
1,1.0000,399998,400000,0,15,15,15,153502,18,0.3783,2.03,10.8,0.21,40.65,153964,0,0,25,154302,79158,87697,0,0,1,0,1,FAIL,0,506.8,bench FAIL, exit 0; 399998 requests in 400000 cycles
2,1.0000,399998,400000,2,23,23,23,152785,0,0.3769,1.98,10.93,0.21,40.59,153406,0,0,4,153586,78749,87234,0,0,1,0,2,FAIL,0,508.9,bench FAIL, exit 0; 399998 requests in 400000 cycles; 2 held cycles
3,1.0000,399996,400000,0,23,23,23,152705,2,0.377,2.0,10.9,0.21,40.61,153450,0,0,3,153482,78777,87203,0,0,1,0,1,FAIL,0,513.3,bench FAIL, exit 0; 399996 requests in 400000 cycles
4,1.0000,399993,400000,0,19,19,19,152960,43,0.3773,2.02,10.81,0.21,40.65,153549,0,0,49,153854,79254,87558,1,1,1,1,1,FAIL,0,529.8,bench FAIL, exit 0; 399993 requests in 400000 cycles
5,1.0000,399997,400000,2,24,24,24,152669,0,0.3768,1.99,10.91,0.21,40.6,153363,0,0,2,153413,78705,87061,0,0,1,0,2,FAIL,0,525.8,bench FAIL, exit 0; 399997 requests in 400000 cycles; 2 held cycles
6,1.0000,400000,400000,0,21,21,21,152471,0,0.3763,1.97,10.92,0.21,40.61,153149,0,0,4,153206,78644,87150,0,0,2,0,0,PASS,0,513.2,
7,1.0000,399999,400000,0,23,23,23,152669,0,0.3768,1.99,10.9,0.21,40.63,153387,0,0,1,153453,78447,86857,1,1,1,1,1,FAIL,0,520.9,bench FAIL, exit 0; 399999 requests in 400000 cycles
8,1.0000,399997,400000,0,19,19,19,153404,9,0.3783,2.01,10.81,0.21,40.66,153993,0,0,14,154204,79167,87663,1,0,1,0,1,FAIL,0,538.6,bench FAIL, exit 0; 399997 requests in 400000 cycles
9,1.0000,399999,400000,0,19,19,19,153003,4,0.3773,2.01,10.81,0.21,40.66,153600,0,0,15,153799,79171,87603,0,0,1,0,1,FAIL,0,560.1,bench FAIL, exit 0; 399999 requests in 400000 cycles
10,1.0000,399997,400000,0,21,21,21,152759,0,0.377,2.0,10.86,0.21,40.65,153449,0,0,0,153527,78755,87257,1,1,1,1,1,FAIL,0,521.7,bench FAIL, exit 0; 399997 requests in 400000 cycles
11,1.0000,399999,400000,0,21,21,21,152931,0,0.3773,2.0,10.85,0.21,40.65,153586,0,0,1,153709,78778,87348,0,0,1,0,1,FAIL,0,530.3,bench FAIL, exit 0; 399999 requests in 400000 cycles
12,1.0000,399998,400000,0,19,19,19,153254,1,0.378,2.02,10.84,0.2,40.66,153855,0,0,2,154033,79292,87947,0,0,1,0,1,FAIL,0,549.2,bench FAIL, exit 0; 399998 requests in 400000 cycles
13,1.0000,399998,400000,0,18,18,18,153027,1,0.3772,2.0,10.87,0.21,40.62,153564,0,0,15,153782,78763,87413,1,1,1,1,1,FAIL,0,552.5,bench FAIL, exit 0; 399998 requests in 400000 cycles
14,1.0000,399998,400000,0,16,16,16,153186,20,0.3776,2.0,10.8,0.21,40.67,153732,0,0,26,153995,79103,87654,0,0,1,0,1,FAIL,0,531.2,bench FAIL, exit 0; 399998 requests in 400000 cycles
15,1.0000,399994,400000,0,23,23,23,152720,0,0.3769,2.0,10.89,0.21,40.64,153430,0,0,1,153505,79037,87567,0,0,1,0,1,FAIL,0,528.1,bench FAIL, exit 0; 399994 requests in 400000 cycles
16,1.0000,399999,400000,1,24,24,24,152909,0,0.3774,1.98,10.9,0.21,40.63,153641,0,0,1,153653,78683,87134,1,1,2,1,2,FAIL,0,524.4,bench FAIL, exit 0; 399999 requests in 400000 cycles; 1 held cycles
