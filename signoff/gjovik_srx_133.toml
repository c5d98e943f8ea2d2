include = ["signoff/gjovik_srx_133.limits.toml", "signoff/gjovik_srx.common.toml"]
name = "gjovik_srx_133"
design = "design_133.json"
patience = 3

# The 133 MHz speed grade: the same RTL as the base revision, its own
# synthesis and layout in build/flow_133, on the base's outline, pins and grid.
[vars]
flow = "build/flow_133"

[files]
synth = "$flow/synth/gjovik_srx.v"
def = "$flow/final/gjovik_srx.def"
gds = "$flow/gds/gjovik_srx.gds"

# MODES
# Both read the grade's functional core period, 7.5 ns, and the production
# stepping's margins.

[[mode]]
name = "func"
sdc = ["constraints/gjovik_srx_133_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gjovik_srx_133_shift.sdc"]
