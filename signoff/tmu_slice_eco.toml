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

# The ECO's [files], modes, port budgets and [frozen] table, against the
# signed-off slice database, go here with the ECO's layout.
