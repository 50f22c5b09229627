source flow/settings.tcl
source flow/platform.tcl
set_thread_count $threads

read_stage 5_place
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $flow_dir/reports

# timing at the slow corner, ideal clocks
estimate_parasitics -placement
check_setup -verbose > $reports/place_check_setup.rpt
foreach group {clk pclk asynchronous} {
    report_checks -path_group $group -path_delay max -group_path_count 10 -fields {fanout capacitance slew} -digits 1 \
        > $reports/place_paths_$group.rpt
}
report_checks -path_delay min -scenes slow -group_path_count 10 -digits 1 > $reports/place_hold_slow.rpt
report_failing_paths -format tsv -slack_max 50 -max_count 200 -file $reports/place_near_paths.tsv
puts "figure wns_ps [format %.1f [worst_slack -max]]"
puts "figure tns_ps [format %.1f [total_negative_slack -max]]"
puts "figure hold_ps [format %.1f [worst_slack -min]]"

# congestion from a trial global route, which is not saved
puts "figure routable [check_routability -allow_congestion -report_file $reports/place_congestion.rpt]"
global_route -allow_congestion -verbose
report_design_area
