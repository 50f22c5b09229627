name,figure,value
iodc,bench_cycles,83517
iodc,bench_evictions,15563
iodc,bench_general_queue_max,7
iodc,bench_held_cycles,0
iodc,bench_inbound_per_cycle,1
iodc,bench_quarter_inbound_per_cycle,0.2993
iodc,bench_quarter_snoop_per_cycle,0.125
iodc,bench_request_wait_max,8
iodc,bench_retries,3783
iodc,bench_snoop_per_cycle,0.5
iodc,bench_snoop_recalls,3837
iodc,bench_snoop_storm_slot_delayed,66
iodc,bench_snoop_storm_snoops,965
iodc,bench_window_end_ns,97661.4
iodc,bench_window_start_ns,3546.2
iodc,cell_area_um2,10982.2
iodc,core_area_um2,35006.6
iodc,die_area_um2,35868.5
iodc,excepted_endpoints,48126
iodc,exceptions,19
iodc,hold_slack_ns,0.005098
iodc,max_delays_ns,16.176
iodc,period_ns,1.176
iodc,power_mw,66.6499
iodc,setup_slack_ns,0.059672
iodc,synth_cells,68344
iodc,timed_endpoints,72939
iodc,wire_length_um,728574
iodc-metal,bench_cycles,83522
iodc-metal,bench_evictions,15351
iodc-metal,bench_general_queue_max,13
iodc-metal,bench_held_cycles,0
iodc-metal,bench_inbound_per_cycle,1
iodc-metal,bench_quarter_inbound_per_cycle,0.2993
iodc-metal,bench_quarter_snoop_per_cycle,0.125
iodc-metal,bench_request_wait_max,8
iodc-metal,bench_retries,3766
iodc-metal,bench_snoop_per_cycle,0.5
iodc-metal,bench_snoop_recalls,3918
iodc-metal,bench_snoop_storm_slot_delayed,77
iodc-metal,bench_snoop_storm_snoops,957
iodc-metal,bench_window_end_ns,97661.4
iodc-metal,bench_window_start_ns,3546.2
iodc-metal,cell_area_um2,10954.1
iodc-metal,core_area_um2,35006.6
iodc-metal,die_area_um2,35868.5
iodc-metal,excepted_endpoints,47132
iodc-metal,exceptions,19
iodc-metal,hold_slack_ns,0.006123
iodc-metal,max_delays_ns,16.176
iodc-metal,period_ns,1.176
iodc-metal,power_mw,66.7874
iodc-metal,setup_slack_ns,0.064016
iodc-metal,synth_cells,70933
iodc-metal,timed_endpoints,71488
iodc-metal,wire_length_um,717004
