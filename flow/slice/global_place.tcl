# ============================================================================
# global_place.tcl
# Slice global placement ahead of scan stitching
# ============================================================================

set_thread_count $::env(THREADS)
set build [file dirname $::env(STAGE_DIR)]
read_db $build/pdn/tmu_slice.odb
source flow/common/libraries.tcl
read_sdc $::env(SDC_FUNC)

set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER)
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

global_connect
write_db $::env(STAGE_DIR)/global.odb
