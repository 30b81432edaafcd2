{
  "top": "moresca_dpd",
  "files": [
    "build/swap/src/rtl/reset_sync.sv",
    "build/swap/src/rtl/clock_gate.sv",
    "build/swap/src/rtl/sram_sp_256x64.sv",
    "build/swap/src/rtl/sram_2p_128x64.sv",
    "build/swap/src/rtl/dpd_obs_port.sv",
    "build/swap/src/rtl/dpd_datapath.sv",
    "build/swap/src/rtl/dpd_coef_bank.sv",
    "build/swap/src/rtl/dpd_capture.sv",
    "build/swap/src/rtl/dpd_gram.sv",
    "build/swap/src/rtl/dpd_fp32_fma.sv",
    "build/swap/src/rtl/dpd_fp32_recip.sv",
    "build/swap/src/rtl/dpd_solver.sv",
    "build/swap/src/rtl/dpd_regs.sv",
    "build/swap/src/rtl/dpd_axi_bridge.sv",
    "build/swap/src/rtl/moresca_dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "axi_clk",
      "period_ns": 1.6,
      "target_ns": 1.6
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "moresca_dpd_tb",
    "files": [
      "build/swap/src/tb/moresca_dpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=contention",
      "+test=refusals",
      "+test=capture",
      "+test=singular",
      "+test=saturation",
      "+test=sync_swap",
      "+test=registers",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=clipped",
      "+test=swap_status"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/swap/src/model/dpd.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config_1250.mk",
    "sdc": [
      "flow/moresca_dpd.sdc"
    ]
  },
  "goal": {
    "figure": "update_cycles_per_coefficient_squared",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
