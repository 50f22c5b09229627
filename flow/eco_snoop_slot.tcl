source flow/settings.tcl
source flow/platform.tcl
source scripts/timing_summary.tcl
set_thread_count $threads
file mkdir $flow_dir/reports

# routed database of the release, timed on its extracted wires
set ::clock_tree_built 1
read_libraries
read_db $::env(ECO_START)
apply_constraints
set_routing_layers -signal M2-M7 -clock M5-M7
set report $flow_dir/reports/8_eco.rpt
file delete $report
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
timing_summary eco_start $report

set block [ord::get_db_block]
set start_cells [llength [$block getInsts]]

# database edits, written from the resynthesized RTL by scripts/eco_patch.py
proc eco_cell {name master x y} {
    set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
}

proc eco_connect {inst pin net} {
    set block [ord::get_db_block]
    set iterm [[$block findInst $inst] findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect [$block findNet $net]
}

proc eco_remove {inst} {
    odb::dbInst_destroy [[ord::get_db_block] findInst $inst]
}

# Fillers make way for the new cells and come back once these are legal. The
# global router keeps the guides of untouched nets.
remove_fillers
set fill_removed [expr {$start_cells - [llength [$block getInsts]]}]
set start_nets [dict create]
foreach net [$block getNets] { dict set start_nets [$net getName] 1 }
global_route -start_incremental
source $::env(ECO_EDITS)

# the new clock gates' outputs are clock nets
foreach name $eco_new_cells {
    set cell [$block findInst $name]
    if {[string match ICG* [[$cell getMaster] getName]]} {
        [[$cell findITerm GCLK] getNet] setSigType CLOCK
    }
}

# nets that the removed logic left without pins go, and the rest are rerouted
set nets_removed 0
set nets_rerouted 0
foreach name $eco_touched_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr nets_removed
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr nets_rerouted
    }
}

# Only the new cells move: every other cell is locked while they are legalized.
set new_cell_names [dict create]
foreach name $eco_new_cells { dict set new_cell_names $name 1 }
set locked {}
foreach cell [$block getInsts] {
    if {[dict exists $new_cell_names [$cell getName]]} continue
    if {[$cell getPlacementStatus] eq "PLACED"} {
        $cell setPlacementStatus LOCKED
        lappend locked $cell
    }
}
detailed_placement

# The copied logic comes from synthesis with its sizes, and the rectified nets
# keep their routed loads: repair sizes and buffers the new cells alone.
# The new clock gates hang on the tree beside the unit's other gates and clock
# their few registers directly, about 60 ps ahead of the unit's registers at
# the fast corner, so the chain links into those need hold buffers. Untouched
# nets are held too, so that hold padding stays on the new nets, whose wires
# are only estimated here.
set eco_setup_margin 40
set eco_hold_margin 20
set touched_nets [dict create]
foreach name $eco_touched_nets { dict set touched_nets $name 1 }
set held_nets {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $start_nets $name] && ![dict exists $touched_nets $name] && ![$net isSpecial]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
foreach cell $locked { $cell setDoNotTouch 1 }
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
foreach cell $locked { $cell setDoNotTouch 0 }
foreach net $held_nets { $net setDoNotTouch 0 }
detailed_placement
foreach cell $locked { $cell setPlacementStatus PLACED }
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
timing_summary eco_placed $report
report_checks -path_delay max -group_path_count 5 > $flow_dir/reports/8_eco_placed_setup.rpt
report_checks -path_delay min -group_path_count 5 > $flow_dir/reports/8_eco_placed_hold.rpt

# fill, supplies and the detailed route of the touched nets
set filler_cells {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(DECAPx(10|6|4|2|1)|FILLER|FILLERxp5)_ASAP7_75t_} [$master getName]]} {
            lappend filler_cells [$master getName]
        }
    }
}
filler_placement $filler_cells
global_connect
check_placement

set drc_report $flow_dir/reports/8_eco_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
set violations 0
if {[file exists $drc_report]} {
    set stream [open $drc_report]
    foreach line [split [read $stream] \n] {
        if {[string match {violation type*} $line]} { incr violations }
    }
    close $stream
}

set stream [open $report a]
puts $stream "eco cells_added [llength $eco_new_cells]"
puts $stream "eco nets_rerouted $nets_rerouted"
puts $stream "eco nets_removed $nets_removed"
puts $stream "eco fill_removed $fill_removed"
puts $stream "eco router_violations $violations"
close $stream
puts "router violations: $violations"

write_stage 8_eco

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
timing_summary eco_routed $report
