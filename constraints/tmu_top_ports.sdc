# ============================================================================
# tmu_top_ports.sdc
# Top port drivers, loads, budgets and reset, both modes
# ============================================================================

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs -no_clocks]
set_load 4 [all_outputs]

# The timing views are written without a driver on the clock ports, because
# write_timing_model would count its delay into every arc of the view.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports {clk hclk}]
}

source /opt/signoff/sdc.tcl
set core_clock   [at_mean_arrival clk]
set fabric_clock [at_mean_arrival hclk]

# ----------------------------------------------------------------------------
# Hash unit lanes and build port, on the notch
# ----------------------------------------------------------------------------

set notch_inputs  [get_ports {hash0_valid hash0_probe[*] hash0_pointer[*]
                              hash1_valid hash1_probe[*] hash1_pointer[*]
                              build_valid build_line[*] build_data[*]}]
set notch_outputs [get_ports {hash0_ready hash1_ready build_ready}]

set_input_delay  {*}$core_clock -max 400 $notch_inputs
set_input_delay  {*}$core_clock -min 0   $notch_inputs
set_output_delay {*}$core_clock -max 400 $notch_outputs
set_output_delay {*}$core_clock -min 0   $notch_outputs

# ----------------------------------------------------------------------------
# Column writer, on the south edge
# ----------------------------------------------------------------------------

set column_inputs  [get_ports {col0_ready col1_ready}]
set column_outputs [get_ports {col0_valid col0_data[*] col1_valid col1_data[*]}]

set_input_delay  {*}$core_clock -max 500 $column_inputs
set_input_delay  {*}$core_clock -min 0   $column_inputs
set_output_delay {*}$core_clock -max 500 $column_outputs
set_output_delay {*}$core_clock -min 0   $column_outputs

# ----------------------------------------------------------------------------
# AHB-Lite, on the west edge
# ----------------------------------------------------------------------------

# hresetn is released synchronously to hclk, so it is timed like the bus.
set fabric_inputs  [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite
                               ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

set_input_delay  {*}$fabric_clock -max 1000 $fabric_inputs
set_input_delay  {*}$fabric_clock -min 0    $fabric_inputs
set_output_delay {*}$fabric_clock -max 1000 $fabric_outputs
set_output_delay {*}$fabric_clock -min 0    $fabric_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The top's chains take the last bits of the scan ports, and the last two
# of them hold the fabric domain's flops, timed on hclk. The mode files set
# the budgets of both groups.
set scan_width [llength [get_ports {scan_in[*]}]]
set scan_core_inputs    [get_ports scan_en]
set scan_core_outputs   {}
set scan_fabric_inputs  {}
set scan_fabric_outputs {}
for {set bit 0} {$bit < $scan_width} {incr bit} {
  if {$bit >= $scan_width - 2} {
    lappend scan_fabric_inputs  [get_ports "scan_in\[$bit\]"]
    lappend scan_fabric_outputs [get_ports "scan_out\[$bit\]"]
  } else {
    lappend scan_core_inputs  [get_ports "scan_in\[$bit\]"]
    lappend scan_core_outputs [get_ports "scan_out\[$bit\]"]
  }
}

# ----------------------------------------------------------------------------
# Core reset
# ----------------------------------------------------------------------------

# The engine asserts and releases rst_n asynchronously, and it enters only
# the two-flop reset synchronizer. Its path is bounded to half a core
# period instead of timed, and it has no hold check.
set_max_delay 500 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
