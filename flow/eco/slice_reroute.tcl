# ============================================================================
# slice_reroute.tcl
# ECO slice: every signal net routed again, on the repaired placement
# ============================================================================

# The windows route the touched nets beside held wiring that they take as
# obstructions, and the router judges end-of-line and corner spacing
# against a net but not against an obstruction: run 050's sign-off found 24
# such lines between window-routed and held wires, and releasing the held
# side in more windows gave shorts with other held wires instead (runs 050c
# and 051a). The rounds' repaired placement is therefore routed again
# whole, as the frozen slice's route stage routes it, so that every wire is
# judged against every other. Cells, pins, supplies and clock rules stay.

set_thread_count $::env(THREADS)
read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# The clock nets keep their wires. Routed again with the rest in run 051,
# the tree's new wiring left 50 ps of skew on a scan path, and hold at FF
# went from +0.7 to -16.2 ps.
remove_fillers
set removed 0
set kept 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    incr kept
  } elseif {![$net isSpecial]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
    $net clearGuides
  }
}
puts "slice_reroute: wires taken off $removed nets, $kept clock nets keep theirs"

# Named hold pins
# A scan link that the whole route shortens can miss hold by a fraction of
# a picosecond, since no hold repair runs after the route (run 051d: -0.9 ps
# at FF at g_extractor[1].u_extractor.window[56]/SI). Each pin named in
# HOLD_PINS gets a delay buffer here, and only that buffer moves.
source flow/common/corners.tcl
set index 0
foreach pin $::env(HOLD_PINS) {
  set load [get_pins -quiet $pin]
  if {[llength $load] != 1} {
    error "slice_reroute: hold pin $pin not found"
  }
  insert_buffer -buffer_cell $::env(HOLD_BUFFER) -load_pins $load \
    -buffer_name eco_reroute_hold_buffer_$index -net_name eco_reroute_hold_net_$index
  incr index
}
if {$index > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_reroute_hold_buffer_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
}
puts "slice_reroute: $index named hold pins buffered"

set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)
set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) $::env(ROUTE_ADJUSTMENT)
pin_access
tee -file $::env(STAGE_DIR)/global_route.rpt -variable log \
  "global_route -congestion_report_file $::env(STAGE_DIR)/congestion.rpt -verbose"
if {![regexp {Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> overflow]} {
  error "slice_reroute: no congestion table in the global route report"
}
puts "slice_reroute: overflow $overflow"
if {$overflow > 0} {
  error "slice_reroute: global route overflows by $overflow"
}

# Each pass writes its own report (route_drc.rpt-<pass>), so that a run
# stopped part way still shows which nets its last violations were on.
detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt \
  -drc_report_iter_step 1 -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

write_db $::env(STAGE_DIR)/tmu_slice.odb
