# ============================================================================
# tmu.toml
# Sign-off configuration of the top level
# ============================================================================

include = "signoff/tmu.limits.toml"
design  = "design.json"

# The slice's views, from its own flow; -D slice_views=... points a run at
# another abstract of the slice
[vars]
slice_views = "build/slice/views"

[files]
synth = "build/top/synth/tmu.v"
odb   = "build/top/final.odb"
gds   = "build/top/final.gds"

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# The slice's own whole run, which judged the same GDS and RTL
[[macro]]
name   = "tmu_slice"
lef    = "$slice_views/tmu_slice.lef"
gds    = "build/slice/final.gds"
report = "build/slice/signoff/report.json"
lib    = { slow = "$slice_views/tmu_slice_ss.lib", typical = "$slice_views/tmu_slice_tt.lib", fast = "$slice_views/tmu_slice_ff.lib" }

[[mode]]
name = "func"
sdc  = ["constraints/tmu_func.sdc", "constraints/func_scan_off.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tmu_shift.sdc"]

# ----------------------------------------------------------------------------
# Scan insertion
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the top's plain flops and its 64 chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Unread inputs
# ----------------------------------------------------------------------------

# The widest register that the bus writes, a field descriptor, holds 17
# bits, and htrans[0] (sequential or not) changes no transfer.
[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "AHB-Lite write data above bit 16 and htrans[0], which no register takes"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# hresetn is released synchronously to hclk and timed like the bus.
[[timing.port]]
name     = "hresetn"
modes    = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name     = "scan_en"
modes    = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

# The slices' chain ends run straight to the scan ports in shift mode.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Functional ports keep at least the tightest functional budget in shift.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

# ----------------------------------------------------------------------------
# Crossings between clk and hclk
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n"]
reason = "core reset from the engine, asserted and released asynchronously, into tmu_reset_sync"

# The core reset status is the south strip's reset stage (south_rst_n,
# tmu_reset_distribution), which the bus slave synchronizes into hclk.
[[crossing]]
scheme = "synchroniser"
from   = ["commit_request", "snapshot_request", "commit_acknowledge",
          "snapshot_acknowledge", "reload_request", "u_reset.south_stage"]
reason = "commit and snapshot toggles, reload request and core reset status, each into a tmu_sync"

# hresetn is synchronous to hclk and resets the fabric's own flops directly.
# Only its copy for the core's snapshot clear crosses.
[[crossing]]
scheme = "synchroniser"
from   = ["hresetn"]
to     = ["u_counters.u_fabric_reset_sync.stage1"]
reason = "fabric reset into the core's tmu_sync, which lets a core reset clear the snapshot only while both domains are in reset"

[[crossing]]
scheme = "qualified"
from   = ["committed_engine", "committed_flush", "committed_desc"]
reason = "committed set, held by the commit handshake and loaded into the shadow registers by the clock gate that the synchronized request opens"

[[crossing]]
scheme = "qualified"
from   = ["snapshot"]
reason = "snapshot registers, held still by the snapshot handshake and read only once the synchronized acknowledge has closed it"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Each slice is taken at its own sign-off power, 37.7 mW with its eight
# SRAMs (runs 009 and 014). The feed points are written by flow/top/bumps.py
# (make top-bumps): three points on the M9 strap under each 16 um pad, on a
# 50 um pitch for each rail.
[power]
macro_mw.tmu_slice = 37.7
sources.VDD = [
  ["M9", 25.000, 25.000], ["M9", 25.000, 29.000],
  ["M9", 25.000, 71.000], ["M9", 25.000, 75.000], ["M9", 25.000, 79.000],
  ["M9", 25.000, 121.000], ["M9", 25.000, 125.000], ["M9", 25.000, 129.000],
  ["M9", 25.000, 171.000], ["M9", 25.000, 175.000], ["M9", 25.000, 179.000],
  ["M9", 25.000, 221.000], ["M9", 25.000, 225.000], ["M9", 25.000, 229.000],
  ["M9", 25.000, 271.000], ["M9", 25.000, 275.000], ["M9", 25.000, 279.000],
  ["M9", 25.000, 321.000], ["M9", 25.000, 325.000], ["M9", 25.000, 329.000],
  ["M9", 25.000, 371.000], ["M9", 25.000, 375.000], ["M9", 25.000, 379.000],
  ["M9", 25.000, 421.000], ["M9", 25.000, 425.000], ["M9", 25.000, 429.000],
  ["M9", 25.000, 471.000], ["M9", 25.000, 475.000], ["M9", 25.000, 479.000],
  ["M9", 25.000, 521.000], ["M9", 25.000, 525.000], ["M9", 25.000, 529.000],
  ["M9", 25.000, 571.000], ["M9", 25.000, 575.000], ["M9", 25.000, 579.000],
  ["M9", 25.000, 621.000], ["M9", 25.000, 625.000],
  ["M9", 75.000, 25.000], ["M9", 75.000, 29.000],
  ["M9", 75.000, 71.000], ["M9", 75.000, 75.000], ["M9", 75.000, 79.000],
  ["M9", 75.000, 121.000], ["M9", 75.000, 125.000], ["M9", 75.000, 129.000],
  ["M9", 75.000, 171.000], ["M9", 75.000, 175.000], ["M9", 75.000, 179.000],
  ["M9", 75.000, 221.000], ["M9", 75.000, 225.000], ["M9", 75.000, 229.000],
  ["M9", 75.000, 271.000], ["M9", 75.000, 275.000], ["M9", 75.000, 279.000],
  ["M9", 75.000, 321.000], ["M9", 75.000, 325.000], ["M9", 75.000, 329.000],
  ["M9", 75.000, 371.000], ["M9", 75.000, 375.000], ["M9", 75.000, 379.000],
  ["M9", 75.000, 421.000], ["M9", 75.000, 425.000], ["M9", 75.000, 429.000],
  ["M9", 75.000, 471.000], ["M9", 75.000, 475.000], ["M9", 75.000, 479.000],
  ["M9", 75.000, 521.000], ["M9", 75.000, 525.000], ["M9", 75.000, 529.000],
  ["M9", 75.000, 571.000], ["M9", 75.000, 575.000], ["M9", 75.000, 579.000],
  ["M9", 75.000, 621.000], ["M9", 75.000, 625.000],
  ["M9", 125.000, 25.000], ["M9", 125.000, 29.000],
  ["M9", 125.000, 71.000], ["M9", 125.000, 75.000], ["M9", 125.000, 79.000],
  ["M9", 125.000, 121.000], ["M9", 125.000, 125.000], ["M9", 125.000, 129.000],
  ["M9", 125.000, 171.000], ["M9", 125.000, 175.000], ["M9", 125.000, 179.000],
  ["M9", 125.000, 221.000], ["M9", 125.000, 225.000], ["M9", 125.000, 229.000],
  ["M9", 125.000, 271.000], ["M9", 125.000, 275.000], ["M9", 125.000, 279.000],
  ["M9", 125.000, 321.000], ["M9", 125.000, 325.000], ["M9", 125.000, 329.000],
  ["M9", 125.000, 371.000], ["M9", 125.000, 375.000], ["M9", 125.000, 379.000],
  ["M9", 125.000, 421.000], ["M9", 125.000, 425.000], ["M9", 125.000, 429.000],
  ["M9", 125.000, 471.000], ["M9", 125.000, 475.000], ["M9", 125.000, 479.000],
  ["M9", 125.000, 521.000], ["M9", 125.000, 525.000], ["M9", 125.000, 529.000],
  ["M9", 125.000, 571.000], ["M9", 125.000, 575.000], ["M9", 125.000, 579.000],
  ["M9", 125.000, 621.000], ["M9", 125.000, 625.000],
  ["M9", 175.000, 25.000], ["M9", 175.000, 29.000],
  ["M9", 175.000, 71.000], ["M9", 175.000, 75.000], ["M9", 175.000, 79.000],
  ["M9", 175.000, 121.000], ["M9", 175.000, 125.000], ["M9", 175.000, 129.000],
  ["M9", 175.000, 171.000], ["M9", 175.000, 175.000], ["M9", 175.000, 179.000],
  ["M9", 175.000, 221.000], ["M9", 175.000, 225.000], ["M9", 175.000, 229.000],
  ["M9", 175.000, 271.000], ["M9", 175.000, 275.000], ["M9", 175.000, 279.000],
  ["M9", 175.000, 321.000], ["M9", 175.000, 325.000], ["M9", 175.000, 329.000],
  ["M9", 175.000, 371.000], ["M9", 175.000, 375.000], ["M9", 175.000, 379.000],
  ["M9", 175.000, 421.000], ["M9", 175.000, 425.000], ["M9", 175.000, 429.000],
  ["M9", 175.000, 471.000], ["M9", 175.000, 475.000], ["M9", 175.000, 479.000],
  ["M9", 175.000, 521.000], ["M9", 175.000, 525.000], ["M9", 175.000, 529.000],
  ["M9", 175.000, 571.000], ["M9", 175.000, 575.000], ["M9", 175.000, 579.000],
  ["M9", 175.000, 621.000], ["M9", 175.000, 625.000],
  ["M9", 225.000, 25.000], ["M9", 225.000, 29.000],
  ["M9", 225.000, 71.000], ["M9", 225.000, 75.000], ["M9", 225.000, 79.000],
  ["M9", 225.000, 121.000], ["M9", 225.000, 125.000], ["M9", 225.000, 129.000],
  ["M9", 225.000, 171.000], ["M9", 225.000, 175.000], ["M9", 225.000, 179.000],
  ["M9", 225.000, 221.000], ["M9", 225.000, 225.000], ["M9", 225.000, 229.000],
  ["M9", 225.000, 271.000], ["M9", 225.000, 275.000], ["M9", 225.000, 279.000],
  ["M9", 225.000, 321.000], ["M9", 225.000, 325.000], ["M9", 225.000, 329.000],
  ["M9", 225.000, 371.000], ["M9", 225.000, 375.000], ["M9", 225.000, 379.000],
  ["M9", 225.000, 421.000], ["M9", 225.000, 425.000], ["M9", 225.000, 429.000],
  ["M9", 225.000, 471.000], ["M9", 225.000, 475.000], ["M9", 225.000, 479.000],
  ["M9", 225.000, 521.000], ["M9", 225.000, 525.000], ["M9", 225.000, 529.000],
  ["M9", 225.000, 571.000], ["M9", 225.000, 575.000], ["M9", 225.000, 579.000],
  ["M9", 225.000, 621.000], ["M9", 225.000, 625.000],
  ["M9", 275.000, 25.000], ["M9", 275.000, 29.000],
  ["M9", 275.000, 71.000], ["M9", 275.000, 75.000], ["M9", 275.000, 79.000],
  ["M9", 275.000, 121.000], ["M9", 275.000, 125.000], ["M9", 275.000, 129.000],
  ["M9", 275.000, 171.000], ["M9", 275.000, 175.000], ["M9", 275.000, 179.000],
  ["M9", 275.000, 221.000], ["M9", 275.000, 225.000], ["M9", 275.000, 229.000],
  ["M9", 275.000, 271.000], ["M9", 275.000, 275.000], ["M9", 275.000, 279.000],
  ["M9", 275.000, 321.000], ["M9", 275.000, 325.000], ["M9", 275.000, 329.000],
  ["M9", 275.000, 371.000], ["M9", 275.000, 375.000], ["M9", 275.000, 379.000],
  ["M9", 275.000, 421.000], ["M9", 275.000, 425.000], ["M9", 275.000, 429.000],
  ["M9", 275.000, 471.000], ["M9", 275.000, 475.000], ["M9", 275.000, 479.000],
  ["M9", 275.000, 521.000], ["M9", 275.000, 525.000], ["M9", 275.000, 529.000],
  ["M9", 275.000, 571.000], ["M9", 275.000, 575.000], ["M9", 275.000, 579.000],
  ["M9", 275.000, 621.000], ["M9", 275.000, 625.000],
  ["M9", 325.000, 25.000], ["M9", 325.000, 29.000],
  ["M9", 325.000, 71.000], ["M9", 325.000, 75.000], ["M9", 325.000, 79.000],
  ["M9", 325.000, 121.000], ["M9", 325.000, 125.000], ["M9", 325.000, 129.000],
  ["M9", 325.000, 171.000], ["M9", 325.000, 175.000], ["M9", 325.000, 179.000],
  ["M9", 325.000, 221.000], ["M9", 325.000, 225.000], ["M9", 325.000, 229.000],
  ["M9", 325.000, 271.000], ["M9", 325.000, 275.000], ["M9", 325.000, 279.000],
  ["M9", 325.000, 321.000], ["M9", 325.000, 325.000],
  ["M9", 375.000, 25.000], ["M9", 375.000, 29.000],
  ["M9", 375.000, 71.000], ["M9", 375.000, 75.000], ["M9", 375.000, 79.000],
  ["M9", 375.000, 121.000], ["M9", 375.000, 125.000], ["M9", 375.000, 129.000],
  ["M9", 375.000, 171.000], ["M9", 375.000, 175.000], ["M9", 375.000, 179.000],
  ["M9", 375.000, 221.000], ["M9", 375.000, 225.000], ["M9", 375.000, 229.000],
  ["M9", 375.000, 271.000], ["M9", 375.000, 275.000], ["M9", 375.000, 279.000],
  ["M9", 375.000, 321.000], ["M9", 375.000, 325.000],
  ["M9", 425.000, 25.000], ["M9", 425.000, 29.000],
  ["M9", 425.000, 71.000], ["M9", 425.000, 75.000], ["M9", 425.000, 79.000],
  ["M9", 425.000, 121.000], ["M9", 425.000, 125.000], ["M9", 425.000, 129.000],
  ["M9", 425.000, 171.000], ["M9", 425.000, 175.000], ["M9", 425.000, 179.000],
  ["M9", 425.000, 221.000], ["M9", 425.000, 225.000], ["M9", 425.000, 229.000],
  ["M9", 425.000, 271.000], ["M9", 425.000, 275.000], ["M9", 425.000, 279.000],
  ["M9", 425.000, 321.000], ["M9", 425.000, 325.000],
  ["M9", 475.000, 25.000], ["M9", 475.000, 29.000],
  ["M9", 475.000, 71.000], ["M9", 475.000, 75.000], ["M9", 475.000, 79.000],
  ["M9", 475.000, 121.000], ["M9", 475.000, 125.000], ["M9", 475.000, 129.000],
  ["M9", 475.000, 171.000], ["M9", 475.000, 175.000], ["M9", 475.000, 179.000],
  ["M9", 475.000, 221.000], ["M9", 475.000, 225.000], ["M9", 475.000, 229.000],
  ["M9", 475.000, 271.000], ["M9", 475.000, 275.000], ["M9", 475.000, 279.000],
  ["M9", 475.000, 321.000], ["M9", 475.000, 325.000],
]
sources.VSS = [
  ["M9", 50.000, 50.000], ["M9", 50.000, 54.000],
  ["M9", 50.000, 96.000], ["M9", 50.000, 100.000], ["M9", 50.000, 104.000],
  ["M9", 50.000, 146.000], ["M9", 50.000, 150.000], ["M9", 50.000, 154.000],
  ["M9", 50.000, 196.000], ["M9", 50.000, 200.000], ["M9", 50.000, 204.000],
  ["M9", 50.000, 246.000], ["M9", 50.000, 250.000], ["M9", 50.000, 254.000],
  ["M9", 50.000, 296.000], ["M9", 50.000, 300.000], ["M9", 50.000, 304.000],
  ["M9", 50.000, 346.000], ["M9", 50.000, 350.000], ["M9", 50.000, 354.000],
  ["M9", 50.000, 396.000], ["M9", 50.000, 400.000], ["M9", 50.000, 404.000],
  ["M9", 50.000, 446.000], ["M9", 50.000, 450.000], ["M9", 50.000, 454.000],
  ["M9", 50.000, 496.000], ["M9", 50.000, 500.000], ["M9", 50.000, 504.000],
  ["M9", 50.000, 546.000], ["M9", 50.000, 550.000], ["M9", 50.000, 554.000],
  ["M9", 50.000, 596.000], ["M9", 50.000, 600.000],
  ["M9", 100.000, 50.000], ["M9", 100.000, 54.000],
  ["M9", 100.000, 96.000], ["M9", 100.000, 100.000], ["M9", 100.000, 104.000],
  ["M9", 100.000, 146.000], ["M9", 100.000, 150.000], ["M9", 100.000, 154.000],
  ["M9", 100.000, 196.000], ["M9", 100.000, 200.000], ["M9", 100.000, 204.000],
  ["M9", 100.000, 246.000], ["M9", 100.000, 250.000], ["M9", 100.000, 254.000],
  ["M9", 100.000, 296.000], ["M9", 100.000, 300.000], ["M9", 100.000, 304.000],
  ["M9", 100.000, 346.000], ["M9", 100.000, 350.000], ["M9", 100.000, 354.000],
  ["M9", 100.000, 396.000], ["M9", 100.000, 400.000], ["M9", 100.000, 404.000],
  ["M9", 100.000, 446.000], ["M9", 100.000, 450.000], ["M9", 100.000, 454.000],
  ["M9", 100.000, 496.000], ["M9", 100.000, 500.000], ["M9", 100.000, 504.000],
  ["M9", 100.000, 546.000], ["M9", 100.000, 550.000], ["M9", 100.000, 554.000],
  ["M9", 100.000, 596.000], ["M9", 100.000, 600.000],
  ["M9", 150.000, 50.000], ["M9", 150.000, 54.000],
  ["M9", 150.000, 96.000], ["M9", 150.000, 100.000], ["M9", 150.000, 104.000],
  ["M9", 150.000, 146.000], ["M9", 150.000, 150.000], ["M9", 150.000, 154.000],
  ["M9", 150.000, 196.000], ["M9", 150.000, 200.000], ["M9", 150.000, 204.000],
  ["M9", 150.000, 246.000], ["M9", 150.000, 250.000], ["M9", 150.000, 254.000],
  ["M9", 150.000, 296.000], ["M9", 150.000, 300.000], ["M9", 150.000, 304.000],
  ["M9", 150.000, 346.000], ["M9", 150.000, 350.000], ["M9", 150.000, 354.000],
  ["M9", 150.000, 396.000], ["M9", 150.000, 400.000], ["M9", 150.000, 404.000],
  ["M9", 150.000, 446.000], ["M9", 150.000, 450.000], ["M9", 150.000, 454.000],
  ["M9", 150.000, 496.000], ["M9", 150.000, 500.000], ["M9", 150.000, 504.000],
  ["M9", 150.000, 546.000], ["M9", 150.000, 550.000], ["M9", 150.000, 554.000],
  ["M9", 150.000, 596.000], ["M9", 150.000, 600.000],
  ["M9", 200.000, 50.000], ["M9", 200.000, 54.000],
  ["M9", 200.000, 96.000], ["M9", 200.000, 100.000], ["M9", 200.000, 104.000],
  ["M9", 200.000, 146.000], ["M9", 200.000, 150.000], ["M9", 200.000, 154.000],
  ["M9", 200.000, 196.000], ["M9", 200.000, 200.000], ["M9", 200.000, 204.000],
  ["M9", 200.000, 246.000], ["M9", 200.000, 250.000], ["M9", 200.000, 254.000],
  ["M9", 200.000, 296.000], ["M9", 200.000, 300.000], ["M9", 200.000, 304.000],
  ["M9", 200.000, 346.000], ["M9", 200.000, 350.000], ["M9", 200.000, 354.000],
  ["M9", 200.000, 396.000], ["M9", 200.000, 400.000], ["M9", 200.000, 404.000],
  ["M9", 200.000, 446.000], ["M9", 200.000, 450.000], ["M9", 200.000, 454.000],
  ["M9", 200.000, 496.000], ["M9", 200.000, 500.000], ["M9", 200.000, 504.000],
  ["M9", 200.000, 546.000], ["M9", 200.000, 550.000], ["M9", 200.000, 554.000],
  ["M9", 200.000, 596.000], ["M9", 200.000, 600.000],
  ["M9", 250.000, 50.000], ["M9", 250.000, 54.000],
  ["M9", 250.000, 96.000], ["M9", 250.000, 100.000], ["M9", 250.000, 104.000],
  ["M9", 250.000, 146.000], ["M9", 250.000, 150.000], ["M9", 250.000, 154.000],
  ["M9", 250.000, 196.000], ["M9", 250.000, 200.000], ["M9", 250.000, 204.000],
  ["M9", 250.000, 246.000], ["M9", 250.000, 250.000], ["M9", 250.000, 254.000],
  ["M9", 250.000, 296.000], ["M9", 250.000, 300.000], ["M9", 250.000, 304.000],
  ["M9", 250.000, 346.000], ["M9", 250.000, 350.000], ["M9", 250.000, 354.000],
  ["M9", 250.000, 396.000], ["M9", 250.000, 400.000], ["M9", 250.000, 404.000],
  ["M9", 250.000, 446.000], ["M9", 250.000, 450.000], ["M9", 250.000, 454.000],
  ["M9", 250.000, 496.000], ["M9", 250.000, 500.000], ["M9", 250.000, 504.000],
  ["M9", 250.000, 546.000], ["M9", 250.000, 550.000], ["M9", 250.000, 554.000],
  ["M9", 250.000, 596.000], ["M9", 250.000, 600.000],
  ["M9", 300.000, 50.000], ["M9", 300.000, 54.000],
  ["M9", 300.000, 96.000], ["M9", 300.000, 100.000], ["M9", 300.000, 104.000],
  ["M9", 300.000, 146.000], ["M9", 300.000, 150.000], ["M9", 300.000, 154.000],
  ["M9", 300.000, 196.000], ["M9", 300.000, 200.000], ["M9", 300.000, 204.000],
  ["M9", 300.000, 246.000], ["M9", 300.000, 250.000], ["M9", 300.000, 254.000],
  ["M9", 300.000, 296.000], ["M9", 300.000, 300.000], ["M9", 300.000, 304.000],
  ["M9", 300.000, 346.000], ["M9", 300.000, 350.000], ["M9", 300.000, 354.000],
  ["M9", 300.000, 396.000], ["M9", 300.000, 400.000], ["M9", 300.000, 404.000],
  ["M9", 300.000, 446.000], ["M9", 300.000, 450.000], ["M9", 300.000, 454.000],
  ["M9", 300.000, 496.000], ["M9", 300.000, 500.000], ["M9", 300.000, 504.000],
  ["M9", 300.000, 546.000], ["M9", 300.000, 550.000], ["M9", 300.000, 554.000],
  ["M9", 300.000, 596.000], ["M9", 300.000, 600.000],
  ["M9", 350.000, 50.000], ["M9", 350.000, 54.000],
  ["M9", 350.000, 96.000], ["M9", 350.000, 100.000], ["M9", 350.000, 104.000],
  ["M9", 350.000, 146.000], ["M9", 350.000, 150.000], ["M9", 350.000, 154.000],
  ["M9", 350.000, 196.000], ["M9", 350.000, 200.000], ["M9", 350.000, 204.000],
  ["M9", 350.000, 246.000], ["M9", 350.000, 250.000], ["M9", 350.000, 254.000],
  ["M9", 350.000, 296.000], ["M9", 350.000, 300.000], ["M9", 350.000, 304.000],
  ["M9", 400.000, 50.000], ["M9", 400.000, 54.000],
  ["M9", 400.000, 96.000], ["M9", 400.000, 100.000], ["M9", 400.000, 104.000],
  ["M9", 400.000, 146.000], ["M9", 400.000, 150.000], ["M9", 400.000, 154.000],
  ["M9", 400.000, 196.000], ["M9", 400.000, 200.000], ["M9", 400.000, 204.000],
  ["M9", 400.000, 246.000], ["M9", 400.000, 250.000], ["M9", 400.000, 254.000],
  ["M9", 400.000, 296.000], ["M9", 400.000, 300.000], ["M9", 400.000, 304.000],
  ["M9", 450.000, 50.000], ["M9", 450.000, 54.000],
  ["M9", 450.000, 96.000], ["M9", 450.000, 100.000], ["M9", 450.000, 104.000],
  ["M9", 450.000, 146.000], ["M9", 450.000, 150.000], ["M9", 450.000, 154.000],
  ["M9", 450.000, 196.000], ["M9", 450.000, 200.000], ["M9", 450.000, 204.000],
  ["M9", 450.000, 246.000], ["M9", 450.000, 250.000], ["M9", 450.000, 254.000],
  ["M9", 450.000, 296.000], ["M9", 450.000, 300.000], ["M9", 450.000, 304.000],
  ["M9", 500.000, 50.000], ["M9", 500.000, 54.000],
  ["M9", 500.000, 96.000], ["M9", 500.000, 100.000], ["M9", 500.000, 104.000],
  ["M9", 500.000, 146.000], ["M9", 500.000, 150.000], ["M9", 500.000, 154.000],
  ["M9", 500.000, 196.000], ["M9", 500.000, 200.000], ["M9", 500.000, 204.000],
  ["M9", 500.000, 246.000], ["M9", 500.000, 250.000], ["M9", 500.000, 254.000],
  ["M9", 500.000, 296.000], ["M9", 500.000, 300.000], ["M9", 500.000, 304.000],
]

