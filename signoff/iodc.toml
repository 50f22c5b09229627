include = "signoff/iodc.limits.toml"
design = "design.json"

# build folders of the placement and of the final views
[vars]
flow = "build/flow"
final = "build/final"

[files]
synth = "$flow/iodc.synth.v"
def = "$final/iodc.def"
gds = "$final/iodc.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/iodc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iodc_shift.sdc"]

# SRAMs: the kit's LEF and typical Liberty, with behavioural models of the pins the
# LEF has (the shipped register file model has other ports)
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# scan is stitched after the first global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the nine chains stitched by location in layout; in the RTL scan_out copies scan_in"

# signals on M1 to M7, M8 and M9 for supply only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# The neighbours' budgets hold in shift mode too, where the functional ports still
# reach the scan flops' data pins.
[[timing.port]]
name = "ios_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "snp_*"
modes = ["shift"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]

[[timing.port]]
name = "hom_*"
modes = ["shift"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# activity for power comes from the bench's full-load run
[power]
workload = "test=workload,home_rt=31"

# clock-domain crossings
# in test mode the reset ports drive both domains directly, bypassing the synchronizers
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test mode takes the reset ports straight to the domains for scan control; the tester moves them only while the scan clocks are stopped"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "caught asynchronously, released through a two-stage reset synchronizer in clk, and in pclk for the APB handshake; each synchronizer ends in a plain register, which alone drives the domain's synchronous resets and clock-gate enables"

[[crossing]]
scheme = "reset"
from = ["presetn"]
reason = "caught asynchronously, released through a two-stage reset synchronizer in pclk, and in clk for the APB handshake; each synchronizer ends in a plain register, which alone drives the domain's synchronous resets and clock-gate enables"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_if.req_toggle", "u_apb_if.ack_toggle"]
gated_by = ["u_apb_if.handshake_rst", "u_apb_if.clk_handshake_rst"]
reason = "request and acknowledge toggles of the APB handshake; each synchronizer is cleared by the handshake reset, which either reset asserts"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.seq_done"]
gated_by = ["u_apb_if.link_rst"]
reason = "the end of the clk reset sequence, read by the APB bridge to answer at once while the clk domain is not ready"

[[crossing]]
scheme = "qualified"
from = ["u_apb_if.hold_write", "u_apb_if.hold_addr", "u_apb_if.hold_wdata"]
reason = "the APB request is held from the request toggle until its acknowledge; the clk side takes it when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_apb_if.rsp_hold_rdata", "u_apb_if.rsp_hold_slverr"]
reason = "the response is held from the acknowledge toggle until the next request; the pclk side takes it when the synchronized toggle changes"
