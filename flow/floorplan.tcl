source flow/settings.tcl
source flow/platform.tcl
set_thread_count $threads

read_libraries
read_layouts
read_verilog $netlist
link_design $design
apply_constraints

# macros by kind, in the order of their instance names (bank and queue index)
proc macros_of {master} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
    }
    return [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
}
set tags [macros_of fakeram_256x128]
set states [macros_of fakeram7_256x32]
set queues [macros_of fakeregfile_64x64]
if {[llength $tags] != 4 || [llength $states] != 4 || [llength $queues] != 2} {
    error "expected 4 tag SRAMs, 4 state SRAMs and 2 queue register files, found [llength $tags], [llength $states], [llength $queues]"
}

# outline
set macro_area 0.0
foreach inst [concat $tags $states $queues] {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set site_width 0.054
set row_height 0.27
set core_area [expr {($cell_area_budget + $macro_area) / $utilization}]
set rows [expr {2 * round(sqrt($core_area / $aspect_ratio) / $row_height / 2)}]
set core_height [expr {$rows * $row_height}]
set sites [expr {round($aspect_ratio * $core_height / $site_width)}]
set core_width [expr {$sites * $site_width}]
puts "outline: macros [format %.0f $macro_area] um2, core [format %.2f $core_width] x [format %.2f $core_height] um, $rows rows of $sites sites"

initialize_floorplan -rows $rows -sites $sites -core_space $core_margin -site $site
source $platform/openRoad/make_tracks.tcl
align_tracks

set core [[block] getCoreArea]
set x0 [microns [$core xMin]]
set y0 [microns [$core yMin]]
set x1 [microns [$core xMax]]
set y1 [microns [$core yMax]]

# macro rows on the M4 pitch from the origin, so that the macros' M4 pins lie on tracks
set m4_pitch [[[[ord::get_db] getTech] findLayer M4] getPitch]
set tag_height_dbu [[[lindex $tags 0] getMaster] getHeight]
set south_y [microns [expr {(([$core yMin] + $m4_pitch - 1) / $m4_pitch) * $m4_pitch}]]
set north_y [microns [expr {(([$core yMax] - $tag_height_dbu) / $m4_pitch) * $m4_pitch}]]

# tag SRAMs along the north edge, pins facing their bank region
set tag_width [microns [[[lindex $tags 0] getMaster] getWidth]]
set tag_y $north_y
set bank_region_width [expr {$inner_tag_offset - $tag_width}]
set region_west [expr {$x0 + $tag_width}]
set region_east [expr {$x1 - $tag_width - $bank_region_width}]
place_macro -macro_name [[lindex $tags 0] getName] -location [list $x0 $tag_y] -orientation MY -exact
place_macro -macro_name [[lindex $tags 1] getName] -location [list [expr {$region_west + $bank_region_width}] $tag_y] -orientation R0 -exact
place_macro -macro_name [[lindex $tags 2] getName] -location [list [expr {$region_east - $tag_width}] $tag_y] -orientation MY -exact
place_macro -macro_name [[lindex $tags 3] getName] -location [list [expr {$x1 - $tag_width}] $tag_y] -orientation R0 -exact

# state SRAMs on the south edge of each bank region, pins towards its middle
set state_width [microns [[[lindex $states 0] getMaster] getWidth]]
place_macro -macro_name [[lindex $states 0] getName] -location [list [expr {$region_west + $state_channel}] $south_y] -orientation MY -exact
place_macro -macro_name [[lindex $states 1] getName] -location [list [expr {$region_west + $bank_region_width - $state_channel - $state_width}] $south_y] -orientation R0 -exact
place_macro -macro_name [[lindex $states 2] getName] -location [list [expr {$region_east + $state_channel}] $south_y] -orientation MY -exact
place_macro -macro_name [[lindex $states 3] getName] -location [list [expr {$region_east + $bank_region_width - $state_channel - $state_width}] $south_y] -orientation R0 -exact

# queue register files either side of the centre line, pins towards it
set queue_width [microns [[[lindex $queues 0] getMaster] getWidth]]
set centre [expr {($x0 + $x1) / 2}]
place_macro -macro_name [[lindex $queues 0] getName] -location [list [expr {$centre - $queue_gap / 2 - $queue_width}] $south_y] -orientation MY -exact
place_macro -macro_name [[lindex $queues 1] getName] -location [list [expr {$centre + $queue_gap / 2}] $south_y] -orientation R0 -exact

foreach inst [concat $tags $states $queues] {
    $inst setPlacementStatus FIRM
}

# pins
# The centre span between T1 and T2 takes the south and north interfaces, the
# west edge below T0 the APB, test and scan ports.
proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] { lappend names [get_full_name $port] }
    return $names
}
set die [[block] getDieArea]
set centre_west [expr {$region_west + $bank_region_width + $tag_width + $macro_halo}]
set centre_east [expr {$region_east - $tag_width - $macro_halo}]
set west_top [expr {$tag_y - $macro_halo}]
set_io_pin_constraint -pin_names [port_names $pins_south] -region bottom:$centre_west-$centre_east
set_io_pin_constraint -pin_names [port_names $pins_north] -region top:$centre_west-$centre_east
set_io_pin_constraint -pin_names [port_names $pins_west] -region left:$y0-$west_top

# clk and rst_n in the middle of the south edge, between the queue register files
set step 0.48
set offset 0
foreach name $pins_south_centre {
    place_pin -pin_name $name -layer $pin_layer_vertical -location [list [expr {$centre + $offset}] [microns [$die yMin]]] -force_to_die_boundary
    set offset [expr {$offset + $step}]
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2

report_design_area
write_stage 1_floorplan
