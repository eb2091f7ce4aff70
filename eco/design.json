{
  "top": "huanuco_irt",
  "files": [
    "build/eco1_src/rtl/irt_sync.sv",
    "build/eco1_src/rtl/irt_clock_gate.sv",
    "build/eco1_src/rtl/irt_clock_reset.sv",
    "build/eco1_src/rtl/irt_ingress.sv",
    "build/eco1_src/rtl/irt_order_ram.sv",
    "build/eco1_src/rtl/irt_order_store.sv",
    "build/eco1_src/rtl/irt_level_ram.sv",
    "build/eco1_src/rtl/irt_level_store.sv",
    "build/eco1_src/rtl/irt_update.sv",
    "build/eco1_src/rtl/irt_infer.sv",
    "build/eco1_src/rtl/irt_rank.sv",
    "build/eco1_src/rtl/irt_alert_queue.sv",
    "build/eco1_src/rtl/irt_counters.sv",
    "build/eco1_src/rtl/irt_control.sv",
    "build/eco1_src/rtl/huanuco_irt.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ctrl_rst_n", "active": "low"}],
  "bench": {
    "top": "irt_tb",
    "files": ["build/eco1_src/tb/irt_model.sv", "build/eco1_src/tb/irt_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=banks",
      "+test=refill",
      "+test=ageing",
      "+test=errors",
      "+test=backpressure",
      "+test=axi",
      "+test=ranking",
      "+test=reset_core",
      "+test=reset_ctrl",
      "+test=reset_both",
      "+test=random"
    ]
  },
  "spec": "build/eco1_src/doc/interface.rst",
  "model": "build/eco1_src/tb/irt_model.sv",
  "macros": ["fakeram_256x128", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": ["Hardware Solution to Sorting Algorithms: A Review"]}
}
