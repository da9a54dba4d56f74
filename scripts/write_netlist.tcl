# ============================================================================
# write_netlist.tcl
# Logical netlist of a database, without physical-only cells
# ============================================================================

read_db $::env(INPUT_DB)

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller] || [$master isEndCap] || [string match "TAPCELL*" [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(OUTPUT_NETLIST)
