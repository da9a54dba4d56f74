# ============================================================================
# tmu_slice.toml
# Sign-off configuration of the row-store slice
# ============================================================================

include = "signoff/tmu_slice.limits.toml"
design  = "designs/tmu_slice.json"

[files]
synth = "build/slice/synth/tmu_slice.v"
odb   = "build/slice/final.odb"
gds   = "build/slice/final.gds"

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc  = ["constraints/tmu_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tmu_slice_shift.sdc"]
