# ============================================================================
# finish.tcl
# Slice final database, DEF and netlist
# ============================================================================

set build [file dirname $::env(STAGE_DIR)]
read_db $build/mend/tmu_slice.odb

# ----------------------------------------------------------------------------
# Port-named registers
# ----------------------------------------------------------------------------

# A register named after the port that it drives shares its name with that
# port's net, and a SPEF reader then takes the net's nodes (beat_data[0]:1)
# for pins of the register, dropping the net's parasitics. Such registers
# get a _reg suffix.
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
write_def $::env(STAGE_DIR)/tmu_slice.def

# Logical netlist for flat timing at the top
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $::env(FINAL_NETLIST)
