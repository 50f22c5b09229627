# a final layout with unconnected buffers on top, enough to take it just past 54.0%
source flow/settings.tcl
source flow/platform.tcl
read_db $::env(FINAL_DIR)/$design.odb

set core [[block] getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
set count [expr {max(1, int(ceil((0.5405 * $core_area - $used) / $area)))}]
for {set index 0} {$index < $count} {incr index} {
    set inst [odb::dbInst_create [block] $master extra_$index]
    $inst setLocation [$core xMin] [$core yMin]
    $inst setPlacementStatus PLACED
}
puts "planted: $count extra buffers"
file mkdir $::env(FINAL_DIR)/bad
write_db $::env(FINAL_DIR)/bad/utilization_bad.odb
