source flow/settings.tcl
source flow/platform.tcl
source scripts/timing_summary.tcl
set_thread_count $threads
file mkdir $flow_dir/reports

# the tree is built, so clocks are propagated and port delays follow it
set ::clock_tree_built 1
read_stage 6_cts
set_wire_rc -clock -layer M5
set report $flow_dir/reports/7_route.rpt
file delete $report

# routing layers
# Signals stay on M2 to M7 and the clock trunk on M5 to M7, so M8 and M9 carry
# only the power mesh.
set route_signal_layers M2-M7
set route_clock_layers M5-M7
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_global_routing_layer_adjustment M2-M7 0.25

# The ungated part of each tree, from the clock port through the buffers to the
# clock gates, macros and ungated registers, toggles in every cycle whatever the
# load, so its nets get double spacing for less capacitance.
create_ndr -name clock_trunk -spacing *2 -width *1
set trunk_nets 0
foreach port {clk pclk} {
    set nets [list [[[block] findBTerm $port] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk_nets
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match {BUF*} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
}
puts "ungated clock nets with double spacing: $trunk_nets"

# Layers of single nets are the router's own setting, so the make include may
# name a hook that sets them for the upper clock nets.
if {[info exists ::env(ROUTE_HOOK)]} {
    source $::env(ROUTE_HOOK)
}

# global route
# Overflow here means detailed routing would leave shorts, so the stage stops.
if {[catch {global_route -congestion_iterations 100 \
        -congestion_report_file $flow_dir/reports/7_route_congestion.rpt} message]} {
    puts "global route left overflow: $message"
    exit 1
}

# repair on global routes
estimate_parasitics -global_routing
timing_summary 7_global_route $report
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10
repair_hold 8
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
timing_summary 7_global_route_repaired $report

# antennas
repair_antennas -ratio_margin 10
check_antennas -report_file $flow_dir/reports/7_route_antenna.rpt

# fillers
# Fillers and decaps go in before detailed routing, so that the router sees
# their shapes; decaps added after it can break spacing to the wires.
# Each threshold flavour in the database has its own implant, so each gets its
# own fillers.
set filler_cells {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(DECAPx(10|6|4|2|1)|FILLER|FILLERxp5)_ASAP7_75t_} [$master getName]]} {
            lappend filler_cells [$master getName]
        }
    }
}
filler_placement $filler_cells
global_connect
check_placement

# detailed route
set drc_report $flow_dir/reports/7_route_drc.rpt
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
puts $stream "7_route router_violations $violations"
close $stream
puts "router violations: $violations"

# The database and its DEF are written before extraction, which drops the
# router's patches from the design in memory.
write_stage 7_route

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
timing_summary 7_route_extracted $report
report_checks -path_delay max -group_path_count 5 > $flow_dir/reports/7_route_checks.rpt
report_checks -path_delay min -group_path_count 5 >> $flow_dir/reports/7_route_checks.rpt
report_design_area
