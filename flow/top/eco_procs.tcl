# ============================================================================
# eco_procs.tcl
# Procedures that the top's routed ECO rounds share
# ============================================================================

# Each round sets ::eco_name (the prefix of its report lines) before it
# sources this file, and reads the database, the corners and the SDC first.

source flow/common/path_summary.tcl
source flow/common/route_mend.tcl

# Slew and capacitance misses, listed in STAGE_DIR/electrical.rpt
proc electrical_violators {} {
  set report $::env(STAGE_DIR)/electrical.rpt
  report_check_types -max_slew -max_capacitance -violators > $report
  set channel [open $report]
  set count [regexp -all -line {VIOLATED} [read $channel]]
  close $channel
  return $count
}

# One report line and the 40 worst paths of each kind. Setup is reported
# with scan_en held low, as the functional mode times it.
proc eco_report {label} {
  set_case_analysis 0 [get_ports scan_en]
  set channel [open $::env(STAGE_DIR)/paths_[string map {" " _} $label].txt w]
  path_summary setup [find_timing_paths -path_delay max -group_path_count 40 -unique_paths_to_endpoint] $channel
  path_summary hold [find_timing_paths -path_delay min -group_path_count 40 -unique_paths_to_endpoint] $channel
  close $channel
  puts [format "%s: %s setup %.1f ps, hold %.1f ps, %d electrical violators (%s)" $::eco_name $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [electrical_violators] [clock format [clock seconds] -format %T]]
  unset_case_analysis [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Snapshot and placement
# ----------------------------------------------------------------------------

proc net_signature {net} {
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $pins]
}

# Each cell's master and place, and each net's pins, before the edits
proc eco_snapshot {} {
  set ::before [dict create]
  set ::signatures [dict create]
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    dict set ::before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set ::signatures [$net getName] [net_signature $net]
    }
  }
}

proc unchanged {inst} {
  set name [$inst getName]
  return [expr {[dict exists $::before $name]
    && [dict get $::before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]}]
}

# Only new and resized cells may move. A resized cell that stayed locked
# overlapped its neighbour (run 012).
proc place_new {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::before $name]
        && [lindex [dict get $::before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement {40 20}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# Hold buffers on an input port's own net delay every path from the port.
# On col1_ready they fixed one short path and took the 273 column data
# registers' setup from -14 to -107 ps (run 049c), so the ports' nets are
# left alone and the buffers go nearer the registers: port paths that miss
# hold get their delay cells at the register's own pin, one a round, so
# that no path shared with other registers slows. PREFIX names the cells.
proc eco_hold_repair {prefix rounds margin max_percent} {
  set block [ord::get_db_block]
  unset_dont_use [get_lib_cells */HB*xp67*]
  set mended 0
  for {set round 0} {$round < $rounds} {incr round} {
    set count 0
    foreach path [find_timing_paths -path_delay min -group_path_count 5000 -unique_paths_to_endpoint -slack_max 0] {
      if {![get_property [get_property $path startpoint] is_port]} {
        continue
      }
      if {[catch {insert_buffer -buffer_cell $::env(ECO_PORT_HOLD_BUFFER) -load_pins [get_property $path endpoint] \
                    -buffer_name ${prefix}_port_hold_$mended -net_name ${prefix}_port_hold_net_$mended} message]} {
        error "$::eco_name: no delay cell at [get_full_name [get_property $path endpoint]]: $message"
      }
      incr mended
      incr count
    }
    puts "$::eco_name: port hold round $round, $count delay cells"
    if {!$count} {
      break
    }
    place_new
  }

  set port_nets {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL" && ![[$bterm getNet] isSpecial]} {
      lappend port_nets [get_nets [[$bterm getNet] getName]]
    }
  }
  set_dont_touch $port_nets
  if {[catch {repair_timing -hold -hold_margin $margin -max_buffer_percent $max_percent} message]} {
    puts "$::eco_name: hold repair stopped: $message"
  }
  set_dont_use [get_lib_cells */HB*xp67*]
  unset_dont_touch $port_nets
}

# ----------------------------------------------------------------------------
# Touched nets
# ----------------------------------------------------------------------------

# A net is routed again when its pins changed, or when one of its cells is
# new, resized or moved. Returns a dictionary of name to net.
proc touched_nets {} {
  set block [ord::get_db_block]
  set touched [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::signatures $name] || [dict get $::signatures $name] ne [net_signature $net]} {
      dict set touched $name $net
    }
  }
  foreach inst [$block getInsts] {
    if {[unchanged $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  return $touched
}

# The touched nets and the changed cells, one name a line, in STAGE_DIR
proc write_touched {touched} {
  set listing [open $::env(STAGE_DIR)/touched_nets.txt w]
  puts $listing [join [dict keys $touched] "\n"]
  close $listing
  set listing [open $::env(STAGE_DIR)/changed_instances.txt w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![unchanged $inst]} {
      puts $listing [$inst getName]
    }
  }
  close $listing
}
