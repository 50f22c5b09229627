# hold endpoints at FF under a slack bound, on the flow's own extraction, with
# scan links timed as in the layout stages
source flow/settings.tcl
source flow/platform.tcl
set_thread_count $threads

read_libraries {fast FF}
read_db $::env(HOLD_ODB)
set ::clock_tree_built 1
apply_constraints
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

set bound [expr {[info exists ::env(HOLD_BOUND)] ? $::env(HOLD_BOUND) : 12.0}]
set count 0
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $bound] {
    puts [format "hold %.2f %s from %s" [get_property $path slack] [get_full_name [get_property $path endpoint]] \
        [get_full_name [get_property $path startpoint]]]
    incr count
}
puts [format "hold endpoints under %.1f ps at FF: %d" $bound $count]
