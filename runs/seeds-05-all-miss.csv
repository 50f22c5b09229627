seed,inbound,requests,cycles,held,general_queue_max,probe_queue_max,window_queue_max,window_pool_holds,window_other_holds,pool_holds,bank_holds,shared_bank_holds,older_writeback_holds,writebacks,picker_meetings,picker_behind,picker_judged,picker_judged_behind,reads_judged,reads_judged_behind,bench_errors,verdict,exit,wall_s,failed
1,1.0000,40000,40000,0,18,18,18,12847,2225,13338,7,2366,0,15832,9255,10325,0,0,1,0,0,PASS,0,14.2,
2,1.0000,40000,40000,0,22,22,22,12800,2227,13361,1,2381,0,15807,9399,10352,0,0,1,0,0,PASS,0,14.4,
3,1.0000,40000,40000,0,20,20,20,12773,2234,13357,2,2384,0,15777,9331,10298,0,0,1,0,0,PASS,0,12.5,
4,1.0000,40000,40000,0,22,22,22,12807,2273,13337,7,2396,0,15842,9395,10381,1,1,1,1,0,PASS,0,12.6,
5,1.0000,40000,40000,0,26,26,26,12801,2147,13440,0,2274,0,15733,9359,10288,0,0,1,0,0,PASS,0,13.2,
6,1.0000,40000,40000,0,24,24,24,12721,2253,13318,2,2401,0,15761,9273,10237,0,0,1,0,0,PASS,0,16.4,
7,1.0000,40000,40000,0,22,22,22,12874,2141,13461,1,2296,0,15808,9362,10390,1,1,1,1,0,PASS,0,13.0,
8,1.0000,40000,40000,0,26,26,26,12829,2218,13383,12,2360,0,15810,9269,10208,1,0,1,0,0,PASS,0,15.3,
9,1.0000,40000,40000,0,20,20,20,12799,2360,13393,0,2493,0,15948,9434,10477,0,0,1,0,0,PASS,0,13.1,
10,1.0000,39999,40000,1,25,25,25,12812,2225,13416,4,2363,0,15770,9296,10343,1,1,1,1,2,FAIL,0,13.6,bench FAIL, exit 0; 39999 requests in 40000 cycles; 1 held cycles
11,1.0000,39999,40000,1,25,25,25,12834,2172,13449,11,2331,0,15792,9320,10353,0,0,1,0,2,FAIL,0,14.8,bench FAIL, exit 0; 39999 requests in 40000 cycles; 1 held cycles
12,1.0000,40000,40000,0,20,20,20,12906,2195,13449,9,2321,0,15844,9388,10453,0,0,1,0,0,PASS,0,13.7,
13,1.0000,40000,40000,0,21,21,21,12956,2170,13489,0,2290,0,15882,9354,10382,1,1,2,1,0,PASS,0,12.1,
14,1.0000,40000,40000,0,23,23,23,12846,2205,13391,9,2328,0,15810,9435,10428,0,0,1,0,0,PASS,0,13.0,
15,1.0000,39999,40000,0,26,26,26,12817,2237,13429,8,2374,0,15796,9306,10331,0,0,1,0,1,FAIL,0,14.1,bench FAIL, exit 0; 39999 requests in 40000 cycles
16,1.0000,40000,40000,0,27,27,27,12933,2145,13566,8,2274,0,15865,9404,10423,1,1,1,1,0,PASS,0,14.2,
17,0.9999,39997,40000,3,26,26,26,12765,2243,13376,11,2385,0,15754,9312,10326,1,1,1,1,2,FAIL,0,12.9,bench FAIL, exit 0; 39997 requests in 40000 cycles; 3 held cycles
18,1.0000,40000,40000,0,19,19,19,12798,2258,13356,0,2378,0,15824,9416,10460,0,0,1,0,0,PASS,0,13.6,
19,1.0000,40000,40000,0,28,28,28,12891,2210,13496,11,2366,0,15882,9408,10412,0,0,1,0,1,FAIL,0,13.3,bench FAIL, exit 0; general queue 28 over 27
20,1.0000,40000,40000,0,20,20,20,12937,2194,13475,4,2320,0,15908,9350,10428,0,0,1,0,0,PASS,0,13.7,
21,1.0000,40000,40000,0,22,22,22,12947,2179,13489,1,2330,0,15892,9454,10456,1,0,1,0,0,PASS,0,13.9,
22,1.0000,40000,40000,0,21,21,21,12752,2318,13280,4,2452,0,15835,9308,10290,0,0,1,0,0,PASS,0,12.4,
23,1.0000,40000,40000,0,21,21,21,12810,2226,13439,1,2347,0,15831,9415,10437,0,0,1,0,0,PASS,0,12.2,
24,1.0000,40000,40000,0,20,20,20,12710,2252,13272,6,2383,0,15730,9252,10295,0,0,1,0,0,PASS,0,12.4,
25,1.0000,40000,40000,0,26,26,26,12848,2173,13482,16,2312,0,15802,9350,10379,1,1,1,1,0,PASS,0,13.2,
26,1.0000,40000,40000,0,20,20,20,12753,2217,13300,1,2380,0,15752,9389,10362,0,0,2,0,0,PASS,0,13.8,
27,1.0000,40000,40000,0,21,21,21,12865,2193,13455,1,2321,0,15813,9400,10393,1,0,1,0,0,PASS,0,12.0,
28,1.0000,40000,40000,0,20,20,20,12861,2179,13449,7,2307,0,15815,9403,10472,0,0,2,0,0,PASS,0,11.8,
29,1.0000,40000,40000,0,24,24,24,12770,2252,13305,0,2392,0,15782,9365,10360,0,0,1,0,0,PASS,0,11.5,
30,1.0000,40000,40000,0,23,23,23,12678,2338,13309,8,2461,0,15792,9402,10411,0,0,1,0,0,PASS,0,13.9,
31,1.0000,40000,40000,0,19,19,19,12780,2250,13325,4,2373,0,15788,9355,10341,0,0,1,0,0,PASS,0,12.2,
32,1.0000,40000,40000,0,22,22,22,12705,2249,13298,4,2394,0,15724,9273,10240,0,0,1,0,0,PASS,0,11.8,
33,1.0000,40000,40000,0,26,26,26,12803,2137,13339,17,2276,0,15741,9411,10389,0,0,1,0,0,PASS,0,12.2,
34,1.0000,40000,40000,0,21,21,21,12845,2193,13392,6,2355,0,15817,9382,10432,1,0,1,0,0,PASS,0,12.4,
35,1.0000,40000,40000,0,21,21,21,12810,2232,13345,3,2389,0,15808,9399,10389,0,0,1,0,0,PASS,0,12.2,
36,1.0000,40000,40000,0,22,22,22,12816,2211,13409,9,2338,0,15785,9311,10329,1,0,1,0,0,PASS,0,13.0,
37,1.0000,40000,40000,0,24,24,24,12918,2222,13484,4,2364,0,15909,9347,10320,1,1,1,1,0,PASS,0,12.3,
38,1.0000,40000,40000,0,24,24,24,12910,2146,13450,3,2265,0,15797,9381,10354,0,0,1,0,0,PASS,0,12.5,
39,1.0000,40000,40000,0,22,22,22,12836,2182,13384,4,2336,0,15804,9418,10424,0,0,1,0,0,PASS,0,12.0,
40,1.0000,40000,40000,0,24,24,24,12844,2196,13470,5,2358,0,15849,9440,10444,0,0,2,0,0,PASS,0,11.6,
