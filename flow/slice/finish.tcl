# ============================================================================
# finish.tcl
# Slice final database and DEF for streaming
# ============================================================================

set build [file dirname $::env(STAGE_DIR)]
read_db $build/eco/tmu_slice.odb

check_placement -verbose
report_design_area

write_db $::env(FINAL_DB)
write_def $::env(STAGE_DIR)/tmu_slice.def
