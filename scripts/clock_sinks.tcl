proc clock_root_net {port} {
    set net [[[block] findBTerm $port] getNet]
    # follow the port buffer, if placement added one
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {[llength $loads] != 1} break
        set master [[[lindex $loads 0] getInst] getMaster]
        if {![string match BUF* [$master getName]]} break
        set output [[lindex $loads 0] getInst]
        set next ""
        foreach iterm [$output getITerms] {
            if {[$iterm isOutputSignal]} { set next [$iterm getNet] }
        }
        if {$next eq "" || $next eq "NULL"} break
        set net $next
    }
    return $net
}

proc macro_instances {} {
    set macros {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    return $macros
}

# arrival of the clock at each register and macro clock pin, rising edge in
# time from the clock's source edge
proc clock_sink_arrivals {clock} {
    set arrivals {}
    set period [get_property [get_clocks $clock] period]
    foreach {edge pins} [list rise [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] \
                              fall [all_registers -fall_clock [get_clocks $clock] -edge_triggered -clock_pins]] {
        foreach pin $pins {
            set cell [get_cells -of_objects $pin]
            if {[string match ICG* [get_property $cell ref_name]]} continue
            if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
            if {$edge eq "rise"} {
                set arrival [get_property $pin arrival_max_rise]
            } else {
                set arrival [expr {[get_property $pin arrival_max_fall] - $period / 2.0}]
            }
            lappend arrivals [get_full_name $pin] $arrival
        }
    }
    foreach inst [macro_instances] {
        foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst]] {
            if {[get_property $pin direction] ne "input"} continue
            foreach arriving [get_property $pin clocks] {
                if {[get_name $arriving] eq $clock} {
                    lappend arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
                }
            }
        }
    }
    return $arrivals
}

proc report_clock_sinks {clock {file ""}} {
    set arrivals [clock_sink_arrivals $clock]
    set count 0
    set sum 0.0
    set latest ""
    set earliest ""
    foreach {pin arrival} $arrivals {
        incr count
        set sum [expr {$sum + $arrival}]
        if {$latest eq "" || $arrival > [lindex $latest 1]} { set latest [list $pin $arrival] }
        if {$earliest eq "" || $arrival < [lindex $earliest 1]} { set earliest [list $pin $arrival] }
    }
    set macro_count 0
    set macro_lines {}
    foreach {pin arrival} $arrivals {
        set inst [lindex [split $pin /] 0]
        if {[[[[block] findInst $inst] getMaster] isBlock]} {
            incr macro_count
            lappend macro_lines [format "macro_pin %s %.1f" $pin $arrival]
        }
    }
    set lines [list \
        [format "clock %s" $clock] \
        [format "sinks %d" $count] \
        [format "macro_sinks %d" $macro_count] \
        [format "insertion_max %.1f" [lindex $latest 1]] \
        [format "insertion_min %.1f" [lindex $earliest 1]] \
        [format "insertion_mean %.1f" [expr {$count ? $sum / $count : 0}]] \
        [format "skew %.1f" [expr {[lindex $latest 1] - [lindex $earliest 1]}]] \
        [format "latest %s" [lindex $latest 0]] \
        [format "earliest %s" [lindex $earliest 0]]]
    set lines [concat $lines $macro_lines]
    if {$file ne ""} {
        set stream [open $file w]
        puts $stream [join $lines \n]
        close $stream
    }
    puts [join [lrange $lines 0 8] \n]
    return [expr {[lindex $latest 1] - [lindex $earliest 1]}]
}
