{
  "top": "lfnst_lane",
  "files": [
    "build/eco2/src/rtl/lfnst_pkg.sv",
    "build/eco2/src/rtl/bit_sync.sv",
    "build/eco2/src/rtl/reset_sync.sv",
    "build/eco2/src/rtl/clock_gate.sv",
    "build/eco2/src/rtl/kernel_ram.sv",
    "build/eco2/src/rtl/lmap_ram.sv",
    "build/eco2/src/rtl/coef_ram.sv",
    "build/eco2/src/rtl/level_ram.sv",
    "build/eco2/src/rtl/coef_ingress.sv",
    "build/eco2/src/rtl/lmap_store.sv",
    "build/eco2/src/rtl/mode_map.sv",
    "build/eco2/src/rtl/pair_sequencer.sv",
    "build/eco2/src/rtl/kernel_store.sv",
    "build/eco2/src/rtl/mac_column.sv",
    "build/eco2/src/rtl/mac_array.sv",
    "build/eco2/src/rtl/lfnst_eval.sv",
    "build/eco2/src/rtl/lfnst_decide.sv",
    "build/eco2/src/rtl/res_egress.sv",
    "build/eco2/src/rtl/core_control.sv",
    "build/eco2/src/rtl/mbist_ctrl.sv",
    "build/eco2/src/rtl/ahb_regs.sv",
    "build/eco2/src/rtl/kernel_bridge.sv",
    "build/eco2/src/rtl/tap_ctrl.sv",
    "build/eco2/src/rtl/lfnst_lane.sv"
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
      "build/eco2/src/tb/lfnst_tb_ahb.sv",
      "build/eco2/src/tb/lfnst_tb_tap.sv",
      "build/eco2/src/tb/lfnst_lane_tb.sv"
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
      "+test=bist_fabric +macro_fault=_ram1 +macro_fault_from_ns=60000 +macro_fault_until_ns=64000",
      "+test=bist_resets +macro_fault=_ram2 +macro_fault_from_ns=54500 +macro_fault_until_ns=58500"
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
