# ============================================================================
# groute_floorplan.tcl
# Channel demand of the floorplan by global route
# ============================================================================

set_thread_count $::env(THREADS)
read_db $::env(TOP_BUILD)/place/tmu.odb

source flow/common/libraries.tcl
read_liberty $::env(SLICE_LIB)
read_sdc $::env(SDC_FUNC)

# The guard layer keeps M7 open over the slices, as in the flow's global
# route.
set_routing_layers -signal $::env(MIN_LAYER)-$::env(GUARD_LAYER) -clock M4-$::env(MAX_LAYER)
set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) $::env(ROUTE_ADJUSTMENT)
set_global_routing_layer_adjustment $::env(MAX_LAYER) $::env(ROUTE_ADJUSTMENT_TOP)
set_global_routing_layer_adjustment $::env(GUARD_LAYER) 1.0

set markers $::env(STAGE_DIR)/congestion_markers.rpt
tee -file $::env(STAGE_DIR)/congestion.rpt -variable log \
  "global_route -allow_congestion -verbose -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) -congestion_report_file $markers"

# A floorplan whose channels overflow is not handed on.
if {![regexp {Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $log -> worst_horizontal worst_vertical total]} {
  error "no congestion table in the global route report"
}
puts "global route overflow: $total (worst edge $worst_horizontal horizontal, $worst_vertical vertical)"
if {$total > 0} {
  error "global route of the floorplan overflows by $total"
}
write_db $::env(STAGE_DIR)/tmu.odb
