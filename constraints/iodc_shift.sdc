# times in ps, capacitance in fF

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# mode
# test mode: the reset ports drive the domains directly, bypassing the synchronizers
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set on_clk [at_mean_arrival clk]
set on_pclk [at_mean_arrival pclk]

# scan control and chains
# scan_en reaches the scan flops and clock gates of both domains
set_input_delay {*}$on_clk -max 2000 [get_ports scan_en]
set_input_delay {*}$on_clk -min 0 [get_ports scan_en]
set_input_delay {*}$on_pclk -max 2000 -add_delay [get_ports scan_en]
set_input_delay {*}$on_pclk -min 0 -add_delay [get_ports scan_en]
set scan_clk_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_clk_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$on_clk -max 2000 $scan_clk_in
set_input_delay {*}$on_clk -min 0 $scan_clk_in
set_output_delay {*}$on_clk -max 2000 $scan_clk_out
set_output_delay {*}$on_clk -min 0 $scan_clk_out
set_input_delay {*}$on_pclk -max 2000 [get_ports {scan_in[8]}]
set_input_delay {*}$on_pclk -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$on_pclk -max 2000 [get_ports {scan_out[8]}]
set_output_delay {*}$on_pclk -min 0 [get_ports {scan_out[8]}]

# clk: south edge, I/O stack
set south_in [get_ports {ios_req_valid ios_req_data[*] ios_cmp_ready}]
set south_out [get_ports {ios_req_ready ios_cmp_valid ios_cmp_data[*]}]
set_input_delay {*}$on_clk -max 470 $south_in
set_input_delay {*}$on_clk -min 0 $south_in
set_output_delay {*}$on_clk -max 470 $south_out
set_output_delay {*}$on_clk -min 0 $south_out

# clk: north edge, mesh stop snoop and home channels
set north_in [get_ports {snp_req_valid snp_req_data[*] snp_rsp_crd hom_req_crd hom_cmp_valid hom_cmp_data[*]}]
set north_out [get_ports {snp_req_crd snp_rsp_valid snp_rsp_data[*] hom_req_valid hom_req_data[*] hom_cmp_crd}]
set_input_delay {*}$on_clk -max 640 $north_in
set_input_delay {*}$on_clk -min 0 $north_in
set_output_delay {*}$on_clk -max 640 $north_out
set_output_delay {*}$on_clk -min 0 $north_out

# pclk: west edge, APB
set apb_in [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set apb_out [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$on_pclk -max 2000 $apb_in
set_input_delay {*}$on_pclk -min 0 $apb_in
set_output_delay {*}$on_pclk -max 2000 $apb_out
set_output_delay {*}$on_pclk -min 0 $apb_out

# clk and pclk crossings
# The clocks stay asynchronous in shift mode. Each crossing is bounded by one shift
# period, because the APB handshake is idle while the chains shift and scan_en,
# timed against both clocks, reaches the other domain's flops through the same bound.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# hold between asynchronous clocks means nothing, the bound above stays
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# pclk into clk, reasoned as above
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# hold between asynchronous clocks means nothing, the bound above stays
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# asynchronous resets
# zero input delays keep the reset ports constrained, the bound below times them
set resets [get_ports {rst_n presetn}]
set_input_delay {*}$on_clk 0 $resets
set_input_delay {*}$on_pclk 0 -add_delay $resets
# In test mode the tester moves rst_n and presetn only while the scan clocks are
# stopped, so the reset ports are bounded by one shift period and not clocked.
set_max_delay 10000 -ignore_clock_latency -from $resets
# the scan clocks are stopped while a reset port moves
set_false_path -hold -from $resets
