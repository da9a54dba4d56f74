# ============================================================================
# route_mend.tcl
# Routing again the nets that a detailed route left in violation
# ============================================================================

# route_drc_nets REPORT: the signal nets that a detailed_route violation
# report names. A name that the database lacks stops the run.
proc route_drc_nets {report} {
  set block [ord::get_db_block]
  set channel [open $report]
  set text [read $channel]
  close $channel
  set nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    # The report writes a name as the database holds it, escapes and all;
    # a name that is not found so is tried without its escapes.
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "net $name of $report is not in the database"
    }
    if {![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  if {[regexp -all {violation type:} $text] > 0 && ![llength $nets]} {
    puts "route_mend: the violations of $report name no signal net"
  }
  return $nets
}

# route_mend REPORT ROUNDS ITERATIONS: takes the wires off the nets in
# violation and routes them again, up to ROUNDS times, while violations stay.
proc route_mend {report rounds iterations} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set nets [route_drc_nets $report]
    if {![llength $nets]} {
      return
    }
    foreach net $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "route_mend: round $round routes [llength $nets] nets in violation again:\
      [join [lmap net $nets {$net getName}] { }]"
    detailed_route -output_drc $report -droute_end_iter $iterations -verbose 1
  }
}
