# Feed points of the supply bumps: every crossing of a rail's M9 straps with its
# M8 straps that lies within the bump's square. Bumps stand on a square grid from
# bump_offset inside the die's lower left corner, VDD where the grid indices sum
# to an even number and VSS where they sum to an odd one (flow/settings.tcl).
#
# Sourced by the early drop run, and run alone on a DEF to write the sign-off
# configuration's [power] sources:
#   BUMP_DEF=final.def BUMP_OUT=sources.toml openroad -no_init -exit scripts/bump_sources.tcl

# bump centres of a net, in microns: a list of {x y}
proc bump_centres {block net} {
    global bump_offset bump_pitch
    set dbu [[$block getTech] getDbUnitsPerMicron]
    set die [$block getDieArea]
    set width [expr {[$die xMax] / double($dbu)}]
    set height [expr {[$die yMax] / double($dbu)}]
    set parity [dict get {VDD 0 VSS 1} $net]
    set centres {}
    for {set i 0} {$bump_offset + $i * $bump_pitch < $width} {incr i} {
        for {set j 0} {$bump_offset + $j * $bump_pitch < $height} {incr j} {
            if {($i + $j) % 2 == $parity} {
                lappend centres [list [expr {$bump_offset + $i * $bump_pitch}] [expr {$bump_offset + $j * $bump_pitch}]]
            }
        }
    }
    return $centres
}

# the net's straps on a layer, as {xmin ymin xmax ymax} in database units
proc strap_boxes {net_name layer} {
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL"} {
        error "bump sources: no net $net_name"
    }
    set boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getName] ne $layer} continue
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

# feed points of a net: a list of {x y} in microns, the centres of the crossings
# of its M9 and M8 straps within bump_size / 2 of a bump centre in x and in y
proc bump_crossings {net} {
    global bump_size
    set block [ord::get_db_block]
    set dbu [[$block getTech] getDbUnitsPerMicron]
    set half [expr {$bump_size / 2.0}]
    set m9 [strap_boxes $net M9]
    set m8 [strap_boxes $net M8]
    if {[llength $m9] == 0 || [llength $m8] == 0} {
        error "bump sources: $net has no M8 or no M9 straps"
    }
    set points {}
    foreach bump [bump_centres $block $net] {
        lassign $bump bx by
        set found 0
        foreach a $m9 {
            lassign $a ax0 ay0 ax1 ay1
            foreach b $m8 {
                lassign $b bx0 by0 bx1 by1
                set x0 [expr {max($ax0, $bx0)}]
                set x1 [expr {min($ax1, $bx1)}]
                set y0 [expr {max($ay0, $by0)}]
                set y1 [expr {min($ay1, $by1)}]
                if {$x0 >= $x1 || $y0 >= $y1} continue
                set cx [expr {($x0 + $x1) / 2.0 / $dbu}]
                set cy [expr {($y0 + $y1) / 2.0 / $dbu}]
                if {abs($cx - $bx) <= $half && abs($cy - $by) <= $half} {
                    lappend points [list $cx $cy]
                    incr found
                }
            }
        }
        if {$found == 0} {
            error "bump sources: the $net bump at ($bx, $by) covers no crossing of its M8 and M9 straps"
        }
    }
    return [lsort -unique $points]
}

if {[info exists ::env(BUMP_DEF)]} {
    source flow/settings.tcl
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $platform/lef/$macro.lef
    }
    read_def $::env(BUMP_DEF)
    set out [open $::env(BUMP_OUT) w]
    foreach net {VDD VSS} {
        set points [bump_crossings $net]
        set items {}
        foreach point $points {
            lappend items [format {["M9", %.3f, %.3f]} {*}$point]
        }
        puts $out "sources.$net = \[\n    [join $items ",\n    "],\n\]"
        puts "bump sources: $net [llength $points] feed points under [llength [bump_centres [ord::get_db_block] $net]] bumps"
    }
    close $out
}
