{
  "top": "bevp",
  "files": [
    "rtl/bevp_clock_gate.sv",
    "rtl/bevp_reset_sync.sv",
    "rtl/bevp_clocks.sv",
    "rtl/bevp_sram_256x128.sv",
    "rtl/bevp_sram_256x64.sv",
    "rtl/bevp_regs.sv",
    "rtl/bevp_list.sv",
    "rtl/bevp_issue.sv",
    "rtl/bevp_fill.sv",
    "rtl/bevp_gather.sv",
    "rtl/bevp_channel.sv",
    "rtl/bevp_mac.sv",
    "rtl/bevp_accumulate.sv",
    "rtl/bevp_requant.sv",
    "rtl/bevp_result.sv",
    "rtl/bevp_stall.sv",
    "rtl/bevp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bevp_tb",
    "files": [
      "tests/bench/bevp_tb_pkg.sv",
      "tests/bench/bevp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=nearfield",
      "+test=random",
      "+test=backpressure +seed=1",
      "+test=fill",
      "+test=reset_compute +seed=1",
      "+test=reset_register +seed=1",
      "+test=registers",
      "+test=cases",
      "+test=backpressure +seed=2",
      "+test=clash",
      "+test=samepixel"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bevp_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/bevp.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pairs_per_lane",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
