# ============================================================================
# route.tcl
# Slice detailed route, antennas and fill
# ============================================================================

set_thread_count $::env(THREADS)
set build [file dirname $::env(STAGE_DIR)]
read_db $build/groute/tmu_slice.odb
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt \
  -output_maze $::env(STAGE_DIR)/maze.log \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The kit's LEF carries no antenna rules, so this finds nothing today. It
# stays so that a rule added to the LEF is caught here and not at sign-off.
check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

# Plain fillers only, since decap cells placed after routing can break
# spacing to the wires beside them.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

report_design_area
write_db $::env(STAGE_DIR)/tmu_slice.odb
write_def $::env(STAGE_DIR)/tmu_slice.def
