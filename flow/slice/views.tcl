# ============================================================================
# views.tcl
# Slice Liberty view and SPEF at one corner
# ============================================================================

# Each corner is written in a session of its own. With several corners
# loaded, write_timing_model gives every view the slow clock-to-output.
set_thread_count $::env(THREADS)
read_db $::env(FINAL_DB)
suppress_message STA 1212
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_liberty $::env(SRAM_LIB)
source $::env(RC_TCL)

# The clock port is read without its driving cell, which write_timing_model
# would otherwise count into every arc of the view.
set ::clock_tree_built 1
set ::timing_view 1
read_sdc $::env(SDC_FUNC)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 $::env(RCX_RULES)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEWS_DIR)/tmu_slice_$::env(VIEW_CORNER).spef

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name tmu_slice_$::env(VIEW_CORNER) -cell_name tmu_slice \
  $::env(VIEWS_DIR)/tmu_slice_$::env(VIEW_CORNER).lib
report_clock_min_period

# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------

# The top clocks its own registers at the slice pin's latency plus this
# mean, the clock arrival at the slice's registers.
set sum 0.0
set count 0
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
  set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  incr count
}
set insertion [open $::env(VIEWS_DIR)/tmu_slice_$::env(VIEW_CORNER).insertion w]
puts $insertion [format %.1f [expr {$sum / $count}]]
close $insertion
