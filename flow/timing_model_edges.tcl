source flow/settings.tcl
source flow/platform.tcl
source scripts/corner_libraries.tcl
set_thread_count $threads
set final_dir [expr {[info exists ::env(FINAL_DIR)] ? $::env(FINAL_DIR) : "build/final"}]
set corner $::env(VIEW_CORNER)
set suffix [dict get {slow ss typical tt fast ff} $corner]
set mode [expr {[info exists ::env(MODEL_MODE)] ? $::env(MODEL_MODE) : "func"}]
set constraints [dict get [list func $sdc_func shift constraints/${design}_shift.sdc] $mode]

# The edges that the constraints' driving cells give the inputs, clocks
# included, for flow/timing_model.tcl. Its own session takes the driving cells
# out of the arcs, but keeps their edges, without which the model's clock tree
# is faster than the block's. Each mode's edges come from its own constraints.
read_corner_libraries $corner
read_layouts
read_def $final_dir/$design.def
set ::clock_tree_built 1
read_sdc $constraints
read_spef $final_dir/${design}_$suffix.spef

# An input timed against both clocks also meets the bound between them, which
# ignores the capture latency and which no setup arc of one clock can carry.
# Where such a path is the input's worst, flow/timing_model.tcl moves the setup
# arcs of its capture clock by the difference to the worst path launched from
# that clock's own reference, with the constraints' delays and derates. The
# reset inputs keep their arcs, since their own bound ignores the latency of
# every clock.
set crossings {}
set reset_names [lmap port $resets {get_full_name $port}]
foreach port [all_inputs] {
    if {[get_full_name $port] in $reset_names} continue
    foreach rf {rise fall} {
        set same ""
        set cross ""
        foreach path [find_timing_paths -path_delay max -${rf}_from $port -group_path_count 200 -endpoint_path_count 4] {
            set start [get_property $path startpoint_clock]
            set end [get_property $path endpoint_clock]
            if {$start in {"" NULL} || $end in {"" NULL}} continue
            set start [get_name $start]
            set end [get_name $end]
            set slack [get_property $path slack]
            if {$start eq $end} {
                if {![dict exists $same $end] || $slack < [dict get $same $end]} { dict set same $end $slack }
            } elseif {![dict exists $cross $end] || $slack < [dict get $cross $end]} {
                dict set cross $end $slack
            }
        }
        dict for {clock slack} $cross {
            if {[dict exists $same $clock] && $slack < [dict get $same $clock]} {
                lappend crossings [list [get_full_name $port] $clock $rf [format %.3f [expr {[dict get $same $clock] - $slack}]]]
            }
        }
    }
}

# derates at 1, as the model is written
foreach side {-early -late} {
    set_timing_derate $side 1.0
    set_timing_derate $side -cell_delay 1.0 $sram_cells
}

set out [open $::env(MODEL_EDGES) w]
puts $out "corner $suffix"
puts $out "mode $mode"
foreach port [all_inputs] {
    set values {}
    foreach key {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
        lappend values [format %.3f [get_property $port $key]]
    }
    puts $out "input_edge [get_full_name $port] $values"
}
foreach crossing $crossings {
    puts $out "crossing_setup $crossing"
    puts "crossing_setup $crossing"
}
close $out
foreach clock {clk pclk} {
    puts "edge $clock [get_property [get_ports $clock] slew_max_rise] ps"
}
