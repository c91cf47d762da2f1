{
  "top": "sadr_eq",
  "files": [
    "build/eco1/src/rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.547,
      "target_ns": 8.547
    },
    {
      "port": "smp_clk",
      "period_ns": 38.462,
      "target_ns": 38.462
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "smp_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sadr_eq_tb",
    "files": [
      "build/eco1/src/tb/sadr_macro_pkg.sv",
      "build/eco1/src/tb/sadr_eq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1fs",
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=table",
      "+test=training +seed=2",
      "+test=status_flood +seed=3",
      "+test=core_reset +seed=4",
      "+test=sample_reset +seed=5",
      "+test=stale_fifo",
      "+test=reset_min +seed=6",
      "+test=bist +seed=7 +stuck_macro=all",
      "+test=overrun +seed=8",
      "+test=scan_reset +seed=9 +then=bist_scan_mode"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sadr_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sadr_eq_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_latency_max_cycles",
    "claimed": 1600
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
