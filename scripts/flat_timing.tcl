# ============================================================================
# flat_timing.tcl
# Flat timing and clock balance across both levels
# ============================================================================

set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set plant   [expr {[info exists ::env(FLAT_PLANT)] ? $::env(FLAT_PLANT) : ""}]
set stem    $::env(FLAT_OUT)/${mode}_${corner}[expr {$plant eq "" ? "" : "_planted_$plant"}]
set failures {}
file mkdir $::env(FLAT_OUT)

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc text_of {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

foreach name {FLAT_TOP_NETLIST FLAT_SLICE_NETLIST FLAT_TOP_SPEF FLAT_SLICE_SPEF SRAM_LIB} {
  if {![file readable $::env($name)]} {
    puts "FAIL missing input $name = $::env($name)"
    exit 1
  }
}
foreach file [concat $::env(FLAT_LIBS) $::env(FLAT_SDC)] {
  if {![file readable $file]} {
    puts "FAIL missing input $file"
    exit 1
  }
}

sta::set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

# No Liberty view of the slice is read, so each copy links to the slice's
# own netlist instead of a timing model.
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
read_liberty $::env(SRAM_LIB)

log_begin $stem.link.log
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_SLICE_NETLIST)
link_design $::env(FLAT_TOP)
log_end

set black_boxes [regexp -all -line {Creating black box} [text_of $stem.link.log]]
if {$black_boxes} {
  fail "$black_boxes instances link as black boxes, see $stem.link.log"
}

set slices [lsort [lmap cell [get_cells * -filter "ref_name == $::env(FLAT_SLICE)"] {get_full_name $cell}]]
if {[llength $slices] != $::env(FLAT_SLICE_COUNT)} {
  fail "[llength $slices] copies of $::env(FLAT_SLICE) linked, $::env(FLAT_SLICE_COUNT) expected"
}
foreach slice $slices {
  if {![llength [get_cells $slice/*]]} {
    fail "$slice links as a black box"
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The planted spef run leaves the last copy without parasitics.
set annotated $slices
if {$plant eq "spef"} {
  set annotated [lrange $slices 0 end-1]
}

log_begin $stem.spef.log
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $annotated {
  read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}
log_end

set spef_warnings [regexp -all -line {^Warning} [text_of $stem.spef.log]]
if {$spef_warnings} {
  fail "$spef_warnings SPEF reader warnings, see $stem.spef.log"
}

# A driver whose net has no load and no wire has nothing to annotate: the
# 16 AHB inputs that no register reads, and the five sign bits that each
# slice keeps for the sign-extension ECO. Those are listed with their
# reason, and any other driver without parasitics fails.
proc loads_of {driver} {
  set pin [get_pins -quiet $driver]
  set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $driver]}]
  if {$net eq ""} {
    return -1
  }
  set count [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  if {[get_ports -quiet [get_full_name $net]] ne "" && [get_property [get_ports [get_full_name $net]] direction] eq "output"} {
    incr count
  }
  return $count
}

report_parasitic_annotation -report_unannotated > $stem.annotation.rpt
set annotation [text_of $stem.annotation.rpt]
foreach kind {unannotated "partially unannotated"} {
  if {![regexp "Found (\\d+) $kind drivers" $annotation -> count]} {
    fail "no count of $kind drivers in $stem.annotation.rpt"
  }
}
set section ""
set listed 0
set unloaded 0
set missing {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
    continue
  }
  if {![regexp {^ (\S+)$} $line -> driver]} {
    continue
  }
  incr listed
  set loads [loads_of $driver]
  if {$section eq "unannotated" && $loads == 0} {
    incr unloaded
    puts "annotation: $driver drives no load and has no wire"
  } else {
    lappend missing "$driver ($section, $loads loads)"
  }
}
if {[llength $missing]} {
  fail "[llength $missing] loaded drivers unannotated, first [join [lrange $missing 0 4] {, }], see $stem.annotation.rpt"
}
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
if {$listed != $unannotated + $partial} {
  fail "$listed drivers listed in $stem.annotation.rpt, $unannotated + $partial counted"
}
puts "annotation: every loaded driver annotated, $unloaded drivers without a load"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The SDC is read after the parasitics, because its port budgets refer to
# the mean clock arrival that they give.
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
  read_sdc $sdc
}

# The top's constraints carry no derate for the SRAM inside the slices.
# The slice's own constraints double it, because the SRAM has a typical
# view only, and the same is done here.
set sram_cells [get_lib_cells -quiet */$::env(SRAM_MASTER)]
if {[llength $sram_cells]} {
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late  1.10 -cell_delay $sram_cells
}

# The planted clock run triples the delay of the slices' clock cells, which
# the balance check must catch.
if {$plant eq "clock"} {
  foreach slice $slices {
    set_timing_derate -clock -cell_delay -early 3.0 [get_cells $slice/*]
    set_timing_derate -clock -cell_delay -late  3.0 [get_cells $slice/*]
  }
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

proc figure {value} {
  if {![string is double -strict $value] || abs($value) >= 1e20} {
    return ""
  }
  return $value
}

set setup_wns [figure [worst_slack -max]]
set setup_tns [figure [total_negative_slack -max]]
set hold_wns  [figure [worst_slack -min]]
set hold_tns  [figure [total_negative_slack -min]]

foreach {name value} [list setup_wns $setup_wns setup_tns $setup_tns hold_wns $hold_wns hold_tns $hold_tns] {
  if {$value eq ""} {
    fail "$name was not measured"
  }
}
if {$corner eq "ss" && $setup_wns ne "" && $setup_wns < 0} {
  fail "setup slack [format %.1f $setup_wns] ps at SS"
}
if {$corner eq "ff" && $hold_wns ne "" && $hold_wns < 0} {
  fail "hold slack [format %.1f $hold_wns] ps at FF"
}

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $stem.setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $stem.hold.rpt

# ----------------------------------------------------------------------------
# Clock arrival at each level
# ----------------------------------------------------------------------------

# The latency of a register is the midpoint of its early and late arrival,
# as the sign-off command measures it for port budgets. SRAM clock pins are
# left out, since they sit on their own deeper tree.
if {[info commands ::clock_arrival::latencies] eq ""} {
  source /opt/signoff/sdc.tcl
}
set arrivals [::clock_arrival::latencies [list $::env(SRAM_MASTER)]]
set balance {}
foreach clock [dict keys $arrivals] {
  set times {top {} slice {}}
  dict for {pin corners} [dict get $arrivals $clock] {
    set instance [lindex [split [get_full_name $pin] /] 0]
    set level [expr {$instance in $slices ? "slice" : "top"}]
    dict lappend times $level [expr {1e12 * [lindex [dict values $corners] 0]}]
  }
  foreach level {top slice} {
    set values [dict get $times $level]
    if {![llength $values]} continue
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    dict set balance $clock $level [list [llength $values] $mean $low $high]
  }
}

set clock $::env(FLAT_CLOCK)
if {![dict exists $balance $clock top] || ![dict exists $balance $clock slice]} {
  fail "$clock reaches no register at one of the levels"
} else {
  set offset [expr {[lindex [dict get $balance $clock top] 1] - [lindex [dict get $balance $clock slice] 1]}]
  if {abs($offset) > $::env(FLAT_CLOCK_OFFSET_MAX_PS)} {
    fail "mean $clock arrival differs by [format %.1f $offset] ps between the levels (at most $::env(FLAT_CLOCK_OFFSET_MAX_PS))"
  }
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set lines [list "flat timing, mode $mode, corner $corner[expr {$plant eq "" ? "" : ", planted $plant"}]"]
foreach {name value} [list setup_wns $setup_wns setup_tns $setup_tns hold_wns $hold_wns hold_tns $hold_tns] {
  lappend lines [format "%-24s %12s ps" $name [expr {$value eq "" ? "none" : [format %.1f $value]}]]
}
lappend lines [format "%-24s %12d" spef_warnings $spef_warnings]
dict for {name levels} $balance {
  dict for {level figures} $levels {
    lassign $figures count mean low high
    lappend lines [format "%-24s %6d registers, mean %7.1f ps, min %7.1f, max %7.1f, skew %6.1f" \
                     "$name latency $level" $count $mean $low $high [expr {$high - $low}]]
  }
}
if {[info exists offset]} {
  lappend lines [format "%-24s %12.1f ps" "$clock top minus slice" $offset]
}
set srams [get_cells -quiet -hierarchical * -filter "ref_name == $::env(SRAM_MASTER)"]
if {[llength $srams]} {
  lappend lines "note: $::env(SRAM_MASTER) has a typical view only, so its paths at $corner are estimates"
}
lappend lines [expr {[llength $failures] ? "FLAT FAIL [llength $failures]: [join $failures {; }]" : "FLAT PASS"}]

set handle [open $stem.summary.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
exit [expr {[llength $failures] > 0}]
