{
  "top": "gjovik_srx",
  "files": [
    "rtl/srx_filter_coef_pkg.sv",
    "rtl/srx_sram_512x64.sv",
    "rtl/srx_sram_512x32.sv",
    "rtl/srx_sram_64x64.sv",
    "rtl/srx_clock_gate.sv",
    "rtl/srx_sync_ff.sv",
    "rtl/srx_reset_sync.sv",
    "rtl/srx_clk_rst.sv",
    "rtl/srx_combiner.sv",
    "rtl/srx_cordic.sv",
    "rtl/srx_demod.sv",
    "rtl/srx_filter.sv",
    "rtl/srx_hop.sv",
    "rtl/srx_hop_kernel.sv",
    "rtl/srx_packet.sv",
    "rtl/srx_regs.sv",
    "rtl/srx_rx_cdc.sv",
    "rtl/srx_slots.sv",
    "rtl/srx_sync.sv",
    "rtl/srx_tracker.sv",
    "rtl/srx_trk_counter.sv",
    "rtl/srx_trk_dsp.sv",
    "rtl/srx_trk_entries.sv",
    "rtl/srx_trk_events.sv",
    "rtl/srx_trk_frame_arb.sv",
    "rtl/srx_trk_head.sv",
    "rtl/srx_trk_link.sv",
    "rtl/srx_trk_merge_port.sv",
    "rtl/srx_trk_regs.sv",
    "rtl/srx_trk_table.sv",
    "rtl/gjovik_srx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "rf_clk",
      "period_ns": 31.25,
      "target_ns": 31.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rf_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gjovik_srx_tb",
    "files": [
      "tb/gjovik_srx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=regs",
      "+test=hop",
      "+test=frames",
      "+test=controls",
      "+test=reset_core",
      "+test=reset_rf",
      "+test=lost_frame",
      "+test=relay_header",
      "+test=rmw_collision",
      "+test=models",
      "+test=deadline_race",
      "+test=workload"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/srx_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/gjovik_srx/setup.tcl",
    "sdc": [
      "constraints/gjovik_srx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_merge_cycles",
    "claimed": 347
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}