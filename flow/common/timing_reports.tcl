# ============================================================================
# timing_reports.tcl
# Setup, hold, skew and electrical reports at both corners
# ============================================================================

proc timing_reports {directory} {
  report_checks -path_delay max -scenes ss -group_path_count 20 \
    -fields {fanout capacitance slew input_pin} -digits 1 > $directory/setup_paths.rpt
  report_checks -path_delay min -scenes ff -group_path_count 20 \
    -fields {fanout capacitance slew input_pin} -digits 1 > $directory/hold_paths.rpt
  report_checks -path_delay min -scenes ss -group_path_count 5 -digits 1 \
    > $directory/hold_paths_ss.rpt
  report_clock_skew -setup -digits 1 > $directory/clock_skew.rpt
  report_clock_skew -hold -digits 1 >> $directory/clock_skew.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
    > $directory/electrical.rpt

  report_design_area
  foreach corner {ss ff} {
    foreach side {max min} {
      set path [lindex [find_timing_paths -path_delay $side -scenes $corner] 0]
      set slack [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
      puts [format "worst %-3s slack at %s: %s ps" $side $corner $slack]
    }
  }
  report_tns -digits 1
  report_tns -min -digits 1
}
