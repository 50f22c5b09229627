source flow/settings.tcl
source flow/platform.tcl
set_thread_count $threads

read_stage 2_tapcell

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
dict with strap_m5 {
    add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
}
dict with strap_m6 {
    add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# M8 and M9 meshes
# M8 runs parallel to M6, so its bands lie in the gaps between the M6 pairs and
# reach down to the M5 straps by via stacks; VDD and VSS bands take alternate gaps.
set m6_pair [expr {[dict get $strap_m6 width] * 2 + [dict get $strap_m6 spacing]}]
set m6_pitch [dict get $strap_m6 pitch]
set m8_offset [expr {[dict get $strap_m6 offset] + $m6_pair + ($m6_pitch - $m6_pair - $mesh_m8_width) / 2}]
add_pdn_stripe -grid core -layer M8 -width $mesh_m8_width -spacing [expr {$m6_pitch - $mesh_m8_width}] \
    -pitch [expr {2 * $m6_pitch}] -offset $m8_offset
dict with mesh_m9 {
    add_pdn_stripe -grid core -layer M9 -width $width -spacing $spacing -pitch $pitch -offset $offset
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default cut arrays break the deck's V6 spacing
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $cut_pitch_m5_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# macros: their M4 supply stripes meet the M5 straps
define_pdn_grid -name macros -macro -cells [join $macro_masters |] -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen -failed_via_report $flow_dir/reports/pdn_failed_vias.rpt

# the platform gives M8 and M9 no resistance
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_stage 3_pdn
