# ============================================================================
# abstract.tcl
# Top abstract LEF
# ============================================================================

read_db $::env(FINAL_DB)
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/tmu.lef
