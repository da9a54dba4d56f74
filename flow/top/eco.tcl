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

set ::eco_name eco
source flow/top/eco_procs.tcl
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

eco_snapshot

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
eco_hold_repair eco $::env(ECO_PORT_HOLD_ROUNDS) $::env(ECO_HOLD_MARGIN) 5
eco_report "hold repaired"
place_new
check_placement -verbose

# ----------------------------------------------------------------------------
# Touched nets
# ----------------------------------------------------------------------------

# The touched nets, and the nets that the detailed route left in violation
set touched [touched_nets]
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
write_touched $touched
puts "eco: [dict size $touched] touched nets lose their wires"

# eco_blockers.py adds the kept wires that cross the changed cells and
# clears the other nets' guides.

write_db $::env(STAGE_DIR)/patched.odb
