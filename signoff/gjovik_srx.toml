include = ["signoff/gjovik_srx.limits.toml", "signoff/gjovik_srx.common.toml"]
design = "design.json"
patience = 3

[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/gjovik_srx.v"
def = "$flow/final/gjovik_srx.def"
gds = "$flow/gds/gjovik_srx.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/gjovik_srx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gjovik_srx_shift.sdc"]
