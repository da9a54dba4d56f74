# ============================================================================
# slice_finish.tcl
# ECO slice final database, DEF and netlist
# ============================================================================

read_db $::env(INPUT_DB)

check_placement -verbose
report_design_area

write_db $::env(FINAL_DB)
write_def $::env(STAGE_DIR)/tmu_slice.def

# Logical netlist for flat timing at the top
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $::env(FINAL_NETLIST)
