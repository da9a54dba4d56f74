# ============================================================================
# tmu_slice_ports.sdc
# Slice port drivers, loads and budgets, both modes
# ============================================================================

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs -no_clocks]
set_load 4 [all_outputs]

# The timing views are written without a driver on the clock port, because
# write_timing_model would count its delay into every arc of the view.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports clk]
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Requests and build writes, from the repeater register north of the slice
# ----------------------------------------------------------------------------

set near_inputs [get_ports {req_valid req_line* req_probe* req_flush wr_valid wr_line* wr_data*}]
set_input_delay {*}$outside -max 200 $near_inputs
set_input_delay {*}$outside -min 0   $near_inputs

# ----------------------------------------------------------------------------
# Descriptors and reset, from the hub
# ----------------------------------------------------------------------------

set hub_inputs [get_ports {desc_fields* rst_n}]
set_input_delay {*}$outside -max 300 $hub_inputs
set_input_delay {*}$outside -min 0   $hub_inputs

# ----------------------------------------------------------------------------
# Batch start, from the scheduler in the south strip
# ----------------------------------------------------------------------------

set_input_delay {*}$outside -max 400 [get_ports beat_start]
set_input_delay {*}$outside -min 0   [get_ports beat_start]

# ----------------------------------------------------------------------------
# Beats, credits and stall events, to the south strip and the hub
# ----------------------------------------------------------------------------

set far_outputs [get_ports {beat_ready beat_valid beat_data* req_credit stat_*}]
set_output_delay {*}$outside -max 350 $far_outputs
set_output_delay {*}$outside -min 0   $far_outputs
