# Terms of one timed path, read from report_checks -format full_clock_expanded
# -fields {slew input_pin}: the clock port's driving cell, the launch clock
# tree (cells and nets), clock to Q, the data cells and nets, the arrival, and
# on the required side the reference clock pin's latency, the uncertainty,
# the pessimism removed and the port's external delay. Times in ps.

# path_terms TEXT Q_PIN: Q_PIN is the first pin of the data path (the launching
# register's output), which ends the launch clock's part of the report.
proc path_terms {text q_pin} {
    set terms [dict create driver 0.0 driver_slew 0.0 clock_cells 0.0 clock_nets 0.0 launch_latency 0.0 \
                   clock_to_q 0.0 data_cells 0.0 data_nets 0.0 arrival 0.0 edge "" launch_pin "" \
                   ref_pin "" ref_latency 0.0 uncertainty 0.0 pessimism 0.0 external 0.0 required 0.0 slack 0.0]
    set section launch_clock
    set edge_time 0.0
    set last_pin ""
    set last_time 0.0
    foreach line [split $text \n] {
        if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> delay time]} {
            set edge_time $time
            continue
        }
        if {[regexp {^\s*((?:-?[\d.]+\s+)+)([\^v])\s+(\S+)\s+\((.*)\)\s*$} $line -> numbers edge pin cell]} {
            set values [regexp -all -inline -- {-?[\d.]+} $numbers]
            set time [lindex $values end]
            set delay [lindex $values end-1]
            set slew [expr {[llength $values] >= 3 ? [lindex $values end-2] : 0.0}]
            if {$section eq "launch_clock" && $pin eq $q_pin} {
                set section data
                dict set terms launch_pin $last_pin
                dict set terms launch_latency [expr {$last_time - $edge_time}]
                dict set terms clock_to_q $delay
            } elseif {$section eq "launch_clock"} {
                if {$cell eq "in"} {
                    dict set terms driver $delay
                    dict set terms driver_slew $slew
                } elseif {[get_property [get_pins $pin] direction] eq "input"} {
                    dict set terms clock_nets [expr {[dict get $terms clock_nets] + $delay}]
                } else {
                    dict set terms clock_cells [expr {[dict get $terms clock_cells] + $delay}]
                }
            } elseif {$section eq "data"} {
                if {$cell eq "out" || ($cell ne "in" && [get_property [get_pins $pin] direction] eq "input")} {
                    dict set terms data_nets [expr {[dict get $terms data_nets] + $delay}]
                } else {
                    dict set terms data_cells [expr {[dict get $terms data_cells] + $delay}]
                }
                dict set terms edge $edge
            }
            set last_pin $pin
            set last_time $time
            continue
        }
        if {$section ne "summary" && [regexp {^\s*(-?[\d.]+)\s+data arrival time} $line -> time]} {
            dict set terms arrival $time
            set section capture_clock
            continue
        }
        if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock uncertainty} $line -> delay time]} {
            dict set terms uncertainty $delay
            dict set terms ref_pin $last_pin
            dict set terms ref_latency [expr {$last_pin eq "" ? 0.0 : $last_time - $edge_time}]
            continue
        }
        if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock reconvergence pessimism} $line -> delay time]} {
            dict set terms pessimism $delay
            continue
        }
        if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+output external delay} $line -> delay time]} {
            dict set terms external $delay
            continue
        }
        if {$section ne "summary" && [regexp {^\s*(-?[\d.]+)\s+data required time} $line -> time]} {
            dict set terms required $time
            set section summary
            continue
        }
        if {[regexp {^\s*(-?[\d.]+)\s+slack} $line -> value]} {
            dict set terms slack $value
        }
    }
    return $terms
}

# the worst path of one kind (max or min) to a port, with its terms; the first
# data pin comes from the path itself, read before any other search
proc port_path_terms {port kind} {
    set ends [find_timing_paths -path_delay $kind -to $port]
    if {![llength $ends]} { return {} }
    set points [get_property [lindex $ends 0] points]
    set q_pin [get_full_name [get_property [lindex $points 0] pin]]
    # the report goes through a file: with_output_to_variable catches nothing of it in OpenROAD
    set file [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] path_terms_[pid].rpt]
    report_checks -path_delay $kind -to $port -format full_clock_expanded -fields {slew input_pin} -digits 3 > $file
    if {[info exists ::env(OUTPUT_DEBUG)]} { puts "path_terms: [file size $file] bytes in $file" }
    set channel [open $file]
    set text [read $channel]
    close $channel
    file delete $file
    set terms [path_terms $text $q_pin]
    dict set terms q_pin $q_pin
    dict set terms report $text
    return $terms
}
