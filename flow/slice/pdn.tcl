# ============================================================================
# pdn.tcl
# Slice power grid with supply pins on M6
# ============================================================================

set_thread_count $::env(THREADS)
set build [file dirname $::env(STAGE_DIR)]
read_db $build/floorplan/tmu_slice.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net $::env(POWER_NET) -pin_pattern {^VDD$} -power
add_global_connection -net $::env(GROUND_NET) -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power $::env(POWER_NET) -ground $::env(GROUND_NET)

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------

# The M5 straps stand at half the pitch of the M6 straps. At equal pitches,
# the rails between two M5 straps carried the current of the clock buffers
# beside the SRAMs over 5 um, and the drop reached 0.674% (run 032e).
set pitch $::env(STRAP_PITCH)
set m5_pitch $::env(M5_STRAP_PITCH)
define_pdn_grid -name core -pins $::env(SUPPLY_LAYER)
add_pdn_stripe -grid core -layer M1 -width $::env(RAIL_WIDTH) -pitch $::env(RAIL_PITCH) -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $::env(RAIL_WIDTH) -pitch $::env(RAIL_PITCH) -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAM supply pins are M4 rails across the macro. M5 straps at half the
# core pitch land on every rail pair and carry them up to the M6 straps.
# The grid's halo is one rail pitch narrower than the placement halo, so
# the core straps reach the first row beside each SRAM. With equal halos,
# the straps began one row further out, and that row's rails ran 27 um
# between via stacks over the SRAM's width (run 032e, 0.674% at
# delaybuf_14_clk above u_store.u_odd_1).
set grid_halo $::env(GRID_HALO)
define_pdn_grid -name sram -macro -cells $::env(SRAM_MASTER) \
  -halo "$grid_halo $grid_halo $grid_halo $grid_halo"
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {$pitch / 2}] -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_power_grid -net $::env(POWER_NET)
check_power_grid -net $::env(GROUND_NET)

write_db $::env(STAGE_DIR)/tmu_slice.odb
