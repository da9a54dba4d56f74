# ============================================================================
# eco_fill.tcl
# Fill, checks and supply pins of the routed top ECO
# ============================================================================

read_db $::env(SPLICED_DB)

check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

write_db $::env(STAGE_DIR)/tmu.odb
