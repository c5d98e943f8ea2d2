include = ["signoff/gjovik_srx.limits.toml", "signoff/gjovik_srx_eco.limits.toml", "signoff/gjovik_srx.common.toml"]
name = "gjovik_srx_eco"
design = "design.json"
patience = 3

[vars]
flow = "build/flow"
eco = "build/eco"

# The ECO changes sizes, buffers and places only, so the base revision's
# synthesized netlist stays the reference for equivalence.
[files]
synth = "$flow/synth/gjovik_srx.v"
def = "$eco/gjovik_srx.def"
gds = "$eco/gjovik_srx.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/gjovik_srx_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gjovik_srx_eco_shift.sdc"]

# FROZEN BASE

[frozen]
start = "$flow/final/gjovik_srx.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]

# ECO SIZE

# At most 5% of the base revision's standard cells, fill left out, may be
# added, removed, resized or moved. The bound is the changed_cells_limit that
# 'python3 scripts/check_eco.py --count-only build/flow/final/gjovik_srx.def'
# prints, and must be renewed whenever the base layout changes.
[[goal]]
figure = "eco_changed_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 2157                       # 5% of 43,151 cells, base layout of run 22
