# ============================================================================
# finish.tcl
# Top final database, DEF and netlist
# ============================================================================

read_db $::env(FINISH_DB)

# ----------------------------------------------------------------------------
# Port-named registers
# ----------------------------------------------------------------------------

# As in the slice, a register named after the port that it drives would
# hide that port net's parasitics from a SPEF reader.
set block [ord::get_db_block]
set renamed 0
foreach port [$block getBTerms] {
  set name [string map {\[ \\\[ \] \\\]} [$port getName]]
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    set bit [string first "\\\[" $name]
    if {$bit < 0} {
      $inst rename ${name}_reg
    } else {
      $inst rename "[string range $name 0 [expr {$bit - 1}]]_reg[string range $name $bit end]"
    }
    incr renamed
  }
}
puts "finish: $renamed port-named registers renamed"

check_placement -verbose
report_design_area

write_db $::env(FINAL_DB)
write_def $::env(STAGE_DIR)/tmu.def

# Logical netlist for flat timing
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $::env(FINAL_NETLIST)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 $::env(RCX_RULES)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(TOP_BUILD)/final.spef
