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
