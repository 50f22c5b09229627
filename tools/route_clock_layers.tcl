# laypnr hook of the route stage: clock nets that drive buffers, clock gates or
# macro clock buffers keep to M5 to M7; the nets into register pins are left free
set upper_clock_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaf 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [regexp {^(SDF|DFF|ASYNC)} [$master getName]]} { set leaf 1 }
    }
    if {!$leaf} { lappend upper_clock_nets [sta::db_net_to_sta $net] }
}
set_net_routing -layers M5-M7 $upper_clock_nets
puts "clock nets kept to M5-M7: [llength $upper_clock_nets]"
