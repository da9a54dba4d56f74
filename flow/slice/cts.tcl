# ============================================================================
# cts.tcl
# Slice clock tree, SRAM clock hook-up and repair
# ============================================================================

set_thread_count $::env(THREADS)
set build [file dirname $::env(STAGE_DIR)]
read_db $build/place/tmu_slice.odb
source flow/common/corners.tcl
read_sdc $::env(SDC_FUNC)
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder puts the SRAMs on a macro tree of their own, which clocks
# them well ahead of the registers that feed them. Their clock pins leave
# the net here and join the register tree once it is built.
set root [$block findNet $::env(CLOCK_PORT)]
set root_registers {}
foreach term [$root getITerms] {
  if {[[$term getMTerm] getSigType] eq "CLOCK" && [[[$term getInst] getMaster] isCore]
      && ![string match ICG* [[[$term getInst] getMaster] getName]]} {
    lappend root_registers [$term getInst]
  }
}
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
    set pin [$inst findITerm clk]
    $pin disconnect
    lappend sram_pins $pin
  }
}
puts "cts: [llength $sram_pins] SRAM clock pins held off the tree"

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The platform prices clock wires at 51 ohm/um, nearly three times M5's, so
# the builder would size the tree for wires it never routes.
set_wire_rc -clock -layer $::env(CLOCK_RC_LAYER)

clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  {*}$::env(CTS_OPTIONS) -buf_list $::env(CLOCK_BUFFERS) -root_buf [lindex $::env(CLOCK_BUFFERS) end]

# ----------------------------------------------------------------------------
# SRAMs on the register tree
# ----------------------------------------------------------------------------

# Each SRAM clock pin lies up to 80 um from the nearest leaf, and a pin on
# a leaf net arrived up to 160 ps after the registers. So each SRAM gets
# two buffers of its own instead: a driver beside a branch buffer some
# levels above that leaf, and a leaf buffer at the pin. The branch level
# sets the SRAM's latency against the registers' mean.
set leaves {}
foreach register $root_registers {
  set driver [[[$register findITerm CLK] getNet] getFirstOutput]
  if {$driver ne "NULL"} {
    dict set leaves [[$driver getInst] getName] [$driver getInst]
  }
}
set buffer_master [[ord::get_db] findMaster [lindex $::env(CLOCK_BUFFERS) end]]
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set index 0
foreach pin $sram_pins {
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best 0
  dict for {name leaf} $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set branch $nearest
  for {set level 1} {$level < $::env(SRAM_CLOCK_LEVELS)} {incr level} {
    set branch [[[$branch findITerm A] getNet] getFirstOutput]
    set branch [$branch getInst]
  }
  set branch_net [[$branch findITerm A] getNet]

  set trunk [odb::dbNet_create $block sram_clock_trunk_$index]
  set leaf_net [odb::dbNet_create $block sram_clock_$index]
  $trunk setSigType CLOCK
  $leaf_net setSigType CLOCK
  set driver [odb::dbInst_create $block $buffer_master sram_clock_driver_$index]
  [$driver findITerm A] connect $branch_net
  [$driver findITerm Y] connect $trunk
  $driver setLocation {*}[$branch getLocation]
  $driver setPlacementStatus PLACED
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  [$buffer findITerm A] connect $trunk
  [$buffer findITerm Y] connect $leaf_net
  $pin connect $leaf_net
  $buffer setLocation [expr {[[[$pin getInst] getBBox] xMin] - $halo - [$buffer_master getWidth]}] $pin_y
  $buffer setPlacementStatus PLACED
  puts "cts: [[$pin getInst] getName] hangs on [$branch_net getName] through sram_clock_driver_$index"
  incr index
}
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------

# The port budgets count from the mean arrival at the registers, which
# only exists now.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement
report_clock_skew -setup -digits 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 30

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
source flow/common/timing_reports.tcl
timing_reports $::env(STAGE_DIR)

write_db $::env(STAGE_DIR)/tmu_slice.odb
