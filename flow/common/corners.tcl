# ============================================================================
# corners.tcl
# Slow and fast corners for repair after the tree
# ============================================================================

suppress_message STA 1212

# Setup closes at SS and hold at FF. The SRAM has a typical view only, so
# the same view serves both corners under its own derate.
define_corners ss ff

foreach library $::env(LIBS_SLOW) {
  read_liberty -corner ss $library
}
read_liberty -corner ss $::env(SRAM_LIB)

foreach library $::env(LIBS_FAST) {
  read_liberty -corner ff $library
}
read_liberty -corner ff $::env(SRAM_LIB)

source $::env(RC_TCL)
set_dont_use $::env(DONT_USE)
