{
  "top": "mmse_solver",
  "files": [
    "rtl/mmse_sram_256x128.sv",
    "rtl/mmse_cmac.sv",
    "rtl/mmse_lane.sv",
    "rtl/mmse_rsqrt.sv",
    "rtl/mmse_channel_store.sv",
    "rtl/mmse_weight_store.sv",
    "rtl/mmse_sequencer.sv",
    "rtl/mmse_axi_regs.sv",
    "rtl/mmse_solver.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "axi_clk",
      "period_ns": 2.352,
      "target_ns": 2.352
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mmse_solver_tb",
    "files": [
      "tb/ICGx1_ASAP7_75t_R.sv",
      "tb/mmse_solver_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_transfer",
      "+test=frame_short",
      "+test=frame_long",
      "+test=strobe_withheld",
      "+test=strobe_locked",
      "+test=extremes",
      "+test=frame_flush"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lane_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_solve_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
