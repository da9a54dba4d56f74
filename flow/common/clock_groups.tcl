# ============================================================================
# clock_groups.tcl
# Clock arrivals by register group against the latency target
# ============================================================================

# A register's group is the first part of its name with the indices taken
# out (g_response.u_response, u_stream_0, merge_data). Late arrivals are the
# slow corner's, early arrivals the fast corner's.
proc register_group {name} {
  regsub -all {\\?\[[0-9]+\\?\]} $name {} name
  set parts [split $name .]
  if {[llength $parts] > 2 && [string match g_* [lindex $parts 0]]} {
    return [join [lrange $parts 0 1] .]
  }
  return [lindex $parts 0]
}

proc median_of {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc clock_group_report {path late_target early_target clock_name} {
  set groups {}
  set pins [get_pins -of_objects [all_registers -edge_triggered -clock $clock_name] -filter "is_clock==1"]
  foreach pin $pins {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || abs($late) > 1e6} {
      continue
    }
    set group [register_group [get_full_name [get_cells -of_objects $pin]]]
    dict lappend groups $group [list $late $early]
  }
  if {![dict size $groups]} {
    error "clock_group_report: no timed clock pin of $clock_name"
  }

  set report [open $path w]
  puts $report [format "%-28s %6s %8s %8s %8s %8s   %8s %8s %8s" group registers \
    "ss min" "ss med" "ss max" "ss off" "ff min" "ff max" "ff off"]
  set bins {}
  foreach group [lsort [dict keys $groups]] {
    set entries [dict get $groups $group]
    set late [lmap entry $entries {lindex $entry 0}]
    set early [lmap entry $entries {lindex $entry 1}]
    set late_median [median_of $late]
    set early_median [median_of $early]
    puts $report [format "%-28s %6d %8.1f %8.1f %8.1f %+8.1f   %8.1f %8.1f %+8.1f" $group [llength $entries] \
      [tcl::mathfunc::min {*}$late] $late_median [tcl::mathfunc::max {*}$late] \
      [expr {$late_median - $late_target}] \
      [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] \
      [expr {$early_median - $early_target}]]
    foreach value $late {
      set bin [expr {int(floor(($value - $late_target) / 20.0)) * 20}]
      dict incr bins $bin
    }
  }
  puts $report ""
  puts $report [format "late arrival against the target of %.1f ps, 20 ps bins" $late_target]
  foreach bin [lsort -integer [dict keys $bins]] {
    puts $report [format "%+5d to %+5d ps %6d" $bin [expr {$bin + 20}] [dict get $bins $bin]]
  }
  close $report
}
