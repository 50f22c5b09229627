source flow/settings.tcl
source flow/platform.tcl
source scripts/corner_libraries.tcl
set_thread_count $threads
set final_dir [expr {[info exists ::env(FINAL_DIR)] ? $::env(FINAL_DIR) : "build/final"}]
set corner $::env(VIEW_CORNER)
set suffix [dict get {slow ss typical tt fast ff} $corner]
set mode [expr {[info exists ::env(MODEL_MODE)] ? $::env(MODEL_MODE) : "func"}]
set constraints [dict get [list func $sdc_func shift constraints/${design}_shift.sdc] $mode]
# the functional model keeps the names it has always had
set stem [expr {$mode eq "func" ? $design : "${design}_$mode"}]
set library $final_dir/${stem}_$suffix.lib

# input edges from flow/timing_model_edges.tcl
set edges {}
set source [open $::env(MODEL_EDGES)]
while {[gets $source line] >= 0} {
    if {[lindex $line 0] eq "corner" && [lindex $line 1] ne $suffix} {
        error "$::env(MODEL_EDGES) is of corner [lindex $line 1], not $suffix"
    }
    if {[lindex $line 0] eq "mode" && [lindex $line 1] ne $mode} {
        error "$::env(MODEL_EDGES) is of mode [lindex $line 1], not $mode"
    }
    if {[lindex $line 0] eq "input_edge"} {
        dict set edges [lindex $line 1] [lrange $line 2 5]
    }
    if {[lindex $line 0] eq "crossing_setup"} {
        lassign [lrange $line 1 4] name clock rf amount
        set crossing_setup($name,$clock,$rf) $amount
    }
}
close $source
if {[dict size $edges] == 0} { error "no input_edge lines in $::env(MODEL_EDGES)" }

# One corner a session, or the fast view takes the slow corner's
# clock-to-output and hides hold misses at the level above.
read_corner_libraries $corner
read_layouts
read_def $final_dir/$design.def

# The timing model would count the clock port's driving cell into every arc, so
# it is written from a copy of the constraints without set_driving_cell. The
# edges of those cells are kept, because the arcs have no clock transition axis
# and a chip cannot put a slower clock tree back (run views-02). The port
# delays are left out of the copy too. write_timing_model sets them aside in any
# case, and the clocked input delays of the derate step below cannot replace
# one that has a reference pin on a port timed against both clocks (scan_en in
# shift).
set plain_sdc $final_dir/model_${design}_${mode}_$suffix.sdc
set source [open $constraints]
set copy [open $plain_sdc w]
foreach line [split [read $source] \n] {
    if {![regexp {^\s*(set_driving_cell|set_input_delay|set_output_delay)\s} $line]} { puts $copy $line }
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
puts "model edge clk [dict get $edges clk] ps (rise and fall late, rise and fall early)"

# write_timing_model sets the loads, port delays and derates aside while it
# times the block, and gives each output one arc, from its latest path
set written $final_dir/model_${stem}_written_$suffix.lib
write_timing_model -library_name ${stem}_$suffix $written

# the arcs' conditions again: no port loads, no derates unless asked for
set_load 0 [all_outputs]
set_load 0 [all_inputs]
proc derates_off {} {
    global sram_cells
    foreach side {-early -late} {
        set_timing_derate $side 1.0
        set_timing_derate $side -cell_delay 1.0 $sram_cells
    }
}

# constraint arcs of the written model: input, kind, clock
set source [open $written]
set text [read $source]
close $source
set checks {}
set pin ""
set timing_type ""
foreach line [split $text \n] {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    regexp {^\s*timing_type : (\w+);} $line -> timing_type
    regexp {^\s*related_pin : "(\w+)";} $line -> related
    if {[regexp {^      \}$} $line] && $timing_type in {setup_rising hold_rising}} {
        lappend checks [list $pin $timing_type $related]
        dict lappend check_clocks $pin $related
        set timing_type ""
    }
}

# The chip's cell derate reaches the model's delay arcs only, so the setup and
# hold arcs take the block's own: each input's worst slack from a clocked input
# delay of 0, with the derates of the constraints and without, moves its arcs by
# the difference. The slack of the port itself serves where one clock checks
# the input; an input checked by both clocks is timed to one clock at a time.
dict for {name clocks} $check_clocks {
    set clocks_of($name) [lsort -unique $clocks]
    set_input_delay 0 -clock [lindex $clocks_of($name) 0] [get_ports $name]
}
proc input_slacks {state} {
    global checks slack clocks_of
    foreach check $checks {
        lassign $check name kind clock
        set delay [expr {$kind eq "setup_rising" ? "max" : "min"}]
        set port [get_ports $name]
        if {[llength $clocks_of($name)] == 1} {
            foreach rf {rise fall} {
                set value [get_property $port slack_${delay}_$rf]
                if {$value ne "INF"} { set slack($state,$name,$kind,$clock,$rf) $value }
            }
            continue
        }
        unset_input_delay $port
        set_input_delay 0 -clock $clock $port
        foreach rf {rise fall} {
            set ends [find_timing_paths -path_delay $delay -${rf}_from $port -to [get_clocks $clock] \
                          -group_path_count 1 -endpoint_path_count 1]
            if {[llength $ends]} { set slack($state,$name,$kind,$clock,$rf) [get_property [lindex $ends 0] slack] }
        }
    }
}
input_slacks derated
derates_off
input_slacks plain

# each output's earliest and latest arrival, without input delays as the model
# is written; the latest must give back the written arc at the pin's own load
unset_input_delay [all_inputs]
foreach port [all_outputs] {
    set name [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach delay {max min} {
        foreach rf {rise fall} {
            set path [sta::vertex_worst_arrival_path_rf $vertex $rf $delay]
            if {$path ne "NULL"} { set arrival($delay,$name,$rf) [sta::time_sta_ui [$path arrival]] }
        }
    }
}

# the library: early arcs beside the late ones, derated constraint arcs
proc shift_values {line amount} {
    regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head numbers tail
    set shifted [lmap value [split $numbers ,] {format %.5f [expr {[string trim $value] + $amount}]}]
    return "$head[join $shifted ,]$tail"
}
proc table_at {group table load} {
    set lines [split $group \n]
    set at [lsearch -regexp $lines "^\\s*$table\\("]
    regexp {index_1\("([^"]*)"\)} [lindex $lines $at+1] -> axis
    regexp {values\("([^"]*)"\)} [lindex $lines $at+2] -> numbers
    set axis [lmap value [split $axis ,] {string trim $value}]
    set numbers [lmap value [split $numbers ,] {string trim $value}]
    for {set i 0} {$i < [llength $axis] - 2 && $load > [lindex $axis $i+1]} {incr i} {}
    set share [expr {($load - [lindex $axis $i]) / ([lindex $axis $i+1] - [lindex $axis $i])}]
    return [expr {[lindex $numbers $i] + $share * ([lindex $numbers $i+1] - [lindex $numbers $i])}]
}

set lines {}
set group {}
set pin ""
set early_arcs 0
set derated_arcs 0
set worst_match 0.0
foreach line [split $text \n] {
    if {[regexp {^\s*comment\s*:} $line]} {
        set line "  comment : \"generated by flow/timing_model.tcl from the final DEF, the $suffix SPEF and the $mode constraints:\
                  arcs at the inputs' driving cell edges, early arcs from the earliest paths, derated setup and hold\";"
    }
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    regexp {^\s*capacitance : ([\d.]+);} $line -> capacitance($pin)
    if {[regexp {^\s*timing\(\) \{$} $line]} {
        set group [list $line]
        continue
    }
    if {![llength $group]} {
        lappend lines $line
        continue
    }
    lappend group $line
    if {![regexp {^      \}$} $line]} continue

    set text_group [join $group \n]
    regexp {timing_type : (\w+);} $text_group -> kind
    if {$kind eq "rising_edge"} {
        lappend lines {*}$group
        set early {}
        set table ""
        foreach part $group {
            regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $part -> table
            if {[string match *values(* $part] && $table in {cell_rise cell_fall}} {
                set rf [expr {$table eq "cell_rise" ? "rise" : "fall"}]
                if {![info exists arrival(min,$pin,$rf)] || ![info exists arrival(max,$pin,$rf)]} {
                    error "no earliest or latest path to $pin ($rf)"
                }
                set latest [table_at $text_group $table $capacitance($pin)]
                set worst_match [expr {max($worst_match, abs($latest - $arrival(max,$pin,$rf)))}]
                set part [shift_values $part [expr {$arrival(min,$pin,$rf) - $arrival(max,$pin,$rf)}]]
            }
            lappend early $part
        }
        # sta keeps one of two arcs alike in pins, type and conditions, so the
        # early arc differs by its sdf_cond, which no condition of sta reads
        set early [linsert $early 1 {        sdf_cond : "early";}]
        lappend lines {*}$early
        incr early_arcs
    } elseif {$kind in {setup_rising hold_rising}} {
        regexp {related_pin : "(\w+)";} $text_group -> clock
        set rf ""
        foreach part $group {
            regexp {^\s*(rise|fall)_constraint\(} $part -> rf
            if {[string match *values(* $part]} {
                if {![info exists slack(plain,$pin,$kind,$clock,$rf)] || ![info exists slack(derated,$pin,$kind,$clock,$rf)]} {
                    error "no path from $pin ($rf) for its $kind arc"
                }
                regexp {values\("([^"]*)"\)} $part -> value
                lappend implied($clock,$kind) [list [expr {$value + $slack(plain,$pin,$kind,$clock,$rf)}] $pin $rf]
                set shift [expr {$slack(plain,$pin,$kind,$clock,$rf) - $slack(derated,$pin,$kind,$clock,$rf)}]
                if {$kind eq "setup_rising" && [info exists crossing_setup($pin,$clock,$rf)]} {
                    set shift [expr {$shift + $crossing_setup($pin,$clock,$rf)}]
                    puts "model $pin $clock $rf setup $crossing_setup($pin,$clock,$rf) ps more for the bound between the clocks"
                }
                set part [shift_values $part $shift]
            }
            lappend lines $part
        }
        incr derated_arcs
    } else {
        lappend lines {*}$group
    }
    set group {}
}

# The latest arrival at the pin's own load is the written arc; a difference
# means that the paths found here are not those of the writer.
puts [format "model latest arrival against the written arcs: worst difference %.3f ps" $worst_match]
if {$worst_match > 0.5} { error "the latest paths do not give back the written arcs" }
# Written margin and plain slack add up to the period less the setup
# uncertainty, or to less the hold uncertainty, the same for every input of a
# clock, unless the paths found here are not those of the writer. The reset
# inputs stand apart, because their bound ignores the clock latency.
set reset_names [lmap port $resets {get_full_name $port}]
foreach key [lsort [array names implied]] {
    set values [lsort -real -index 0 $implied($key)]
    set middle [lindex $values [expr {[llength $values] / 2}] 0]
    set apart [lmap item $values {expr {abs([lindex $item 0] - $middle) > 0.5 ? $item : [continue]}}]
    puts [format "model %s margin and slack %.3f ps on %d arcs, %d apart: %s" $key $middle [llength $values] \
              [llength $apart] $apart]
    foreach item $apart {
        if {[lindex $item 1] ni $reset_names} { error "the paths from [lindex $item 1] are not those of the writer" }
    }
}
puts "model early arcs $early_arcs, derated constraint arcs $derated_arcs of [llength $checks]"
if {$derated_arcs != [llength $checks]} { error "constraint arcs written and found differ" }

set out [open $library.partial w]
puts $out [join $lines \n]
close $out
file rename -force $library.partial $library
