source flow/settings.tcl
source flow/platform.tcl
source scripts/corner_libraries.tcl
set_thread_count $threads
set final_dir [expr {[info exists ::env(FINAL_DIR)] ? $::env(FINAL_DIR) : "build/final"}]
set corner $::env(VIEW_CORNER)
set suffix [dict get {slow ss typical tt fast ff} $corner]

# One corner a session, or the fast view takes the slow corner's
# clock-to-output and hides hold misses at the level above.
read_corner_libraries $corner
read_layouts
read_def $final_dir/$design.def

# The timing model would count the clock port's driving cell into every arc, so
# it is written from a copy of the constraints without set_driving_cell.
set plain_sdc $final_dir/model_${design}_func_$suffix.sdc
set source [open $sdc_func]
set copy [open $plain_sdc w]
foreach line [split [read $source] \n] {
    if {![string match {set_driving_cell *} [string trim $line]]} { puts $copy $line }
}
close $source
close $copy
set ::clock_tree_built 1
read_sdc $plain_sdc
read_spef $final_dir/${design}_$suffix.spef

write_timing_model -library_name ${design}_$suffix $final_dir/${design}_$suffix.lib
