design,seed,inbound,held,general_queue_max,probe_queue_max,pool_holds,bank_holds,shared_bank_holds,older_writeback_holds,writeback_holds,writebacks,bench_errors,verdict
release2,1,1.0000,0,13,13,8,63,52,6,14,19826,0,PASS
release2,2,1.0000,0,6,6,198,17,82,4,8,19765,0,PASS
release2,3,1.0000,0,8,8,22,20,54,13,24,19722,0,PASS
release2,4,1.0000,0,5,5,1,20,12,5,9,19723,0,PASS
release2,5,1.0000,0,10,10,3,33,38,14,22,19746,0,PASS
release2,6,1.0000,0,6,6,54,17,57,12,15,19709,0,PASS
release2,7,1.0000,0,9,9,165,33,79,19,23,19702,0,PASS
release2,8,1.0000,0,10,10,1,48,56,27,37,19679,0,PASS
release2,9,1.0000,0,7,7,0,34,31,10,17,19734,0,PASS
release2,10,1.0000,0,5,5,71,32,68,11,20,19611,0,PASS
release2,11,1.0000,0,7,7,0,34,31,7,7,19527,0,PASS
release2,12,1.0000,0,7,7,19,24,60,9,12,19755,0,PASS
release2,13,1.0000,0,4,4,1,7,20,18,18,19599,0,PASS
release2,14,1.0000,0,6,6,60,19,59,14,14,19765,0,PASS
release2,15,1.0000,0,17,17,166,35,104,10,15,19745,0,PASS
release2,16,1.0000,0,7,7,0,38,32,8,13,19681,0,PASS
release2,17,1.0000,0,5,5,13,22,21,5,7,19746,0,PASS
release2,18,1.0000,0,8,8,116,28,78,13,15,19749,0,PASS
release2,19,1.0000,0,8,8,203,19,110,35,40,19572,0,PASS
release2,20,1.0000,0,7,7,8,43,29,13,16,19791,0,PASS
release2,21,1.0000,0,10,10,0,45,31,6,14,19535,0,PASS
release2,22,1.0000,0,9,9,55,32,52,14,23,19594,0,PASS
release2,23,1.0000,0,11,11,47,31,57,6,16,19559,0,PASS
release2,24,1.0000,0,13,13,7,43,47,9,15,19855,0,PASS
release2,25,1.0000,0,7,7,49,32,40,7,11,19705,0,PASS
release2,26,1.0000,0,8,8,19,30,38,19,24,19741,0,PASS
release2,27,1.0000,0,8,8,5,47,46,3,12,19644,0,PASS
release2,28,1.0000,0,15,15,10,58,50,11,20,19632,0,PASS
release2,29,1.0000,0,7,7,15,13,21,11,13,19737,0,PASS
release2,30,1.0000,0,10,10,6,21,31,7,12,19803,0,PASS
release2,31,1.0000,0,3,3,0,19,22,14,14,19655,0,PASS
release2,32,1.0000,0,7,7,33,37,60,22,28,19716,0,PASS
release2,33,1.0000,0,7,7,9,25,28,6,10,19663,0,PASS
release2,34,1.0000,0,11,11,63,42,61,15,27,19684,0,PASS
release2,35,1.0000,0,10,10,100,29,76,8,8,19631,0,PASS
release2,36,1.0000,0,12,12,60,38,32,8,12,19592,0,PASS
release2,37,1.0000,0,9,9,27,30,33,9,13,19819,0,PASS
release2,38,1.0000,0,7,7,9,18,19,7,10,19673,0,PASS
release2,39,1.0000,0,11,11,1,49,49,8,12,19773,0,PASS
release2,40,1.0000,0,8,8,23,25,33,30,30,19806,0,PASS
