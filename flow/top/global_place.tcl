# ============================================================================
# global_place.tcl
# Global placement of the top's cells around the slices
# ============================================================================

set_thread_count $::env(THREADS)
read_db $::env(TOP_BUILD)/pdn/tmu.odb

source flow/common/libraries.tcl
read_liberty $::env(SLICE_LIB)

read_sdc $::env(SDC_FUNC)

set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock M4-$::env(MAX_LAYER)

# ----------------------------------------------------------------------------
# Fenced global placement
# ----------------------------------------------------------------------------

# The placer charges any area without rows against the free area of every
# fence, which leaves the south strip with none and stops it (GPL-0305).
# The notch therefore gets rows for the length of global placement only.
# Every cell belongs to a fence that excludes the notch, so none lands there.
set block   [ord::get_db_block]
set scale   [$block getDbUnitsPerMicron]
set margin  [expr {round($::env(CORE_MARGIN) * $scale)}]
set notch_x [expr {round(($::env(DIE_WIDTH) - $::env(NOTCH_WIDTH)) * $scale) - $margin}]
set notch_y [expr {round(($::env(DIE_HEIGHT) - $::env(NOTCH_HEIGHT)) * $scale) - $margin}]
set east    [expr {round($::env(DIE_WIDTH) * $scale) - $margin}]

set notch_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  set step [$site getWidth]
  if {[$box yMin] < $notch_y || [$box xMax] <= $notch_x - $step || [$box xMax] > $notch_x} {
    continue
  }
  set sites [expr {($east - [$box xMax]) / $step}]
  lappend notch_rows [odb::dbRow_create $block "[$row getName]_notch" $site [$box xMax] \
                        [$box yMin] [$row getOrient] HORIZONTAL $sites $step]
}

puts "notch rows for global placement: [llength $notch_rows]"

# The placer gives each cell that the resizer adds during timing-driven
# placement to every fence's placer at once, so all its repair buffers were
# drawn into one fence: 23,309 of them into the 148 x 61 um north strip over
# column A in run 033, and the repair found 11,854 slew violations there.
# Its resizer changes are therefore never kept; the placer keeps only the
# net weights of its timing analysis, and repair_design buffers the placed
# nets in the next stage.
global_placement -density $::env(PLACE_DENSITY) -timing_driven -keep_resize_below_overflow 0

foreach row $notch_rows {
  odb::dbRow_destroy $row
}

write_db $::env(STAGE_DIR)/global.odb
