proc picoseconds {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

# one line a corner: worst setup and hold slack and total negative slack, in ps
proc timing_summary {stage {file ""}} {
    set lines {}
    foreach scene [sta::scenes] {
        set name [$scene name]
        lappend lines [format "%s %s setup_wns %s setup_tns %s hold_wns %s hold_tns %s" $stage $name \
            [picoseconds [sta::worst_slack_scene $scene max]] \
            [picoseconds [sta::total_negative_slack_scene_cmd $scene max]] \
            [picoseconds [sta::worst_slack_scene $scene min]] \
            [picoseconds [sta::total_negative_slack_scene_cmd $scene min]]]
    }
    foreach line $lines { puts $line }
    if {$file ne ""} {
        set stream [open $file a]
        puts $stream [join $lines \n]
        close $stream
    }
}
