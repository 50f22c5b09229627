# iodc: the specification's limits for the whole block

kind = "block"
kit = "asap7"

# a ceiling: twice the planned 48,000 cells
cells = 96000

[limits]
# 3% of the supply at 1.25 times full-load power equals 2.4% at full-load power
ir_drop_pct = 2.4

[routing]
# signals on M1 to M7, M8 and M9 for power only
top_layer = "M7"
top_supply_layer = "M9"

[power]
# SRAM power at full access rate, as given for IR analysis (estimates)
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_256x32 = 1.5
macro_mw.fakeregfile_64x64 = 1.2

# clocks, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.035]

# clocks, scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# south edge, I/O stack
[[timing.port]]
name = "ios_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# north edge, mesh stop
[[timing.port]]
name = "snp_*"
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]

[[timing.port]]
name = "hom_*"
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]

# west edge, APB on pclk
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# west edge, scan in shift mode
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# drivers and loads at every port, clocks too
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# sustained throughput from the bench's full-load run
[[goal]]
figure = "bench_inbound_per_cycle"
min = 1.0

[[goal]]
figure = "bench_snoop_per_cycle"
min = 0.5

# outline frozen with the RTL: die 266.76 by 134.46 um, core at 54% utilization
[[goal]]
figure = "die_area_um2"
min = 35868
max = 35869
