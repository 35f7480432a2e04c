{
  "top": "lfnst_lane",
  "files": [
    "build/lp/src/rtl/lfnst_pkg.sv",
    "build/lp/src/rtl/bit_sync.sv",
    "build/lp/src/rtl/reset_sync.sv",
    "build/lp/src/rtl/clock_gate.sv",
    "build/lp/src/rtl/kernel_ram.sv",
    "build/lp/src/rtl/lmap_ram.sv",
    "build/lp/src/rtl/coef_ram.sv",
    "build/lp/src/rtl/level_ram.sv",
    "build/lp/src/rtl/coef_ingress.sv",
    "build/lp/src/rtl/lmap_store.sv",
    "build/lp/src/rtl/mode_map.sv",
    "build/lp/src/rtl/pair_sequencer.sv",
    "build/lp/src/rtl/kernel_store.sv",
    "build/lp/src/rtl/mac_column.sv",
    "build/lp/src/rtl/mac_array.sv",
    "build/lp/src/rtl/lfnst_eval.sv",
    "build/lp/src/rtl/lfnst_decide.sv",
    "build/lp/src/rtl/res_egress.sv",
    "build/lp/src/rtl/core_control.sv",
    "build/lp/src/rtl/mbist_ctrl.sv",
    "build/lp/src/rtl/ahb_regs.sv",
    "build/lp/src/rtl/kernel_bridge.sv",
    "build/lp/src/rtl/tap_ctrl.sv",
    "build/lp/src/rtl/lfnst_lane.sv"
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
      "build/lp/src/tb/lfnst_tb_ahb.sv",
      "build/lp/src/tb/lfnst_tb_tap.sv",
      "build/lp/src/tb/lfnst_lane_tb.sv"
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
      "+test=tap",
      "+test=bist_fabric +macro_fault=_ram1 +macro_fault_from=start:2 +macro_fault_until=done:2",
      "+test=bist_resets +macro_fault=_ram2 +macro_fault_from=start:2 +macro_fault_until=done:2"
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
