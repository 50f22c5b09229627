source flow/settings.tcl
source flow/platform.tcl
source scripts/timing_summary.tcl
source scripts/clock_sinks.tcl
set_thread_count $threads
set final_dir $::env(FINAL_DIR)
file mkdir $final_dir $final_dir/reports

# routed database of the release before
read_libraries
read_db $::env(METAL_BASE)
set ::clock_tree_built 1
apply_constraints
set_routing_layers -signal M2-M7 -clock M5-M7
if {[info exists ::env(ROUTE_HOOK)]} {
    source $::env(ROUTE_HOOK)
}
set report $final_dir/reports/metal.rpt
file delete $report

# clock before
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
timing_summary metal_before $report
report_clock_sinks clk $final_dir/reports/metal_clock_before.rpt

# macro clock feeds
# Tag SRAM T3 and state SRAM S3 took their clock 19 and 12 ps ahead of the
# macro target (the registers' mean less 30 ps), and T3 set the skew. Each of
# the two macro clock buffers moves to another net of the ungated tree, chosen
# on the routed result with hold at FF (run metal-01). The new branch loads its
# net, and on two other nets near the target that slowed the clock gates below
# by up to 13 ps at FF and cut the hold of scan links behind them to 2.6 ps. A
# spare buffer in the feed added 45 to 54 ps at SS, more than either macro
# lacks. A trial names other moves in TRIAL_FEEDS.
set feed_moves {
    {g_bank[3].u_bank.u_tag.u_ram} clknet_leaf_7_clk
    {g_bank[3].u_bank.u_state.u_ram} clknet_leaf_25_clk
}
if {[info exists ::env(TRIAL_FEEDS)]} {
    set feed_moves $::env(TRIAL_FEEDS)
}
global_route -start_incremental
set changed_nets {}
foreach {macro net_name} $feed_moves {
    set buffer [[block] findInst ${macro}_clock]
    set new_feed [[block] findNet $net_name]
    if {$buffer eq "NULL" || $new_feed eq "NULL"} {
        puts "FAIL no clock buffer of $macro or no net $net_name"
        exit 1
    }
    set input [$buffer findITerm A]
    set old_feed [$input getNet]
    $input disconnect
    $input connect $new_feed
    puts "feed $macro: [$old_feed getName] -> $net_name"
    lappend changed_nets $old_feed $new_feed
}

# The moved pins' nets lose their wires and are routed again. The router keeps
# the guides and wires of every other net.
foreach net $changed_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
set drc_report $final_dir/reports/metal_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
set violations 0
if {[file exists $drc_report]} {
    set stream [open $drc_report]
    foreach line [split [read $stream] \n] {
        if {[string match {violation type*} $line]} { incr violations }
    }
    close $stream
}
set stream [open $report a]
puts $stream "metal router_violations $violations"
puts $stream "metal changed_nets [lsort -unique [lmap net $changed_nets {$net getName}]]"
close $stream
puts "router violations: $violations"
check_antennas -report_file $final_dir/reports/metal_antenna.rpt

# layout and netlist
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $final_dir/$design.v

# clock and timing after
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
timing_summary metal_after $report
report_checks -path_delay max -group_path_count 10 > $final_dir/reports/final_setup.rpt
report_checks -path_delay min -group_path_count 10 > $final_dir/reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $final_dir/reports/final_electrical.rpt
report_clock_sinks clk $final_dir/reports/metal_clock_after.rpt
report_design_area

# constraints by mode, as in the release before
set ::scan_enable_free 0
read_sdc -mode func $sdc_func
read_sdc -mode shift constraints/iodc_shift.sdc
write_sdc -mode func $final_dir/${design}_func.sdc
write_sdc -mode shift $final_dir/${design}_shift.sdc
