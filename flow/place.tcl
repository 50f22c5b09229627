source flow/settings.tcl
source flow/platform.tcl
set_thread_count $threads

read_stage 4_scan
set_routing_layers -signal $signal_layers -clock $clock_layers

# A buffer at every switching port, which sign-off asks for. The nets between
# the ports and these buffers are then kept as they are, since a later repair
# took the buffer off presetn and left the port driving its synchronizers and
# an inverter (run signoff-23). A port that got no buffer (test_mode, constant
# in both modes) stays free for repair: held, its inverter's load went over
# the slew limit (run signoff-24). The constant is lifted for the first repair,
# which else leaves the nets it drives alone, since the inverted select reaches
# the clk domain's reset synchronizer across the core (run area-05).
buffer_ports -inputs -outputs
foreach port [get_ports *] {
    set name [get_full_name $port]
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        continue
    }
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins] == 1 && [regexp {^(input|output)[0-9]+$} [get_full_name [get_cells -of_objects $pins]]]} {
        set_dont_touch $net
    }
}

# global placement, timing driven, from the places of the first one
global_placement -timing_driven -skip_initial_place -density $place_density
source flow/spares.tcl

# repair and legalization
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup
detailed_placement
improve_placement
check_placement

# reports
estimate_parasitics -placement
file mkdir $flow_dir/reports
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $flow_dir/reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $flow_dir/reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/place_electrical.rpt
report_failing_paths -format tsv -file $flow_dir/reports/place_failing.tsv
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area
write_stage 5_place
write_verilog $flow_dir/5_place.v
