{
  "top": "ssbtx_part",
  "files": ["rtl/ssbtx_pkg.sv", "rtl/ssbtx_defaults_pkg.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "rst", "active": "high", "sync": true},
  "bench": {"top": "ssbtx_tb", "files": [], "inc": [], "data": ["tests/cases"], "seconds": 40,
            "instance": "dut.u_part0", "plusargs": ["+test=workload"]},
  "spec": "doc/interface.rst",
  "model": "model/ssbtx_model.py",
  "macros": ["fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/part/config.mk", "sdc": ["constraints/ssbtx_part_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
