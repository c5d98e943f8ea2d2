include = "signoff/gjovik_srx.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/gjovik_srx.v"
def = "build/flow/final/gjovik_srx.def"
gds = "build/flow/final/gjovik_srx.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/gjovik_srx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gjovik_srx_shift.sdc"]

# MACROS

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rf_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released through a two-stage synchronizer in each domain"

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after the floorplan"
