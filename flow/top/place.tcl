# ============================================================================
# place.tcl
# Top design repair, legal placement and timing at SS
# ============================================================================

set_thread_count $::env(THREADS)
read_db $::env(STAGE_DIR)/scan.odb

source flow/common/libraries.tcl
read_liberty $::env(SLICE_LIB)
read_sdc $::env(SDC_FUNC)
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock M4-$::env(MAX_LAYER)

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The buses between the strips and the slices run on M7 over the slices, so
# repair sizes their repeaters for M7 and puts about one on each slice row.
set_wire_rc -signal -layer M7
estimate_parasitics -placement
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
    dict set before [$inst getName] 1
  }
}
repair_design
repair_tie_fanout -separation 2 [lindex $::env(TIE_LOW) 0]/[lindex $::env(TIE_LOW) 1]
repair_tie_fanout -separation 2 [lindex $::env(TIE_HIGH) 0]/[lindex $::env(TIE_HIGH) 1]

# ----------------------------------------------------------------------------
# Repeaters
# ----------------------------------------------------------------------------

# The timing-driven global placement keeps its repeaters. Having no fence,
# they land in the nearest free rows, often beyond the far edge of a slice
# (run 012), so a response bus crossed its own slice twice. Each such
# buffer and each new one from repair_design moves to the midpoint between
# its driver and the centre of its loads, in rounds, so that a chain
# spreads evenly along its path.
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}
proc port_xy {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set repeaters {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
    lappend repeaters $inst
  }
}
for {set round 0} {$round < $::env(REPEATER_ROUNDS)} {incr round} {
  foreach inst $repeaters {
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      } elseif {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$input eq "" || $output eq "" || $input eq "NULL" || $output eq "NULL"} {
      continue
    }
    set source {}
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [pin_xy $iterm]
      }
    }
    foreach bterm [$input getBTerms] {
      set source [port_xy $bterm]
    }
    set count 0
    set sum_x 0
    set sum_y 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [pin_xy $iterm] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    foreach bterm [$output getBTerms] {
      lassign [port_xy $bterm] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    if {$source eq {} || $count == 0} {
      continue
    }
    lassign $source x y
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {($x + $sum_x / $count) / 2 - $width / 2}] \
      [expr {($y + $sum_y / $count) / 2}]
  }
}

# A repeater over a slice goes to the nearer of the channels above and
# below it, since no row runs there and a wide legalizer search is slow.
set clearance [ord::microns_to_dbu $::env(REPEATER_CLEARANCE)]
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend slice_boxes [$inst getBBox]
  }
}
foreach inst $repeaters {
  lassign [$inst getLocation] x y
  foreach box $slice_boxes {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      if {$y - [$box yMin] < [$box yMax] - $y} {
        set y [expr {[$box yMin] - $clearance}]
      } else {
        set y [expr {[$box yMax] + $clearance}]
      }
      $inst setLocation $x $y
      break
    }
  }
}
puts "place: [llength $repeaters] repeaters moved between their driver and loads"

# ----------------------------------------------------------------------------
# Fences
# ----------------------------------------------------------------------------

# The fences have put the hub and south logic in place. Repair buffers
# belong to none, so the fences are dissolved before legalization.
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

# Repeaters over a slice move to the channel beside it, and the few cells
# that global placement leaves in the notch move to the hub, up to 130 um.
detailed_placement -max_displacement {140 140}
optimize_mirroring
check_placement -verbose

global_connect

# Every supply pin on its net
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "$unconnected supply pins are not connected"
}

# ----------------------------------------------------------------------------
# Timing at SS
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set reports $::env(STAGE_DIR)
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew input_pins} \
  -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

source flow/common/path_summary.tcl
set registers [all_registers]
set slices [get_cells -filter "ref_name == tmu_slice"]
set summary [open $reports/worst_paths.rpt w]
path_summary inputs [find_timing_paths -from [all_inputs] -group_path_count 5] $summary
path_summary internal [find_timing_paths -from $registers -to $registers -group_path_count 10] $summary
path_summary to_slices [find_timing_paths -to $slices -group_path_count 5] $summary
path_summary from_slices [find_timing_paths -from $slices -group_path_count 5] $summary
path_summary outputs [find_timing_paths -to [all_outputs] -group_path_count 5] $summary
close $summary

report_design_area
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $::env(STAGE_DIR)/tmu.odb
