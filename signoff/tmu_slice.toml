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
sdc  = ["constraints/tmu_slice_func.sdc", "constraints/func_scan_off.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tmu_slice_shift.sdc"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops and the chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Requests and build writes come from the repeater register north of the
# slice. Every output runs to the south strip or the hub.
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
