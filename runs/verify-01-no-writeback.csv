seed,inbound,requests,cycles,held,general_queue_max,probe_queue_max,window_queue_max,window_pool_holds,window_other_holds,pool_holds,bank_holds,shared_bank_holds,older_writeback_holds,writebacks,picker_meetings,picker_behind,picker_judged,picker_judged_behind,reads_judged,reads_judged_behind,bench_errors,verdict,exit,wall_s,failed
1,1.0000,80000,80000,0,9,9,1,0,0,0,128,0,0,0,201,204,0,0,8,0,0,PASS,0,12.1,
2,1.0000,80000,80000,0,9,9,1,0,0,0,128,0,0,0,243,244,0,0,9,0,0,PASS,0,12.0,
3,1.0000,80000,80000,0,9,9,6,0,5,0,133,0,0,0,240,243,0,0,9,0,0,PASS,0,12.7,
4,1.0000,80000,80000,0,9,9,1,0,0,0,128,0,0,0,224,225,0,0,9,0,0,PASS,0,12.6,
5,1.0000,80000,80000,0,9,9,1,0,0,0,128,0,0,0,234,235,0,0,9,0,0,PASS,0,12.8,
6,1.0000,80000,80000,0,9,9,3,0,1,0,129,0,0,0,245,249,0,0,9,0,0,PASS,0,13.0,
7,1.0000,80000,80000,0,9,9,1,0,0,0,128,0,0,0,236,238,0,0,9,0,0,PASS,0,12.8,
8,1.0000,80000,80000,0,9,9,1,0,0,0,128,0,0,0,223,225,0,0,9,0,0,PASS,0,13.0,
9,1.0000,80000,80000,0,9,9,1,0,0,0,128,0,0,0,231,233,0,0,8,0,0,PASS,0,12.9,
10,1.0000,80000,80000,0,9,9,1,0,0,0,128,0,0,0,226,228,0,0,9,0,0,PASS,0,12.9,
11,1.0000,80000,80000,0,9,9,1,0,0,0,128,0,0,0,219,221,0,0,9,0,0,PASS,0,13.4,
12,1.0000,80000,80000,0,9,9,1,0,0,0,128,0,0,0,219,221,0,0,9,0,0,PASS,0,12.8,
13,1.0000,80000,80000,0,9,9,1,0,0,0,128,0,0,0,243,245,0,0,9,0,0,PASS,0,12.2,
14,1.0000,80000,80000,0,9,9,1,0,0,0,128,0,0,0,233,234,0,0,9,0,0,PASS,0,12.3,
15,1.0000,80000,80000,0,9,9,1,0,0,0,128,0,0,0,215,217,0,0,9,0,0,PASS,0,12.6,
16,1.0000,80000,80000,0,9,9,1,0,0,0,128,0,0,0,228,228,0,0,9,0,0,PASS,0,12.3,
17,1.0000,80000,80000,0,9,9,1,0,0,0,128,0,0,0,216,220,0,0,9,0,0,PASS,0,12.2,
18,1.0000,80000,80000,0,9,9,1,0,0,0,128,0,0,0,238,238,0,0,9,0,0,PASS,0,12.0,
19,1.0000,80000,80000,0,9,9,1,0,0,0,128,0,0,0,225,226,0,0,8,0,0,PASS,0,12.0,
20,1.0000,80000,80000,0,9,9,1,0,0,0,128,0,0,0,234,234,0,0,9,0,0,PASS,0,11.9,
21,1.0000,80000,80000,0,9,9,1,0,0,0,128,0,0,0,233,236,0,0,9,0,0,PASS,0,12.0,
22,1.0000,80000,80000,0,9,9,1,0,0,0,128,0,0,0,221,223,0,0,9,0,0,PASS,0,11.9,
23,1.0000,80000,80000,0,9,9,4,0,2,0,130,0,0,0,195,198,0,0,8,0,0,PASS,0,12.2,
24,1.0000,80000,80000,0,9,9,1,0,0,0,128,0,0,0,209,211,0,0,9,0,0,PASS,0,12.4,
25,1.0000,80000,80000,0,9,9,1,0,0,0,128,0,0,0,222,226,0,0,9,0,0,PASS,0,13.0,
26,1.0000,80000,80000,0,9,9,1,0,0,0,128,0,0,0,241,244,0,0,9,0,0,PASS,0,12.9,
27,1.0000,80000,80000,0,9,9,1,0,0,0,128,0,0,0,210,211,0,0,9,0,0,PASS,0,14.5,
28,1.0000,80000,80000,0,9,9,1,0,0,0,128,0,0,0,204,204,0,0,9,0,0,PASS,0,13.2,
29,1.0000,80000,80000,0,9,9,1,0,0,0,128,0,0,0,216,218,0,0,9,0,0,PASS,0,13.1,
30,1.0000,80000,80000,0,9,9,4,0,2,0,130,0,0,0,251,255,0,0,9,0,0,PASS,0,15.3,
31,1.0000,80000,80000,0,9,9,1,0,0,0,128,0,0,0,215,217,0,0,9,0,0,PASS,0,12.8,
32,1.0000,80000,80000,0,9,9,3,0,2,0,130,0,0,0,241,241,0,0,9,0,0,PASS,0,13.1,
33,1.0000,80000,80000,0,9,9,1,0,0,0,128,0,0,0,206,209,0,0,8,0,0,PASS,0,13.8,
34,1.0000,80000,80000,0,9,9,1,0,0,0,128,0,0,0,245,246,0,0,9,0,0,PASS,0,12.8,
35,1.0000,80000,80000,0,9,9,1,0,0,0,128,0,0,0,205,207,0,0,8,0,0,PASS,0,12.5,
36,1.0000,80000,80000,0,9,9,1,0,0,0,128,0,0,0,246,248,0,0,9,0,0,PASS,0,13.0,
37,1.0000,80000,80000,0,9,9,1,0,0,0,128,0,0,0,238,239,0,0,9,0,0,PASS,0,12.1,
38,1.0000,80000,80000,0,9,9,1,0,0,0,128,0,0,0,225,227,0,0,9,0,0,PASS,0,12.3,
39,1.0000,80000,80000,0,9,9,1,0,0,0,128,0,0,0,254,257,0,0,9,0,0,PASS,0,12.3,
40,1.0000,80000,80000,0,9,9,1,0,0,0,128,0,0,0,232,236,0,0,9,0,0,PASS,0,12.6,
