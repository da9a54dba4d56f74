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

# Clock leaf nets whose far sinks see too slow an edge
set slow_leaves {}
foreach inst [get_cells clkbuf_*] {
  set output [get_pins -of_objects $inst -filter "direction == output"]
  set loads {}
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    set slew [get_property $pin slew_max_rise]
    set worst [expr {max($worst, $slew)}]
    lappend loads $pin
  }
  if {$worst > $::env(CLOCK_SLEW_SS_PS) && [llength $loads] > 1} {
    lappend slow_leaves [list $inst $loads]
  }
}
puts "eco: [llength $slow_leaves] clock leaf nets over $::env(CLOCK_SLEW_SS_PS) ps at SS"

# Output ports driven straight from a flop or gate
set unbuffered 0
foreach term [$block getBTerms] {
  if {[$term getIoType] ne "OUTPUT"} {
    continue
  }
  foreach iterm [[$term getNet] getITerms] {
    if {[$iterm isOutputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      incr unbuffered
    }
  }
}
puts "eco: $unbuffered output ports without a buffer"

set needed [expr {$setup_slack < 0 || $hold_slack < 0 || [llength $named]
                  || [llength $slow_leaves] || $unbuffered || $::env(ECO_REPAIR_DESIGN)}]

if {$needed} {
  remove_fillers
  set existing [$block getInsts]
  global_route -start_incremental

  # The far half of each slow leaf, by distance from its driver, gets a
  # buffer of its own. Both halves stay on one level of the tree.
  set index 0
  foreach leaf $slow_leaves {
    lassign $leaf inst loads
    lassign [[sta::sta_to_db_inst $inst] getLocation] x0 y0
    set ranked {}
    foreach pin $loads {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      lappend ranked [list [expr {abs($x - $x0) + abs($y - $y0)}] $pin]
    }
    set ranked [lsort -real -index 0 $ranked]
    set far {}
    foreach entry [lrange $ranked [expr {[llength $ranked] / 2}] end] {
      lappend far [lindex $entry 1]
    }
    insert_buffer -buffer_cell $::env(ECO_CLOCK_BUFFER) -load_pins $far \
      -buffer_name eco_clock_buffer_$index -net_name eco_clock_net_$index
    incr index
  }

  if {$unbuffered} {
    buffer_ports -outputs -buffer_cell $::env(ECO_PORT_BUFFER)
  }

  repair_design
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
