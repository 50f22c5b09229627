# a final layout whose first macro takes its clock through eight more buffers
source flow/settings.tcl
source flow/platform.tcl
read_libraries
read_db $::env(FINAL_DIR)/$design.odb

set macro ""
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} { set macro $inst; break }
}
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set source $net
    set location [$macro getLocation]
    for {set index 0} {$index < 8} {incr index} {
        set buffer [odb::dbInst_create [block] $master delay_$index]
        set output [odb::dbNet_create [block] delay_net_$index]
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $output
        $buffer setLocation [lindex $location 0] [lindex $location 1]
        $buffer setPlacementStatus PLACED
        set source $output
    }
    $iterm disconnect
    $iterm connect $source
    break
}
puts "planted: [$macro getName] clock behind eight buffers"
file mkdir $::env(FINAL_DIR)/bad
write_db $::env(FINAL_DIR)/bad/clock_bad.odb
