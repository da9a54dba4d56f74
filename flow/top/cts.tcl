# ============================================================================
# cts.tcl
# Top clock trees, slice clock feed and latency target
# ============================================================================

set_thread_count $::env(THREADS)
read_db $::env(TOP_BUILD)/place/tmu.odb
source flow/common/corners.tcl
source flow/common/clock_groups.tcl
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
# CLOCK_GATE_SINKS registers within CLOCK_GATE_SPAN, each copy at its
# registers' centre, and the copies are leaves of their region's tree beside
# the ungated registers. Copies of up to 16 registers spread over a FIFO
# entry drove 60 um of leaf wire, and 160 clock pins broke the clock slew
# limit at TT (run 045).
proc location_of {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_by_place {items limit} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set span [expr {max($width, $height)}]
  if {[llength $items] == 1 || ([llength $items] <= $limit && $span <= [ord::microns_to_dbu $::env(CLOCK_GATE_SPAN)])} {
    return [list $items]
  }
  set wide [expr {$width >= $height}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_by_place [lrange $sorted $half end] $limit]]
}

proc region_of {inst} {
  set property [odb::dbStringProperty_find $inst region]
  return [expr {$property eq "NULL" ? "" : [$property getValue]}]
}

proc set_region {inst region} {
  set property [odb::dbStringProperty_find $inst region]
  if {$property ne "NULL"} {
    odb::dbProperty_destroy $property
  }
  if {$region ne ""} {
    odb::dbStringProperty_create $inst region $region
  }
}

# A gate copy belongs to the region of most of its registers. The gate that
# drives a request bank stands in the hub, and its copies on the hub's tree
# left the banks' registers up to 300 ps from the target (run 047).
proc cluster_region {cluster} {
  set votes {}
  foreach item $cluster {
    set region [region_of [[lindex $item 0] getInst]]
    if {$region ne ""} {
      dict incr votes $region
    }
  }
  if {![dict size $votes]} {
    return ""
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
}

set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
set enable_master [[ord::get_db] findMaster $::env(CLOCK_GATE_ENABLE_BUFFER)]
set split_count 0
set enable_buffers 0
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
  set copies {}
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
    set_region $copy [cluster_region $cluster]
    lappend copies $copy
  }

  # One buffer drives the test enable of all copies of a gate. Copied onto
  # the enable tree's leaf, they loaded it with up to 18 pins spread over a
  # FIFO, and the SE pins saw 1,043 ps of slew (run 045).
  set test_net [[$gate findITerm SE] getNet]
  if {[llength $copies] > 1 && $test_net ne "NULL"} {
    set enable [odb::dbNet_create $block "[$gate getName]_test_enable"]
    set buffer [odb::dbInst_create $block $enable_master "[$gate getName]_test_enable_buffer"]
    [$buffer findITerm A] connect $test_net
    [$buffer findITerm Y] connect $enable
    set x 0
    set y 0
    foreach copy $copies {
      [$copy findITerm SE] disconnect
      [$copy findITerm SE] connect $enable
      set x [expr {$x + [lindex [$copy getLocation] 0]}]
      set y [expr {$y + [lindex [$copy getLocation] 1]}]
    }
    $buffer setLocation [expr {$x / [llength $copies]}] [expr {$y / [llength $copies]}]
    $buffer setPlacementStatus PLACED
    set_region $buffer [region_of [lindex $copies 0]]
    incr enable_buffers
  }
}
puts "cts: clock gates split into $split_count more copies, $enable_buffers test enable buffers"

# ----------------------------------------------------------------------------
# Region roots
# ----------------------------------------------------------------------------

# One tree over the whole L put its upper branch points over the slices,
# between the hub and the south strip, and reached some south leaves from a
# north branch through 300 um of repeaters. Its registers spread from 498 to
# 737 ps and hold repair then added 7,378 buffers (run 018). Each placement
# region (the south strip, the stream band, the hub, column A's feed and
# each request bank) therefore gets a root buffer at the middle of its clock
# pins, and one tree over its registers and clock gate copies. With the
# banks and column A's feed on the hub's tree, the build port's registers
# spread from 346 to 662 ps (run 046b).
set root_master [[ord::get_db] findMaster [lindex $::env(CLOCK_BUFFERS) end]]
set south_top [ord::microns_to_dbu $::env(SOUTH_STRIP)]
set gate_pins {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set region [region_of $inst]
  if {$region eq ""} {
    set region [expr {[lindex [$inst getLocation] 1] < $south_top ? "south" : "hub"}]
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict lappend gate_pins $region $iterm
  } else {
    dict lappend register_pins $region $iterm
  }
}
set regions [lsort -unique [concat [dict keys $gate_pins] [dict keys $register_pins]]]
foreach region $regions {
  foreach table {gate_pins register_pins} {
    if {![dict exists [set $table] $region]} {
      dict set $table $region {}
    }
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

# ----------------------------------------------------------------------------
# Sink places
# ----------------------------------------------------------------------------

# The tree builder looks each sink up by the place of its clock pin, so of
# two sinks whose pins share a place it connects one and leaves the other
# without a net. The gate copies, the enable buffers and the region roots
# are therefore legalized before the trees, and the stage stops on any tree
# net whose clock pins still share a place.
proc shared_sink_places {net_names} {
  set block [ord::get_db_block]
  set shared {}
  foreach name $net_names {
    set seen {}
    foreach iterm [[$block findNet $name] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [location_of $iterm] x y
      }
      set key "$x $y"
      if {[dict exists $seen $key]} {
        lappend shared "[dict get $seen $key] [$iterm getName]"
      } else {
        dict set seen $key [$iterm getName]
      }
    }
  }
  return $shared
}

proc tree_sinks {net_names} {
  set block [ord::get_db_block]
  set sinks {}
  foreach name $net_names {
    foreach iterm [[$block findNet $name] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

set shared [shared_sink_places $tree_nets]
puts "cts: [llength $shared] pairs of clock pins share a place before legalization"
detailed_placement -max_displacement {140 140}
set shared [shared_sink_places $tree_nets]
if {[llength $shared]} {
  error "cts: [llength $shared] pairs of clock pins share a place before the tree: [join [lrange $shared 0 19] {, }]"
}
set sinks_before [tree_sinks $tree_nets]
puts "cts: [llength $sinks_before] sinks on [llength $tree_nets] tree nets, no two at one place"

# Part of the clock network (the feed's repeaters and the delay chains) is
# estimated with the signal wires' setting. The balance and the latency
# target use the same setting as the repair after them, M4: with another
# setting there, the repair saw the registers 80 ps later (run 021), and
# 10 to 40 ps later (run 047).
set_wire_rc -clock -layer $::env(CLOCK_RC_LAYER)
set_wire_rc -signal -layer M4
clock_tree_synthesis -clk_nets [join $tree_nets " "] -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  {*}$::env(CTS_OPTIONS) -buf_list $::env(CLOCK_BUFFERS) -root_buf [lindex $::env(CLOCK_BUFFERS) end]

# A clock gate or any other sink that the tree builder leaves without a net
# on its clock pin stops the stage (run 056:
# u_stream_0.g_entry[4].u_gate.u_cell_split_28, four registers unclocked
# through the route).
proc unclocked_sinks {sinks} {
  set names {}
  foreach iterm $sinks {
    if {[$iterm getNet] eq "NULL"} {
      lappend names [$iterm getName]
    }
  }
  return $names
}
set unclocked [unclocked_sinks $sinks_before]
if {[llength $unclocked]} {
  error "cts: [llength $unclocked] clock pins have no net after the tree: [join [lrange $unclocked 0 19] { }]"
}

proc unclocked_gates {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] eq "NULL"} {
      lappend names [$inst getName]
    }
  }
  return $names
}
set unclocked [unclocked_gates]
if {[llength $unclocked]} {
  error "cts: [llength $unclocked] clock gates have no clock after the tree: [join $unclocked { }]"
}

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

proc mean_arrival_min {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_min_rise]}]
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
# 024).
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
    if {[dict get $reference $region] eq ""} {
      continue
    }
    set offset [expr {$mean - [dict get $reference $region]}]
    if {$offset < -$::env(CLOCK_DELAY_STEP_PS)} {
      delay_pin $entry clock_group_delay_${delayed}_$round
      incr delayed
    } elseif {$offset > $::env(CLOCK_DELAY_STEP_PS)} {
      incr late
    }
  }
  puts [format "cts: gated groups from %.1f to %.1f ps, %d delayed, %d late" \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $delayed $late]
  if {!$delayed} {
    break
  }
}

detailed_placement -max_displacement {140 140}

# ----------------------------------------------------------------------------
# Latency target
# ----------------------------------------------------------------------------

# Every region's registers are clocked at the trunk's latency to a slice
# clock pin plus the slice's own insertion delay. A region whose mean is
# early gets delay buffers at its root, and one that is late delays the
# slice feed for all. Against the routed top of run 044, placement
# parasitics saw the south strip's and the stream band's registers 35 ps
# early and the slice pins 7 ps late, while the hub's stayed within 10 ps.
# Those regions' targets therefore carry the offsets of
# CLOCK_REGION_OFFSETS.
set region_offsets {}
foreach entry $::env(CLOCK_REGION_OFFSETS) {
  lassign [split $entry :] region offset
  dict set region_offsets $region $offset
}
set slice_insertion [string trim [read [open $::env(SLICE_INSERTION)]]]
set slice_insertion_fast [string trim [read [open $::env(SLICE_INSERTION_FF)]]]
set slice_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == tmu_slice"] -filter "name == $::env(CLOCK_PORT)"]
set tolerance $::env(CLOCK_TARGET_TOLERANCE)

proc region_sinks {region} {
  set sinks [dict get $::ungated $region]
  foreach group $::gate_groups {
    if {[lindex $group 2] eq $region} {
      lappend sinks {*}[lindex $group 1]
    }
  }
  return $sinks
}

set steps 0
for {set round 0} {$round < $::env(CLOCK_DELAY_STEPS_MAX)} {incr round} {
  estimate_parasitics -placement
  set slices_mean [mean_arrival $slice_clock_pins]
  set target [expr {$slices_mean + $slice_insertion}]
  set latest -1e9
  set early {}
  set line {}
  foreach region $regions {
    set mean [group_mean [region_sinks $region]]
    if {$mean eq ""} {
      error "cts: region $region has no timed clock pin"
    }
    set offset [expr {[dict exists $region_offsets $region] ? [dict get $region_offsets $region] : 0}]
    set gap [expr {$mean - $offset - $target}]
    dict set region_gap $region $gap
    set latest [expr {max($latest, $gap)}]
    if {$gap < -$tolerance} {
      lappend early $region
    }
    lappend line [format "%s %+.1f" $region $gap]
  }
  puts [format "cts: target %.1f ps (slice pins %.1f ps), %s" $target $slices_mean [join $line ", "]]
  # Each round inserts as many buffers as the gap holds whole steps, at
  # least one, and then measures again.
  if {$latest > $tolerance} {
    set count [expr {max(1, int($latest / $::env(CLOCK_DELAY_STEP_PS)))}]
    for {set index 0} {$index < $count} {incr index} {
      delay_pin slice_clock_root/A clock_feed_delay_${round}_$index
    }
    incr steps $count
    detailed_placement -max_displacement {140 140}
    continue
  }
  if {![llength $early]} {
    break
  }
  foreach region $early {
    set count [expr {max(1, int(-[dict get $region_gap $region] / $::env(CLOCK_DELAY_STEP_PS)))}]
    for {set index 0} {$index < $count} {incr index} {
      delay_pin clock_root_$region/A clock_region_delay_${region}_${round}_$index
    }
    incr steps $count
  }

  # Legalization spreads a chain that was inserted at one point, so each
  # round measures the legal placement. Measured before it, the regions
  # came out up to 64 ps later than the loop had left them (run 047).
  detailed_placement -max_displacement {140 140}
}
detailed_placement -max_displacement {140 140}

set report [open $::env(STAGE_DIR)/latency_target.rpt w]
puts $report [format "%-28s %10.1f" "slice clock pins (ps)" $slices_mean]
puts $report [format "%-28s %10.1f" "slice insertion (ps)" $slice_insertion]
puts $report [format "%-28s %10.1f" "target (ps)" $target]
puts $report "region gaps after the offsets of CLOCK_REGION_OFFSETS (ps)"
foreach region $regions {
  set gap [dict get $region_gap $region]
  puts $report [format "%-28s %+10.1f" $region $gap]
  if {abs($gap) > $tolerance} {
    puts "cts: $region misses the latency target by [format %+.1f $gap] ps"
  }
}
puts $report [format "%-28s %10d" "delay buffers" $steps]
close $report

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Signal wires are estimated as M4 here. With M7, whose resistance is a
# third of the routed top's average, the repair left 3,227 slew misses at
# global route, and with M4 and the margins below, 713 (runs 041, 046b).
# The SDC is read once the parasitics are estimated, since the port budgets
# count from the register nearest the mean clock arrival as it then stands.
set_wire_rc -signal -layer M4
estimate_parasitics -placement
read_sdc $::env(SDC_FUNC)
clock_group_report $::env(STAGE_DIR)/clock_groups.rpt $target \
  [expr {[mean_arrival_min $slice_clock_pins] + $slice_insertion_fast}] clk

# Setup with scan_en held low, as sign-off times the functional mode. Left
# free, the enable tree's paths to the SE pins missed by up to 314 ps at
# the core clock (run 018), though the enable switches only between shift
# cycles at 10 ns.
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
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
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)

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
