{
  "top": "piculet_cgj",
  "files": [
    "rtl/piculet_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/completion.sv",
    "rtl/descriptor_store.sv",
    "rtl/epoch_release.sv",
    "rtl/epoch_tagger.sv",
    "rtl/ingress.sv",
    "rtl/issue_control.sv",
    "rtl/journal_output.sv",
    "rtl/link.sv",
    "rtl/list_heads.sv",
    "rtl/mbist.sv",
    "rtl/piculet_cgj.sv",
    "rtl/reset_control.sv",
    "rtl/scoreboard.sv",
    "rtl/scoreboard_way.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x28.sv",
    "rtl/synchronizer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "rclk",
      "period_ns": 1.28,
      "target_ns": 1.28
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_piculet_cgj",
    "files": [
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram7_64x28.sv",
      "tb/journal_model.sv",
      "tb/bench_traffic.sv",
      "tb/tb_piculet_cgj.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=rules",
      "+test=resources",
      "+test=throughput",
      "+test=latency",
      "+test=virus",
      "+test=reset_clk",
      "+test=reset_rclk",
      "+test=reset_both",
      "+test=mbist",
      "+test=mbist_fault +sram_fault=u_ram",
      "+test=errors",
      "+test=random"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/journal_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/grade_1g.sdc",
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
