{
  "top": "lfnst_lane",
  "files": [
    "rtl/lfnst_pkg.sv",
    "rtl/bit_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/kernel_ram.sv",
    "rtl/lmap_ram.sv",
    "rtl/coef_ram.sv",
    "rtl/level_ram.sv",
    "rtl/coef_ingress.sv",
    "rtl/lmap_store.sv",
    "rtl/mode_map.sv",
    "rtl/pair_sequencer.sv",
    "rtl/kernel_store.sv",
    "rtl/mac_column.sv",
    "rtl/mac_array.sv",
    "rtl/lfnst_eval.sv",
    "rtl/lfnst_decide.sv",
    "rtl/res_egress.sv",
    "rtl/core_control.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/ahb_regs.sv",
    "rtl/kernel_bridge.sv",
    "rtl/tap_ctrl.sv",
    "rtl/lfnst_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "lfnst_lane_tb",
    "files": [
      "tb/lfnst_tb_ahb.sv",
      "tb/lfnst_tb_tap.sv",
      "tb/lfnst_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=extremes",
      "+test=lmap",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_tap",
      "+test=kernel",
      "+test=bist",
      "+test=tap"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lfnst_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "sdc/lfnst_lane.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pair_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
