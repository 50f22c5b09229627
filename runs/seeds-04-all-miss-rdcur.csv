seed,inbound,requests,cycles,held,general_queue_max,probe_queue_max,window_queue_max,window_pool_holds,window_other_holds,pool_holds,bank_holds,shared_bank_holds,older_writeback_holds,writebacks,picker_meetings,picker_behind,picker_judged,picker_judged_behind,reads_judged,reads_judged_behind,bench_errors,verdict,exit,wall_s,failed
1,1.0000,40000,40000,0,4,4,4,0,2,0,2,0,0,0,9213,9639,0,0,1,0,0,PASS,0,13.0,
2,1.0000,40000,40000,0,3,3,3,0,2,0,2,0,0,0,9199,9629,0,0,1,0,0,PASS,0,11.7,
3,1.0000,40000,40000,0,3,3,3,0,1,0,1,0,0,0,9220,9648,0,0,1,0,0,PASS,0,12.0,
4,1.0000,40000,40000,0,4,4,4,0,3,0,3,0,0,0,9262,9675,1,1,1,1,0,PASS,0,13.6,
5,1.0000,40000,40000,0,6,6,6,0,5,0,5,0,0,0,9265,9720,0,0,1,0,0,PASS,0,12.8,
6,1.0000,40000,40000,0,3,3,3,0,2,0,2,0,0,0,9227,9665,0,0,1,0,0,PASS,0,11.6,
7,1.0000,40000,40000,0,1,1,1,0,0,0,0,0,0,0,9274,9677,1,1,1,1,0,PASS,0,12.1,
8,1.0000,40000,40000,0,6,6,6,0,5,0,5,0,0,0,9265,9727,1,0,1,0,0,PASS,0,11.7,
9,1.0000,40000,40000,0,4,4,4,0,1,0,2,0,0,0,9237,9651,0,0,1,0,0,PASS,0,12.0,
10,1.0000,40000,40000,0,3,3,3,0,1,0,1,0,0,0,9334,9757,1,1,1,1,0,PASS,0,13.0,
11,1.0000,40000,40000,0,7,7,7,0,5,0,5,0,0,0,9282,9697,0,0,1,0,0,PASS,0,11.7,
12,1.0000,40000,40000,0,6,6,6,0,4,0,4,0,0,0,9167,9555,0,0,1,0,0,PASS,0,13.9,
13,1.0000,40000,40000,0,11,11,11,0,10,0,10,0,0,0,9213,9641,1,1,1,1,0,PASS,0,12.6,
14,1.0000,40000,40000,0,4,4,4,0,2,0,2,0,0,0,9206,9585,0,0,1,0,0,PASS,0,13.6,
15,1.0000,40000,40000,0,3,3,3,0,2,0,2,0,0,0,9273,9682,0,0,1,0,0,PASS,0,11.8,
16,1.0000,40000,40000,0,1,1,1,0,0,0,0,0,0,0,9247,9631,1,1,1,1,0,PASS,0,12.0,
17,1.0000,40000,40000,0,1,1,1,0,0,0,0,0,0,0,9309,9735,1,1,1,1,0,PASS,0,11.5,
18,1.0000,40000,40000,0,3,3,3,0,1,0,1,0,0,0,9197,9636,0,0,1,0,0,PASS,0,10.6,
19,1.0000,40000,40000,0,3,3,3,0,1,0,1,0,0,0,9105,9481,0,0,1,0,0,PASS,0,11.0,
20,1.0000,40000,40000,0,3,3,3,0,1,0,1,0,0,0,9269,9732,0,0,1,0,0,PASS,0,10.5,
21,1.0000,40000,40000,0,9,9,9,0,6,0,7,0,0,0,9302,9738,1,0,1,0,0,PASS,0,10.5,
22,1.0000,40000,40000,0,3,3,3,0,0,0,1,0,0,0,9197,9609,0,0,1,0,0,PASS,0,10.4,
23,1.0000,40000,40000,0,3,3,3,0,1,0,1,0,0,0,9339,9806,0,0,1,0,0,PASS,0,9.9,
24,1.0000,40000,40000,0,3,3,3,0,2,0,2,0,0,0,9160,9597,0,0,1,0,0,PASS,0,10.1,
25,1.0000,40000,40000,0,4,4,4,0,3,0,3,0,0,0,9127,9525,1,1,1,1,0,PASS,0,10.5,
26,1.0000,40000,40000,0,3,3,3,0,2,0,2,0,0,0,9189,9638,0,0,1,0,0,PASS,0,10.4,
27,1.0000,40000,40000,0,1,1,1,0,0,0,0,0,0,0,9246,9684,1,0,1,0,0,PASS,0,10.4,
28,1.0000,40000,40000,0,3,3,3,0,1,0,1,0,0,0,9223,9660,0,0,1,0,0,PASS,0,10.6,
29,1.0000,40000,40000,0,1,1,1,0,0,0,0,0,0,0,9164,9574,0,0,1,0,0,PASS,0,10.3,
30,1.0000,40000,40000,0,11,11,11,0,10,0,10,0,0,0,9243,9672,0,0,1,0,0,PASS,0,10.5,
31,1.0000,40000,40000,0,3,3,3,0,1,0,1,0,0,0,9123,9565,0,0,1,0,0,PASS,0,10.6,
32,1.0000,40000,40000,0,4,4,4,0,3,0,3,0,0,0,9182,9609,0,0,1,0,0,PASS,0,10.5,
33,1.0000,40000,40000,0,3,3,3,0,2,0,2,0,0,0,9079,9468,0,0,1,0,0,PASS,0,10.2,
34,1.0000,40000,40000,0,3,3,3,0,0,0,2,0,0,0,9157,9576,1,0,1,0,0,PASS,0,10.1,
35,1.0000,40000,40000,0,3,3,3,0,1,0,1,0,0,0,9242,9676,0,0,1,0,0,PASS,0,10.0,
36,1.0000,40000,40000,0,1,1,1,0,0,0,0,0,0,0,9228,9632,1,0,1,0,0,PASS,0,10.0,
37,0.9998,39992,40000,8,18,18,18,0,17,0,17,0,0,0,9215,9670,1,1,1,1,2,FAIL,0,10.1,bench FAIL, exit 0; 39992 requests in 40000 cycles; 8 held cycles
38,1.0000,40000,40000,0,5,5,5,0,4,0,4,0,0,0,9199,9614,0,0,1,0,0,PASS,0,10.2,
39,1.0000,40000,40000,0,1,1,1,0,0,0,0,0,0,0,9247,9678,0,0,1,0,0,PASS,0,9.9,
40,1.0000,40000,40000,0,4,4,4,0,1,0,3,0,0,0,9294,9728,0,0,1,0,0,PASS,0,9.8,
