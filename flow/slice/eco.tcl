# ============================================================================
# eco.tcl
# Timing fixes on the routed slice
# ============================================================================

set_thread_count $::env(THREADS)
set build [file dirname $::env(STAGE_DIR)]
read_db $build/route/tmu_slice.odb
source flow/common/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so both corners read one SPEF.
define_process_corner -ext_model_index 0 $::env(RCX_RULES)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_DIR)/extracted.spef
foreach corner {ss ff} {
  read_spef -corner $corner $::env(STAGE_DIR)/extracted.spef
}

set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
puts [format "eco: routed setup %.1f ps, hold %.1f ps" [sta::time_sta_ui $setup_slack] \
  [sta::time_sta_ui $hold_slack]]

# ----------------------------------------------------------------------------
# Fixes
# ----------------------------------------------------------------------------

# Hold pins named in ECO_HOLD_PINS get a delay buffer each, for endpoints
# that repair_timing leaves behind (RSZ-0064).
set named [expr {[info exists ::env(ECO_HOLD_PINS)] ? $::env(ECO_HOLD_PINS) : ""}]
set needed [expr {$setup_slack < 0 || $hold_slack < 0 || [llength $named]}]

if {$needed} {
  remove_fillers
  set existing [$block getInsts]
  global_route -start_incremental

  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 40
  set index 0
  foreach pin $named {
    insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins [get_pins $pin] \
      -buffer_name eco_hold_buffer_$index -net_name eco_hold_net_$index
    incr index
  }
  # Only new cells may move. A full legalization moved about 3,000 nets'
  # cells, and the incremental global route then stalled in congestion.
  set locked {}
  foreach inst $existing {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # The incremental global route gives new guides to more nets than the
  # changed ones, and the detailed router then left pins of untouched nets
  # unvisited. So every signal wire is removed and the whole block is
  # routed again on the kept guides.
  global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion.rpt
  set rerouted 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  puts "eco: $rerouted nets rerouted"

  detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
  check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect
} else {
  puts "eco: no violation on the routed slice, database unchanged"
}

write_db $::env(STAGE_DIR)/tmu_slice.odb
