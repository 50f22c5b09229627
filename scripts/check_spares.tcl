source flow/settings.tcl

# bounds on the final layout: reach from any row place to a group's centre
# (a tile pitch of 26.5 um, and a few microns where macros move a group off its
# tile's centre), and the spread of a group's cells after legalization
set spare_reach 32.0
set spare_spread 6.0

set failures 0
proc result {ok name detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(CHECK_DEF)
set block [[[ord::get_db] getChip] getBlock]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }

# groups by name
array set members {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} { lappend members($group) $inst }
}
set groups [lsort [array names members]]
result [expr {[llength $groups] > 0}] groups "[llength $groups] spare groups"

# expected content of a group
set expected {tiehi TIEHIx1 tielo TIELOx1}
foreach {master kind count} $spare_group {
    for {set index 0} {$index < $count} {incr index} { lappend expected ${kind}_$index $master }
}

set cells 0
set used 0
set used_cells {}
array set unused {}
set area 0.0
set flops 0
set centres {}
set spread 0.0
foreach group $groups {
    set prefix spare_$group
    set found {}
    foreach inst $members($group) { dict set found [string range [$inst getName] [string length ${prefix}_] end] $inst }
    set problems {}
    dict for {name master} $expected {
        if {![dict exists $found $name]} { lappend problems "no $name"; continue }
        set inst [dict get $found $name]
        if {![string match ${master}_ASAP7_75t_* [[$inst getMaster] getName]]} { lappend problems "$name is [[$inst getMaster] getName]" }
    }
    dict for {name inst} $found {
        if {![dict exists $expected $name]} { lappend problems "extra cell $name" }
    }

    # Every input of an unused spare is on the group's ties, clocks too, and
    # every output is open. A used spare drives a load, and no input of it is
    # open or has only the ties behind it.
    set ties {}
    foreach kind {tiehi tielo} {
        if {[dict exists $found $kind]} {
            set output [lindex [lmap iterm [[dict get $found $kind] getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
            if {$output ne "" && [$output getNet] ne "NULL"} { lappend ties [[$output getNet] getName] }
        }
    }
    set sum_x 0.0
    set sum_y 0.0
    dict for {name inst} $found {
        set master [$inst getMaster]
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
        set sum_y [expr {$sum_y + [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        incr cells
        if {[string match tie* $name]} continue
        set loads {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                lappend loads [$net getName]
            }
        }
        set kind [lindex [split $name _] 0]
        if {[string match SDF* [$master getName]]} { incr flops }
        if {[llength $loads]} {
            incr used
            lappend used_cells "${prefix}_$name (group $group) drives [join $loads { }]"
            set inputs 0
            set tied 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                incr inputs
                set pin [[$iterm getMTerm] getName]
                set net [$iterm getNet]
                set driven [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
                if {$net ne "NULL"} {
                    foreach other [$net getITerms] {
                        if {[$other isOutputSignal]} { set driven 1 }
                    }
                }
                if {!$driven} { lappend problems "used $name/$pin is open" }
                if {$net ne "NULL" && [$net getName] in $ties} { incr tied }
            }
            if {$tied == $inputs} { lappend problems "used $name has only ties on its inputs" }
            continue
        }
        lappend unused($kind) $group
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {[$iterm isInputSignal]} {
                if {$net eq "NULL" || [$net getName] ni $ties} {
                    lappend problems "$name/$pin is not tied"
                }
            }
        }
    }
    set centre [list [expr {$sum_x / [dict size $found]}] [expr {$sum_y / [dict size $found]}]]
    lappend centres $centre
    set group_centre($group) $centre
    dict for {name inst} $found {
        set box [$inst getBBox]
        set distance [expr {abs([um [expr {([$box xMin] + [$box xMax]) / 2}]] - [lindex $centre 0]) + abs([um [expr {([$box yMin] + [$box yMax]) / 2}]] - [lindex $centre 1])}]
        if {$distance > $spread} { set spread $distance }
    }
    result [expr {[llength $problems] == 0}] group "$prefix at [format {%.1f %.1f} {*}$centre] [lrange $problems 0 3]"
}

# reach: every row place within the stated distance of a group's centre
set reach 0.0
set farthest ""
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    for {set x [expr {[um [$box xMin]] + $spare_sample_step / 2}]} {$x < [um [$box xMax]]} {set x [expr {$x + $spare_sample_step}]} {
        set nearest 1e9
        foreach centre $centres {
            set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
            if {$distance < $nearest} { set nearest $distance }
        }
        if {$nearest > $reach} {
            set reach $nearest
            set farthest [format "%.1f %.1f" $x $y]
        }
    }
}
# reach of the unused spares of each kind, from their groups' centres
proc kind_reach {centres} {
    global block spare_sample_step
    set reach 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        for {set x [expr {[um [$box xMin]] + $spare_sample_step / 2}]} {$x < [um [$box xMax]]} {set x [expr {$x + $spare_sample_step}]} {
            set nearest 1e9
            foreach centre $centres {
                set nearest [expr {min($nearest, abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y))}]
            }
            set reach [expr {max($reach, $nearest)}]
        }
    }
    return $reach
}
puts [format "spare_groups %d" [llength $groups]]
puts [format "spare_cells %d" $cells]
puts [format "spare_flops %d" $flops]
puts [format "spare_used %d" $used]
foreach line $used_cells { puts "spare_used_cell $line" }
foreach kind [lsort [array names unused]] {
    set kind_centres [lmap group [lsort -unique $unused($kind)] { set group_centre($group) }]
    puts [format "spare_unused %s %d in %d groups, reach %.1f um" $kind [llength $unused($kind)] \
        [llength $kind_centres] [kind_reach $kind_centres]]
}
puts [format "spare_area_um2 %.1f" $area]
puts [format "spare_reach_um %.1f" $reach]
puts [format "spare_spread_um %.1f" $spread]
result [expr {$reach <= $spare_reach}] reach [format "every row place within %.1f um of a group (farthest %s), at most %.1f" $reach $farthest $spare_reach]
result [expr {$spread <= $spare_spread}] spread [format "cells within %.1f um of their group's centre, at most %.1f" $spread $spare_spread]

puts [expr {$failures ? "check_spares: $failures failed" : "check_spares: all passed"}]
exit [expr {$failures ? 1 : 0}]
