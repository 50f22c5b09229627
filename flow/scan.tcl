source flow/settings.tcl
source flow/platform.tcl
set_thread_count $threads

read_stage 3_pdn
set db [ord::get_db]

# scan flops
# The kit's scan flops have two more pins than their plain twins, so each flop is
# made anew under its own name and rewired; the reset synchronizers' flops have no
# twin and stay plain.
set scan_enable [[[block] findBTerm scan_en] getNet]
set swapped 0
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    foreach {plain scan} $scan_swaps {
        if {![regexp "^${plain}(x\[0-9\]+_ASAP7_75t_\[A-Z\]+)\$" $master -> suffix]} continue
        set name [$inst getName]
        set wiring {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} { lappend wiring [[$iterm getMTerm] getName] $net }
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create [block] [$db findMaster $scan$suffix] $name]
        foreach {pin net} $wiring { [$flop findITerm $pin] connect $net }
        [$flop findITerm SE] connect $scan_enable
        incr swapped
    }
}
global_connect
puts "scan: $swapped flops swapped"

# first placement, for the chain order
global_placement -skip_io -density $place_density

# clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_port {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} { return [clock_port [$inst findITerm CLK]] }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} { return [clock_port $input] }
        }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set domains {}
foreach inst [[block] getInsts] {
    if {[$inst findITerm SI] eq "NULL"} continue
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $scan_chains $port]} { error "scan flop [$inst getName] is clocked from '$port'" }
    dict lappend domains $port $inst
}

# chains by location
# Each domain is cut into vertical strips of equal flop count, one chain a strip,
# and every strip is walked in bands, turning at each band's end.
set chain 0
dict for {port count} $scan_chains {
    set flops {}
    foreach inst [dict get $domains $port] { lappend flops [list $inst {*}[centre $inst]] }
    set flops [lsort -real -index 1 $flops]
    set total [llength $flops]
    for {set strip 0} {$strip < $count} {incr strip} {
        set first [expr {$strip * $total / $count}]
        set last [expr {($strip + 1) * $total / $count - 1}]
        set walk {}
        foreach flop [lrange $flops $first $last] {
            lassign $flop inst x y
            set band [expr {int($y / $scan_band)}]
            lappend walk [list $inst [expr {$band % 2 ? -$x : $x}] $band]
        }
        set walk [lsort -real -index 1 $walk]
        set walk [lsort -integer -index 2 $walk]
        set order [lmap item $walk { lindex $item 0 }]

        # falling-edge flops shift first; a synchronizer's first stage never ends a chain
        set falling {}
        set rising {}
        foreach inst $order {
            if {[string match SDFL* [[$inst getMaster] getName]]} { lappend falling $inst } else { lappend rising $inst }
        }
        set order [concat $falling $rising]
        for {set index [expr {[llength $order] - 1}]} {$index > 0} {incr index -1} {
            if {![string match $sync_first_stage [[lindex $order $index] getName]]} break
        }
        set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

        set source [[[block] findBTerm "scan_in\[$chain\]"] getNet]
        set link 0
        foreach inst $order {
            [$inst findITerm SI] connect $source
            set output [$inst findITerm QN]
            set source [$output getNet]
            if {$source eq "NULL"} {
                set source [odb::dbNet_create [block] "scan_link_${chain}_[incr link]"]
                $output connect $source
            }
        }

        # the chain end replaces the port's copy of scan_in
        set port_out [[block] findBTerm "scan_out\[$chain\]"]
        set copy [$port_out getNet]
        $port_out disconnect
        $port_out connect $source
        if {$copy ne "NULL" && [llength [$copy getBTerms]] == 0} {
            set loads [$copy getITerms]
            if {[llength $loads] == 1 && [[lindex $loads 0] isOutputSignal]} {
                odb::dbInst_destroy [[lindex $loads 0] getInst]
            }
            if {[llength [$copy getITerms]] == 0} { odb::dbNet_destroy $copy }
        }
        puts "scan: chain $chain on $port, [llength $order] flops, ends at [[lindex $order end] getName]"
        incr chain
    }
}

write_stage 4_scan
