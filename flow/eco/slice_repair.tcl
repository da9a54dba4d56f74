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

# The extraction orders every net's wire anew, in other segments with the
# same shapes, and KLayout's DEF reader then drops or joins some of the
# short ones in the GDS. It therefore runs in a session of its own, by
# slice_timing.tcl, and this session reads its SPEF at both corners.
foreach corner {ss ff} {
  read_spef -corner $corner $::env(ROUTED_SPEF)
}

# Violators are counted from the report. sta::max_fanout_violation_count
# stops the session with a segmentation fault (in CheckFanouts::check) when
# neither the SDC nor Liberty sets a fanout limit, as for this slice.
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

# Nets that the last windowed route left in violation, and the held nets
# beside them, from slice_release.py
set released {}
set listing [open $::env(RELEASE_NETS)]
foreach name [split [string trim [read $listing]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "slice_repair: released net $name is not in the database"
  }
  lappend released $net
}
close $listing

if {$setup_slack >= 0 && $hold_slack >= 0 && $electrical == 0 && ![llength $released]} {
  puts "slice_repair: no violation on the routed ECO slice, database unchanged"
  write_db $::env(STAGE_DIR)/tmu_slice.odb
  exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Margins stay small, so the repair reaches only the endpoints that miss,
# and the frozen slice's passing paths keep their cells. Frozen cells are
# dont_touch, so that none is resized or removed.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set frozen {}
foreach inst [$block getInsts] {
  if {![string match "$::env(ECO_PREFIX)*" [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend frozen $inst
  }
}

# A frozen driver whose net gained the patch's loads keeps its own loads,
# and a buffer beside it takes the new ones. repair_design, without
# parasitics for the changed nets, put its buffers at the far end of the
# wire and left the driver's slew over the limit.
set buffered 0
if {$electrical} {
  set report [open $::env(STAGE_DIR)/electrical.rpt]
  set pins [lsearch -all -inline -regexp [split [read $report] "\n"] {VIOLATED}]
  close $report
  set done {}
  foreach line $pins {
    set net [get_nets -of_objects [get_pins [lindex $line 0]]]
    set name [get_full_name $net]
    if {$name in $done} {
      continue
    }
    lappend done $name
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1 || [string match "$::env(ECO_PREFIX)*" [get_full_name $driver]]} {
      continue
    }
    set loads {}
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
      if {[string match "$::env(ECO_PREFIX)*" [get_full_name $load]]} {
        lappend loads $load
      }
    }
    if {![llength $loads]} {
      continue
    }
    set origin [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getBBox]
    set units [$block getDbUnitsPerMicron]
    insert_buffer -net $net -load_pins $loads -buffer_cell $::env(ECO_SLEW_BUFFER) \
      -location [list [expr {[$origin xMin] / double($units)}] [expr {[$origin yMin] / double($units)}]] \
      -buffer_name $::env(ECO_PREFIX)slew_$buffered -net_name $::env(ECO_PREFIX)slew_net_$buffered
    puts "slice_repair: $name keeps its frozen loads, $::env(ECO_PREFIX)slew_$buffered takes [llength $loads] new ones"
    incr buffered
  }
  if {[electrical_violators]} {
    repair_design
  }
}
if {$setup_slack < 0} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
}
# A round whose hold already passes leaves it, so that a later round adds
# no buffer for the margin alone.
if {[sta::worst_slack_cmd min] < 0} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 10
}
repair_report "repaired"

foreach inst $frozen {
  $inst setDoNotTouch 0
}

# Only new cells may move.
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
set repaired [dict size $touched]
foreach net $released {
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# The global router takes a net with wires as routed and gives it no guide,
# so it runs after the touched nets lose theirs.
global_route -congestion_report_file $::env(STAGE_DIR)/congestion.rpt
dict for {name net} $touched {
  if {![llength [$net getGuides]]} {
    error "slice_repair: touched net $name has no guides after the global route"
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
puts "slice_repair: [dict size $touched] touched nets lose their wires, $repaired of the repair\
  and [llength $released] released"

# window_route.py routes them and slice_fill.tcl fills the slice again.
write_db $::env(STAGE_DIR)/patched.odb
