{
  "top": "gjovik_srx",
  "files": [
    "rtl/srx_sram_512x64.sv",
    "rtl/srx_sram_512x32.sv",
    "rtl/srx_sram_64x64.sv",
    "rtl/srx_clock_gate.sv",
    "rtl/srx_sync_ff.sv",
    "rtl/srx_reset_sync.sv",
    "rtl/srx_clk_rst.sv",
    "rtl/gjovik_srx.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.474, "target_ns": 8.474},
    {"port": "rf_clk", "period_ns": 31.25, "target_ns": 31.25}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rf_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "gjovik_srx_tb",
    "files": ["tb/gjovik_srx_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/plan.rst",
  "model": "model/srx_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/gjovik_srx/setup.tcl", "sdc": ["constraints/gjovik_srx_func.sdc"]},
  "goal": {"figure": "bench_merge_cycles", "claimed": 347},
  "lineage": {"kind": "own", "documents": []}
}
