# ============================================================================
# tmu_shift.sdc
# Top-level scan shift mode, both clocks at 100 MHz
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

set_clock_uncertainty -setup 300 [get_clocks {clk hclk}]
set_clock_uncertainty -hold  8   [get_clocks {clk hclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk hclk}]
}

# Shift holds every scan flop on its SI input and every clock gate open.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Functional interfaces and crossings
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] tmu_top_ports.sdc]
source [file join [file dirname [info script]] tmu_top_crossings.sdc]

# ----------------------------------------------------------------------------
# Scan interface
# ----------------------------------------------------------------------------

# The chain ends of the slices run straight to the scan ports, so each
# side takes a fifth of the shift period. scan_en is held by case analysis.
set shift_core_inputs [lrange $scan_core_inputs 1 end]
set_input_delay  {*}$core_clock   -max 2000 $shift_core_inputs
set_input_delay  {*}$core_clock   -min 0    $shift_core_inputs
set_output_delay {*}$core_clock   -max 2000 $scan_core_outputs
set_output_delay {*}$core_clock   -min 0    $scan_core_outputs
set_input_delay  {*}$fabric_clock -max 2000 $scan_fabric_inputs
set_input_delay  {*}$fabric_clock -min 0    $scan_fabric_inputs
set_output_delay {*}$fabric_clock -max 2000 $scan_fabric_outputs
set_output_delay {*}$fabric_clock -min 0    $scan_fabric_outputs
