# ============================================================================
# synth.tcl
# Yosys synthesis to ASAP7 cells at the slow corner
# ============================================================================

yosys -import

set top      $::env(DESIGN_NAME)
set reports  $::env(SYNTH_REPORTS)
file mkdir $reports

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# ABC reads no compressed Liberty, so the slow corner is unpacked beside
# the netlist.
set libraries {}
file mkdir $reports/lib
foreach source $::env(LIBS_SLOW) {
  set target $reports/lib/[file rootname [file tail $source]]
  if {[file extension $source] eq ".gz"} {
    exec gzip -dc $source > $target
  } else {
    file copy -force $source $target
  }
  lappend libraries $target
}

set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}

read_liberty -overwrite -setattr liberty_cell -lib {*}$libraries $::env(SRAM_LIB)

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------

set blackboxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    lappend blackboxes --blackboxed-module $module
  }
}

read_slang -D SYNTHESIS --ignore-assertions --keep-hierarchy --threads $::env(THREADS) \
  --top $top {*}$blackboxes {*}$::env(SYNTH_FILES)
hierarchy -check -top $top

# Synchronizer first stages stay plain flops. They are marked before
# flattening, because the module names are gone afterwards.
foreach module $::env(SYNC_MODULES) {
  setattr -set sync_first_stage 1 "$module\$*/w:$::env(SYNC_FIRST_STAGE)"
}

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

synth -top $top -flatten -noabc
opt_clean -purge
yosys rename -wire -move-to-cell t:\$_*DFF*

tee -q -o $reports/sync_first_stages.txt select -list a:sync_first_stage

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

dfflibmap -liberty $::env(FLOP_LIB) {*}$dont_use
opt

set constraints $reports/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(ABC_DRIVER)"
puts $handle "set_load $::env(ABC_LOAD_FF)"
close $handle

set liberty_args {}
foreach library $libraries {
  lappend liberty_args -liberty $library
}
abc -D $::env(CLOCK_PERIOD_PS) {*}$liberty_args {*}$dont_use -constr $constraints

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
insbuf -buf {*}$::env(KEEP_BUFFER)
check -assert -mapped

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

tee -q -o $reports/synth_stat.txt stat {*}$liberty_args -liberty $::env(SRAM_LIB)
tee -q -o $reports/synth_check.txt check
write_verilog -noattr -noexpr -nohex -nodec $::env(SYNTH_NETLIST)
