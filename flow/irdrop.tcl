source flow/settings.tcl
source flow/platform.tcl
set_thread_count $threads

read_libraries {typical TT}
read_db $flow_dir/5_place.odb
apply_constraints
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set reports $flow_dir/reports

# power at the typical corner
set_power_activity -global -activity $ir_activity
estimate_parasitics -placement
report_power > $reports/irdrop_power.rpt
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $sram_power $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $sram_power $master]
    }
}

# bumps as square sources
set die [[block] getDieArea]
set width [microns [$die xMax]]
set height [microns [$die yMax]]
foreach {net volts parity} [list VDD $supply_volts 0 VSS 0.0 1] {
    set file [open $reports/irdrop_$net.vsrc w]
    for {set i 0} {$bump_offset + $i * $bump_pitch < $width} {incr i} {
        for {set j 0} {$bump_offset + $j * $bump_pitch < $height} {incr j} {
            if {($i + $j) % 2 != $parity} continue
            puts $file [join [list [expr {$bump_offset + $i * $bump_pitch}] [expr {$bump_offset + $j * $bump_pitch}] $bump_size $volts] ,]
        }
    }
    close $file
    analyze_power_grid -net $net -corner typical -vsrc $reports/irdrop_$net.vsrc -voltage_file $reports/irdrop_$net.csv
}
