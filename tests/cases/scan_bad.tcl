# a final netlist in which one scan flop has its scan enable tied low, so that
# it takes its functional input while the chains shift
source flow/settings.tcl
source flow/platform.tcl
read_libraries
read_db $::env(FINAL_DIR)/$design.odb

set tie [odb::dbInst_create [block] [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_enable_tie]
set low [odb::dbNet_create [block] scan_enable_low]
[$tie findITerm L] connect $low
foreach inst [[block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SE]
    $enable disconnect
    $enable connect $low
    puts "planted: [$inst getName] shifts its functional input"
    break
}
file mkdir $::env(FINAL_DIR)/bad
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(FINAL_DIR)/bad/scan_bad.v
