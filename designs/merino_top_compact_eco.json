{
  "top": "merino_top",
  "files": [
    "rtl/merino_clock_gate.v",
    "rtl/merino_popcount.v",
    "rtl/merino_internal_match.v",
    "rtl/merino_sram_64x21.v",
    "rtl/merino_sram_128x64.v",
    "rtl/merino_sram_256x64.v",
    "rtl/merino_sram_256x128.v",
    "rtl/merino_config.v",
    "rtl/merino_write_channel.v",
    "rtl/merino_epoch.v",
    "rtl/merino_root.v",
    "rtl/merino_level.v",
    "rtl/merino_result.v",
    "build/rtl/1.3/merino_select.v",
    "build/rtl/1.3/merino_slice.v",
    "rtl/merino_reset_sync.v",
    "rtl/merino_parser.v",
    "rtl/merino_write_sched.v",
    "rtl/merino_top.v"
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
    "sync": false
  },
  "bench": {
    "top": "merino_tb",
    "files": [
      "models/fakeram_256x64.v",
      "models/fakeram_256x128.v",
      "models/fakeram7_128x64.v",
      "models/fakeram7_64x21.v",
      "tb/merino_ref_pkg.sv",
      "tb/merino_tb.sv"
    ],
    "inc": [],
    "defines": [
      "MERINO_RELEASE_1_3"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=match",
      "+test=select",
      "+test=order",
      "+test=propagate",
      "+test=tables",
      "+test=burst",
      "+test=illegal",
      "+test=reset_traffic",
      "+test=reset_rewrite",
      "+test=workload",
      "+test=random +seed=7",
      "+test=random +seed=2"
    ]
  },
  "macros": [
    "merino_slice",
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeram7_64x21"
  ],
  "flow": {
    "config": "flow/compact.mk",
    "sdc": [
      "constraints/merino_top_func.sdc"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/merino_ref_pkg.sv",
  "platform": "asap7",
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "timescale": "1ns/1ps"
}
