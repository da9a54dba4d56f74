# ============================================================================
# mend.tcl
# Top: routing again the nets that the detailed route left in violation
# ============================================================================

set_thread_count $::env(THREADS)
read_db $::env(TOP_BUILD)/eco/tmu.odb
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock M4-$::env(MAX_LAYER)
source flow/common/route_mend.tcl

# The nets in violation lose their wires and are routed again on the guides
# that the database keeps; no cell changes, so no global route is needed.
file copy -force $::env(TOP_BUILD)/eco/route_drc.rpt $::env(STAGE_DIR)/route_drc.rpt
remove_fillers
route_mend $::env(STAGE_DIR)/route_drc.rpt $::env(ROUTE_MEND_ROUNDS) $::env(ROUTE_ITERATIONS)
check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

write_db $::env(STAGE_DIR)/tmu.odb
