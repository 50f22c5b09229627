include = ["signoff/iodc.limits.toml", "signoff/iodc_common.toml"]
design = "design.json"

# build folders of the placement and of the final views
[vars]
flow = "build/flow"
final = "build/final"

[files]
synth = "$flow/iodc.synth.v"
def = "$final/iodc.def"
gds = "$final/iodc.gds"


# The full-load run holds the I/O stack back at its limit in no cycle, and its
# deepest general queue stays within the room that the specification gives it at
# a round trip of 31 cycles (Table depth, General queue at the full rate).
[[goal]]
figure = "bench_held_cycles"
max = 0

[[goal]]
figure = "bench_general_queue_max"
max = 27

# The specification's 54% utilization is a ceiling for the finished layout in
# the frozen outline (Floorplan). The own utilization check gives the same
# figure from the same cells.
[[goal]]
figure = "utilisation_pct"
max = 54.0
