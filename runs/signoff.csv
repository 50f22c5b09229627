name,figure,value
iodc,bench_cycles,11506
iodc,bench_evictions,1860
iodc,bench_inbound_per_cycle,1
iodc,bench_quarter_inbound_per_cycle,0.2993
iodc,bench_quarter_snoop_per_cycle,0.125
iodc,bench_retries,682
iodc,bench_snoop_per_cycle,0.5
iodc,bench_snoop_recalls,473
iodc,bench_window_end_ns,12954.2
iodc,bench_window_start_ns,3546.2
iodc,cell_area_um2,11221.2
iodc,core_area_um2,35006.6
iodc,die_area_um2,35868.5
iodc,excepted_endpoints,46506
iodc,exceptions,19
iodc,hold_slack_ns,0.008346
iodc,max_delays_ns,16.176
iodc,period_ns,1.176
iodc,power_mw,67.2893
iodc,setup_slack_ns,0.054371
iodc,synth_cells,62378
iodc,timed_endpoints,70779
iodc,wire_length_um,643162
iodc-eco1,bench_cycles,11528
iodc-eco1,bench_evictions,1874
iodc-eco1,bench_inbound_per_cycle,1
iodc-eco1,bench_quarter_inbound_per_cycle,0.2993
iodc-eco1,bench_quarter_snoop_per_cycle,0.125
iodc-eco1,bench_request_wait_max,8
iodc-eco1,bench_retries,533
iodc-eco1,bench_snoop_per_cycle,0.5
iodc-eco1,bench_snoop_recalls,459
iodc-eco1,bench_snoop_storm_slot_delayed,80
iodc-eco1,bench_snoop_storm_snoops,955
iodc-eco1,bench_window_end_ns,12954.2
iodc-eco1,bench_window_start_ns,3546.2
iodc-eco1,cell_area_um2,11256.1
iodc-eco1,core_area_um2,35006.6
iodc-eco1,die_area_um2,35868.5
iodc-eco1,excepted_endpoints,46770
iodc-eco1,exceptions,19
iodc-eco1,hold_slack_ns,0.007153
iodc-eco1,max_delays_ns,16.176
iodc-eco1,period_ns,1.176
iodc-eco1,power_mw,67.3488
iodc-eco1,setup_slack_ns,0.034427
iodc-eco1,synth_cells,62668
iodc-eco1,timed_endpoints,70983
iodc-eco1,wire_length_um,647131
