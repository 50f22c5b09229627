source flow/settings.tcl
source flow/platform.tcl

set layout $::env(CHECK_ODB)
read_db $layout

# standard cells, taps included, and macros over the core; fillers and decaps
# are left out, as sign-off counts them
set core [[block] getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^(FILLER|DECAP)} $name]} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set share [expr {($cell_area + $macro_area) / $core_area}]
puts [format "core_area_um2 %.1f" $core_area]
puts [format "cell_area_um2 %.1f" $cell_area]
puts [format "macro_area_um2 %.1f" $macro_area]
puts [format "cells %d" $cells]
puts [format "utilization %.4f" $share]

if {$cells == 0 || $macro_area == 0.0} {
    puts "FAIL no standard cells or no macros in $layout"
    exit 1
}
if {abs($share - $utilization) > $utilization_tolerance} {
    puts [format "FAIL utilization %.1f%% is not within %.0f points of %.0f%%" \
        [expr {100 * $share}] [expr {100 * $utilization_tolerance}] [expr {100 * $utilization}]]
    exit 1
}
puts [format "PASS utilization %.1f%% is within %.0f points of %.0f%%" \
    [expr {100 * $share}] [expr {100 * $utilization_tolerance}] [expr {100 * $utilization}]]
