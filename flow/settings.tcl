# design
set design iodc
set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
set netlist $flow_dir/$design.synth.v
set sdc_func constraints/iodc_func.sdc
set macro_masters {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64}

# views
# SLVT stays out until repair needs it, and then at most a quarter of the cells.
# The small-drive cells (xp) and the x1p5 sizes are in use; the delay cells
# (HB) are left to hold repair.
set flavours {L R}
set repair_flavours {L R}
set dont_use {HB*_ASAP7* DFFHQx4* DFFLQx4*}
set site asap7sc7p5t
# the delay cells give more hold delay for their area than buffers
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# floorplan
# The core holds the standard-cell budget and the ten macros at 54% utilization,
# twice as wide as tall. The budget is the routed cell area at a table depth of 32
# with 8-deep bank queues (11,400 um2 with scan, repair, taps, hold buffers and the
# clock tree, run route-04), so that the finished layout sits at 54%.
set utilization 0.54
set aspect_ratio 2.0
set cell_area_budget 11400.0
# the placed design still lacks the hold buffers and the clock tree, about two points
set utilization_tolerance 0.03
set core_margin 1.08
set macro_halo 2.0
# T0 and T3 are flush with the west and east core edges; T1 begins this far from
# the west edge and T2 ends this far from the east one, with the bank logic between
set inner_tag_offset 45.0
# state SRAMs stand this far inside their bank region
set state_channel 2.0
# queue register files sit either side of the core centre line
set queue_gap 20.0
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pins_south {ios_*}
set pins_north {snp_* hom_*}
set pins_west {apb_* pclk presetn scan_* test_mode}
set pins_south_centre {clk rst_n}

# tap cells
# Taps stand 25 um apart along each well, in alternate rows, so that no cell is
# more than 25 um from one along either of its wells, inside the 30 um that
# sign-off allows. End cells at both ends of every row piece would double the
# taps for nothing, so the rows have none (run area-02).
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25.0

# power grid
set rail_width 0.018
set rail_pitch 0.54
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
# M7 straps join the M6 pairs to the M8 mesh, so that no via stack runs from M5 to
# M8 (its landing pads broke the deck's M6 width and V7 enclosure rules); 0.544 um
# is a width of the M7 width table, an odd multiple of the minimum width
set strap_m7 {width 0.544 spacing 4.856 pitch 10.8 offset 2.7}
# M8 and M9 carry no signals. Each rail has a strap every 5.4 and 5.6 um, so that
# a 20 um bump square holds about a dozen crossings of its M8 and M9 straps
set mesh_m8 {width 1.6 spacing 1.1 pitch 5.4 offset 1.0}
set mesh_m9 {width 1.6 spacing 1.2 pitch 5.6 offset 2.0}
# over the macros and their halo: a register file draws about 8 mA on 8.4 by 28 um
set macro_m5 {width 0.12 spacing 0.072 pitch 2.16 offset 0.3}
set macro_m6 {width 0.288 spacing 0.096 pitch 2.7 offset 0.5}
# pdngen's default cut arrays break the deck's V6, V7 and V8 spacing
set cut_pitch_m6_m7 0.078
set cut_pitch_m7_m8 0.078
set cut_pitch_m8_m9 0.114
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# early drop estimate
# Bumps stand on a 50 um grid from 25 um inside the die's corner, VDD where the
# indices sum to an even number. Cell power comes from a flat activity until the
# workload's own is read. An SRAM draws its specification figure at full access
# rate on top of its Liberty power under the full-load workload, as sign-off
# counts it: 2.42, 2.43 and 4.71 mW of Liberty power in run signoff-03.
set bump_pitch 50.0
set bump_offset 25.0
set bump_size 20.0
set supply_volts 0.70
set ir_activity 0.2
set ir_limit_pct 2.4
set sram_power {fakeram_256x128 6.42e-3 fakeram7_256x32 3.93e-3 fakeregfile_64x64 5.91e-3}

# scan
set scan_chains {clk 8 pclk 1}
set scan_swaps {DFFHQN SDFH DFFLQN SDFL}
set sync_first_stage {*.stage1*}
set scan_band 10.0

# placement
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.60
set top_signal_layer M7

# spare cells
# One group in each tile of a 10 by 5 grid over the core that holds rows, so
# that every row place lies within about one tile pitch (26.5 um) of a group.
# A group holds the gates that a small fix to this logic takes (inverters, a
# buffer, NAND, NOR, the AOI and OAI forms that the netlist uses most, an XNOR)
# and two scan flip-flops, in RVT like most of the netlist. NAND-type inputs are
# tied high and the rest low, the flip-flops' clocks among them, so that every
# output rests at a defined level.
set spare_columns 10
set spare_rows 5
set spare_sample_step 1.0
set spare_min_places 200
set spare_flavour R
set spare_group {
    SDFHx1 sdfh 2
    INVx2 inv 2
    BUFx2 buf 1
    NAND2xp5 nand2 2
    NOR2xp33 nor2 2
    AOI21xp33 aoi21 1
    OAI21xp33 oai21 1
    AOI22xp33 aoi22 1
    OAI22xp33 oai22 2
    XNOR2xp5 xnor2 1
}
set spare_tied_high {nand2 oai21 oai22}
