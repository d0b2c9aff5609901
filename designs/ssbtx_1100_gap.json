{
  "top": "ssbtx",
  "files": [
    "build/gap/tree/rtl/ssbtx_pkg.sv",
    "build/gap/tree/rtl/ssbtx_defaults_pkg.sv",
    "build/gap/tree/rtl/ssbtx.sv",
    "build/gap/tree/rtl/ssbtx_axi_slave.sv",
    "build/gap/tree/rtl/ssbtx_bridge.sv",
    "build/gap/tree/rtl/ssbtx_cfg_repeater.sv",
    "build/gap/tree/rtl/ssbtx_clock_gate.sv",
    "build/gap/tree/rtl/ssbtx_corr_ram.sv",
    "build/gap/tree/rtl/ssbtx_dac_gather.sv",
    "build/gap/tree/rtl/ssbtx_part.sv",
    "build/gap/tree/rtl/ssbtx_part_cfg.sv",
    "build/gap/tree/rtl/ssbtx_part_corr.sv",
    "build/gap/tree/rtl/ssbtx_part_csa.sv",
    "build/gap/tree/rtl/ssbtx_part_position.sv",
    "build/gap/tree/rtl/ssbtx_part_preemph.sv",
    "build/gap/tree/rtl/ssbtx_part_taps.sv",
    "build/gap/tree/rtl/ssbtx_pattern.sv",
    "build/gap/tree/rtl/ssbtx_pattern_ram.sv",
    "build/gap/tree/rtl/ssbtx_prbs13q.sv",
    "build/gap/tree/rtl/ssbtx_regs.sv",
    "build/gap/tree/rtl/ssbtx_reset_sync.sv",
    "build/gap/tree/rtl/ssbtx_source.sv",
    "build/gap/tree/rtl/ssbtx_tone.sv",
    "build/gap/tree/rtl/ssbtx_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "aclk",
      "period_ns": 1.818,
      "target_ns": 1.818
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ssbtx_tb",
    "files": [
      "build/gap/tree/tb/models/fakeram7_64x28.sv",
      "build/gap/tree/tb/models/fakeram7_256x32.sv",
      "build/gap/tree/tb/ssbtx_tb_model.sv",
      "build/gap/tree/tb/ssbtx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=prbs",
      "+test=pattern,format_steady",
      "+test=gaps,format_change,gap_flag",
      "+test=switch,format_enable",
      "+test=saturate,sideband",
      "+test=tone,format_map",
      "+test=reset_core,format_reset,gap_reset",
      "+test=reset_axi,format_power,gap_axi",
      "+test=reset_corr",
      "+test=reset_async",
      "+test=collide"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/gap/tree/model/ssbtx_model.py",
  "macros": [
    "fakeram7_64x28",
    "fakeram7_256x32",
    "ssbtx_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config_1100.mk",
    "sdc": [
      "constraints/ssbtx_1100_func.sdc"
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
