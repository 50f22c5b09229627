include = ["signoff/iodc.limits.toml", "signoff/iodc_common.toml"]
name = "iodc-metal"
design = "design.json"

# Release 2.3: the metal-only change on release 2.2's routed database. The
# synthesized netlist is release 2.2's, since no function changes.
[vars]
flow = "build/flow"
base = "build/final"
final = "build/final_metal"

[files]
synth = "$flow/iodc.synth.v"
def = "$final/iodc.def"
gds = "$final/iodc.gds"

# Cells, places, fill, ports, pins and outline stay as in release 2.2, and only
# wires and vias change. Two macro clock buffers take their input from other
# nets of the ungated clock tree, so the netlist's connections and the tree's
# sinks are not kept.
[frozen]
start = "$base/iodc.def"
keep = ["base_layers", "placement", "logic", "ports", "pins", "pin_order", "outline"]
reason = "metal-only change: netlist (two connections) and clock_tree (the sinks of four tree nets) change with the moved macro clock feeds"

# a metal-only change adds, removes, resizes and moves no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the bench and utilization goals of release 2.2
[[goal]]
figure = "bench_held_cycles"
max = 0

[[goal]]
figure = "bench_general_queue_max"
max = 27

[[goal]]
figure = "utilisation_pct"
max = 54.0

# Release 2.2's sign-off setup at SS and hold at FF (run signoff-17), which the
# change may not trade for the skew
[[goal]]
figure = "setup_slack_ns"
min = 0.0640

[[goal]]
figure = "hold_slack_ns"
min = 0.0061
