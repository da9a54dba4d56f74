# ============================================================================
# views.tcl
# Top Liberty view at one corner
# ============================================================================

# Each corner is written in a session of its own. With several corners
# loaded, write_timing_model gives every view the slow clock-to-output.
set_thread_count $::env(THREADS)
read_db $::env(FINAL_DB)
suppress_message STA 1212
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_liberty $::env(VIEW_SLICE_LIB)

# The clock ports are read without their driving cells, which
# write_timing_model would otherwise count into every arc of the view.
set ::clock_tree_built 1
set ::timing_view 1
read_sdc $::env(SDC_FUNC)
read_spef $::env(TOP_BUILD)/final.spef

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name tmu_$::env(VIEW_CORNER) -cell_name tmu \
  $::env(VIEWS_DIR)/tmu_$::env(VIEW_CORNER).lib
report_clock_min_period
