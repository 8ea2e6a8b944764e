{
  "top": "sawyer_ransac",
  "files": [
    "rtl/sawyer_pkg.sv",
    "rtl/axi_regs.sv",
    "rtl/batch_ctl.sv",
    "rtl/event_counters.sv",
    "rtl/frame_ctl.sv",
    "rtl/lane_ctl.sv",
    "rtl/load_port.sv",
    "rtl/match_in.sv",
    "rtl/match_mem.sv",
    "rtl/pose_out.sv",
    "rtl/refit.sv",
    "rtl/refit_accumulate.sv",
    "rtl/refit_divider.sv",
    "rtl/refit_mac.sv",
    "rtl/refit_multiply_add.sv",
    "rtl/refit_point.sv",
    "rtl/refit_solve.sv",
    "rtl/refit_terms.sv",
    "rtl/refit_update.sv",
    "rtl/sampler.sv",
    "rtl/sawyer_clock_gate.sv",
    "rtl/sawyer_ransac.sv",
    "rtl/sawyer_score.sv",
    "rtl/sawyer_sram.sv",
    "rtl/sawyer_sync.sv",
    "rtl/score_lane.sv",
    "rtl/solver.sv",
    "rtl/solver_divider.sv",
    "rtl/solver_product.sv",
    "rtl/solver_sqrt.sv",
    "rtl/spine_port_regs.sv",
    "rtl/stop_threshold.sv",
    "rtl/tally.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "aclk",
      "period_ns": 1.818,
      "target_ns": 1.818
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sawyer_tb",
    "files": [
      "tb/sawyer_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=frame_time",
      "+test=edges",
      "+test=errors",
      "+test=search",
      "+test=thresholds",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=registers",
      "+test=stress +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/frame.py",
  "macros": [
    "fakeram_256x128",
    "sawyer_score"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sawyer_ransac/config.mk",
    "sdc": [
      "constraints/sawyer_ransac_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_batch_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}