# ============================================================================
# tmu.toml
# Sign-off configuration of the top level
# ============================================================================

include = ["signoff/tmu.limits.toml", "signoff/tmu_common.toml"]
design  = "design.json"

# The slice's views, from its own flow; -D slice_views=... points a run at
# another abstract of the slice
[vars]
slice_views = "build/slice/views"

[files]
synth = "build/top/synth/tmu.v"
odb   = "build/top/final.odb"
gds   = "build/top/final.gds"

# The slice's own whole run, which judged the same GDS and RTL
[[macro]]
name   = "tmu_slice"
lef    = "$slice_views/tmu_slice.lef"
gds    = "build/slice/final.gds"
report = "build/slice/signoff/report.json"
lib    = { slow = "$slice_views/tmu_slice_ss.lib", typical = "$slice_views/tmu_slice_tt.lib", fast = "$slice_views/tmu_slice_ff.lib" }

