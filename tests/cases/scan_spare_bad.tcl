# the final layout with spare_01_sdfh_0 wrongly connected: its scan enable on
# scan_en and its QN driving a spare gate; spare_00_sdfh_0 and the rest stay proper
source flow/settings.tcl
read_db $::env(FINAL_DIR)/$design.odb
set block [ord::get_db_block]

# the spares are kept from optimization, which also bars edits
foreach name {spare_01_tielo_net spare_01_tiehi_net} { [$block findNet $name] setDoNotTouch 0 }
set flop [$block findInst spare_01_sdfh_0]
set gate [$block findInst spare_01_nand2_0]
$flop setDoNotTouch 0
$gate setDoNotTouch 0

# placement holds the net from the scan_en port to its buffer as well
set scan_en_net [[$block findBTerm scan_en] getNet]
$scan_en_net setDoNotTouch 0
set enable [$flop findITerm SE]
$enable disconnect
$enable connect $scan_en_net
set output [odb::dbNet_create $block planted_spare_01_qn]
[$flop findITerm QN] connect $output
set input [$gate findITerm A]
$input disconnect
$input connect $output
puts "planted: spare_01_sdfh_0 with SE on scan_en and QN on spare_01_nand2_0"

file mkdir $::env(FINAL_DIR)/bad
write_db $::env(FINAL_DIR)/bad/scan_spare.odb
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(FINAL_DIR)/bad/scan_spare.v
