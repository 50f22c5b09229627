seed,inbound,requests,cycles,held,general_queue_max,probe_queue_max,window_queue_max,window_pool_holds,window_other_holds,pool_full_share,home_wait,completion_wait,parked,pipeline_and_home,pool_holds,bank_holds,shared_bank_holds,older_writeback_holds,writebacks,picker_meetings,picker_behind,picker_judged,picker_judged_behind,reads_judged,reads_judged_behind,bench_errors,verdict,exit,wall_s,failed
1,1.0000,40000,40000,0,1,1,1,0,0,0.0001,5.84,4.05,0.01,36.08,0,0,0,0,0,9213,9630,0,0,1,0,0,PASS,0,13.2,
2,1.0000,40000,40000,0,1,1,1,0,0,0.0001,5.56,4.2,0.01,36.14,0,0,0,0,0,9139,9570,0,0,1,0,0,PASS,0,11.7,
3,1.0000,40000,40000,0,1,1,1,0,0,0.0001,6.85,3.7,0.01,36.0,0,0,0,0,0,9251,9682,0,0,1,0,0,PASS,0,12.3,
4,1.0000,40000,40000,0,1,1,1,0,0,0.0001,6.4,4.76,0.01,36.23,0,0,0,0,0,9248,9650,1,1,1,1,0,PASS,0,12.9,
5,1.0000,40000,40000,0,1,1,1,0,0,0.0001,5.48,3.74,0.01,36.06,0,0,0,0,0,9270,9721,0,0,1,0,0,PASS,0,12.1,
6,1.0000,40000,40000,0,1,1,1,0,0,0.0001,6.14,4.74,0.01,36.22,0,0,0,0,0,9232,9673,0,0,1,0,0,PASS,0,12.4,
7,1.0000,40000,40000,0,1,1,1,0,0,0.0001,5.32,4.62,0.01,36.18,0,0,0,0,0,9274,9680,1,1,1,1,0,PASS,0,12.7,
8,1.0000,40000,40000,0,1,1,1,0,0,0.0001,6.53,3.91,0.01,36.06,0,0,0,0,0,9223,9625,1,0,1,0,0,PASS,0,12.6,
9,1.0000,40000,40000,0,1,1,1,0,0,0.0001,5.71,4.08,0.01,36.14,0,0,0,0,0,9259,9688,0,0,1,0,0,PASS,0,12.5,
10,1.0000,40000,40000,0,1,1,1,0,0,0.0001,5.94,4.44,0.01,36.18,0,0,0,0,0,9329,9750,1,1,1,1,0,PASS,0,10.7,
11,1.0000,40000,40000,0,1,1,1,0,0,0.0001,6.93,4.34,0.01,36.13,0,0,0,0,0,9224,9625,0,0,1,0,0,PASS,0,11.0,
12,1.0000,40000,40000,0,1,1,1,0,0,0.0001,5.63,3.8,0.01,36.06,0,0,0,0,0,9203,9597,0,0,1,0,0,PASS,0,10.5,
13,1.0000,40000,40000,0,1,1,1,0,0,0.0001,6.39,4.89,0.01,36.26,0,0,0,0,0,9169,9566,1,1,1,1,0,PASS,0,11.4,
14,1.0000,40000,40000,0,1,1,1,0,0,0.0001,6.0,3.87,0.01,36.07,0,0,0,0,0,9147,9548,0,0,1,0,0,PASS,0,11.3,
15,1.0000,40000,40000,0,1,1,1,0,0,0.0001,5.8,3.75,0.01,36.05,0,0,0,0,0,9249,9660,0,0,1,0,0,PASS,0,12.0,
16,1.0000,40000,40000,0,1,1,1,0,0,0.0001,6.48,4.54,0.01,36.17,0,0,0,0,0,9202,9620,1,1,1,1,0,PASS,0,12.0,
17,1.0000,40000,40000,0,1,1,1,0,0,0.0001,5.71,3.8,0.01,36.08,0,0,0,0,0,9309,9740,1,1,1,1,0,PASS,0,11.6,
18,1.0000,40000,40000,0,1,1,1,0,0,0.0001,5.37,4.09,0.01,36.13,0,0,0,0,0,9231,9688,0,0,1,0,0,PASS,0,12.5,
19,1.0000,40000,40000,0,1,1,1,0,0,0.0001,6.23,4.22,0.01,36.13,0,0,0,0,0,9134,9561,0,0,1,0,0,PASS,0,11.7,
20,1.0000,40000,40000,0,1,1,1,0,0,0.0001,5.52,4.5,0.01,36.17,0,0,0,0,0,9192,9621,0,0,1,0,0,PASS,0,13.0,
21,1.0000,40000,40000,0,1,1,1,0,0,0.0001,6.22,4.38,0.01,36.1,0,0,0,0,0,9183,9629,1,0,1,0,0,PASS,0,11.6,
22,1.0000,40000,40000,0,1,1,1,0,0,0.0001,6.38,3.82,0.01,36.05,0,0,0,0,0,9233,9608,0,0,1,0,0,PASS,0,11.1,
23,1.0000,40000,40000,0,1,1,1,0,0,0.0001,6.04,3.36,0.01,36.01,0,0,0,0,0,9233,9694,0,0,1,0,0,PASS,0,10.7,
24,1.0000,40000,40000,0,1,1,1,0,0,0.0001,5.94,4.2,0.01,36.09,0,0,0,0,0,9166,9609,0,0,1,0,0,PASS,0,12.0,
25,1.0000,40000,40000,0,1,1,1,0,0,0.0001,5.45,4.02,0.01,36.08,0,0,0,0,0,9074,9476,1,1,1,1,0,PASS,0,11.1,
26,1.0000,40000,40000,0,1,1,1,0,0,0.0001,6.24,4.21,0.01,36.12,0,0,0,0,0,9161,9613,0,0,1,0,0,PASS,0,11.1,
27,1.0000,40000,40000,0,1,1,1,0,0,0.0001,6.01,4.84,0.0,36.21,0,0,0,0,0,9247,9689,1,0,1,0,0,PASS,0,10.7,
28,1.0000,40000,40000,0,1,1,1,0,0,0.0001,5.03,4.09,0.01,36.11,0,0,0,0,0,9257,9681,0,0,1,0,0,PASS,0,10.8,
29,1.0000,40000,40000,0,1,1,1,0,0,0.0001,5.2,4.86,0.0,36.26,0,0,0,0,0,9164,9575,0,0,1,0,0,PASS,0,10.8,
30,1.0000,40000,40000,0,1,1,1,0,0,0.0001,7.78,3.41,0.01,36.01,0,0,0,0,0,9243,9717,0,0,1,0,0,PASS,0,11.5,
31,1.0000,40000,40000,0,1,1,1,0,0,0.0001,5.73,4.86,0.01,36.24,0,0,0,0,0,9127,9573,0,0,1,0,0,PASS,0,12.0,
32,1.0000,40000,40000,0,1,1,1,0,0,0.0001,5.5,5.09,0.01,36.3,0,0,0,0,0,9193,9607,0,0,1,0,0,PASS,0,11.6,
33,1.0000,40000,40000,0,1,1,1,0,0,0.0001,5.95,4.8,0.01,36.21,0,0,0,0,0,9218,9636,0,0,1,0,0,PASS,0,10.8,
34,1.0000,40000,40000,0,1,1,1,0,0,0.0001,6.16,4.04,0.01,36.1,0,0,0,0,0,9195,9623,1,0,1,0,0,PASS,0,11.5,
35,1.0000,40000,40000,0,1,1,1,0,0,0.0001,5.8,3.85,0.01,36.08,0,0,0,0,0,9244,9677,0,0,1,0,0,PASS,0,12.2,
36,1.0000,40000,40000,0,1,1,1,0,0,0.0001,5.18,4.21,0.01,36.14,0,0,0,0,0,9228,9639,1,0,1,0,0,PASS,0,10.9,
37,1.0000,40000,40000,0,1,1,1,0,0,0.0001,6.21,4.37,0.01,36.16,0,0,0,0,0,9178,9637,1,1,1,1,0,PASS,0,11.9,
38,1.0000,40000,40000,0,1,1,1,0,0,0.0001,6.8,4.2,0.01,36.13,0,0,0,0,0,9226,9669,0,0,1,0,0,PASS,0,13.3,
39,1.0000,40000,40000,0,1,1,1,0,0,0.0001,5.13,4.76,0.01,36.22,0,0,0,0,0,9250,9682,0,0,1,0,0,PASS,0,11.2,
40,1.0000,40000,40000,0,1,1,1,0,0,0.0001,6.1,4.09,0.01,36.11,0,0,0,0,0,9204,9645,0,0,1,0,0,PASS,0,12.0,
