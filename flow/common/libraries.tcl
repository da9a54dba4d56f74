# ============================================================================
# libraries.tcl
# Slow-corner Liberty, wire parasitics and cell exclusions
# ============================================================================

# The kit's Liberty puts timing groups on some output pins (STA-1212).
# OpenSTA ignores them, so the warning is muted.
suppress_message STA 1212

# The kit's cells go first, so the session takes its units (ps, fF) from
# them and not from the SRAM view, which is in ns and pF.
foreach library $::env(LIBS_SLOW) {
  read_liberty $library
}
read_liberty $::env(SRAM_LIB)

source $::env(RC_TCL)
set_dont_use $::env(DONT_USE)
