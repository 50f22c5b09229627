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
# the specification's figure is a ceiling for the finished layout; the floor keeps
# the frozen outline from being larger than the design needs
set figure [format "utilization %.2f%% (cells and taps %.1f um2, macros %.1f um2, core %.1f um2)" \
    [expr {100 * $share}] $cell_area $macro_area $core_area]
if {$share > $utilization} {
    puts [format "FAIL %s is above %.1f%%" $figure [expr {100 * $utilization}]]
    exit 1
}
if {$share < $utilization - $utilization_tolerance} {
    puts [format "FAIL %s is more than %.0f points below %.1f%%" $figure [expr {100 * $utilization_tolerance}] [expr {100 * $utilization}]]
    exit 1
}
puts [format "PASS %s is at most %.1f%%" $figure [expr {100 * $utilization}]]
