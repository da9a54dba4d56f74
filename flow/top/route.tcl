# ============================================================================
# route.tcl
# Top detailed route, antennas and fill
# ============================================================================

set_thread_count $::env(THREADS)
read_db $::env(TOP_BUILD)/groute/tmu.odb
set overflow [string trim [read [open $::env(TOP_BUILD)/groute/overflow.txt]]]
if {$overflow > $::env(ROUTE_OVERFLOW_MAX)} {
  error "global route overflows by $overflow, over the limit of $::env(ROUTE_OVERFLOW_MAX)"
}
# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The global route's guard layer M8 is left out: detailed routing has M2 to
# M7 and sees all of M7's tracks over the slices.
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock M4-$::env(MAX_LAYER)
detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt \
  -output_maze $::env(STAGE_DIR)/maze.log \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

report_design_area
write_db $::env(STAGE_DIR)/tmu.odb
write_def $::env(STAGE_DIR)/tmu.def
