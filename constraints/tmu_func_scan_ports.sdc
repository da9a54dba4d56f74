# ============================================================================
# tmu_func_scan_ports.sdc
# Scan ports of the top in functional mode
# ============================================================================

# With scan_en held low every scan flop takes its D input, so the scan
# ports carry no data in this mode. The scan ports keep their setup budgets
# in shift mode and their hold checks in both modes.

# No scan input reaches a register while scan_en is low, which sign-off's
# rtl and equiv checks prove for the scan netlist with scan_en held low.
set_false_path -setup -from [get_ports scan_in*]

# The scan outputs are read only in shift mode.
set_false_path -setup -to [get_ports scan_out*]
