design,seed,inbound,held,pool_stalls,bank_stalls,writeback_stalls,general_queue_max,bench_errors,verdict
release,1,1.0000,0,17,0,0,17,0,PASS
release,2,0.9992,6,33,0,0,29,0,PASS
release,3,1.0000,0,14,0,0,14,0,PASS
release,4,0.9980,16,43,0,2,30,0,PASS
release,5,0.9992,6,34,0,0,29,0,PASS
release,6,0.9994,5,31,0,0,27,0,PASS
release,7,0.9989,9,29,2,7,30,1,FAIL
release,8,1.0000,0,16,0,3,18,0,PASS
release,9,1.0000,0,27,0,1,27,1,FAIL
release,10,1.0000,0,20,0,0,20,0,PASS
release,11,0.9992,6,33,0,0,29,1,FAIL
release,12,0.9999,1,27,0,0,27,1,FAIL
release,13,0.9990,8,35,0,1,29,0,PASS
release,14,1.0000,0,18,0,0,18,0,PASS
release,15,1.0000,0,20,0,0,20,0,PASS
release,16,0.9989,9,36,0,1,29,0,PASS
release,17,1.0000,0,22,0,0,21,0,PASS
release,18,0.9994,5,32,0,0,28,1,FAIL
release,19,1.0000,0,15,0,0,15,0,PASS
release,20,0.9992,6,24,0,8,29,0,PASS
release,21,1.0000,0,17,3,4,24,0,PASS
release,22,1.0000,0,19,2,0,21,0,PASS
release,23,0.9994,5,32,0,0,30,0,PASS
release,24,0.9990,8,36,0,0,28,1,FAIL
release,25,1.0000,0,27,0,0,27,0,PASS
release,26,1.0000,0,17,0,0,17,0,PASS
release,27,1.0000,0,25,0,0,25,0,PASS
release,28,1.0000,0,16,0,0,16,0,PASS
release,29,1.0000,0,17,4,3,24,0,PASS
release,30,1.0000,0,25,0,0,24,0,PASS
release,31,1.0000,0,21,0,0,21,0,PASS
release,32,1.0000,0,28,0,0,27,0,PASS
release,33,1.0000,0,22,0,0,22,0,PASS
release,34,1.0000,0,26,0,0,26,0,PASS
release,35,0.9992,6,31,0,0,29,0,PASS
release,36,1.0000,0,20,0,0,20,0,PASS
release,37,0.9998,2,29,0,1,28,0,PASS
release,38,0.9992,6,27,0,9,29,0,PASS
release,39,1.0000,0,16,0,0,16,0,PASS
release,40,1.0000,0,15,0,0,15,0,PASS
eco1,1,0.9994,5,31,0,1,27,0,PASS
eco1,2,1.0000,0,20,0,0,20,0,PASS
eco1,3,1.0000,0,26,0,0,25,0,PASS
eco1,4,1.0000,0,19,0,0,18,0,PASS
eco1,5,1.0000,0,24,0,0,24,0,PASS
eco1,6,1.0000,0,12,0,0,12,0,PASS
eco1,7,1.0000,0,21,0,0,20,1,FAIL
eco1,8,1.0000,0,19,0,0,19,0,PASS
eco1,9,1.0000,0,18,0,0,17,1,FAIL
eco1,10,1.0000,0,25,0,0,25,0,PASS
eco1,11,1.0000,0,26,0,0,26,1,FAIL
eco1,12,1.0000,0,26,0,0,26,1,FAIL
eco1,13,1.0000,0,26,0,0,26,0,PASS
eco1,14,0.9989,9,36,0,0,30,0,PASS
eco1,15,1.0000,0,26,0,0,24,0,PASS
eco1,16,1.0000,0,24,0,0,24,0,PASS
eco1,17,1.0000,0,20,0,0,19,0,PASS
eco1,18,0.9998,2,29,0,1,28,1,FAIL
eco1,19,1.0000,0,16,0,0,16,0,PASS
eco1,20,1.0000,0,11,0,0,10,0,PASS
eco1,21,1.0000,0,15,0,0,15,0,PASS
eco1,22,0.9995,4,31,0,1,28,0,PASS
eco1,23,1.0000,0,18,0,0,18,0,PASS
eco1,24,1.0000,0,21,0,0,21,1,FAIL
eco1,25,0.9991,7,33,0,0,29,0,PASS
eco1,26,1.0000,0,19,0,0,19,0,PASS
eco1,27,0.9996,3,32,0,0,30,0,PASS
eco1,28,0.9992,6,35,0,0,29,0,PASS
eco1,29,1.0000,0,18,0,0,18,0,PASS
eco1,30,0.9992,6,34,0,0,29,0,PASS
eco1,31,1.0000,0,13,0,0,13,0,PASS
eco1,32,1.0000,0,20,0,0,20,0,PASS
eco1,33,0.9992,6,35,0,0,29,0,PASS
eco1,34,0.9998,2,29,0,1,29,0,PASS
eco1,35,0.9994,5,32,0,0,29,0,PASS
eco1,36,1.0000,0,27,0,0,27,0,PASS
eco1,37,1.0000,0,24,0,0,23,0,PASS
eco1,38,1.0000,0,24,0,0,23,0,PASS
eco1,39,1.0000,0,24,0,1,25,0,PASS
eco1,40,1.0000,0,13,0,0,13,0,PASS
