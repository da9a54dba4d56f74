# ============================================================================
# tmu_eco.toml
# Sign-off configuration of the top with the sign-extension ECO's slice
# ============================================================================

# The top's own layout is the one that tmu.toml signs: its database (a copy,
# since the ECO slice's abstract is the frozen one byte for byte) and its
# netlist are read as they are, and only the eight slice instances take the
# ECO slice's timing views and GDS. The RTL and bench are the
# patched copies that make eco-sources writes.
include = ["signoff/tmu.limits.toml", "signoff/tmu_common.toml"]
design  = "designs/tmu_eco.json"

[vars]
slice_views = "build/eco/slice/views"

[files]
synth = "build/top/synth/tmu.v"
odb   = "build/eco/top/tmu.odb"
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

# The ECO changes no cell, net, wire or pin of the top's own, so its
# database is the frozen top's, byte for byte, which the flow's rule that
# makes it checks (cmp). Sign-off's comparison refuses a start that is the
# final layout itself, so it compares the final layout with the frozen
# top's final netlist: every cell and connection, and the ports.
[frozen]
start = "build/top/final.v"
keep  = ["ports", "netlist"]

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0
