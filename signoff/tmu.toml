# ============================================================================
# tmu.toml
# Sign-off configuration of the top level
# ============================================================================

include = "signoff/tmu.limits.toml"
design  = "design.json"

[files]
synth = "build/top/synth/tmu.v"
odb   = "build/top/final.odb"
gds   = "build/top/final.gds"

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "tmu_slice"
lef  = "build/slice/views/tmu_slice.lef"
gds  = "build/slice/final.gds"
lib  = { slow = "build/slice/views/tmu_slice_ss.lib", typical = "build/slice/views/tmu_slice_tt.lib", fast = "build/slice/views/tmu_slice_ff.lib" }

[[mode]]
name = "func"
sdc  = ["constraints/tmu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tmu_shift.sdc"]
