# ============================================================================
# abstract.tcl
# Slice abstract LEF and final netlist
# ============================================================================

read_db $::env(FINAL_DB)

write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/tmu_slice_raw.lef

# Fill and taps have no function, so the hand-off netlist leaves them out.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
    dict set physical $master 1
  }
}
write_verilog -remove_cells [dict keys $physical] $::env(VIEWS_DIR)/tmu_slice.v
