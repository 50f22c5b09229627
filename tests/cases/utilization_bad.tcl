# a final layout with a tenth of the core's area in unconnected buffers on top
source flow/settings.tcl
source flow/platform.tcl
read_db $::env(FINAL_DIR)/$design.odb

set core [[block] getCoreArea]
set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
set count [expr {int(0.1 * [microns [$core dx]] * [microns [$core dy]] / $area) + 1}]
for {set index 0} {$index < $count} {incr index} {
    set inst [odb::dbInst_create [block] $master extra_$index]
    $inst setLocation [$core xMin] [$core yMin]
    $inst setPlacementStatus PLACED
}
puts "planted: $count extra buffers"
file mkdir $::env(FINAL_DIR)/bad
write_db $::env(FINAL_DIR)/bad/utilization_bad.odb
