# ============================================================================
# eco_final.tcl
# Last routed round of the top: slew and hold on the final wiring
# ============================================================================

# The ECO stage balances the clocks and repairs hold on the route stage's
# wiring, and its placement is then routed again whole. That route moves
# the clock nets' wires, and hold at FF fell from +5.0 to -41.4 ps across
# it (run 049r). This round times the routed result on its own extracted
# parasitics, repairs slew and hold with few cells, and routes only the
# nets that it touches, beside the kept wiring.

set_thread_count $::env(THREADS)
read_db $::env(ECO_FINAL_INPUT)
source flow/common/corners.tcl
read_liberty -corner ss $::env(SLICE_LIB)
read_liberty -corner ff $::env(SLICE_LIB_FF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_routing_layers -signal $::env(MIN_LAYER)-$::env(GUARD_LAYER) -clock M4-$::env(MAX_LAYER)
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 $::env(RCX_RULES)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_DIR)/extracted.spef
foreach corner {ss ff} {
  read_spef -corner $corner $::env(STAGE_DIR)/extracted.spef
}
read_sdc $::env(SDC_FUNC)
read_sdc $::env(SDC_FUNC_SCAN)

set ::eco_name eco_final
source flow/top/eco_procs.tcl
eco_report "routed"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

remove_fillers
set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) $::env(ROUTE_ADJUSTMENT)
set_global_routing_layer_adjustment $::env(MAX_LAYER) $::env(ROUTE_ADJUSTMENT_TOP)
set_global_routing_layer_adjustment $::env(GUARD_LAYER) 1.0
global_route -start_incremental -allow_congestion \
  -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS)
eco_snapshot

# The clock tree is not touched: setup is not repaired here, since a
# setup repair resizes shared cells and moves the hold of every register
# behind them.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
eco_report "slew repaired"
eco_hold_repair eco_final $::env(ECO_PORT_HOLD_ROUNDS) $::env(ECO_HOLD_MARGIN) 2
eco_report "hold repaired"
place_new
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing the touched nets
# ----------------------------------------------------------------------------

set touched [touched_nets]
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion.rpt
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
write_touched $touched
puts "eco_final: [dict size $touched] touched nets lose their wires"

set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock M4-$::env(MAX_LAYER)
detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

write_db $::env(STAGE_DIR)/tmu.odb
