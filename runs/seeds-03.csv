design,seed,inbound,held,general_queue_max,probe_queue_max,pool_holds,bank_holds,shared_bank_holds,older_writeback_holds,writeback_holds,writebacks,bench_errors,verdict
release2,1,1.0000,0,13,13,786,0,317,0,5,19606,0,PASS
release2,2,1.0000,0,10,10,656,0,213,0,6,19821,0,PASS
release2,3,1.0000,0,12,12,751,7,247,0,10,19639,0,PASS
release2,4,1.0000,0,11,11,976,6,405,2,10,19676,0,PASS
release2,5,1.0000,0,14,14,1278,2,468,0,13,19645,0,PASS
release2,6,1.0000,0,11,11,1038,7,374,4,15,19656,0,PASS
release2,7,1.0000,0,11,11,671,5,247,0,2,19748,0,PASS
release2,8,1.0000,0,13,13,953,0,397,0,14,19594,0,PASS
release2,9,1.0000,0,7,7,664,0,203,2,11,19796,0,PASS
release2,10,1.0000,0,12,12,952,1,370,1,11,19655,0,PASS
release2,11,1.0000,0,12,12,717,0,279,0,5,19673,0,PASS
release2,12,1.0000,0,9,9,636,0,260,0,5,19602,0,PASS
release2,13,1.0000,0,7,7,636,2,279,0,4,19665,0,PASS
release2,14,1.0000,0,13,13,819,0,285,2,11,19841,0,PASS
release2,15,1.0000,0,12,12,896,5,324,1,10,19673,0,PASS
release2,16,1.0000,0,9,9,1112,0,474,0,3,19619,0,PASS
release2,17,1.0000,0,8,8,516,1,223,5,6,19824,0,PASS
release2,18,1.0000,0,17,17,1216,3,412,0,12,19681,0,PASS
release2,19,1.0000,0,13,13,696,15,283,1,18,19712,0,PASS
release2,20,1.0000,0,11,11,1083,11,360,3,18,19674,0,PASS
release2,21,1.0000,0,11,11,990,8,333,0,7,19661,0,PASS
release2,22,1.0000,0,10,10,854,5,369,1,4,19670,0,PASS
release2,23,1.0000,0,12,12,1046,6,316,4,16,19693,0,PASS
release2,24,1.0000,0,12,12,809,1,249,1,9,19682,0,PASS
release2,25,1.0000,0,14,14,805,1,312,1,11,19681,0,PASS
release2,26,1.0000,0,18,18,1857,1,558,0,11,19727,0,PASS
release2,27,1.0000,0,13,13,748,0,282,0,11,19846,0,PASS
release2,28,1.0000,0,14,14,1031,13,377,2,20,19614,0,PASS
release2,29,1.0000,0,10,10,780,0,351,0,2,19708,0,PASS
release2,30,1.0000,0,8,8,957,0,448,1,6,19720,0,PASS
release2,31,1.0000,0,9,9,890,0,314,3,9,19685,0,PASS
release2,32,1.0000,0,12,12,1199,5,449,1,18,19653,0,PASS
release2,33,1.0000,0,12,12,999,0,355,1,11,19672,0,PASS
release2,34,1.0000,0,9,9,642,0,270,0,5,19635,0,PASS
release2,35,1.0000,0,15,15,1003,1,368,2,4,19713,0,PASS
release2,36,1.0000,0,10,10,954,4,327,0,16,19795,0,PASS
release2,37,1.0000,0,12,12,824,0,297,0,9,19759,0,PASS
release2,38,1.0000,0,10,10,1031,0,397,0,5,19789,0,PASS
release2,39,1.0000,0,11,11,920,0,394,0,10,19679,0,PASS
release2,40,1.0000,0,9,9,936,7,339,0,9,19661,0,PASS
