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

# Violators are counted from the report, as slice_timing.tcl does.
proc electrical_violators {} {
  set report $::env(STAGE_DIR)/electrical.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
  set channel [open $report]
  set count [regexp -all -line {VIOLATED} [read $channel]]
  close $channel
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
# Touched nets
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
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isSpecial]} {
    $net clearGuides
  }
}
set touched_list [open $::env(STAGE_DIR)/touched_nets.txt w]
puts $touched_list [join [dict keys $touched] "\n"]
close $touched_list
puts "slice_repair: [dict size $touched] touched nets lose their wires"

# window_route.py routes them and slice_fill.tcl fills the slice again.
write_db $::env(STAGE_DIR)/patched.odb
