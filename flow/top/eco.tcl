# ============================================================================
# eco.tcl
# Routed top: clock latency, timing and slew repair
# ============================================================================

set_thread_count $::env(THREADS)
read_db $::env(TOP_BUILD)/route/tmu.odb
source flow/common/corners.tcl
read_liberty -corner ss $::env(SLICE_LIB)
read_liberty -corner ff $::env(SLICE_LIB_FF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_routing_layers -signal $::env(MIN_LAYER)-$::env(GUARD_LAYER) -clock M4-$::env(MAX_LAYER)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so both corners read one SPEF.
# Nets that the stage adds or splits carry no parasitics afterwards, and
# the short ones beside their drivers are timed as bare pins.
define_process_corner -ext_model_index 0 $::env(RCX_RULES)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_DIR)/extracted.spef
foreach corner {ss ff} {
  read_spef -corner $corner $::env(STAGE_DIR)/extracted.spef
}
read_sdc $::env(SDC_FUNC)
read_sdc $::env(SDC_FUNC_SCAN)

proc electrical_violators {} {
  set report $::env(STAGE_DIR)/electrical.rpt
  report_check_types -max_slew -max_capacitance -violators > $report
  set channel [open $report]
  set count [regexp -all -line {VIOLATED} [read $channel]]
  close $channel
  return $count
}

# Setup is reported with scan_en held low, as the functional mode times it.
source flow/common/path_summary.tcl

proc eco_report {label} {
  set_case_analysis 0 [get_ports scan_en]
  set channel [open $::env(STAGE_DIR)/paths_[string map {" " _} $label].txt w]
  path_summary setup [find_timing_paths -path_delay max -group_path_count 40 -unique_paths_to_endpoint] $channel
  path_summary hold [find_timing_paths -path_delay min -group_path_count 40 -unique_paths_to_endpoint] $channel
  close $channel
  puts [format "eco: %s setup %.1f ps, hold %.1f ps, %d electrical violators (%s)" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [electrical_violators] [clock format [clock seconds] -format %T]]
  unset_case_analysis [get_ports scan_en]
}
eco_report "routed"

# ----------------------------------------------------------------------------
# Snapshot
# ----------------------------------------------------------------------------

remove_fillers

# The incremental route starts from a full global route with the global
# route stage's layers and adjustments, which gives the kept wires the
# guides that they were routed on.
set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) $::env(ROUTE_ADJUSTMENT)
set_global_routing_layer_adjustment $::env(MAX_LAYER) $::env(ROUTE_ADJUSTMENT_TOP)
set_global_routing_layer_adjustment $::env(GUARD_LAYER) 1.0
global_route -start_incremental -allow_congestion \
  -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS)

proc net_signature {net} {
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $pins]
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set signatures [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set signatures [$net getName] [net_signature $net]
  }
}

# Only new and resized cells may move.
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
# Clock latency
# ----------------------------------------------------------------------------

# Registers under each output net of the tree: through buffers, inverters
# and clock gates, down to the clock pins of registers. The slices are no
# sinks here.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      continue
    }
    set through ""
    if {$pin eq "CLK" && [$inst findITerm GCLK] ne "NULL"} {
      set through [$inst findITerm GCLK]
    } elseif {$pin eq "A" && [$inst findITerm Y] ne "NULL"} {
      set through [$inst findITerm Y]
    } elseif {$pin eq "CLK"} {
      lappend sinks $iterm
      continue
    }
    if {$through ne "" && [$through getNet] ne "NULL"} {
      lappend sinks {*}[clock_sinks [$through getNet]]
    }
  }
  return $sinks
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [get_property [sta_pin $iterm] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

set slice_insertion [string trim [read [open $::env(SLICE_INSERTION)]]]
set slice_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == tmu_slice"] \
  -filter "name == $::env(CLOCK_PORT)"]
proc latency_target {} {
  set sum 0.0
  foreach pin $::slice_clock_pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $::slice_clock_pins] + $::slice_insertion + $::env(ECO_CLOCK_OFFSET_PS)}]
}

proc delay_pin {iterm name} {
  insert_buffer -buffer_cell $::env(CLOCK_DELAY_BUFFER) -load_pins [sta_pin $iterm] \
    -buffer_name $name -net_name ${name}_net
}

set regions {}
foreach inst [$block getInsts] {
  if {[string match clock_root_* [$inst getName]]} {
    lappend regions [string range [$inst getName] [string length clock_root_] end]
  }
}
set regions [lsort $regions]
set region_sinks [dict create]
foreach region $regions {
  dict set region_sinks $region [clock_sinks [[[$block findInst clock_root_$region] findITerm Y] getNet]]
}

# Region roots: each region's mean is brought to the target by delay
# buffers in front of its root, which stands beside its delay chain.
set step $::env(CLOCK_DELAY_STEP_PS)
set added 0
for {set round 0} {$round < $::env(CLOCK_DELAY_STEPS_MAX)} {incr round} {
  set target [latency_target]
  set line {}
  set delayed 0
  foreach region $regions {
    set gap [expr {[mean_arrival [dict get $region_sinks $region]] - $target}]
    lappend line [format "%s %+.1f" $region $gap]
    if {$gap < -$::env(CLOCK_TARGET_TOLERANCE)} {
      set count [expr {max(1, int(round(-$gap / $step)))}]
      for {set index 0} {$index < $count} {incr index} {
        delay_pin [[$block findInst clock_root_$region] findITerm A] eco_clock_root_${region}_${round}_$index
      }
      incr delayed $count
    }
  }
  puts [format "eco: target %.1f ps, %s" $target [join $line ", "]]
  if {!$delayed} {
    break
  }
  incr added $delayed
  place_new
}

# Leaves: a leaf buffer or gate whose registers stand more than
# ECO_LEAF_TOLERANCE_PS before the target gets delay buffers at its input.
# Late leaves stay late. Leaves that also drive other tree cells are left,
# since a delay there moves the whole branch.
set leaves [dict create]
dict for {region sinks} $region_sinks {
  foreach iterm $sinks {
    set driver [[$iterm getNet] getFirstOutput]
    dict lappend leaves [[$driver getInst] getName] $iterm
  }
}
set mixed 0
dict for {name sinks} $leaves {
  set driver [$block findInst $name]
  set output [expr {[$driver findITerm GCLK] ne "NULL" ? [$driver findITerm GCLK] : [$driver findITerm Y]}]
  if {[llength [[$output getNet] getITerms]] != [llength $sinks] + 1} {
    dict unset leaves $name
    incr mixed
  }
}
for {set round 0} {$round < $::env(CLOCK_DELAY_STEPS_MAX)} {incr round} {
  set target [latency_target]
  set delayed 0
  set worst 0.0
  dict for {name sinks} $leaves {
    set gap [expr {[mean_arrival $sinks] - $target}]
    set worst [expr {min($worst, $gap)}]
    if {$gap < -$::env(ECO_LEAF_TOLERANCE_PS)} {
      set driver [$block findInst $name]
      set input [expr {[$driver findITerm CLK] ne "NULL" ? [$driver findITerm CLK] : [$driver findITerm A]}]
      set count [expr {max(1, int(round(-$gap / $step)))}]
      for {set index 0} {$index < $count} {incr index} {
        delay_pin $input eco_clock_leaf_[incr added]
      }
      incr delayed
    }
  }
  puts [format "eco: %d leaves, earliest %+.1f ps, %d delayed, %d left as they drive tree cells" \
    [dict size $leaves] $worst $delayed $mixed]
  if {!$delayed} {
    break
  }
  place_new
}

set report [open $::env(STAGE_DIR)/latency.rpt w]
puts $report [format "%-24s %8s %10s %10s %10s" region registers "mean (ps)" "min (ps)" "max (ps)"]
foreach region $regions {
  set arrivals [lmap iterm [dict get $region_sinks $region] {
    get_property [sta_pin $iterm] arrival_max_rise
  }]
  puts $report [format "%-24s %8d %+10.1f %+10.1f %+10.1f" $region [llength $arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $target}] \
    [expr {[tcl::mathfunc::min {*}$arrivals] - $target}] [expr {[tcl::mathfunc::max {*}$arrivals] - $target}]]
}
puts $report [format "%-24s %8.1f" "target (ps)" $target]
puts $report [format "%-24s %8d" "delay buffers" $added]
close $report
read_sdc $::env(SDC_FUNC)
read_sdc $::env(SDC_FUNC_SCAN)
eco_report "clock balanced"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
eco_report "slew repaired"
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
unset_case_analysis [get_ports scan_en]
eco_report "setup repaired"
# Hold buffers on an input port's own net delay every path from the port.
# On col1_ready they fixed one short path and took the 273 column data
# registers' setup from -14 to -107 ps (run 049c), so the ports' nets are
# left alone and the buffers go nearer the registers.
unset_dont_use [get_lib_cells */HB*xp67*]

# Port paths that miss hold get their delay cells at the register's own
# pin, one a round, so that no path shared with other registers slows.
set mended 0
for {set round 0} {$round < $::env(ECO_PORT_HOLD_ROUNDS)} {incr round} {
  set count 0
  foreach path [find_timing_paths -path_delay min -group_path_count 5000 -unique_paths_to_endpoint -slack_max 0] {
    if {![get_property [get_property $path startpoint] is_port]} {
      continue
    }
    if {[catch {insert_buffer -buffer_cell $::env(ECO_PORT_HOLD_BUFFER) -load_pins [get_property $path endpoint] \
                  -buffer_name eco_port_hold_$mended -net_name eco_port_hold_net_$mended} message]} {
      error "eco: no delay cell at [get_full_name [get_property $path endpoint]]: $message"
    }
    incr mended
    incr count
  }
  puts "eco: port hold round $round, $count delay cells"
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
if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 5} message]} {
  puts "eco: hold repair stopped: $message"
}
set_dont_use [get_lib_cells */HB*xp67*]
unset_dont_touch $port_nets
eco_report "hold repaired"
place_new
check_placement -verbose

# ----------------------------------------------------------------------------
# Touched nets
# ----------------------------------------------------------------------------

# A net is routed again when its pins changed, or when one of its cells is
# new, resized or moved. The nets that the detailed route left in violation
# join them.
set touched [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
    dict set touched $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
source flow/common/route_mend.tcl
foreach net [route_drc_nets $::env(TOP_BUILD)/route/route_drc.rpt] {
  dict set touched [$net getName] $net
}

global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion.rpt
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set listing [open $::env(STAGE_DIR)/touched_nets.txt w]
puts $listing [join [dict keys $touched] "\n"]
close $listing
set listing [open $::env(STAGE_DIR)/changed_instances.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]
      || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    puts $listing $name
  }
}
close $listing
puts "eco: [dict size $touched] touched nets lose their wires"

# eco_blockers.py adds the kept wires that cross the changed cells and
# clears the other nets' guides.

write_db $::env(STAGE_DIR)/patched.odb
