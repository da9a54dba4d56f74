# ============================================================================
# slice_timing.tcl
# Extracted timing of a slice database at SS and FF
# ============================================================================

set_thread_count $::env(THREADS)
read_db $::env(TIMING_DB)
source flow/common/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# The kit has one set of extraction rules, so both corners read one SPEF.
define_process_corner -ext_model_index 0 $::env(RCX_RULES)
extract_parasitics -ext_model_file $::env(RCX_RULES)
set reports $::env(TIMING_DIR)
file mkdir $reports
write_spef $reports/extracted.spef
foreach corner {ss ff} {
  read_spef -corner $corner $reports/extracted.spef
}

# ----------------------------------------------------------------------------
# Whole slice
# ----------------------------------------------------------------------------

set summary [open $reports/summary.txt w]
foreach {corner delay} {ss max ff min ss min ff max} {
  set path [lindex [find_timing_paths -path_delay $delay -scenes $corner] 0]
  set slack [expr {$path eq "" ? "inf" : [format %.1f [sta::time_sta_ui [$path slack]]]}]
  puts $summary [format "%-8s %-4s %s" [expr {$delay eq "max" ? "setup" : "hold"}] $corner $slack]
}
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts $summary [format "%-8s %-4s %.1f" tns all $total]

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
set electrical [open $reports/electrical.rpt]
set violators [regexp -all -line {VIOLATED} [read $electrical]]
close $electrical
puts $summary [format "%-8s %-4s %d" electrical all $violators]

# ----------------------------------------------------------------------------
# Sign-extension paths
# ----------------------------------------------------------------------------

# The changed and added registers of the plan, frozen or patched, are the
# ends of the ECO's paths.
set endpoints {}
set listing [open $::env(PLAN_DIR)/patch.txt]
foreach line [split [read $listing] "\n"] {
  if {[lindex [split $line] 0] in {changed_register added_register}} {
    set pin [get_pins -quiet "[lindex [split $line] 1]/D"]
    if {[llength $pin]} {
      lappend endpoints $pin
    }
  }
}
close $listing
puts $summary [format "%-8s %-4s %d" endpoints eco [llength $endpoints]]
foreach {corner delay} {ss max ff min} {
  set path [lindex [find_timing_paths -to $endpoints -path_delay $delay -scenes $corner] 0]
  puts $summary [format "%-8s %-4s %.1f" [expr {$delay eq "max" ? "eco_setup" : "eco_hold"}] $corner \
    [sta::time_sta_ui [$path slack]]]
  report_checks -to $endpoints -path_delay $delay -scenes $corner -group_path_count 5 \
    -fields {fanout capacitance slew input_pin} -digits 1 > $reports/eco_${delay}_$corner.rpt
}
close $summary

report_checks -path_delay max -scenes ss -group_path_count 10 -digits 1 > $reports/setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -digits 1 > $reports/hold_ff.rpt
puts [exec cat $reports/summary.txt]
