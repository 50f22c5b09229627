source flow/settings.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# cells and macros without the supply grid; drawn large, since small cells are
# left out at low resolution, and shrunk afterwards
set block [ord::get_db_block]
set die [$block getDieArea]
set scale [expr {1.0 / [[ord::get_db_tech] getDbUnitsPerMicron]}]
set width_px 2500
save_image -area [list 0 0 [expr {[$die dx] * $scale}] [expr {[$die dy] * $scale}]] -width $width_px \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)

# spare groups as circles in image pixels, for the picture's overlay
if {[info exists ::env(PICTURE_MARKS)]} {
    array set boxes {}
    foreach inst [$block getInsts] {
        if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} continue
        lappend boxes($group) [$inst getBBox]
    }
    set pixels [expr {$width_px / ([$die dx] * $scale)}]
    set height [expr {[$die dy] * $scale}]
    set stream [open $::env(PICTURE_MARKS) w]
    foreach group [lsort [array names boxes]] {
        set x 0.0
        set y 0.0
        foreach box $boxes($group) {
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 * $scale}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 * $scale}]
        }
        set count [llength $boxes($group)]
        puts $stream [format "circle %.0f,%.0f %.0f,%.0f" [expr {$x / $count * $pixels}] [expr {($height - $y / $count) * $pixels}] \
            [expr {$x / $count * $pixels + 30}] [expr {($height - $y / $count) * $pixels}]]
    }

    # a line from each named macro's clock buffer to the driver of its feed
    if {[info exists ::env(PICTURE_FEEDS)]} {
        foreach macro $::env(PICTURE_FEEDS) {
            set buffer [$block findInst ${macro}_clock]
            if {$buffer eq "NULL"} {
                set buffer [$block findInst [string map {[ \\[ ] \\]} $macro]_clock]
            }
            set ends [list [$buffer getBBox]]
            foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
                if {[$iterm isOutputSignal]} { lappend ends [[$iterm getInst] getBBox] }
            }
            set points {}
            foreach box $ends {
                lappend points [format "%.0f,%.0f" [expr {([$box xMin] + [$box xMax]) / 2.0 * $scale * $pixels}] \
                    [expr {($height - ([$box yMin] + [$box yMax]) / 2.0 * $scale) * $pixels}]]
            }
            puts $stream "line [join $points { }]"
        }
    }
    close $stream
}
