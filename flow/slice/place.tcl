# ============================================================================
# place.tcl
# Slice design repair, legal placement and timing at SS
# ============================================================================

set_thread_count $::env(THREADS)
read_db $::env(STAGE_DIR)/scan.odb
source flow/common/libraries.tcl
read_sdc $::env(SDC_FUNC)
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER)
global_connect

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 2 [lindex $::env(TIE_LOW) 0]/[lindex $::env(TIE_LOW) 1]
repair_tie_fanout -separation 2 [lindex $::env(TIE_HIGH) 0]/[lindex $::env(TIE_HIGH) 1]

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

# The detailed placer takes every blockage as hard and ignores a density
# limit, so the ECO reserve turns soft once global placement has thinned
# the cells under it.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    $blockage setSoft
  }
}
detailed_placement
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
set srams [get_cells -filter "ref_name == $::env(SRAM_MASTER)"]
set summary [open $reports/worst_paths.rpt w]
path_summary inputs [find_timing_paths -from [all_inputs] -group_path_count 5] $summary
path_summary internal [find_timing_paths -from $registers -to $registers -group_path_count 10] $summary
path_summary sram_in [find_timing_paths -to $srams -group_path_count 3] $summary
path_summary sram_out [find_timing_paths -from $srams -group_path_count 3] $summary
path_summary outputs [find_timing_paths -to [all_outputs] -group_path_count 5] $summary

# The sign extension goes between the extractor output registers and the
# corner-turn write, so those paths must keep their margin.
path_summary eco [find_timing_paths -from [get_cells $::env(ECO_START)] -to $registers -group_path_count 5] $summary
close $summary

report_design_area
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $::env(STAGE_DIR)/tmu_slice.odb
