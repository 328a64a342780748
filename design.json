{
  "top": "swale_doa",
  "files": [
    "rtl/swale_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bits.sv",
    "rtl/clear_register.sv",
    "rtl/reset_sync.sv",
    "rtl/ingress.sv",
    "rtl/async_fifo.sv",
    "rtl/loader_transform.sv",
    "rtl/loader.sv",
    "rtl/store.sv",
    "rtl/sweep_order.sv",
    "rtl/sweep_seq.sv",
    "rtl/lane.sv",
    "rtl/param_root_stage.sv",
    "rtl/param_div_stage.sv",
    "rtl/param_rsqrt_table.sv",
    "rtl/param_unit.sv",
    "rtl/pencil_dot.sv",
    "rtl/pencil_octant.sv",
    "rtl/pencil_unit.sv",
    "rtl/egress.sv",
    "rtl/swale_doa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "clk_fe",
      "period_ns": 1.666,
      "target_ns": 1.666
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fe_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "swale_doa_tb",
    "files": [
      "tb/swale_doa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stream +seed=2",
      "+test=cases +seed=3",
      "+test=configuration +seed=4",
      "+test=malformed +seed=5",
      "+test=backpressure +seed=6",
      "+test=core_reset +seed=7",
      "+test=fe_reset +seed=8",
      "+test=both_reset +seed=9",
      "+test=first_access +seed=10",
      "+test=both_reset +seed=11 +test_mode",
      "+test=core_reset +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/swale.py",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_detection_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A ROM-Less Direct Digital Frequency Synthesizer Based on Bezier Curve Approximation",
      "Referenced Approximation Technique for a Rom-Less Sweep Frequency Synthesizer"
    ]
  }
}
