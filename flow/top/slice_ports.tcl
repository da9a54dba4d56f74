# ============================================================================
# slice_ports.tcl
# Strips elaboration parameters from the slice black boxes
# ============================================================================

yosys -import

# The slang front end copies a generate index of tmu_slice onto each black
# box as a parameter, which no netlist reader downstream accepts. The slice
# has no parameters, so all of them are removed.
read_liberty -lib {*}$::env(LIBS_SLOW)
read_verilog $::env(SYNTH_REPORTS)/generic.v
setparam -unset i t:tmu_slice
write_verilog -noattr -noexpr -nohex -nodec $::env(SYNTH_NETLIST)
