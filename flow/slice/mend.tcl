# ============================================================================
# mend.tcl
# Slice: routing again the nets that the last round left in violation
# ============================================================================

set_thread_count $::env(THREADS)
set build [file dirname $::env(STAGE_DIR)]
read_db $build/eco_final/tmu_slice.odb
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)
source flow/common/route_mend.tcl

# The last round's route left one M2 spacing violation at an SRAM read pin
# after 64 passes (run 039b). Its nets lose their wires and are routed again
# on the guides that the database keeps, with the fill taken out meanwhile.
file copy -force $build/eco_final/route_drc.rpt $::env(STAGE_DIR)/route_drc.rpt
remove_fillers
route_mend $::env(STAGE_DIR)/route_drc.rpt $::env(ROUTE_MEND_ROUNDS) $::env(ROUTE_ITERATIONS)
check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

write_db $::env(STAGE_DIR)/tmu_slice.odb
