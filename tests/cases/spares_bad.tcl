source flow/settings.tcl
source flow/platform.tcl
read_libraries
read_db $::env(FINAL_DIR)/$design.odb
set planted {}

# a group without one of its gates
# the spares are kept from optimization, which also bars edits
foreach inst [[block] getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 0 }
}
foreach net [[block] getNets] {
    if {[string match spare_* [$net getName]]} { $net setDoNotTouch 0 }
}
odb::dbInst_destroy [[block] findInst spare_03_nand2_1]
lappend planted "group: spare_03"

# a spare inverter whose output drives a spare buffer
set net [odb::dbNet_create [block] planted_spare_net]
[[[block] findInst spare_05_inv_0] findITerm Y] connect $net
set input [[[block] findInst spare_05_buf_0] findITerm A]
$input disconnect
$input connect $net
lappend planted "group: spare_05"

# a group moved onto its neighbour, which leaves its tile without spares
set target [[[block] findInst spare_11_tielo] getBBox]
foreach inst [[block] getInsts] {
    if {[string match spare_10_* [$inst getName]]} { $inst setLocation [$target xMin] [$target yMin] }
}
lappend planted "reach:"

# a spare buffer properly used, in front of a flip-flop's data pin, which the
# check must count apart and pass
set flop ""
foreach inst [[block] getInsts] {
    if {[string match {u_apb_if.*_DFF_P_} [$inst getName]]} { set flop $inst; break }
}
set data [$flop findITerm D]
set source [$data getNet]
set spare [[block] findInst spare_07_buf_0]
[$spare findITerm A] disconnect
[$spare findITerm A] connect $source
set net [odb::dbNet_create [block] planted_spare_used_net]
$data disconnect
$data connect $net
[$spare findITerm Y] connect $net
file mkdir $::env(FINAL_DIR)/bad
set file [open $::env(FINAL_DIR)/bad/spares_used.txt w]
puts $file "spare_07_buf_0 [$flop getName]"
close $file

file mkdir $::env(FINAL_DIR)/bad
write_def $::env(FINAL_DIR)/bad/spares_bad.def
set file [open $::env(FINAL_DIR)/bad/spares_planted.txt w]
puts $file [join $planted \n]
close $file
