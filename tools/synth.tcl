lassign $argv out_dir sdc top
set rtl_files [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
set_thread_count $threads

# slow corner, LVT base with RVT beside it; SLVT is left to layout repair
foreach vt {LVT RVT} {
    read_liberty [list \
        $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef]
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}

# cells left out
# Flops must have a scan twin for the swap in layout (DFFHQN to SDFH), so the
# Q-output flops go. Scan flops come only from that swap, and the delay cells
# are kept for hold repair. The small-drive cells (xp) stay in: they are the
# library's only small inverting gates, and without them the logic was 12%
# larger (run area-02). The x1p5 sizes stay in as well, for the area that the
# layout needs in its outline (run area-03).
set_dont_use {HB*_ASAP7* SDF* DFFHQx4* DFFLQx4*}

# registers as written, for the RTL check of sign-off
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n presetn}

read_rtl -top $top $rtl_files

# units kept apart, with optimization across their borders, for the cell count of each
if {[info exists ::env(SYNTH_KEEP_UNITS)]} {
    set_keep_hierarchy -across $::env(SYNTH_KEEP_UNITS)
}

read_sdc -read_dir /opt/signoff $sdc

# instantiated clock gates stay, also where an enable is constant
set clock_gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
set_dont_touch $clock_gates
puts "clock gates kept: [llength $clock_gates]"

# the reset synchronizers' test-mode selects stay as instantiated, so that no
# mapping merges the reset port into the logic that the domain's reset drives
set reset_selects [get_cells -hierarchical -filter {ref_name =~ AO22x1*}]
set_dont_touch $reset_selects
puts "reset selects kept: [llength $reset_selects]"

# inner stages guide the equivalence check
synthesize -effort high -stages $out_dir/stages

file mkdir $out_dir/reports
report_results > $out_dir/reports/synth_results.rpt
report_checks -path_count 20 > $out_dir/reports/synth_checks.rpt
report_cell_usage > $out_dir/reports/synth_cell_usage.rpt
write_netlist $out_dir/$top.synth.v

# cell counts: logic_cells leaves out buffers and tie cells
set all_cells 0
set logic_cells 0
set register_cells 0
set macro_cells 0
foreach cell [get_cells *] {
    incr all_cells
    set ref [get_property $cell ref_name]
    if {[string match {fake*} $ref]} { incr macro_cells }
    if {[string match {*DFF*} $ref] || [string match {SDF*} $ref]} { incr register_cells }
    if {[get_property $cell is_buffer] || [string match {TIE*} $ref]} continue
    incr logic_cells
}
set counts [open $out_dir/$top.synth.cells w]
puts $counts "synth_cells $all_cells"
puts $counts "logic_cells $logic_cells"
puts $counts "register_cells $register_cells"
puts $counts "macro_cells $macro_cells"
close $counts
puts "synth_cells $all_cells logic_cells $logic_cells register_cells $register_cells macro_cells $macro_cells"
