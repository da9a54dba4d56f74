# ============================================================================
# eco_route.tcl
# Routed top ECO: global and detailed route again whole
# ============================================================================

set_thread_count $::env(THREADS)
read_db $::env(TOP_BUILD)/eco/patched.odb
set block [ord::get_db_block]

# In the south strip the windowed route of the ECO's nets met 21,491
# violations in one window's first pass, against kept wiring that it could
# not move (run 049). Every signal wire is therefore taken off, and the
# top is routed again from a new global route with the route stages'
# settings.
set removed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
puts "eco_route: wires taken off $removed nets"

set_routing_layers -signal $::env(MIN_LAYER)-$::env(GUARD_LAYER) -clock M4-$::env(MAX_LAYER)
set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) $::env(ROUTE_ADJUSTMENT)
set_global_routing_layer_adjustment $::env(MAX_LAYER) $::env(ROUTE_ADJUSTMENT_TOP)
set_global_routing_layer_adjustment $::env(GUARD_LAYER) 1.0
tee -file $::env(STAGE_DIR)/global_route.rpt -variable log \
  "global_route -allow_congestion -congestion_report_file $::env(STAGE_DIR)/congestion.rpt -verbose \
    -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS)"
if {![regexp {Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> overflow]} {
  error "no congestion table in the global route report"
}
puts "eco_route: overflow $overflow"
if {$overflow > $::env(ROUTE_OVERFLOW_MAX)} {
  error "global route overflows by $overflow, over the limit of $::env(ROUTE_OVERFLOW_MAX)"
}

# Slew on the new global route. The ECO stage's repair on extracted
# parasitics left 25 pins over the limit (up to 49 ps, at repeaters on long
# wires from the column merge registers), since the resizer has no wire
# model for the nets that it splits there. With every net routed again,
# the global route's parasitics cover each net, and the repair's buffers
# get guides before the detailed route.
source flow/common/corners.tcl
read_liberty -corner ss $::env(SLICE_LIB)
read_liberty -corner ff $::env(SLICE_LIB_FF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
read_sdc $::env(SDC_FUNC_SCAN)
set_wire_rc -clock -layer $::env(CLOCK_RC_LAYER)
estimate_parasitics -global_routing

proc electrical_violators {file} {
  report_check_types -max_slew -max_capacitance -violators > $file
  set channel [open $file]
  set count [regexp -all -line {VIOLATED} [read $channel]]
  close $channel
  return $count
}
set before [electrical_violators $::env(STAGE_DIR)/electrical_groute.rpt]
puts "eco_route: $before electrical violators on the global route ([clock format [clock seconds] -format %T])"
if {$before > 0} {
  global_route -start_incremental
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
  detailed_placement -max_displacement {40 40}
  global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion_repair.rpt
  estimate_parasitics -global_routing
  set after [electrical_violators $::env(STAGE_DIR)/electrical_repaired.rpt]
  puts "eco_route: $after electrical violators after repair ([clock format [clock seconds] -format %T])"
}
check_placement -verbose

set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock M4-$::env(MAX_LAYER)
detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

write_db $::env(STAGE_DIR)/tmu.odb
