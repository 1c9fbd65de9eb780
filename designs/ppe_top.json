{
  "top": "ppe_top",
  "files": [
    "rtl/ppe_pkg.sv",
    "rtl/ppe_sync.sv",
    "rtl/ppe_reset_sync.sv",
    "rtl/ppe_clock_gate.sv",
    "rtl/ppe_sram_64x256.sv",
    "rtl/ppe_sram_256x32.sv",
    "rtl/ppe_tracker_*.sv",
    "rtl/ppe_tracker.sv",
    "rtl/ppe_slice_*.sv",
    "rtl/ppe_slice.sv",
    "rtl/ppe_top_*.sv",
    "rtl/ppe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ppe_tb",
    "files": [
      "tb/ppe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=conflicts",
      "+test=same_line",
      "+test=open_rows",
      "+test=rebuild",
      "+test=backpressure",
      "+test=faults",
      "+test=abort",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=contention",
      "+test=staged"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ppe_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x32",
    "ppe_tracker",
    "ppe_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/setup.tcl",
    "sdc": [
      "constraints/ppe_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingest_beats_per_kcycle",
    "claimed": 1000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
