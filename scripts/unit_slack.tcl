# worst setup slack (SS) or hold slack (FF) of each unit's endpoints, from the
# final DEF, the corner's SPEF and the functional constraints
source flow/settings.tcl
source flow/platform.tcl
source scripts/corner_libraries.tcl
set_thread_count [expr {min($threads, 4)}]
set final_dir [expr {[info exists ::env(FINAL_DIR)] ? $::env(FINAL_DIR) : "build/final"}]
set corner $::env(VIEW_CORNER)
set suffix [dict get {slow ss typical tt fast ff} $corner]
set check [dict get {slow max typical max fast min} $corner]

read_corner_libraries $corner
read_layouts
read_def $final_dir/$design.def
# SPEF_DIR names another extraction, such as sign-off's (CORNER.spef)
if {[info exists ::env(SPEF_DIR)]} {
    read_spef $::env(SPEF_DIR)/[string toupper $suffix].spef
} else {
    read_spef $final_dir/${design}_$suffix.spef
}
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

array set worst {}
foreach path [find_timing_paths -path_delay $check -group_path_count 100000 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    set slack [get_property $path slack]
    if {![regexp {^(g_bank\[\d\]|u_[a-z_]+)} $end -> unit]} { set unit ports }
    if {![info exists worst($unit)] || $slack < [lindex $worst($unit) 0]} {
        set worst($unit) [list $slack $start $end]
    }
}
foreach unit [lsort [array names worst]] {
    lassign $worst($unit) slack start end
    puts [format "unit %-14s %7.1f ps  %s -> %s" $unit $slack $start $end]
}
