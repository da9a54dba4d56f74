# ============================================================================
# cts.tcl
# Top clock trees, slice clock feed and latency target
# ============================================================================

set_thread_count $::env(THREADS)
read_db $::env(TOP_BUILD)/place/tmu.odb
source flow/common/corners.tcl
read_liberty -corner ss $::env(SLICE_LIB)
read_liberty -corner ff $::env(SLICE_LIB_FF)
read_sdc $::env(SDC_FUNC)
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock M4-$::env(MAX_LAYER)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Slice clock pins
# ----------------------------------------------------------------------------

# The slices' own trees add their insertion delay behind the clock pin, so
# the pins leave the net here and get a feed of their own after the top's
# register tree is built.
set clock_net [$block findNet $::env(CLOCK_PORT)]
set slice_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tmu_slice"} {
    set pin [$inst findITerm $::env(CLOCK_PORT)]
    $pin disconnect
    lappend slice_pins $pin
  }
}
puts "cts: [llength $slice_pins] slice clock pins held off the tree"

# ----------------------------------------------------------------------------
# Clock gate split
# ----------------------------------------------------------------------------

# A clock gate that fed a whole FIFO entry or build line got a tree of its
# own from the region root, so its registers shared only the root with the
# registers that write them. The 5% derates on those separate branches
# then made hold miss at about 11,000 endpoints, mostly the FIFO entries
# (runs 019 to 022). Each gate is therefore split into copies of at most
# CLOCK_GATE_SINKS registers, each copy at its registers' centre, and the
# copies are leaves of their region's tree beside the ungated registers.
proc location_of {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_by_place {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_by_place [lrange $sorted $half end] $limit]]
}

set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
set split_count 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list $iterm {*}[location_of $iterm]]
    }
  }
  if {![llength $sinks]} {
    continue
  }
  $gate swapMaster $gate_master
  set clusters [split_by_place $sinks $::env(CLOCK_GATE_SINKS)]
  for {set index 0} {$index < [llength $clusters]} {incr index} {
    set cluster [lindex $clusters $index]
    set x [expr {round([tcl::mathop::+ {*}[lmap item $cluster {lindex $item 1}]] / double([llength $cluster]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $cluster {lindex $item 2}]] / double([llength $cluster]))}]
    set copy $gate
    if {$index > 0} {
      set copy [odb::dbInst_create $block $gate_master "[$gate getName]_split_$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_split_$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach item $cluster {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr split_count
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
  }
}
puts "cts: clock gates split into $split_count more copies"

# ----------------------------------------------------------------------------
# Region roots
# ----------------------------------------------------------------------------

# One tree over the whole L put its upper branch points over the slices,
# between the hub and the south strip, and reached some south leaves from a
# north branch through 300 um of repeaters. Its registers spread from 498 to
# 737 ps and hold repair then added 7,378 buffers (run 018). Each region
# therefore gets a root buffer at the middle of its clock pins, and one
# tree over its registers and clock gate copies.
set root_master [[ord::get_db] findMaster [lindex $::env(CLOCK_BUFFERS) end]]
set south_top [ord::microns_to_dbu $::env(SOUTH_STRIP)]
set regions {south hub}
foreach region $regions {
  dict set gate_pins $region {}
  dict set register_pins $region {}
}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set group [$inst getGroup]
  if {$group ne "NULL" && [lsearch $regions [$group getName]] >= 0} {
    set region [$group getName]
  } elseif {[lindex [$inst getLocation] 1] < $south_top} {
    set region south
  } else {
    set region hub
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict lappend gate_pins $region $iterm
  } else {
    dict lappend register_pins $region $iterm
  }
}

proc centre_of {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set location [[$iterm getInst] getLocation]
    set x [expr {$x + [lindex $location 0]}]
    set y [expr {$y + [lindex $location 1]}]
  }
  set count [llength $iterms]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

proc clock_buffer {name master input_net output_name location} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $output_name]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $net
}

set tree_nets {}
foreach region $regions {
  set gates [dict get $gate_pins $region]
  set registers [dict get $register_pins $region]
  set region_net [clock_buffer clock_root_$region $root_master $clock_net clock_$region \
                    [centre_of [concat $gates $registers]]]
  foreach iterm [concat $gates $registers] {
    $iterm disconnect
    $iterm connect $region_net
  }
  lappend tree_nets clock_$region
  puts "cts: $region root with [llength $gates] clock gates and [llength $registers] registers"
}

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------

# Each clock gate's group. A gate copy drives its registers without a tree
# of its own: with one, hold repair stopped at -36.4 ps at FF after 10,051
# buffers, and without, hold met after 9,500 (runs 023 and 024).
set gate_groups {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks [$iterm getName]
      }
    }
    set entry [$inst findITerm CLK]
    set region [string range [[$entry getNet] getName] [string length clock_] end]
    if {[lsearch $regions $region] >= 0} {
      lappend gate_groups [list [$entry getName] $sinks $region]
    }
  }
}
set ungated {}
foreach region $regions {
  dict set ungated $region [lmap iterm [dict get $register_pins $region] {$iterm getName}]
}
lappend tree_nets [[[$block findBTerm hclk] getNet] getName]

# Part of the clock network is estimated with the signal wires' setting.
# The balance and the latency target use the same setting as the repair
# after them, M7: with the platform's signal setting they saw the
# registers 80 ps later than the repair did (run 021).
set_wire_rc -clock -layer $::env(CLOCK_RC_LAYER)
set_wire_rc -signal -layer M7
clock_tree_synthesis -clk_nets [join $tree_nets " "] -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  {*}$::env(CTS_OPTIONS) -buf_list $::env(CLOCK_BUFFERS) -root_buf [lindex $::env(CLOCK_BUFFERS) end]

# ----------------------------------------------------------------------------
# Slice clock feed
# ----------------------------------------------------------------------------

# One root buffer at the port drives a net to a buffer beside each slice
# clock pin. repair_clock_nets then buffers the long runs between them.
set buffer_master [[ord::get_db] findMaster [lindex $::env(CLOCK_BUFFERS) end]]
set port_box [[lindex [[$block findBTerm $::env(CLOCK_PORT)] getBPins] 0] getBBox]
set feed [odb::dbNet_create $block slice_clock_feed]
$feed setSigType CLOCK
set root [odb::dbInst_create $block $buffer_master slice_clock_root]
[$root findITerm A] connect $clock_net
[$root findITerm Y] connect $feed
$root setLocation [$port_box xMin] [expr {[$port_box yMin] - [ord::microns_to_dbu 4]}]
$root setPlacementStatus PLACED

set index 0
foreach pin $slice_pins {
  set box [$pin getBBox]
  set leaf_net [odb::dbNet_create $block slice_clock_$index]
  $leaf_net setSigType CLOCK
  set buffer [odb::dbInst_create $block $buffer_master slice_clock_buffer_$index]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $leaf_net
  $pin connect $leaf_net
  $buffer setLocation [$box xMin] [expr {[$box yMax] + [ord::microns_to_dbu 2]}]
  $buffer setPlacementStatus PLACED
  incr index
}
detailed_placement -max_displacement {140 140}
repair_clock_nets -max_wire_length $::env(CLOCK_WIRE_MAX)
detailed_placement -max_displacement {140 140}

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set delay_buffer [lindex $::env(CLOCK_DELAY_BUFFER) 0]

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# ----------------------------------------------------------------------------
# Slice feed balance
# ----------------------------------------------------------------------------

# The feed's repeaters leave the nearer slices early, by up to 160 ps in
# run 013. Each slice's own buffer gets delay buffers beside it, in front
# of it, until its pin is within one buffer's delay of the latest slice
# pin. A tighter tolerance only ratchets every pin later.
for {set round 0} {$round < $::env(CLOCK_DELAY_STEPS_MAX)} {incr round} {
  estimate_parasitics -placement
  set arrivals {}
  set latest 0.0
  for {set index 0} {$index < [llength $slice_pins]} {incr index} {
    set pin [get_pins -of_objects [get_nets slice_clock_$index] -filter "direction == input"]
    set arrival [get_property $pin arrival_max_rise]
    lappend arrivals $arrival
    set latest [expr {max($latest, $arrival)}]
  }
  set early 0
  for {set index 0} {$index < [llength $slice_pins]} {incr index} {
    if {$latest - [lindex $arrivals $index] > $::env(CLOCK_DELAY_STEP_PS)} {
      set beside [[[ord::get_db_block] findInst slice_clock_buffer_$index] getLocation]
      insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins slice_clock_buffer_$index/A] \
        -location [list [ord::dbu_to_microns [lindex $beside 0]] [ord::dbu_to_microns [lindex $beside 1]]] \
        -buffer_name slice_clock_delay_${index}_$round -net_name slice_clock_delay_net_${index}_$round
      incr early
    }
  }
  puts [format "cts: slice pins from %.1f to %.1f ps, %d delayed" \
    [tcl::mathfunc::min {*}$arrivals] $latest $early]
  if {!$early} {
    break
  }
}

detailed_placement -max_displacement {140 140}

# ----------------------------------------------------------------------------
# Group and region balance
# ----------------------------------------------------------------------------

# Each clock gate's group is brought within one delay buffer of its
# region's ungated registers by delay buffers in front of the gate. A late
# group stays late. Moving its gate one level up the tree, to the input of
# the buffer that drove it, took the latest group from 553 to 615 ps (run
# 024). The regions then meet each other by delay buffers in front of the
# earlier region's root.
proc group_mean {sinks} {
  set sum 0.0
  set count 0
  foreach name $sinks {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

proc delay_pin {pin_name name} {
  set pin [get_pins $pin_name]
  insert_buffer -buffer_cell $::env(CLOCK_DELAY_BUFFER) -load_pins $pin \
    -buffer_name $name -net_name ${name}_net
}

for {set round 0} {$round < $::env(CLOCK_DELAY_STEPS_MAX)} {incr round} {
  estimate_parasitics -placement
  set reference {}
  foreach region $regions {
    dict set reference $region [group_mean [dict get $ungated $region]]
  }
  set timed {}
  set means {}
  foreach group $gate_groups {
    lassign $group entry sinks region
    set mean [group_mean $sinks]
    if {$mean eq ""} {
      if {$round == 0} {
        puts "cts: group at $entry has no timed clock pin"
      }
      continue
    }
    lappend timed $group
    lappend means $mean
  }
  set delayed 0
  set late 0
  foreach group $timed mean $means {
    lassign $group entry sinks region
    set offset [expr {$mean - [dict get $reference $region]}]
    if {$offset < -$::env(CLOCK_DELAY_STEP_PS)} {
      delay_pin $entry clock_group_delay_${delayed}_$round
      incr delayed
    } elseif {$offset > $::env(CLOCK_DELAY_STEP_PS)} {
      incr late
    }
  }
  puts [format "cts: gated groups from %.1f to %.1f ps, ungated south %.1f ps, hub %.1f ps, %d delayed, %d late" \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] \
    [dict get $reference south] [dict get $reference hub] $delayed $late]
  if {!$delayed} {
    break
  }
}

for {set round 0} {$round < $::env(CLOCK_DELAY_STEPS_MAX)} {incr round} {
  estimate_parasitics -placement
  foreach region $regions {
    set sinks [dict get $ungated $region]
    foreach group $gate_groups {
      if {[lindex $group 2] eq $region} {
        lappend sinks {*}[lindex $group 1]
      }
    }
    dict set region_mean $region [group_mean $sinks]
  }
  set gap [expr {[dict get $region_mean south] - [dict get $region_mean hub]}]
  puts [format "cts: south %.1f ps, hub %.1f ps" [dict get $region_mean south] [dict get $region_mean hub]]
  if {abs($gap) <= $::env(CLOCK_DELAY_STEP_PS)} {
    break
  }
  set early [expr {$gap > 0 ? "hub" : "south"}]
  delay_pin clock_root_$early/A clock_region_delay_$round
}
detailed_placement -max_displacement {140 140}

# ----------------------------------------------------------------------------
# Latency target
# ----------------------------------------------------------------------------

# Every top register of the core clock is clocked at the trunk's latency to
# a slice clock pin plus the slice's own insertion delay. The register tree
# or the slice feed is lengthened by delay buffers at its root until the
# means meet within half a buffer.
set slice_insertion [string trim [read [open $::env(SLICE_INSERTION)]]]

set core_registers {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock clk] -filter "is_clock==1"] {
  lappend core_registers $pin
}
set slice_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == tmu_slice"] -filter "name == $::env(CLOCK_PORT)"]
set register_roots {}
foreach pin [get_pins -of_objects [get_nets $::env(CLOCK_PORT)] -filter "direction == input"] {
  if {[get_full_name [get_cells -of_objects $pin]] ne "slice_clock_root"} {
    lappend register_roots $pin
  }
}

set steps 0
while {1} {
  estimate_parasitics -placement
  set registers_mean [mean_arrival $core_registers]
  set slices_mean [mean_arrival $slice_clock_pins]
  set target [expr {$slices_mean + $slice_insertion}]
  set gap [expr {$target - $registers_mean}]
  puts [format "cts: registers %.1f ps, slice pins %.1f ps + %.1f ps, gap %.1f ps" \
    $registers_mean $slices_mean $slice_insertion $gap]
  if {abs($gap) <= $::env(CLOCK_TARGET_TOLERANCE) || $steps >= $::env(CLOCK_DELAY_STEPS_MAX)} {
    break
  }
  if {$gap > 0} {
    set load $register_roots
  } else {
    set load [get_pins slice_clock_root/A]
  }
  insert_buffer -buffer_cell $delay_buffer -load_pins $load \
    -buffer_name clock_delay_$steps -net_name clock_delay_net_$steps
  incr steps
}
detailed_placement -max_displacement {140 140}
if {abs($gap) > $::env(CLOCK_TARGET_TOLERANCE)} {
  puts "cts: latency target missed by [format %.1f $gap] ps after $steps delay buffers"
}
set report [open $::env(STAGE_DIR)/latency_target.rpt w]
puts $report [format "%-28s %10.1f" "top registers (ps)" $registers_mean]
puts $report [format "%-28s %10.1f" "slice clock pins (ps)" $slices_mean]
puts $report [format "%-28s %10.1f" "slice insertion (ps)" $slice_insertion]
puts $report [format "%-28s %10.1f" "gap (ps)" $gap]
puts $report [format "%-28s %10d" "delay buffers" $steps]
close $report

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The SDC is read once the parasitics are estimated, since the port budgets
# count from the register nearest the mean clock arrival as it then stands.
set_wire_rc -signal -layer M7
estimate_parasitics -placement
read_sdc $::env(SDC_FUNC)
# Setup with scan_en held low, as sign-off times the functional mode. Left
# free, the enable tree's paths to the SE pins missed by up to 314 ps at
# the core clock (run 018), though the enable switches only between shift
# cycles at 10 ns.
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
unset_case_analysis [get_ports scan_en]
report_checks -path_delay min -group_path_count 10 -fields {input_pin} -digits 1 \
  > $::env(STAGE_DIR)/hold_before_repair.rpt

# A hold repair that runs out of buffers leaves the database to be judged
# from its reports instead of stopping the stage.
# The kit's hold buffers (HB*xp67) fall under the platform's exclusion of
# its xp cells. Freed for hold repair only, they give more delay a cell
# than the buffers that it otherwise inserts, 7,378 of them after the tree
# of run 018.
unset_dont_use [get_lib_cells */HB*xp67*]
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 20} message]} {
  puts "cts: hold repair stopped: $message"
}
set_dont_use [get_lib_cells */HB*xp67*]

detailed_placement -max_displacement {140 140}
optimize_mirroring
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
source flow/common/timing_reports.tcl
timing_reports $::env(STAGE_DIR)

write_db $::env(STAGE_DIR)/tmu.odb
