seed,inbound,requests,cycles,held,general_queue_max,probe_queue_max,window_queue_max,window_pool_holds,window_other_holds,pool_full_share,home_wait,completion_wait,parked,pipeline_and_home,pool_holds,bank_holds,shared_bank_holds,older_writeback_holds,writebacks,picker_meetings,picker_behind,picker_judged,picker_judged_behind,reads_judged,reads_judged_behind,bench_errors,verdict,exit,wall_s,failed
1,1.0000,39999,40000,0,14,14,14,15112,1,0.3312,2.46,10.03,0.2,39.5,15574,0,0,8,15889,9377,10443,0,0,1,0,1,FAIL,0,15.1,bench FAIL, exit 0; 39999 requests in 40000 cycles
2,1.0000,40000,40000,0,19,19,19,14947,0,0.331,2.32,10.25,0.2,39.53,15568,0,0,4,15748,9164,10195,0,0,1,0,0,PASS,0,15.1,
3,1.0000,40000,40000,0,21,21,21,14976,0,0.3339,2.45,10.18,0.21,39.63,15721,0,0,1,15758,9308,10329,0,0,1,0,0,PASS,0,15.8,
4,1.0000,40000,40000,0,17,17,17,14905,1,0.3297,2.4,10.18,0.21,39.51,15494,0,0,7,15691,9317,10355,1,1,1,1,0,PASS,0,16.7,
5,1.0000,40000,40000,0,21,21,21,15026,0,0.334,2.43,10.23,0.2,39.56,15720,0,0,2,15779,9291,10358,0,0,1,0,0,PASS,0,15.9,
6,1.0000,40000,40000,0,21,21,21,15053,0,0.3343,2.43,10.3,0.2,39.43,15731,0,0,4,15787,9473,10505,0,0,1,0,0,PASS,0,16.6,
7,1.0000,40000,40000,0,20,20,20,15014,0,0.3341,2.44,10.24,0.2,39.54,15732,0,0,1,15804,9296,10270,1,1,1,1,0,PASS,0,19.1,
8,1.0000,40000,40000,0,16,16,16,15096,0,0.3336,2.38,10.07,0.2,39.54,15685,0,0,5,15896,9319,10362,1,0,1,0,0,PASS,0,18.3,
9,1.0000,40000,40000,0,17,17,17,14950,0,0.3304,2.36,10.1,0.19,39.62,15547,0,0,11,15738,9332,10383,0,0,1,0,0,PASS,0,16.5,
10,1.0000,40000,40000,0,20,20,20,15039,0,0.3345,2.47,10.18,0.2,39.57,15729,0,0,0,15809,9261,10268,1,1,1,1,0,PASS,0,16.7,
11,1.0000,39999,40000,0,19,19,19,14973,0,0.3322,2.46,10.12,0.2,39.55,15628,0,0,1,15748,9415,10499,0,0,1,0,1,FAIL,0,20.4,bench FAIL, exit 0; 39999 requests in 40000 cycles
12,1.0000,40000,40000,0,18,18,18,15014,0,0.3321,2.36,10.19,0.19,39.59,15615,0,0,1,15792,9292,10313,0,0,1,0,0,PASS,0,17.4,
13,1.0000,40000,40000,0,17,17,17,15049,0,0.3311,2.41,10.14,0.2,39.46,15586,0,0,14,15800,9303,10350,1,1,1,1,0,PASS,0,15.1,
14,1.0000,40000,40000,0,16,16,16,15038,5,0.3315,2.34,10.13,0.2,39.62,15584,0,0,11,15812,9391,10420,0,0,1,0,0,PASS,0,16.7,
15,1.0000,40000,40000,0,20,20,20,14940,0,0.3324,2.47,10.25,0.2,39.56,15650,0,0,1,15721,9432,10474,0,0,2,0,0,PASS,0,15.3,
16,1.0000,40000,40000,0,24,24,24,15026,0,0.3348,2.37,10.42,0.2,39.47,15758,0,0,1,15775,9305,10351,1,1,1,1,0,PASS,0,19.6,
17,1.0000,40000,40000,0,20,20,20,14961,0,0.3331,2.44,10.23,0.2,39.57,15680,0,0,0,15755,9328,10381,1,1,1,1,0,PASS,0,19.3,
18,1.0000,39998,40000,0,17,17,17,15025,0,0.3304,2.27,10.16,0.2,39.56,15546,0,0,8,15801,9360,10372,0,0,1,0,1,FAIL,0,16.9,bench FAIL, exit 0; 39998 requests in 40000 cycles
19,1.0000,39998,40000,2,22,22,22,14905,0,0.3329,2.37,10.34,0.2,39.46,15663,0,0,3,15687,9254,10274,0,0,1,0,2,FAIL,0,16.1,bench FAIL, exit 0; 39998 requests in 40000 cycles; 2 held cycles
20,1.0000,40000,40000,0,21,21,21,15039,0,0.3321,2.42,10.12,0.2,39.45,15630,0,0,8,15793,9308,10366,0,0,1,0,0,PASS,0,18.1,
21,1.0000,40000,40000,0,17,17,17,14991,0,0.33,2.45,10.02,0.19,39.58,15523,0,0,6,15756,9361,10409,1,0,1,0,0,PASS,0,15.7,
22,1.0000,40000,40000,0,16,16,16,14869,3,0.3284,2.31,10.01,0.2,39.68,15449,0,0,9,15676,9270,10327,0,0,1,0,0,PASS,0,18.6,
23,1.0000,40000,40000,0,19,19,19,14941,0,0.3311,2.42,10.1,0.2,39.67,15591,0,0,2,15728,9244,10279,0,0,1,0,0,PASS,0,14.6,
24,1.0000,40000,40000,0,19,19,19,15038,0,0.3335,2.39,10.25,0.2,39.46,15698,0,0,1,15802,9303,10360,0,0,1,0,0,PASS,0,17.0,
25,1.0000,40000,40000,0,20,20,20,14957,0,0.3329,2.51,10.13,0.21,39.58,15651,0,0,7,15750,9251,10317,1,1,1,1,0,PASS,0,16.1,
26,1.0000,39999,40000,0,16,16,16,15054,0,0.3333,2.33,10.23,0.2,39.51,15665,0,0,4,15843,9402,10483,0,0,1,0,1,FAIL,0,16.5,bench FAIL, exit 0; 39999 requests in 40000 cycles
27,1.0000,40000,40000,0,21,21,21,14973,0,0.3332,2.39,10.23,0.21,39.51,15680,0,0,1,15737,9377,10388,1,0,1,0,0,PASS,0,17.5,
28,1.0000,40000,40000,0,16,16,16,15032,0,0.3306,2.32,10.13,0.2,39.54,15544,0,0,4,15794,9328,10362,0,0,2,0,0,PASS,0,16.2,
29,1.0000,39999,40000,0,17,17,17,15033,6,0.3304,2.28,10.09,0.2,39.65,15550,0,0,7,15797,9281,10266,0,0,1,0,1,FAIL,0,17.2,bench FAIL, exit 0; 39999 requests in 40000 cycles
30,1.0000,40000,40000,0,18,18,18,14994,5,0.3315,2.32,10.14,0.2,39.66,15592,0,0,9,15753,9220,10255,0,0,1,0,0,PASS,0,15.7,
31,1.0000,40000,40000,0,17,17,17,15017,0,0.332,2.33,10.21,0.2,39.55,15628,0,0,1,15796,9439,10438,0,0,1,0,0,PASS,0,17.6,
32,1.0000,40000,40000,0,18,18,18,14926,0,0.3305,2.37,10.06,0.2,39.71,15553,0,0,8,15666,9199,10211,0,0,1,0,0,PASS,0,15.3,
33,1.0000,40000,40000,0,15,15,15,14959,5,0.3257,2.22,9.89,0.2,39.81,15298,0,0,14,15791,9326,10333,0,0,1,0,0,PASS,0,16.0,
34,1.0000,40000,40000,0,18,18,18,15006,0,0.3317,2.43,10.07,0.19,39.56,15598,0,0,3,15780,9398,10434,1,0,1,0,0,PASS,0,14.6,
35,1.0000,40000,40000,0,16,16,16,14947,2,0.3301,2.27,10.3,0.19,39.47,15518,0,0,8,15714,9259,10260,0,0,1,0,0,PASS,0,15.0,
36,1.0000,39999,40000,0,19,19,19,15095,0,0.3342,2.5,10.07,0.21,39.5,15734,0,0,2,15861,9436,10495,1,0,1,0,1,FAIL,0,15.0,bench FAIL, exit 0; 39999 requests in 40000 cycles
37,1.0000,40000,40000,0,16,16,16,14992,0,0.3306,2.39,10.14,0.21,39.49,15546,0,0,5,15781,9321,10369,1,1,1,1,0,PASS,0,16.5,
38,1.0000,40000,40000,0,18,18,18,14985,0,0.3317,2.34,10.13,0.21,39.55,15608,0,0,7,15735,9353,10361,0,0,2,0,0,PASS,0,15.5,
39,1.0000,40000,40000,0,17,17,17,15140,0,0.3336,2.43,10.1,0.2,39.54,15671,0,0,3,15931,9469,10531,0,0,1,0,0,PASS,0,14.0,
40,1.0000,40000,40000,0,19,19,19,15023,0,0.3341,2.49,10.14,0.21,39.6,15706,0,0,3,15803,9389,10429,0,0,1,0,0,PASS,0,14.6,
