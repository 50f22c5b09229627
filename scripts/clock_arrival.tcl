source flow/settings.tcl
source flow/platform.tcl
source scripts/corner_libraries.tcl
source scripts/clock_sinks.tcl
set_thread_count $threads

# slow corner alone, on extracted wires
read_corner_libraries slow
read_db $::env(CHECK_ODB)
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# mean arrival at the registers, which the port budgets count from
foreach clock {clk pclk} {
    set count 0
    set sum 0.0
    foreach {pin arrival} [clock_sink_arrivals $clock] {
        incr count
        set sum [expr {$sum + $arrival}]
    }
    if {$count == 0} {
        puts "FAIL no registers on $clock"
        exit 1
    }
    puts [format "mean_arrival %s %.1f" $clock [expr {$sum / $count}]]
}
