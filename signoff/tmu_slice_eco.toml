# ============================================================================
# tmu_slice_eco.toml
# Sign-off configuration of the slice with sign extension
# ============================================================================

include = "signoff/tmu_slice.limits.toml"
design  = "designs/tmu_slice_eco.json"

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

# The patched copies under build/eco/src come from make eco-sources.
[[macro]]
name  = "fakeram_256x64"
model = ["build/eco/src/tb/models/fakeram_256x64.v"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops and the chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

[files]
synth = "build/eco/slice/synth/tmu_slice.v"
odb   = "build/eco/slice/final.odb"
gds   = "build/eco/slice/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/tmu_slice_func.sdc", "constraints/func_scan_off.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tmu_slice_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Those of the frozen slice, whose pins the ECO keeps
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.2]
output_ns = [0.0, 0.35]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name     = "desc_fields*"
input_ns = [0.0, 0.3]

[[timing.port]]
name     = "rst_n"
input_ns = [0.0, 0.3]

[[timing.port]]
name     = "beat_start"
input_ns = [0.0, 0.4]

[[timing.port]]
name     = "scan_en"
modes    = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 2.0]

# ----------------------------------------------------------------------------
# Against the frozen slice
# ----------------------------------------------------------------------------

# The ECO changes the logic, so only the ports, the pins and the outline
# are held; the cells that it adds, removes or moves are counted below.
[frozen]
start = "build/slice/final.odb"
keep  = ["ports", "pins", "pin_order", "outline"]

[[goal]]
figure = "die_width_um"
min    = 148.032
max    = 148.032

[[goal]]
figure = "die_height_um"
min    = 118.464
max    = 118.464

[[goal]]
figure = "cells_moved"
max    = 0

# The plan adds 473 gates and 5 flops and removes 315 dead gates (793),
# and the routed repair may add up to 16 buffers (2% of the plan), whose
# number follows from the extracted wires: the specification, section 11.
[[goal]]
figure = "cells_changed"
value  = "cells_added + cells_removed + cells_resized + cells_moved"
max    = 809
