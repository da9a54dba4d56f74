# ============================================================================
# abstract.tcl
# Top abstract LEF, before abstract_lef.py shapes it for the chip
# ============================================================================

read_db $::env(FINAL_DB)
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/tmu_raw.lef
