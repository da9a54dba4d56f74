# ============================================================================
# slice_repair.tcl
# Local timing repair of the routed ECO slice at SS and FF
# ============================================================================

set_thread_count $::env(THREADS)
read_db $::env(ROUTED_DB)
source flow/common/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)
set block [ord::get_db_block]

# The kit has one set of extraction rules, so both corners read one SPEF.
define_process_corner -ext_model_index 0 $::env(RCX_RULES)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_DIR)/extracted.spef
foreach corner {ss ff} {
  read_spef -corner $corner $::env(STAGE_DIR)/extracted.spef
}

proc electrical_violators {} {
  set count 0
  foreach check {max_slew max_capacitance max_fanout} {
    incr count [sta::${check}_violation_count]
  }
  return $count
}

proc repair_report {label} {
  puts [format "slice_repair: %s setup %.1f ps, hold %.1f ps, %d electrical violators" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [electrical_violators]]
}
repair_report "routed"

set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set electrical [electrical_violators]
if {$setup_slack >= 0 && $hold_slack >= 0 && $electrical == 0} {
  puts "slice_repair: no violation on the routed ECO slice, database unchanged"
  write_db $::env(STAGE_DIR)/tmu_slice.odb
  return
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Margins stay at zero, so the repair reaches only the endpoints that miss,
# and the frozen slice's passing paths keep their cells.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

if {$electrical} {
  repair_design
}
if {$setup_slack < 0} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
}
if {$hold_slack < 0} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 10
}
repair_report "repaired"

# Only new and resized cells may move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion.rpt

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "slice_repair: [dict size $touched] touched nets routed again"

# Fewer threads for the router, as in slice_eco.tcl
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
source flow/common/route_mend.tcl
route_mend $::env(STAGE_DIR)/route_drc.rpt $::env(ROUTE_MEND_ROUNDS) $::env(ROUTE_ITERATIONS)
check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

write_db $::env(STAGE_DIR)/tmu_slice.odb
