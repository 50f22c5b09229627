source flow/settings.tcl
source flow/platform.tcl
source scripts/corner_libraries.tcl
set_thread_count $threads

# standard-cell power of one run's activity at the typical corner, on
# extracted wires; the macros' own power is left out
read_corner_libraries typical
read_db $::env(CHECK_ODB)
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_saif -scope pins $::env(CHECK_ACTIVITY)
report_activity_annotation

set cells {}
set macros {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros [sta::db_inst_to_sta $inst]
    } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend cells [sta::db_inst_to_sta $inst]
    }
}
report_power
set total 0.0
foreach inst $cells {
    set total [expr {$total + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
}
set stream [open $::env(CHECK_REPORT) w]
puts $stream [format "standard_cell_power_mw %.4f" [expr {$total * 1e3}]]
close $stream
puts [format "standard_cell_power_mw %.4f" [expr {$total * 1e3}]]
