# ============================================================================
# groute.tcl
# Top global route on M2 to M7, repair and congestion
# ============================================================================

set_thread_count $::env(THREADS)
read_db $::env(TOP_BUILD)/cts/tmu.odb
source flow/common/corners.tcl
read_liberty -corner ss $::env(SLICE_LIB)
read_liberty -corner ff $::env(SLICE_LIB_FF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_wire_rc -clock -layer $::env(CLOCK_RC_LAYER)

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# The global router closes its top layer over any macro that obstructs the
# layer below, which would leave no vertical layer over a slice. M8 is
# therefore given to it as the top layer with no capacity, so M7 stays open
# and no signal takes M8. The router still halves M7 over the slices, where
# it expects fat vias down to M6 that the top never places, so M7 gets no
# further margin.
set_routing_layers -signal $::env(MIN_LAYER)-$::env(GUARD_LAYER) -clock M4-$::env(MAX_LAYER)
set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) $::env(ROUTE_ADJUSTMENT)
set_global_routing_layer_adjustment $::env(MAX_LAYER) $::env(ROUTE_ADJUSTMENT_TOP)
set_global_routing_layer_adjustment $::env(GUARD_LAYER) 1.0

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The tree's root nets carry a non-default rule of double spacing. With the
# route over capacity, the router then dropped those rules a few nets at a
# time, with five more passes after each drop, and had not finished in half
# an hour (run 013). The rules are taken off before routing.
set relaxed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr relaxed
  }
}
puts "groute: non-default rule taken off $relaxed clock nets"

# An overflowing route is kept, so that its congestion can be read, and
# detailed routing refuses it unless told otherwise.
tee -file $::env(STAGE_DIR)/global_route.rpt -variable log \
  "global_route -allow_congestion -congestion_report_file $::env(STAGE_DIR)/congestion.rpt -verbose \
    -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS)"
if {![regexp {Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> overflow]} {
  error "no congestion table in the global route report"
}
set report [open $::env(STAGE_DIR)/overflow.txt w]
puts $report $overflow
close $report
puts "groute: overflow $overflow"
estimate_parasitics -global_routing

# The port budgets count from the register nearest the mean clock arrival.
# Chosen before any parasitics were estimated, that register stood 170 ps
# early, and hold repair delayed every input port (run 019).
read_sdc $::env(SDC_FUNC)

# ----------------------------------------------------------------------------
# Repair on routed parasitics
# ----------------------------------------------------------------------------

# The repair on the global route's parasitics is left to the routed ECO
# stage, which repairs slew, setup and hold on extracted parasitics: here,
# repair_design had not ended its first pass over the 63,630 nets after
# 11 minutes on one core (run 041), and in runs 025, 029 and 034b the stage
# was stopped unfinished. GROUTE_REPAIR = 1 runs it.
if {$::env(GROUTE_REPAIR)} {
  # Setup is repaired with scan_en held low, as sign-off times the functional
  # mode. Left free, the enable tree's paths to the SE pins missed by up to
  # 314 ps after the tree (run 018), though the enable only switches between
  # shift cycles at 10 ns. Hold is repaired with it free, for the chains.
  repair_design
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
  unset_case_analysis [get_ports scan_en]
  # Hold buffers from the kit's HB cells, as in the tree stage
  unset_dont_use [get_lib_cells */HB*xp67*]
  if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 20} message]} {
    puts "groute: hold repair stopped: $message"
  }
  set_dont_use [get_lib_cells */HB*xp67*]

  global_route -start_incremental
  detailed_placement -max_displacement {140 140}
  global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion_repair.rpt
}
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
source flow/common/timing_reports.tcl
timing_reports $::env(STAGE_DIR)

# Clock arrivals by register group against the latency target
source flow/common/clock_groups.tcl
set slice_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == tmu_slice"] -filter "name == $::env(CLOCK_PORT)"]
set late 0.0
set early 0.0
foreach pin $slice_clock_pins {
  set late [expr {$late + [get_property $pin arrival_max_rise]}]
  set early [expr {$early + [get_property $pin arrival_min_rise]}]
}
set late [expr {$late / [llength $slice_clock_pins] + [string trim [read [open $::env(SLICE_INSERTION)]]]}]
set early [expr {$early / [llength $slice_clock_pins] + [string trim [read [open $::env(SLICE_INSERTION_FF)]]]}]
clock_group_report $::env(STAGE_DIR)/clock_groups.rpt $late $early clk
set_case_analysis 0 [get_ports scan_en]
puts [format "functional setup at ss, scan_en low: %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
report_tns -digits 1
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end \
  > $::env(STAGE_DIR)/func_setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $::env(STAGE_DIR)/func_setup_paths.rpt
unset_case_analysis [get_ports scan_en]

write_guides $::env(STAGE_DIR)/route.guide
write_db $::env(STAGE_DIR)/tmu.odb
