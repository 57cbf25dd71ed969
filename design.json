{
  "top": "mesa_bpd",
  "files": [
    "rtl/bpd_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_bank.sv",
    "rtl/sram_pilot.sv",
    "rtl/sram_ring.sv",
    "rtl/bpd_twiddle.sv",
    "rtl/bpd_lane.sv",
    "rtl/bpd_recip.sv",
    "rtl/bpd_metric.sv",
    "rtl/bpd_xbar.sv",
    "rtl/bpd_seq.sv",
    "rtl/bpd_detect.sv",
    "rtl/bpd_window.sv",
    "rtl/bpd_peak.sv",
    "rtl/bpd_rank.sv",
    "rtl/bpd_pair.sv",
    "rtl/bpd_input.sv",
    "rtl/bpd_ring.sv",
    "rtl/bpd_pilot.sv",
    "rtl/bpd_report.sv",
    "rtl/bpd_time.sv",
    "rtl/mesa_bpd.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.35,
      "target_ns": 7.35
    },
    {
      "port": "clk_tref",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_tref_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mesa_bpd_tb",
    "files": [
      "tb/mesa_bpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lags",
      "+test=boundary",
      "+test=echo",
      "+test=pairing",
      "+test=fullscale",
      "+test=config",
      "+test=core_reset",
      "+test=tref_reset",
      "+test=stall",
      "+test=pilot_write",
      "+test=overrun"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/bpd_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mesa_bpd_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
