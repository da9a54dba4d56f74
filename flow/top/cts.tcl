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
# Register trees
# ----------------------------------------------------------------------------

set_wire_rc -clock -layer $::env(CLOCK_RC_LAYER)
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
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
set register_root [lindex [get_pins -of_objects [get_nets $::env(CLOCK_PORT)] -filter "direction == input"] 0]
foreach pin [get_pins -of_objects [get_nets $::env(CLOCK_PORT)] -filter "direction == input"] {
  if {[get_full_name [get_cells -of_objects $pin]] ne "slice_clock_root"} {
    set register_root $pin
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
    set load $register_root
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

read_sdc $::env(SDC_FUNC)
set_wire_rc -signal -layer M7
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
report_checks -path_delay min -group_path_count 10 -fields {input_pin} -digits 1 \
  > $::env(STAGE_DIR)/hold_before_repair.rpt

# A hold repair that runs out of buffers leaves the database to be judged
# from its reports instead of stopping the stage.
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 20} message]} {
  puts "cts: hold repair stopped: $message"
}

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
