{
  "top": "csi_top",
  "files": [
    "rtl/csi_pkg.sv",
    "rtl/csi_clock_gate.sv",
    "rtl/csi_sync.sv",
    "rtl/csi_reset_sync.sv",
    "rtl/csi_sram_hist.sv",
    "rtl/csi_sram_pers.sv",
    "rtl/csi_regfile.sv",
    "rtl/csi_ahb_slave.sv",
    "rtl/csi_mbist.sv",
    "rtl/csi_sequencer.sv",
    "rtl/csi_pilot_error.sv",
    "rtl/csi_time_smoother.sv",
    "rtl/csi_freq_smoother.sv",
    "rtl/csi_nbi_detector.sv",
    "rtl/csi_weight.sv",
    "rtl/csi_combiner.sv",
    "rtl/csi_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "fab_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "csi_tb",
    "files": [
      "tb/csi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=rev1_workload",
      "+test=rev1_modes",
      "+test=rev1_errors",
      "+test=rev1_settings",
      "+test=rev1_nbi",
      "+test=rev1_bist_reset",
      "+test=rev1_erasure",
      "+test=rev1_window_edge",
      "+test=rev1_read_registers",
      "+test=rev1_boundary_mix",
      "+test=ahb"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/csi_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
