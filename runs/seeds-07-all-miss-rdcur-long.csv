seed,inbound,requests,cycles,held,general_queue_max,probe_queue_max,window_queue_max,window_pool_holds,window_other_holds,pool_full_share,home_wait,completion_wait,parked,pipeline_and_home,pool_holds,bank_holds,shared_bank_holds,older_writeback_holds,writebacks,picker_meetings,picker_behind,picker_judged,picker_judged_behind,reads_judged,reads_judged_behind,bench_errors,verdict,exit,wall_s,failed
1,1.0000,400000,400000,0,1,1,1,0,0,0.0,7.06,6.83,0.01,37.32,0,0,0,0,0,81211,84970,0,0,1,0,0,PASS,0,108.6,
2,1.0000,400000,400000,0,1,1,1,0,0,0.0,8.96,5.74,0.01,37.04,0,0,0,0,0,81341,85055,0,0,1,0,0,PASS,0,106.0,
3,1.0000,400000,400000,0,1,1,1,0,0,0.0,7.9,5.62,0.01,37.01,0,0,0,0,0,81438,85173,0,0,1,0,0,PASS,0,108.4,
4,1.0000,400000,400000,0,1,1,1,0,0,0.0,7.29,6.63,0.01,37.25,0,0,0,0,0,81106,84769,1,1,1,1,0,PASS,0,111.5,
5,1.0000,400000,400000,0,1,1,1,0,0,0.0,7.18,5.87,0.01,37.09,0,0,0,0,0,81254,85064,0,0,1,0,0,PASS,0,107.7,
6,1.0000,400000,400000,0,1,1,1,0,0,0.0,7.5,6.01,0.01,37.11,0,0,0,0,0,81261,85023,0,0,1,0,0,PASS,0,106.9,
7,1.0000,400000,400000,0,1,1,1,0,0,0.0,7.14,5.76,0.01,37.04,0,0,0,0,0,80994,84765,1,1,1,1,0,PASS,0,106.8,
8,1.0000,400000,400000,0,1,1,1,0,0,0.0,7.3,5.8,0.01,37.07,0,0,0,0,0,81465,85226,1,0,1,0,0,PASS,0,112.0,
9,1.0000,400000,400000,0,1,1,1,0,0,0.0,7.67,5.92,0.01,37.1,0,0,0,0,0,81535,85300,0,0,1,0,0,PASS,0,105.0,
10,1.0000,400000,400000,0,1,1,1,0,0,0.0,7.4,5.68,0.01,37.04,0,0,0,0,0,81515,85207,1,1,1,1,0,PASS,0,116.6,
11,1.0000,400000,400000,0,1,1,1,0,0,0.0,7.5,6.63,0.01,37.25,0,0,0,0,0,81187,84867,0,0,1,0,0,PASS,0,114.1,
12,1.0000,400000,400000,0,1,1,1,0,0,0.0,7.55,5.76,0.01,37.06,0,0,0,0,0,81338,84944,0,0,1,0,0,PASS,0,114.1,
13,1.0000,400000,400000,0,1,1,1,0,0,0.0,8.17,6.31,0.01,37.18,0,0,0,0,0,81337,85141,1,1,1,1,0,PASS,0,120.8,
14,1.0000,400000,400000,0,1,1,1,0,0,0.0,6.89,6.57,0.01,37.25,0,0,0,0,0,81261,84995,0,0,1,0,0,PASS,0,105.1,
15,1.0000,400000,400000,0,1,1,1,0,0,0.0,7.16,5.1,0.01,36.94,0,0,0,0,0,81329,85085,0,0,1,0,0,PASS,0,117.2,
16,1.0000,400000,400000,0,3,3,3,1,0,0.0,8.21,6.15,0.01,37.14,1,0,0,0,0,81208,84882,1,1,1,1,0,PASS,0,109.6,
17,1.0000,400000,400000,0,1,1,1,0,0,0.0,8.04,6.14,0.01,37.15,0,0,0,0,0,81384,85154,1,1,1,1,0,PASS,0,110.5,
18,1.0000,400000,400000,0,1,1,1,0,0,0.0,8.59,4.54,0.01,36.84,0,0,0,0,0,81102,84818,0,0,1,0,0,PASS,0,106.1,
19,1.0000,400000,400000,0,1,1,1,0,0,0.0,8.15,5.85,0.01,37.06,0,0,0,0,0,81504,85343,0,0,1,0,0,PASS,0,112.1,
20,1.0000,400000,400000,0,3,3,3,1,0,0.0,6.91,6.27,0.01,37.22,1,0,0,0,0,81289,85054,0,0,1,0,0,PASS,0,110.9,
21,1.0000,400000,400000,0,1,1,1,0,0,0.0,7.23,5.68,0.01,37.03,0,0,0,0,0,81369,85214,1,0,1,0,0,PASS,0,108.7,
22,1.0000,400000,400000,0,1,1,1,0,0,0.0,7.29,5.82,0.01,37.07,0,0,0,0,0,81362,85055,0,0,1,0,0,PASS,0,104.7,
23,1.0000,400000,400000,0,1,1,1,0,0,0.0,7.4,5.86,0.01,37.06,0,0,0,0,0,80943,84670,0,0,1,0,0,PASS,0,113.9,
24,1.0000,400000,400000,0,1,1,1,0,0,0.0,6.79,5.29,0.01,36.95,0,0,0,0,0,81142,84900,0,0,1,0,0,PASS,0,112.2,
