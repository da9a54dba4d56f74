# ============================================================================
# eco.tcl
# Routed ECO of the top: slew, setup and hold
# ============================================================================

set_thread_count $::env(THREADS)
read_db $::env(TOP_BUILD)/route/tmu.odb
source flow/common/corners.tcl
read_liberty -corner ss $::env(SLICE_LIB)
read_liberty -corner ff $::env(SLICE_LIB_FF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_routing_layers -signal $::env(MIN_LAYER)-$::env(GUARD_LAYER) -clock M4-$::env(MAX_LAYER)
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 $::env(RCX_RULES)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_DIR)/extracted.spef
foreach corner {ss ff} {
  read_spef -corner $corner $::env(STAGE_DIR)/extracted.spef
}
read_sdc $::env(SDC_FUNC)

# Setup is reported with scan_en free and held low, as the functional mode
# times it.
proc eco_report {label} {
  set free [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set_case_analysis 0 [get_ports scan_en]
  set functional [sta::time_sta_ui [sta::worst_slack_cmd max]]
  unset_case_analysis [get_ports scan_en]
  puts [format "eco: %s setup %.1f ps (scan_en low %.1f ps), hold %.1f ps (%s)" $label \
    $free $functional [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [clock format [clock seconds] -format %T]]
}
eco_report "routed"

# ----------------------------------------------------------------------------
# Snapshot
# ----------------------------------------------------------------------------

remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
# The incremental route starts from a full global route. With the global
# route stage's layers, adjustments and passes it gives the kept wires the
# guides that they were routed on.
set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) $::env(ROUTE_ADJUSTMENT)
set_global_routing_layer_adjustment $::env(MAX_LAYER) $::env(ROUTE_ADJUSTMENT_TOP)
set_global_routing_layer_adjustment $::env(GUARD_LAYER) 1.0
global_route -start_incremental -allow_congestion \
  -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS)

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Setup with scan_en held low, as in the global route stage
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
eco_report "slew repaired"
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -verbose
unset_case_analysis [get_ports scan_en]
# Hold buffers from the kit's HB cells, as in the tree stage
unset_dont_use [get_lib_cells */HB*xp67*]
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10} message]} {
  puts "eco: hold repair stopped: $message"
}
set_dont_use [get_lib_cells */HB*xp67*]
eco_report "repaired"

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
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion.rpt

# ----------------------------------------------------------------------------
# Routing again
# ----------------------------------------------------------------------------

# Only the nets whose pins changed or moved lose their wires. The rest keep
# theirs, and the router repairs what the new wires disturb.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]
      || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend touched $inst
  }
}
set rerouted 0
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
# Nets that the detailed route left in violation are routed again too.
source flow/common/route_mend.tcl
set offenders 0
foreach net [route_drc_nets $::env(TOP_BUILD)/route/route_drc.rpt] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr offenders
  }
}
puts "eco: [llength $touched] cells new, resized or moved; $rerouted nets routed again, and $offenders in violation"

set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock M4-$::env(MAX_LAYER)
detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
route_mend $::env(STAGE_DIR)/route_drc.rpt $::env(ROUTE_MEND_ROUNDS) $::env(ROUTE_ITERATIONS)
check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

write_db $::env(STAGE_DIR)/tmu.odb
