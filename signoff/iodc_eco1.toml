# Functional ECO 1 (request slot) on the routed database of release 1.0
include = ["signoff/iodc.limits.toml", "signoff/iodc_common.toml"]
name = "iodc-eco1"
design = "$eco/src/design.json"

# the release's final build and the ECO's build
[vars]
release = "build/final"
eco = "build/eco"

[files]
synth = "$eco/synth/iodc.synth.v"
def = "$eco/final/iodc.def"
gds = "$eco/final/iodc.gds"

# The ECO starts from the release's routed database and keeps its outline, pins
# and placement.
[frozen]
start = "$release/iodc.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["FILLER_*"]
reason = "Fill and decap cells (FILLER_*) leave the rows while the new cells are legalized and fill the gaps again after."

# the bench's worst request wait against the interface's bound, and the size of
# the change against the specification's bounds
[[goal]]
figure = "bench_request_wait_max"
max = 14

[[goal]]
figure = "cells_moved"
max = 0
