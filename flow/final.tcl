source flow/settings.tcl
source flow/platform.tcl
source scripts/timing_summary.tcl
source scripts/clock_sinks.tcl
set_thread_count $threads
set final_dir [expr {[info exists ::env(FINAL_DIR)] ? $::env(FINAL_DIR) : "build/final"}]
file mkdir $final_dir $final_dir/reports

read_libraries
read_db $flow_dir/8_eco.odb

# layout and netlist
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $final_dir/$design.v

# timing on extracted wires
set ::clock_tree_built 1
apply_constraints
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set report $final_dir/reports/final.rpt
file delete $report
timing_summary final $report
report_checks -path_delay max -group_path_count 10 > $final_dir/reports/final_setup.rpt
report_checks -path_delay min -group_path_count 10 > $final_dir/reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $final_dir/reports/final_electrical.rpt
report_clock_sinks clk $final_dir/reports/final_clock.rpt
report_design_area

# constraints by mode, as the timer reads them once the tree is built
# scan_en is held low again in the functional mode that goes out with the block
set ::scan_enable_free 0
read_sdc -mode func $sdc_func
read_sdc -mode shift constraints/iodc_shift.sdc
write_sdc -mode func $final_dir/${design}_func.sdc
write_sdc -mode shift $final_dir/${design}_shift.sdc
