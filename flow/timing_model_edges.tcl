# The timing model of one corner, as flow/timing_model.tcl writes it for
# release 1.0, but with the edges that sign-off's flat timing has at the input
# ports, clocks included (run views-02).
#
# The release writer leaves the driving cells out, so that the BUFx2 of the
# functional constraints is not counted into every arc, and so its ports see
# ideal edges of 0 ps. In flat timing that BUFx2 gives clk an edge of 60.9 ps
# at SS, which makes the clock tree 15.8 ps slower to hom_req_data[18]'s
# register; the model's arcs have no clock transition axis, so a chip cannot
# put that back, and timed with its own drivers and derates the release models
# read the outputs 17 to 18 ps early at SS, 10 to 11 at TT, 6 to 7 at FF. Here the
# inputs keep no driving cell, whose delay the chip's own drivers stand for, but
# each gets with set_input_transition the edge that its driving cell gives it in
# flat timing of the same corner, as scripts/output_timing.tcl measures it (its
# input_edge lines).
#
# write_timing_model sets the constraints' derates aside while it times the
# block, so the arcs carry no derate and the chip derates them itself.
#
# FINAL_DIR, VIEW_CORNER, MODEL_PORT_EDGES (the flat result of the corner) and
# MODEL_LIB (the library to write) name the inputs and the output.

source flow/settings.tcl
source flow/platform.tcl
source scripts/corner_libraries.tcl
set_thread_count [expr {min($threads, 4)}]
set final_dir [expr {[info exists ::env(FINAL_DIR)] ? $::env(FINAL_DIR) : "build/final"}]
set corner $::env(VIEW_CORNER)
set suffix [dict get {slow ss typical tt fast ff} $corner]
set library $::env(MODEL_LIB)

# the edges of sign-off's driving cells: rise and fall, late and early
set edges {}
set source [open $::env(MODEL_PORT_EDGES)]
while {[gets $source line] >= 0} {
    if {[lindex $line 0] eq "corner" && [lindex $line 1] ne $suffix} {
        error "$::env(MODEL_PORT_EDGES) is of corner [lindex $line 1], not $suffix"
    }
    if {[lrange $line 0 1] eq {input_edge driven}} {
        dict set edges [lindex $line 2] [lrange $line 3 6]
    }
}
close $source
if {[dict size $edges] == 0} { error "no input_edge lines in $::env(MODEL_PORT_EDGES)" }

read_corner_libraries $corner
read_layouts
read_def $final_dir/$design.def

# the constraints without set_driving_cell, as the release writer reads them
set plain_sdc [file join [file dirname $library] model_edges_func_$suffix.sdc]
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

dict for {name times} $edges {
    lassign $times rise_late fall_late rise_early fall_early
    set port [get_ports $name]
    set_input_transition -rise -max $rise_late $port
    set_input_transition -fall -max $fall_late $port
    set_input_transition -rise -min $rise_early $port
    set_input_transition -fall -min $fall_early $port
}
foreach clock {clk pclk} {
    puts "model edge $clock: [dict get $edges $clock] ps (rise and fall late, rise and fall early)"
}
puts "model edges on [dict size $edges] inputs"

write_timing_model -library_name ${design}_$suffix $library
