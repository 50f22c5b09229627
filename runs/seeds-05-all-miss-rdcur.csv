seed,inbound,requests,cycles,held,general_queue_max,probe_queue_max,window_queue_max,window_pool_holds,window_other_holds,pool_holds,bank_holds,shared_bank_holds,older_writeback_holds,writebacks,picker_meetings,picker_behind,picker_judged,picker_judged_behind,reads_judged,reads_judged_behind,bench_errors,verdict,exit,wall_s,failed
1,1.0000,40000,40000,0,1,1,1,0,0,0,0,0,0,0,9217,9631,0,0,1,0,0,PASS,0,10.3,
2,1.0000,40000,40000,0,3,3,3,0,1,0,1,0,0,0,9198,9628,0,0,1,0,0,PASS,0,10.1,
3,1.0000,40000,40000,0,1,1,1,0,0,0,0,0,0,0,9251,9681,0,0,1,0,0,PASS,0,9.8,
4,1.0000,40000,40000,0,1,1,1,0,0,0,0,0,0,0,9249,9649,1,1,1,1,0,PASS,0,10.2,
5,1.0000,40000,40000,0,1,1,1,0,0,0,0,0,0,0,9269,9719,0,0,1,0,0,PASS,0,9.8,
6,1.0000,40000,40000,0,1,1,1,0,0,0,0,0,0,0,9230,9670,0,0,1,0,0,PASS,0,10.7,
7,1.0000,40000,40000,0,1,1,1,0,0,0,0,0,0,0,9274,9677,1,1,1,1,0,PASS,0,10.1,
8,1.0000,40000,40000,0,1,1,1,0,0,0,0,0,0,0,9224,9622,1,0,1,0,0,PASS,0,10.1,
9,1.0000,40000,40000,0,1,1,1,0,0,0,0,0,0,0,9260,9687,0,0,1,0,0,PASS,0,9.8,
10,1.0000,40000,40000,0,1,1,1,0,0,0,0,0,0,0,9324,9747,1,1,1,1,0,PASS,0,9.8,
11,1.0000,40000,40000,0,3,3,3,0,1,0,1,0,0,0,9231,9596,0,0,1,0,0,PASS,0,9.7,
12,1.0000,40000,40000,0,1,1,1,0,0,0,0,0,0,0,9207,9594,0,0,1,0,0,PASS,0,9.7,
13,1.0000,40000,40000,0,1,1,1,0,0,0,0,0,0,0,9169,9565,1,1,1,1,0,PASS,0,9.9,
14,1.0000,40000,40000,0,1,1,1,0,0,0,0,0,0,0,9149,9547,0,0,1,0,0,PASS,0,9.7,
15,1.0000,40000,40000,0,1,1,1,0,0,0,0,0,0,0,9251,9655,0,0,1,0,0,PASS,0,9.3,
16,1.0000,40000,40000,0,1,1,1,0,0,0,0,0,0,0,9247,9631,1,1,1,1,0,PASS,0,9.6,
17,1.0000,40000,40000,0,1,1,1,0,0,0,0,0,0,0,9309,9735,1,1,1,1,0,PASS,0,9.9,
18,1.0000,40000,40000,0,1,1,1,0,0,0,0,0,0,0,9237,9684,0,0,1,0,0,PASS,0,10.2,
19,1.0000,40000,40000,0,4,4,4,0,3,0,3,0,0,0,9118,9539,0,0,1,0,0,PASS,0,10.3,
20,1.0000,40000,40000,0,1,1,1,0,0,0,0,0,0,0,9191,9618,0,0,1,0,0,PASS,0,10.2,
21,1.0000,40000,40000,0,1,1,1,0,0,0,0,0,0,0,9185,9628,1,0,1,0,0,PASS,0,10.5,
22,1.0000,40000,40000,0,1,1,1,0,0,0,0,0,0,0,9231,9603,0,0,1,0,0,PASS,0,9.9,
23,1.0000,40000,40000,0,3,3,3,0,2,0,2,0,0,0,9317,9773,0,0,1,0,0,PASS,0,10.6,
24,1.0000,40000,40000,0,1,1,1,0,0,0,0,0,0,0,9165,9605,0,0,1,0,0,PASS,0,10.5,
25,1.0000,40000,40000,0,1,1,1,0,0,0,0,0,0,0,9071,9471,1,1,1,1,0,PASS,0,10.0,
26,1.0000,40000,40000,0,1,1,1,0,0,0,0,0,0,0,9165,9612,0,0,1,0,0,PASS,0,10.3,
27,1.0000,40000,40000,0,1,1,1,0,0,0,0,0,0,0,9246,9684,1,0,1,0,0,PASS,0,10.6,
28,1.0000,40000,40000,0,1,1,1,0,0,0,0,0,0,0,9257,9677,0,0,1,0,0,PASS,0,10.5,
29,1.0000,40000,40000,0,1,1,1,0,0,0,0,0,0,0,9164,9574,0,0,1,0,0,PASS,0,11.3,
30,1.0000,40000,40000,0,5,5,5,0,4,0,4,0,0,0,9207,9641,0,0,1,0,0,PASS,0,10.5,
31,1.0000,40000,40000,0,1,1,1,0,0,0,0,0,0,0,9128,9569,0,0,1,0,0,PASS,0,10.4,
32,1.0000,40000,40000,0,3,3,3,0,2,0,2,0,0,0,9178,9593,0,0,1,0,0,PASS,0,10.2,
33,1.0000,40000,40000,0,1,1,1,0,0,0,0,0,0,0,9218,9635,0,0,1,0,0,PASS,0,10.5,
34,1.0000,40000,40000,0,3,3,3,0,0,0,1,0,0,0,9157,9576,1,0,1,0,0,PASS,0,12.1,
35,1.0000,40000,40000,0,1,1,1,0,0,0,0,0,0,0,9244,9677,0,0,1,0,0,PASS,0,10.2,
36,1.0000,40000,40000,0,1,1,1,0,0,0,0,0,0,0,9228,9632,1,0,1,0,0,PASS,0,10.3,
37,1.0000,40000,40000,0,1,1,1,0,0,0,0,0,0,0,9178,9634,1,1,1,1,0,PASS,0,11.3,
38,1.0000,40000,40000,0,1,1,1,0,0,0,0,0,0,0,9229,9666,0,0,1,0,0,PASS,0,11.0,
39,1.0000,40000,40000,0,1,1,1,0,0,0,0,0,0,0,9247,9678,0,0,1,0,0,PASS,0,11.6,
40,1.0000,40000,40000,0,1,1,1,0,0,0,0,0,0,0,9203,9644,0,0,1,0,0,PASS,0,12.6,
