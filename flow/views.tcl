source flow/settings.tcl
source flow/platform.tcl
source scripts/corner_libraries.tcl
set_thread_count $threads
set final_dir [expr {[info exists ::env(FINAL_DIR)] ? $::env(FINAL_DIR) : "build/final"}]
set corner $::env(VIEW_CORNER)
set suffix [dict get {slow ss typical tt fast ff} $corner]

# parasitics of one corner a session
read_corner_libraries $corner
read_db $final_dir/$design.odb
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform/setRC.tcl

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final_dir/${design}_$suffix.spef
if {$corner eq "typical"} {
    write_abstract_lef $final_dir/$design.lef
}
