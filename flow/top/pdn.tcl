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

# M8 and M9 carry only the supplies. Each has a VDD and a VSS strap of
# 1.4 um every 5 um, VDD centred on multiples of 5 um from the die origin
# and VSS between them, so every 16 um bump pad (VDD at 25 um and VSS at
# 50 um from the origin, each rail every 50 um) sits over straps of its own
# rail. With one strap a rail every 50 um, M8 and M7 carried each bump's
# current 25 um sideways at 0.4 ohm a square, and the drop reached 5.99%
# (run 045). The width stays under the layers' 2 um limit, and the gap of
# 1.1 um meets the wide-metal spacing. pdngen counts the offset from the
# core, which starts one margin in.
set strap_pitch $::env(STRAP_PITCH_HIGH)
set strap_width $::env(STRAP_WIDTH_HIGH)
set strap_offset [expr {$strap_pitch - $::env(CORE_MARGIN)}]
foreach layer {M8 M9} {
  add_pdn_stripe -grid top -layer $layer -width $strap_width -pitch $strap_pitch \
    -spacing [expr {$strap_pitch / 2.0 - $strap_width}] -offset $strap_offset -starts_with POWER
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen's default via arrays above M6 break the cut spacing rules, so each
# connection there gets an explicit cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
# The dense straps cross often, so each crossing above M7 takes a small
# array, which keeps the cut count near that of the sparse grid.
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078 -max_rows 4 -max_columns 4
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114 -max_rows 3 -max_columns 3

# ----------------------------------------------------------------------------
# Slice supply pins
# ----------------------------------------------------------------------------

# The grid keeps 1 um from a slice. With 2 um, the VSS rails of the first
# rows above u_slice_1 and u_slice_3 stood inside the halo and lost every
# via to M5 (PDN-0195), and their cells dropped 42 mV (run 045).
define_pdn_grid -macro -cells tmu_slice -name slice -voltage_domains CORE \
  -halo {1 1 1 1} -grid_over_boundary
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
