# ============================================================================
# tmu_func.sdc
# Top-level functional mode, core at 1.0 GHz
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 1000 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold  8  [get_clocks {clk hclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk hclk}]
}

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
# Descriptor broadcast
# ----------------------------------------------------------------------------

# The shadow registers' two copies of the descriptor fields change only at
# the copy step of a commit, when every slice is idle and the core accepts
# no match (specification, section 3.4), and at the hub's reset, which
# resets the slices in the same cycle. A slice reads its descriptor
# register only through its field pipeline, whose stages are clocked only
# for a row, and a request reaches that pipeline two cycles after it
# arrives. If every slice out of reset is idle and gets no request in the
# cycle after a copy changes, the value that the register takes at the
# first edge after the change is never used, and the paths from the copies
# to each slice's descriptor register have two cycles. An assertion in the
# top's RTL checks that in every testbench run. The hold check stays at
# the launching edge.
set_multicycle_path -setup 2 -from [get_cells {desc_fields_a* desc_fields_bc*}] \
  -through [get_pins u_slice_*/desc_fields*]
set_multicycle_path -hold 1 -from [get_cells {desc_fields_a* desc_fields_bc*}] \
  -through [get_pins u_slice_*/desc_fields*]

# ----------------------------------------------------------------------------
# Scan interface
# ----------------------------------------------------------------------------

# scan_en stays free in this mode, so the enable tree and the chain paths
# are timed at the core clock and get hold repair.
set_input_delay  {*}$core_clock   -max 400 $scan_core_inputs
set_input_delay  {*}$core_clock   -min 0   $scan_core_inputs
set_output_delay {*}$core_clock   -max 400 $scan_core_outputs
set_output_delay {*}$core_clock   -min 0   $scan_core_outputs
set_input_delay  {*}$fabric_clock -max 400 $scan_fabric_inputs
set_input_delay  {*}$fabric_clock -min 0   $scan_fabric_inputs
set_output_delay {*}$fabric_clock -max 400 $scan_fabric_outputs
set_output_delay {*}$fabric_clock -min 0   $scan_fabric_outputs
