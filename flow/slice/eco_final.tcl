# ============================================================================
# eco_final.tcl
# Second routed ECO of the slice: the misses left by the first round
# ============================================================================

# The first round rebuilt half of some clock leaves and reran every wire.
# Its new clock nets were timed on estimates, so its hold and slew came
# out worse once routed. This round starts from the routed result of the
# first and changes few cells.

set_thread_count $::env(THREADS)
set build [file dirname $::env(STAGE_DIR)]
read_db $build/eco/tmu_slice.odb
source flow/common/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 $::env(RCX_RULES)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_DIR)/extracted.spef
foreach corner {ss ff} {
  read_spef -corner $corner $::env(STAGE_DIR)/extracted.spef
}

proc eco_report {label} {
  puts [format "eco_final: %s setup %.1f ps, hold %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
eco_report "routed"

# ----------------------------------------------------------------------------
# Snapshot
# ----------------------------------------------------------------------------

# Each cell's master and place before the edits, to count the changes
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

# ----------------------------------------------------------------------------
# Input ports without a buffer
# ----------------------------------------------------------------------------

# An input whose net reaches logic other than one buffer gets a buffer in
# front of all its loads. The clock port feeds the tree's root buffer.
set buffered 0
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {[$term getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads {}
  set only_buffer 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins [$iterm getName]]
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set only_buffer 0
      }
    }
  }
  if {[llength $loads] == 0 || ($only_buffer && [llength $loads] == 1)} {
    continue
  }
  insert_buffer -buffer_cell $::env(ECO_PORT_BUFFER) -load_pins $loads \
    -buffer_name eco_input_buffer_$buffered -net_name eco_input_net_$buffered
  incr buffered
}
puts "eco_final: $buffered input ports buffered"

# ----------------------------------------------------------------------------
# Late port registers
# ----------------------------------------------------------------------------

# A register named in ECO_EARLY_REGISTERS moves from its clock leaf to the
# net that feeds the leaf's buffer, one buffer earlier. Names are given
# without the netlist's escapes.
foreach register $::env(ECO_EARLY_REGISTERS) {
  set iterm NULL
  foreach inst [$block getInsts] {
    if {[string map {\\ ""} [$inst getName]] eq $register} {
      set iterm [$inst findITerm CLK]
      break
    }
  }
  if {$iterm eq "NULL"} {
    error "eco_final: clock pin of $register not found"
  }
  set pin_name $register/CLK
  set leaf [$iterm getNet]
  set driver [$leaf getFirstOutput]
  set feed ""
  foreach input [[$driver getInst] getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      set feed [$input getNet]
    }
  }
  if {$feed eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "eco_final: $pin_name is not fed by a clock buffer"
  }
  $iterm disconnect
  $iterm connect $feed
  puts "eco_final: $pin_name moved from [$leaf getName] to [$feed getName]"
}

# A register named in ECO_LATE_REGISTERS gets a buffer between its clock
# leaf and its clock pin, one buffer later. u_build.write_data[31] stood
# 51.0 ps before the port registers' mean at SS, against 50 ps (run 039).
set late 0
foreach register $::env(ECO_LATE_REGISTERS) {
  set load [get_pins -quiet $register/CLK]
  if {[llength $load] != 1} {
    error "eco_final: clock pin of $register not found"
  }
  insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins $load \
    -buffer_name eco_late_clock_buffer_$late -net_name eco_late_clock_net_$late
  puts "eco_final: $register/CLK one buffer later"
  incr late
}

# ----------------------------------------------------------------------------
# Named hold pins
# ----------------------------------------------------------------------------

# A pin named in ECO_FINAL_HOLD_PINS gets a delay buffer, for an endpoint
# that the repair leaves short once the round is routed again.
set index 0
foreach pin $::env(ECO_FINAL_HOLD_PINS) {
  set load [get_pins -quiet $pin]
  if {[llength $load] != 1} {
    error "eco_final: hold pin $pin not found"
  }
  insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins $load \
    -buffer_name eco_final_hold_buffer_$index -net_name eco_final_hold_net_$index
  incr index
}
puts "eco_final: $index named hold pins buffered"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Slew is repaired with a margin, since the sign-off extraction gave the
# worst net 10% more slew than the flow's extraction.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 10
eco_report "repaired"

# Only new and resized cells may move. A resized cell that stayed locked
# overlapped its neighbour (run 012).
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion.rpt

# ----------------------------------------------------------------------------
# Routing again
# ----------------------------------------------------------------------------

# The incremental global route gives fresh guides to every net of the routed
# database, so wires kept from the last round lie off their guides. Routing
# only the changed nets met about a million violations in the first pass
# (run 012), so every signal wire is removed, as in the first round.
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]
      || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr touched
  }
}
set rerouted 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco_final: $touched cells new, resized or moved; $rerouted nets routed again"

detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

write_db $::env(STAGE_DIR)/tmu_slice.odb
