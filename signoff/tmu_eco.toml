# ============================================================================
# tmu_eco.toml
# Sign-off configuration of the top with the sign-extension ECO's slice
# ============================================================================

# The top's own layout is the one that tmu.toml signs: its database and
# netlist are read as they are, and only the eight slice instances take the
# ECO slice's abstract, timing views and GDS. The RTL and bench are the
# patched copies that make eco-sources writes.
include = ["signoff/tmu.limits.toml", "signoff/tmu_common.toml"]
design  = "designs/tmu_eco.json"

[vars]
slice_views = "build/eco/slice/views"

[files]
synth = "build/top/synth/tmu.v"
odb   = "build/top/final.odb"
gds   = "build/eco/top/tmu.gds"

# The ECO slice's own whole run, which judged the same GDS and patched RTL
[[macro]]
name   = "tmu_slice"
lef    = "$slice_views/tmu_slice.lef"
gds    = "build/eco/slice/final.gds"
report = "build/eco/slice/signoff/report.json"
lib    = { slow = "$slice_views/tmu_slice_ss.lib", typical = "$slice_views/tmu_slice_tt.lib", fast = "$slice_views/tmu_slice_ff.lib" }

# ----------------------------------------------------------------------------
# Against the frozen top
# ----------------------------------------------------------------------------

# The ECO changes no cell, net, wire or pin of the top's own: every kind
# that the comparison knows is held, and the figures below count what moved.
[frozen]
start = "build/top/final.odb"
keep  = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0
