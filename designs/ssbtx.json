{
  "top": "ssbtx",
  "files": [
    "rtl/ssbtx_pkg.sv",
    "rtl/ssbtx_defaults_pkg.sv",
    "rtl/ssbtx.sv",
    "rtl/ssbtx_axi_slave.sv",
    "rtl/ssbtx_bridge.sv",
    "rtl/ssbtx_cfg_repeater.sv",
    "rtl/ssbtx_clock_gate.sv",
    "rtl/ssbtx_corr_ram.sv",
    "rtl/ssbtx_dac_gather.sv",
    "rtl/ssbtx_part.sv",
    "rtl/ssbtx_part_cfg.sv",
    "rtl/ssbtx_part_corr.sv",
    "rtl/ssbtx_part_csa.sv",
    "rtl/ssbtx_part_position.sv",
    "rtl/ssbtx_part_preemph.sv",
    "rtl/ssbtx_part_taps.sv",
    "rtl/ssbtx_pattern.sv",
    "rtl/ssbtx_pattern_ram.sv",
    "rtl/ssbtx_prbs13q.sv",
    "rtl/ssbtx_regs.sv",
    "rtl/ssbtx_reset_sync.sv",
    "rtl/ssbtx_source.sv",
    "rtl/ssbtx_tone.sv",
    "rtl/ssbtx_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "aclk",
      "period_ns": 2.0,
      "target_ns": 2.0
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
      "tb/models/fakeram7_64x28.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/ssbtx_tb_model.sv",
      "tb/ssbtx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=prbs",
      "+test=pattern",
      "+test=gaps",
      "+test=switch",
      "+test=saturate",
      "+test=tone",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_corr",
      "+test=reset_async",
      "+test=collide"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ssbtx_model.py",
  "macros": [
    "fakeram7_64x28",
    "fakeram7_256x32",
    "ssbtx_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/ssbtx_func.sdc"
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
