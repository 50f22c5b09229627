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

