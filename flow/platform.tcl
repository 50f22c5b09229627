array set vt_name {L LVT R RVT SL SLVT}

proc read_libraries {{corners {slow SS fast FF}}} {
    global platform flavours macro_masters vt_name
    define_corners {*}[dict keys $corners]
    foreach {corner tag} $corners {
        foreach flavour $flavours {
            set vt $vt_name($flavour)
            foreach file [list \
                asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
                asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
                asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib] {
                read_liberty -corner $corner $platform/lib/NLDM/$file
            }
        }
        # the SRAMs have one typical view, derated in the constraints
        foreach macro $macro_masters {
            read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
        }
    }
}

proc read_layouts {} {
    global platform flavours macro_masters
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour $flavours {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $platform/lef/$macro.lef
    }
}

proc apply_constraints {} {
    global platform sdc_func dont_use flavours repair_flavours
    # shift paths stay timed in the layout, so that their hold gets repaired
    set ::scan_enable_free 1
    read_sdc $sdc_func
    source $platform/setRC.tcl
    set barred $dont_use
    foreach flavour $flavours {
        if {$flavour ni $repair_flavours} { lappend barred *_ASAP7_75t_$flavour }
    }
    set_dont_use [get_lib_cells $barred]
}

# hold repair alone may use the delay cells
proc repair_hold {margin} {
    global hold_cells
    unset_dont_use [get_lib_cells $hold_cells]
    repair_timing -hold -hold_margin $margin
    set_dont_use [get_lib_cells $hold_cells]
}

proc read_stage {name} {
    global flow_dir
    read_libraries
    read_db $flow_dir/$name.odb
    apply_constraints
}

proc write_stage {name} {
    global flow_dir
    write_db $flow_dir/$name.odb
    write_def $flow_dir/$name.def
}

proc block {} {
    return [[[ord::get_db] getChip] getBlock]
}

proc microns {dbu} {
    return [expr {$dbu / double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
}
