{
  "top": "tmu",
  "files": ["rtl/tmu_pkg.sv", "rtl/common/*.sv", "rtl/slice/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "hclk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "tmu_tb",
    "files": ["tb/tmu_tb.sv"],
    "inc": [],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/tmu_model.py",
  "macros": ["fakeram_256x64", "tmu_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.mk", "sdc": ["constraints/tmu_func.sdc"]},
  "goal": {"figure": "sustained_rate_ratio", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
