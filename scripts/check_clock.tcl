source flow/settings.tcl
source flow/platform.tcl
source scripts/corner_libraries.tcl
source scripts/clock_sinks.tcl
set_thread_count $threads

set layout $::env(CHECK_ODB)
set insertion_limit 350.0
# the specification's 80 ps, or a change's own tighter target
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : 80.0}]

# slow corner alone, on extracted wires
read_corner_libraries slow
read_db $layout
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

set arrivals [clock_sink_arrivals clk]
set macro_pins 0
set unclocked {}
foreach inst [macro_instances] {
    set clocked 0
    foreach {pin arrival} $arrivals {
        if {[string first "[string map {\\ {}} [$inst getName]]/" $pin] == 0} { set clocked 1; incr macro_pins }
    }
    if {!$clocked} { lappend unclocked [$inst getName] }
}
set skew [report_clock_sinks clk]
set insertion 0.0
foreach {pin arrival} $arrivals {
    if {$arrival > $insertion} { set insertion $arrival }
}
puts [format "macro_clock_pins %d" $macro_pins]

set failed 0
if {[llength $arrivals] == 0} {
    puts "FAIL no clock sinks found on clk"
    set failed 1
}
foreach name $unclocked {
    puts "FAIL macro $name has no clock from clk"
    set failed 1
}
if {$insertion > $insertion_limit} {
    puts [format "FAIL insertion delay %.1f ps is over %.0f ps" $insertion $insertion_limit]
    set failed 1
}
if {$skew > $skew_limit} {
    puts [format "FAIL skew %.1f ps is over %.0f ps" $skew $skew_limit]
    set failed 1
}
if {$failed} { exit 1 }
puts [format "PASS insertion %.1f ps, skew %.1f ps on clk at the slow corner, macro clock pins included" $insertion $skew]
