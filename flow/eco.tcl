source flow/settings.tcl
source flow/platform.tcl
source scripts/timing_summary.tcl
set_thread_count $threads
file mkdir $flow_dir/reports

# the tree is built, so clocks are propagated and port delays follow it
set ::clock_tree_built 1
read_stage 7_route
set_routing_layers -signal M2-M7 -clock M5-M7
set report $flow_dir/reports/8_eco.rpt
file delete $report

# timing on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
timing_summary 8_eco_before $report

# incremental repair
# Fillers make way for the new cells and come back once these are legal. The
# global router keeps the guides of untouched nets, and detailed routing then
# reroutes only the nets that the repair touched.
set eco_setup_margin 0
set eco_hold_margin 0
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin

# Hold is repaired in both modes: the shift mode times the chains' ports and
# links, which the functional constraints reach only in part. Setup stays with
# the functional mode alone.
read_sdc -mode func $sdc_func
read_sdc -mode shift constraints/iodc_shift.sdc
foreach corner {slow fast} tag {SS FF} {
    set files {}
    foreach flavour $flavours {
        set vt $vt_name($flavour)
        foreach file [list asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
                asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib] {
            lappend files $platform/lib/NLDM/$file
        }
    }
    foreach macro $macro_masters { lappend files $platform/lib/NLDM/$macro.lib }
    define_scene shift_$corner -mode shift -liberty $files
}
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
timing_summary 8_eco_modes $report
repair_hold $eco_hold_margin
detailed_placement
global_route -end_incremental

set filler_cells {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(DECAPx(10|6|4|2|1)|FILLER|FILLERxp5)_ASAP7_75t_} [$master getName]]} {
            lappend filler_cells [$master getName]
        }
    }
}
filler_placement $filler_cells
global_connect
check_placement

set drc_report $flow_dir/reports/8_eco_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
set violations 0
if {[file exists $drc_report]} {
    set stream [open $drc_report]
    foreach line [split [read $stream] \n] {
        if {[string match {violation type*} $line]} { incr violations }
    }
    close $stream
}
set stream [open $report a]
puts $stream "8_eco router_violations $violations"
close $stream
puts "router violations: $violations"

write_stage 8_eco

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
timing_summary 8_eco_after $report
