# Macro clock feeds tried on a routed database at the slow corner. Each macro's
# clock buffer is moved in turn to every ungated tree net. Arrivals are those of
# the extracted layout plus the change that placement estimates give for the
# trial, so that the estimate's own error drops out.
source flow/settings.tcl
source flow/platform.tcl
source scripts/corner_libraries.tcl
source scripts/clock_sinks.tcl
set_thread_count $threads

read_corner_libraries slow
read_db $::env(TRIAL_ODB)
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set macro_clock_advance 30.0
set macros $::env(TRIAL_MACROS)

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
array set extracted [clock_sink_arrivals clk]
estimate_parasitics -placement
array set estimated [clock_sink_arrivals clk]

proc predicted_arrivals {} {
    global extracted estimated
    set result {}
    foreach {pin arrival} [clock_sink_arrivals clk] {
        lappend result $pin [expr {$extracted($pin) + $arrival - $estimated($pin)}]
    }
    return $result
}

proc register_range {arrivals} {
    set low 1e9
    set high -1e9
    set sum 0.0
    set count 0
    foreach {pin arrival} $arrivals {
        if {[regexp {/(clk|rclk|wclk)$} $pin]} continue
        set low [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
        set sum [expr {$sum + $arrival}]
        incr count
    }
    return [list $low $high [expr {$sum / $count}]]
}

proc ungated_tree {root} {
    set nets [list $root]
    set result {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        lappend result $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || ![string match {BUF*} [$master getName]]} continue
            set output [[[$iterm getInst] findITerm Y] getNet]
            if {$output ne "NULL"} { lappend nets $output }
        }
    }
    return $result
}

lassign [register_range [array get extracted]] base_low base_high base_mean
set target [expr {$base_mean - $macro_clock_advance}]
puts [format "registers %.1f to %.1f, mean %.1f; macro target %.1f" $base_low $base_high $base_mean $target]

# candidates
# Only nets ahead of the clock gates carry the ungated clock, and the macros'
# own clock nets feed nothing else.
set candidates {}
foreach net [ungated_tree [clock_root_net clk]] {
    if {[string match *_clock_net [$net getName]]} continue
    lappend candidates $net
}

foreach macro $macros {
    set buffer [[block] findInst ${macro}_clock]
    set pin [string map {\\ {}} $macro]/clk
    set input [$buffer findITerm A]
    set feed [$input getNet]
    puts [format "macro %s feed %s arrival %.1f error %+.1f" $macro [$feed getName] $extracted($pin) \
        [expr {$extracted($pin) - $target}]]
    set best ""
    foreach net $candidates {
        if {$net eq $feed} continue
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        set arrivals [predicted_arrivals]
        array set trial $arrivals
        lassign [register_range $arrivals] low high
        set error [expr {$trial($pin) - $target}]
        set kept [expr {abs($low - $base_low) < 0.5 && abs($high - $base_high) < 0.5}]
        puts [format "  trial %-22s macro %6.1f error %+6.1f registers %.1f to %.1f%s" [$net getName] $trial($pin) $error \
            $low $high [expr {$kept ? "" : " (moves the registers)"}]]
        # nearest at or after the target, registers unmoved
        if {$kept && $error >= 0 && ($best eq "" || $error < [lindex $best 1])} {
            set best [list [$net getName] $error]
        }
        $input disconnect
        $input connect $feed
    }
    if {$best eq ""} {
        puts "choice $macro none"
    } else {
        puts [format "choice %s %s error %+.1f" $macro {*}$best]
    }
}
