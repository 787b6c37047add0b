{
  "top": "npml",
  "files": [
    "rtl/npml_clock_gate.v",
    "rtl/npml_sync.v",
    "rtl/npml_reset_sync.v",
    "rtl/npml_history_ram.v",
    "rtl/npml_context_ram.v",
    "rtl/npml_history.v",
    "rtl/npml_lane.v",
    "rtl/npml_merge.v",
    "rtl/npml_coef_file.v",
    "rtl/npml_target.v",
    "rtl/npml_east.v",
    "rtl/npml_context.v",
    "rtl/npml_regs.v",
    "rtl/npml_apb.v",
    "rtl/npml.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "npml_tb",
    "files": ["model/npml_model.sv", "tb/npml_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=handshake",
      "+test=registers",
      "+test=context",
      "+test=saturation",
      "+test=review",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=busy +clk_ns=25",
      "+test=short_core_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/npml_model.sv",
  "macros": ["fakeregfile_128x64", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/npml.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": ["SHyLoC 2.0: A Versatile Hardware Solution for On-Board Data and Hyperspectral Image Compression on Future Space Missions"]}
}
