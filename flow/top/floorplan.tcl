# ============================================================================
# floorplan.tcl
# Reads the top netlist and draws the L-shaped die
# ============================================================================

set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(SLICE_LEF)

suppress_message STA 1212
foreach lib $::env(LIBS_SLOW) {
  read_liberty $lib
}
read_liberty $::env(SLICE_LIB)

read_verilog $::env(NETLIST)
link_design tmu

# ----------------------------------------------------------------------------
# L-shaped die
# ----------------------------------------------------------------------------

# The die is one rectilinear outline with the hash unit's notch cut from its
# north-east corner, and the rows follow it. The placer and the global
# router work on the bounding box, so the notch also gets blockages.
set width   $::env(DIE_WIDTH)
set height  $::env(DIE_HEIGHT)
set notch_x [expr {$width - $::env(NOTCH_WIDTH)}]
set notch_y [expr {$height - $::env(NOTCH_HEIGHT)}]

proc l_outline {west south east north notch_x notch_y} {
  return [list $west $south  $east $south  $east $notch_y  $notch_x $notch_y \
               $notch_x $north  $west $north]
}

# The rows stop one margin short of every edge, so that the rails and the
# vias on them stay inside the die.
set margin $::env(CORE_MARGIN)
set die  [l_outline 0 0 $width $height $notch_x $notch_y]
set core [l_outline $margin $margin [expr {$width - $margin}] [expr {$height - $margin}] \
            [expr {$notch_x - $margin}] [expr {$notch_y - $margin}]]

initialize_floorplan -die_area $die -core_area $core -site $::env(SITE)
source $::env(TRACKS_TCL)

# M7 is the only layer that crosses the slices north to south. On the kit's
# 64 nm tracks the global router kept about 4 of the 9 M7 tracks of each
# 0.57 um cell over a slice and 9 in the channels, by its own capacity and
# usage (run 037): the router halves a layer over a macro where the layer's
# default via (54 nm along M7) is wider than 0.8 of the track pitch. The
# buses over column A then went round through the channel east of it and
# overflowed at its corners. On tracks of 80 nm, the pitch of M8 and M9, the
# router keeps all 7 tracks over the slices, and detailed routing uses the
# same 7.
set m7 [[ord::get_db_tech] findLayer M7]
odb::dbTrackGrid_destroy [[ord::get_db_block] findTrackGrid $m7]
make_tracks M7 -x_offset 0.016 -x_pitch $::env(M7_TRACK_PITCH) \
  -y_offset 0.016 -y_pitch $::env(M7_TRACK_PITCH)

write_db $::env(STAGE_DIR)/outline.odb
