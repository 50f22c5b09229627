seed,inbound,requests,cycles,held,general_queue_max,probe_queue_max,window_queue_max,window_pool_holds,window_other_holds,pool_holds,bank_holds,shared_bank_holds,older_writeback_holds,writebacks,picker_meetings,picker_behind,picker_judged,picker_judged_behind,reads_judged,reads_judged_behind,bench_errors,verdict,exit,wall_s,failed
1,1.0000,40000,40000,0,22,22,22,12826,2241,13357,9,2378,0,15851,9402,10431,0,0,1,0,0,PASS,0,11.8,
2,1.0000,40000,40000,0,21,21,21,12873,2230,13443,9,2365,0,15885,9395,10394,0,0,1,0,0,PASS,0,11.4,
3,1.0000,40000,40000,0,23,23,23,12807,2301,13412,12,2432,0,15871,9383,10417,0,0,1,0,0,PASS,0,11.7,
4,1.0000,40000,40000,0,24,24,24,12730,2290,13241,8,2418,0,15772,9394,10354,1,1,1,1,0,PASS,0,12.6,
5,1.0000,40000,40000,0,23,23,23,12816,2163,13394,9,2296,0,15746,9367,10380,0,0,1,0,0,PASS,0,12.1,
6,1.0000,40000,40000,0,23,23,23,12794,2224,13403,6,2346,0,15776,9359,10397,0,0,1,0,0,PASS,0,13.4,
7,1.0000,39999,40000,0,24,24,24,12921,2222,13520,14,2358,0,15909,9353,10383,1,1,2,1,1,FAIL,0,12.9,bench FAIL, exit 0; 39999 requests in 40000 cycles
8,1.0000,40000,40000,0,22,22,22,12844,2209,13436,9,2343,1,15824,9359,10370,1,0,1,0,0,PASS,0,12.2,
9,1.0000,40000,40000,0,23,23,23,12781,2262,13332,23,2392,0,15803,9364,10374,0,0,1,0,0,PASS,0,12.0,
10,1.0000,39998,40000,2,26,26,26,12743,2289,13372,16,2410,0,15781,9321,10342,1,1,1,1,2,FAIL,0,12.6,bench FAIL, exit 0; 39998 requests in 40000 cycles; 2 held cycles
11,1.0000,40000,40000,0,24,24,24,12775,2208,13409,17,2335,0,15765,9322,10338,0,0,1,0,0,PASS,0,12.1,
12,1.0000,40000,40000,0,22,22,22,12752,2226,13311,4,2351,0,15721,9280,10271,0,0,1,0,0,PASS,0,12.8,
13,1.0000,39998,40000,2,27,27,27,12747,2264,13290,14,2393,0,15762,9339,10387,1,1,2,1,2,FAIL,0,13.3,bench FAIL, exit 0; 39998 requests in 40000 cycles; 2 held cycles
14,1.0000,40000,40000,0,23,23,23,12760,2238,13323,12,2352,0,15774,9339,10284,0,0,1,0,0,PASS,0,13.0,
15,1.0000,39999,40000,1,26,26,26,12698,2247,13270,19,2377,0,15647,9274,10304,0,0,1,0,2,FAIL,0,13.1,bench FAIL, exit 0; 39999 requests in 40000 cycles; 1 held cycles
16,1.0000,39998,40000,2,26,26,26,12736,2257,13281,15,2387,0,15721,9249,10217,1,1,1,1,2,FAIL,0,12.4,bench FAIL, exit 0; 39998 requests in 40000 cycles; 2 held cycles
17,1.0000,40000,40000,0,26,26,26,12762,2241,13406,27,2376,0,15792,9439,10484,1,1,1,1,0,PASS,0,12.9,
18,1.0000,40000,40000,0,21,21,21,12825,2235,13378,14,2341,0,15823,9391,10371,0,0,1,0,0,PASS,0,13.8,
19,1.0000,39998,40000,2,27,27,27,12702,2268,13319,29,2389,0,15752,9326,10353,0,0,1,0,2,FAIL,0,12.6,bench FAIL, exit 0; 39998 requests in 40000 cycles; 2 held cycles
20,1.0000,39999,40000,0,21,21,21,12998,2166,13536,16,2280,0,15942,9486,10537,0,0,1,0,1,FAIL,0,12.0,bench FAIL, exit 0; 39999 requests in 40000 cycles
21,1.0000,40000,40000,0,20,20,20,12941,2206,13483,10,2348,0,15915,9459,10513,1,0,1,0,0,PASS,0,13.7,
22,1.0000,40000,40000,0,19,19,19,12769,2295,13237,7,2432,0,15807,9404,10435,0,0,1,0,0,PASS,0,11.8,
23,1.0000,40000,40000,0,26,26,26,12781,2270,13377,20,2422,0,15809,9440,10503,0,0,1,0,0,PASS,0,12.1,
24,1.0000,40000,40000,0,23,23,23,13049,2038,13569,10,2181,0,15822,9375,10387,0,0,1,0,0,PASS,0,12.8,
25,1.0000,40000,40000,0,25,25,25,12862,2221,13471,18,2358,0,15837,9333,10328,1,1,1,1,0,PASS,0,12.9,
26,1.0000,40000,40000,0,24,24,24,12710,2241,13287,16,2366,0,15720,9355,10350,0,0,1,0,0,PASS,0,11.4,
27,1.0000,40000,40000,0,26,26,26,12896,2231,13537,20,2354,0,15917,9233,10258,1,0,2,0,0,PASS,0,12.1,
28,1.0000,39999,40000,0,19,19,19,12823,2203,13361,23,2344,0,15798,9335,10340,0,0,1,0,1,FAIL,0,12.7,bench FAIL, exit 0; 39999 requests in 40000 cycles
29,1.0000,40000,40000,0,20,20,20,12890,2196,13470,11,2324,0,15858,9538,10515,0,0,2,0,0,PASS,0,13.1,
30,1.0000,40000,40000,0,24,24,24,12971,2175,13552,9,2319,0,15901,9335,10337,0,0,1,0,0,PASS,0,11.9,
31,1.0000,40000,40000,0,19,19,19,12771,2305,13316,8,2424,0,15830,9430,10448,0,0,1,0,0,PASS,0,12.8,
32,1.0000,40000,40000,0,26,26,26,12791,2185,13364,22,2330,0,15727,9284,10277,0,0,2,0,0,PASS,0,11.7,
33,1.0000,40000,40000,0,21,21,21,12793,2293,13318,12,2433,0,15877,9461,10472,0,0,1,0,0,PASS,0,13.3,
34,1.0000,39999,40000,0,21,21,21,12832,2272,13430,18,2415,0,15918,9436,10460,1,0,1,0,1,FAIL,0,12.6,bench FAIL, exit 0; 39999 requests in 40000 cycles
35,1.0000,40000,40000,0,22,22,22,12815,2210,13400,8,2351,0,15815,9334,10332,0,0,1,0,0,PASS,0,12.7,
36,1.0000,39998,40000,2,26,26,26,12754,2211,13384,32,2321,0,15731,9401,10366,1,0,2,0,2,FAIL,0,12.7,bench FAIL, exit 0; 39998 requests in 40000 cycles; 2 held cycles
37,1.0000,40000,40000,0,21,21,21,12815,2238,13370,7,2379,0,15819,9355,10369,1,1,1,1,0,PASS,0,13.0,
38,1.0000,40000,40000,0,23,23,23,12915,2148,13490,9,2284,0,15823,9574,10653,0,0,1,0,0,PASS,0,12.7,
39,1.0000,40000,40000,0,23,23,23,12734,2305,13278,13,2453,0,15820,9402,10419,0,0,1,0,0,PASS,0,13.1,
40,1.0000,40000,40000,0,24,24,24,12903,2200,13516,16,2353,0,15895,9447,10428,0,0,1,0,0,PASS,0,13.5,
