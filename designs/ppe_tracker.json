{
  "top": "ppe_tracker",
  "files": [
    "build/eco/src/rtl/ppe_pkg.sv",
    "build/eco/src/rtl/ppe_sync.sv",
    "build/eco/src/rtl/ppe_reset_sync.sv",
    "build/eco/src/rtl/ppe_clock_gate.sv",
    "build/eco/src/rtl/ppe_sram_64x256.sv",
    "build/eco/src/rtl/ppe_sram_256x32.sv",
    "build/eco/src/rtl/ppe_tracker_*.sv",
    "build/eco/src/rtl/ppe_tracker.sv"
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
    "sync": true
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
    "instance": "dut.u_tracker",
    "files": [
      "build/eco/src/rtl/ppe_slice_*.sv",
      "build/eco/src/rtl/ppe_slice.sv",
      "build/eco/src/rtl/ppe_top_*.sv",
      "build/eco/src/rtl/ppe_top.sv",
      "build/eco/src/tb/ppe_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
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
  "model": "build/eco/src/model/ppe_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tracker/setup.tcl",
    "sdc": [
      "constraints/ppe_tracker_func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
