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

# each bump feeds the crossings of its rail's M8 and M9 straps within its square,
# as the sign-off configuration's feed points do; a source is the crossing itself
source scripts/bump_sources.tcl
set crossing [dict get $mesh_m9 width]
foreach {net volts} [list VDD $supply_volts VSS 0.0] {
    set file [open $reports/irdrop_$net.vsrc w]
    foreach point [bump_crossings $net] {
        puts $file [join [list {*}$point $crossing $volts] ,]
    }
    close $file
    analyze_power_grid -net $net -corner typical -vsrc $reports/irdrop_$net.vsrc -voltage_file $reports/irdrop_$net.csv
}
