{
  "top": "tmu_slice",
  "files": ["build/eco/src/rtl/tmu_pkg.sv", "build/eco/src/rtl/common/*.sv", "build/eco/src/rtl/slice/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "tmu_tb",
    "files": ["build/eco/src/rtl/top/*.sv", "build/eco/src/tb/tmu_tb_pkg.sv", "build/eco/src/tb/tmu_tb.sv"],
    "inc": [],
    "instance": "dut.u_slice_0",
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=slice +seed=12", "+test=sign +seed=13"]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/tmu_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.mk", "sdc": ["constraints/tmu_slice_func.sdc"]},
  "goal": {"figure": "die_area_um2", "claimed": 17536.5},
  "lineage": {"kind": "own", "documents": []}
}
