seed,inbound,requests,cycles,held,general_queue_max,probe_queue_max,window_queue_max,window_pool_holds,window_other_holds,pool_holds,bank_holds,shared_bank_holds,older_writeback_holds,writebacks,picker_meetings,picker_behind,picker_judged,picker_judged_behind,reads_judged,reads_judged_behind,bench_errors,verdict,exit,wall_s,failed
1,1.0000,80000,80000,0,13,13,6,420,232,786,0,317,0,19606,6259,6490,0,0,1,0,0,PASS,0,13.3,
2,1.0000,80000,80000,0,10,10,5,313,141,656,0,213,0,19821,6475,6724,1,0,1,0,0,PASS,0,13.0,
3,1.0000,80000,80000,0,12,12,7,385,169,751,7,247,0,19639,6336,6566,0,0,1,0,0,PASS,0,14.0,
4,1.0000,80000,80000,0,11,11,9,731,338,976,6,405,2,19676,6421,6677,0,0,1,0,0,PASS,0,13.4,
5,1.0000,80000,80000,0,14,14,13,894,369,1278,2,468,0,19645,6302,6560,0,0,1,0,0,PASS,0,13.1,
6,1.0000,80000,80000,0,11,11,9,702,293,1038,7,374,4,19656,6325,6539,0,0,1,0,0,PASS,0,13.7,
7,1.0000,80000,80000,0,11,11,5,335,153,671,5,247,0,19748,6446,6691,1,1,1,1,0,PASS,0,12.5,
8,1.0000,80000,80000,0,13,13,6,616,307,953,0,397,0,19594,6455,6698,0,0,1,0,0,PASS,0,12.6,
9,1.0000,80000,80000,0,7,7,6,384,136,664,0,203,2,19796,6483,6706,1,1,1,1,0,PASS,0,12.5,
10,1.0000,80000,80000,0,12,12,7,614,282,952,1,370,1,19655,6375,6620,0,0,2,0,0,PASS,0,12.9,
11,1.0000,80000,80000,0,12,12,7,372,186,717,0,279,0,19673,6388,6625,1,1,1,1,0,PASS,0,12.5,
12,1.0000,80000,80000,0,9,9,6,367,192,636,0,260,0,19602,6304,6549,1,1,1,1,0,PASS,0,12.3,
13,1.0000,80000,80000,0,7,7,7,546,231,636,2,279,0,19665,6384,6642,0,0,1,0,0,PASS,0,12.5,
14,1.0000,80000,80000,0,13,13,5,429,202,819,0,285,2,19841,6303,6545,0,0,1,0,0,PASS,0,12.0,
15,1.0000,80000,80000,0,12,12,9,526,223,896,5,324,1,19673,6379,6594,0,0,1,0,0,PASS,0,12.0,
16,1.0000,80000,80000,0,9,9,8,812,391,1112,0,474,0,19619,6433,6688,1,0,1,0,0,PASS,0,12.6,
17,1.0000,80000,80000,0,8,8,7,341,178,516,1,223,5,19824,6393,6639,0,0,1,0,0,PASS,0,12.4,
18,1.0000,80000,80000,0,17,17,13,818,336,1216,3,412,0,19681,6333,6562,1,1,1,1,0,PASS,0,12.5,
19,1.0000,80000,80000,0,13,13,8,359,217,696,15,283,1,19712,6390,6633,0,0,1,0,0,PASS,0,12.5,
20,1.0000,80000,80000,0,11,11,9,679,296,1083,11,360,3,19674,6367,6582,0,0,1,0,0,PASS,0,12.0,
21,1.0000,80000,80000,0,11,11,11,638,275,990,8,333,0,19661,6363,6641,0,0,1,0,0,PASS,0,12.2,
22,1.0000,80000,80000,0,10,10,7,537,284,854,5,369,1,19670,6363,6599,0,0,1,0,0,PASS,0,13.1,
23,1.0000,80000,80000,0,12,12,10,641,243,1046,6,316,4,19693,6475,6718,1,0,1,0,0,PASS,0,12.1,
24,1.0000,80000,80000,0,12,12,7,401,154,809,1,249,1,19682,6491,6750,1,1,1,1,0,PASS,0,12.6,
25,1.0000,80000,80000,0,14,14,7,423,223,805,1,312,1,19681,6365,6622,1,0,1,0,0,PASS,0,12.4,
26,1.0000,80000,80000,0,18,18,14,1478,477,1857,1,558,0,19727,6544,6804,0,0,1,0,0,PASS,0,12.4,
27,1.0000,80000,80000,0,13,13,5,408,196,748,0,282,0,19846,6334,6590,0,0,1,0,0,PASS,0,12.7,
28,1.0000,80000,80000,0,14,14,11,644,288,1031,13,377,2,19614,6289,6553,1,0,1,0,0,PASS,0,12.2,
29,1.0000,80000,80000,0,10,10,7,548,283,780,0,351,0,19708,6425,6681,0,0,1,0,0,PASS,0,12.5,
30,1.0000,80000,80000,0,8,8,5,608,347,957,0,448,1,19720,6509,6736,0,0,1,0,0,PASS,0,12.9,
31,1.0000,80000,80000,0,9,9,6,533,245,890,0,314,3,19685,6471,6741,1,0,1,0,0,PASS,0,13.4,
32,1.0000,80000,80000,0,12,12,9,818,354,1199,5,449,1,19653,6441,6674,0,0,1,0,0,PASS,0,14.6,
33,1.0000,80000,80000,0,12,12,8,583,252,999,0,355,1,19672,6437,6657,1,0,1,0,0,PASS,0,13.9,
34,1.0000,80000,80000,0,9,9,5,358,183,642,0,270,0,19635,6414,6661,1,0,1,0,0,PASS,0,16.1,
35,1.0000,80000,80000,0,15,15,6,615,282,1003,1,368,2,19713,6452,6713,1,0,1,0,0,PASS,0,14.1,
36,1.0000,80000,80000,0,10,10,8,594,251,954,4,327,0,19795,6471,6747,0,0,1,0,0,PASS,0,15.1,
37,1.0000,80000,80000,0,12,12,7,436,216,824,0,297,0,19759,6479,6749,1,0,1,0,0,PASS,0,13.0,
38,1.0000,80000,80000,0,10,10,9,648,318,1031,0,397,0,19789,6448,6707,1,0,1,0,0,PASS,0,13.4,
39,1.0000,80000,80000,0,11,11,7,591,301,920,0,394,0,19679,6428,6676,1,0,1,0,0,PASS,0,13.0,
40,1.0000,80000,80000,0,9,9,7,630,272,936,7,339,0,19661,6346,6588,0,0,1,0,0,PASS,0,13.0,
