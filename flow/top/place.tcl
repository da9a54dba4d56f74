# ============================================================================
# place.tcl
# Top design repair, legal placement and timing at SS
# ============================================================================

set_thread_count $::env(THREADS)
read_db $::env(STAGE_DIR)/scan.odb

source flow/common/libraries.tcl
read_liberty $::env(SLICE_LIB)
read_sdc $::env(SDC_FUNC)
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock M4-$::env(MAX_LAYER)

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 2 [lindex $::env(TIE_LOW) 0]/[lindex $::env(TIE_LOW) 1]
repair_tie_fanout -separation 2 [lindex $::env(TIE_HIGH) 0]/[lindex $::env(TIE_HIGH) 1]

# ----------------------------------------------------------------------------
# Fences
# ----------------------------------------------------------------------------

# The fences have put the hub and south logic in place. Repair buffers and
# the scan enable tree belong to none, and many of them stand over the
# slices, so the fences are dissolved before legalization moves every cell
# to its nearest free row.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

# Repair puts buffers along the nets, many of them over the slices, where
# there are no rows. The nearest channel can be half a slice away.
detailed_placement -max_displacement {80 80}
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Timing at SS
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set reports $::env(STAGE_DIR)
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew input_pins} \
  -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

source flow/common/path_summary.tcl
set registers [all_registers]
set slices [get_cells -filter "ref_name == tmu_slice"]
set summary [open $reports/worst_paths.rpt w]
path_summary inputs [find_timing_paths -from [all_inputs] -group_path_count 5] $summary
path_summary internal [find_timing_paths -from $registers -to $registers -group_path_count 10] $summary
path_summary to_slices [find_timing_paths -to $slices -group_path_count 5] $summary
path_summary from_slices [find_timing_paths -from $slices -group_path_count 5] $summary
path_summary outputs [find_timing_paths -to [all_outputs] -group_path_count 5] $summary
close $summary

report_design_area
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $::env(STAGE_DIR)/tmu.odb
