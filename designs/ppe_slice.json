{
  "top": "ppe_slice",
  "files": [
    "build/eco/src/rtl/ppe_pkg.sv",
    "build/eco/src/rtl/ppe_clock_gate.sv",
    "build/eco/src/rtl/ppe_sram_64x256.sv",
    "build/eco/src/rtl/ppe_slice_*.sv",
    "build/eco/src/rtl/ppe_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ppe_tb",
    "instance": "dut.u_slice0",
    "files": [
      "build/eco/src/rtl/ppe_sync.sv",
      "build/eco/src/rtl/ppe_reset_sync.sv",
      "build/eco/src/rtl/ppe_sram_256x32.sv",
      "build/eco/src/rtl/ppe_tracker_*.sv",
      "build/eco/src/rtl/ppe_tracker.sv",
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
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/setup.tcl",
    "sdc": [
      "constraints/ppe_slice_func.sdc"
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
