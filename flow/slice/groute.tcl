# ============================================================================
# groute.tcl
# Slice global route on M1 to M6, repair and congestion
# ============================================================================

set_thread_count $::env(THREADS)
set build [file dirname $::env(STAGE_DIR)]
read_db $build/cts/tmu_slice.odb
source flow/common/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_wire_rc -clock -layer $::env(CLOCK_RC_LAYER)

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# The supply pins and straps take M6, so nothing routes above it. M1 holds
# the cell pins and rails and carries no signal wire.
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)
set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) $::env(ROUTE_ADJUSTMENT)

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

pin_access
global_route -congestion_report_file $::env(STAGE_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Repair on routed parasitics
# ----------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 40

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion_repair.rpt
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
source flow/common/timing_reports.tcl
timing_reports $::env(STAGE_DIR)

write_guides $::env(STAGE_DIR)/route.guide
write_db $::env(STAGE_DIR)/tmu_slice.odb
