# ============================================================================
# slice_eco.tcl
# Sign-extension patch placed and routed on the frozen slice
# ============================================================================

set_thread_count $::env(THREADS)
read_db $::env(FROZEN_DB)
source flow/common/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)
set block [ord::get_db_block]
set plan $::env(PLAN_DIR)

# ----------------------------------------------------------------------------
# Netlist patch
# ----------------------------------------------------------------------------

remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental

source $plan/edits.tcl
global_connect

# ----------------------------------------------------------------------------
# Legal placement of the new cells
# ----------------------------------------------------------------------------

# Only new cells may move, so every frozen cell is locked around the
# legalizer and set back to its own status after it.
set locked {}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
if {$moved} {
  error "slice_eco: $moved frozen cells moved or changed"
}
puts "slice_eco: [llength $added] new cells placed, no frozen cell moved"

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion.rpt

# A net is routed again when it gained or lost a pin: the nets of the new
# cells, and the frozen nets that the plan lists as touched.
set touched [dict create]
foreach inst $added {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set listing [open $plan/patch.txt]
foreach line [split [read $listing] "\n"] {
  if {[lindex $line 0] eq "touched_net"} {
    set name [lindex [split $line] 1]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "slice_eco: touched net $name is not in the database"
    }
    dict set touched $name $net
  }
}
close $listing

set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
# The incremental global route leaves guides on every net. Only the touched
# nets keep theirs, for the route in window_route.py.
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isSpecial]} {
    $net clearGuides
  }
}

set touched_list [open $::env(STAGE_DIR)/touched_nets.txt w]
puts $touched_list [join [dict keys $touched] "\n"]
close $touched_list
puts "slice_eco: $rerouted touched nets lose their wires"

write_db $::env(STAGE_DIR)/patched.odb
