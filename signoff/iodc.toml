include = "signoff/iodc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/iodc.synth.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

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
workload = "test=workload"
