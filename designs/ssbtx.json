{
  "top": "ssbtx",
  "files": ["rtl/ssbtx_pkg.sv", "rtl/ssbtx_defaults_pkg.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "aclk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "aresetn", "active": "low", "sync": true}],
  "bench": {"top": "ssbtx_tb", "files": ["tb/models/fakeram7_64x28.sv", "tb/models/fakeram7_256x32.sv", "tb/ssbtx_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 40,
            "plusargs": ["+test=workload"]},
  "spec": "doc/interface.rst",
  "model": "model/ssbtx_model.py",
  "macros": ["fakeram7_64x28", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/top/config.mk", "sdc": ["constraints/ssbtx_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
