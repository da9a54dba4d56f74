# ============================================================================
# pdn.tcl
# Taps, supply connections and the power grid up to M9
# ============================================================================

set_thread_count $::env(THREADS)
read_db $::env(TOP_BUILD)/floorplan/tmu.odb

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell \
  -distance       $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master  $::env(TAP_CELL) \
  -halo_width_x   2 \
  -halo_width_y   2

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------------

define_pdn_grid -name top -voltage_domains CORE

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 1.50
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504

# M7 is also the top's signal layer over the slices, so its straps take
# under a tenth of its tracks.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 5.856 -pitch 12.8 -offset 3.2

# A VDD and a VSS strap of M8 and of M9 run under every bump row and column,
# so each 16 um pad sits over a cross of its own rail (VDD at 25 um and VSS
# at 50 um from the die origin, every 50 um). pdngen counts the offset from
# the core, which starts one margin in.
set bump_pitch $::env(BUMP_PITCH)
set bump_strap 1.6
set half_pitch [expr {$bump_pitch / 2.0}]
set bump_offset [expr {$half_pitch - $::env(CORE_MARGIN)}]
foreach layer {M8 M9} {
  add_pdn_stripe -grid top -layer $layer -width $bump_strap -pitch $bump_pitch \
    -spacing [expr {$half_pitch - $bump_strap}] -offset $bump_offset -starts_with POWER
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen's default via arrays above M6 break the cut spacing rules, so each
# connection there gets an explicit cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Slice supply pins
# ----------------------------------------------------------------------------

define_pdn_grid -macro -cells tmu_slice -name slice -voltage_domains CORE \
  -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078

pdngen

# Every supply pin on its net
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "$unconnected supply pins are not connected"
}

write_db $::env(STAGE_DIR)/tmu.odb
