# ============================================================================
# path_summary.tcl
# Worst-path lines with depth and cells
# ============================================================================

proc path_summary {group paths channel} {
  foreach path $paths {
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        lappend cells [regsub {_ASAP7_75t_\w+$} [get_property [get_cells -of_objects $pin] ref_name] ""]
      }
    }
    puts $channel [format "%-8s %7.1f %3d  %s -> %s" $group [get_property $path slack] \
      [llength $cells] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
    puts $channel "         [join $cells { }]"
  }
}
