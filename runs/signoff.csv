name,figure,value
iodc,bench_cycles,83551
iodc,bench_evictions,15651
iodc,bench_general_queue_max,6
iodc,bench_held_cycles,0
iodc,bench_inbound_per_cycle,1
iodc,bench_parked_burst_gq_peak,1
iodc,bench_quarter_inbound_per_cycle,0.2993
iodc,bench_quarter_snoop_per_cycle,0.125
iodc,bench_request_wait_max,8
iodc,bench_retries,3602
iodc,bench_snoop_per_cycle,0.5
iodc,bench_snoop_recalls,3872
iodc,bench_snoop_storm_slot_delayed,72
iodc,bench_snoop_storm_snoops,962
iodc,bench_window_end_ns,97661.4
iodc,bench_window_start_ns,3546.2
iodc,cell_area_um2,11257.4
iodc,core_area_um2,35006.6
iodc,die_area_um2,35868.5
iodc,excepted_endpoints,48312
iodc,exceptions,19
iodc,hold_slack_ns,0.009442
iodc,max_delays_ns,16.176
iodc,period_ns,1.176
iodc,power_mw,66.4876
iodc,setup_slack_ns,0.087639
iodc,synth_cells,72964
iodc,timed_endpoints,71686
iodc,wire_length_um,776360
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
