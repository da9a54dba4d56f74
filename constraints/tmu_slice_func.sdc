# ============================================================================
# tmu_slice_func.sdc
# Slice functional mode at 1.0 GHz
# ============================================================================

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it carries twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Functional interfaces
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] tmu_slice_ports.sdc]

# ----------------------------------------------------------------------------
# Scan interface
# ----------------------------------------------------------------------------

# scan_en stays free in this mode, so the scan enable and the chain paths
# are timed at the core clock and get hold repair. The scan ports run to
# the top's own scan ports on its south edge without a register.
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -max 400 $scan_inputs
set_input_delay  {*}$outside -min 0   $scan_inputs
set_output_delay {*}$outside -max 400 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]
