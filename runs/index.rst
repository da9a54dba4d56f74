..
   ============================================================================
   index.rst
   Run table of both levels
   ============================================================================

===================
Preshow-TMU Runs
===================

1. Run Table
============

Every flow run that decided something is listed in the following table,
with the stage it reached and its figures. Slack is at SS with 5% OCV and
3% setup uncertainty; placement runs use ideal clocks. Hold is the worst
hold slack at the same stage, before hold repair where the stage has none.
A dash means that the stage does not give the figure. The records named in
the last column give the tool's own lines, the diagnosis and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 001a
     - slice, F = 4
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 2,822 cells, 5,618 macros
     - 001
   * - 001b
     - slice, F = 5
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 3,338 cells, 5,618 macros
     - 001
   * - 002a
     - slice, F = 4
     - placement, scan enable chained by repair
     - -730
     - \-
     - \-
     - \-
     - \-
     - \-
     - 002
   * - 002b
     - slice, F = 4
     - placement, scan enable tree
     - 0
     - 0
     - -8.8
     - \-
     - \-
     - 8,952
     - 002, 003
   * - 003a
     - slice, F = 5, 24 chains
     - stopped at scan stitching
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 003
   * - 003b
     - slice, F = 5, 28 chains
     - placement
     - 0
     - 0
     - -9.1
     - \-
     - \-
     - 9,536
     - 003
   * - 005a
     - top
     - synthesis (slice as a black box)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 7,066 cells (41,732)
     - 005
   * - 005b
     - top
     - placement
     - -5,639
     - -7,792,714
     - -7.2
     - \-
     - \-
     - 150,299 with slices
     - 005
   * - 005c
     - top
     - global route of the placed floorplan
     - \-
     - \-
     - \-
     - 2,894,065
     - \-
     - \-
     - 005
   * - 006a
     - slice, F = 5
     - clock tree and repair
     - +12.9
     - 0
     - +5.3 (FF)
     - \-
     - \-
     - 10,179
     - 006
   * - 006b
     - slice, F = 5
     - detailed route
     - no violation (extracted)
     - 0
     - 193 endpoints before ECO
     - 0
     - 0
     - 10,338
     - 006
   * - 007a
     - top, 470 x 580 um
     - placement
     - -2,972
     - -1,173,712
     - -7.4
     - \-
     - \-
     - 152,076 with slices
     - 007
   * - 007b
     - top, 470 x 580 um
     - global route of the legal placement
     - \-
     - \-
     - \-
     - 2,941,232
     - \-
     - \-
     - 007
   * - 008
     - top
     - synthesis, zero wire load, stub slice Liberty
     - +210.3
     - 0
     - \-
     - \-
     - \-
     - 6,997 cells (39,265)
     - 008

2. Figures
==========

``figures/tmu_placed.png`` is written by ``scripts/layout_picture.py`` from
the DEF of ``build/top/place/tmu.odb`` (run 007a, repeated on the RTL of
commit ebc5e93, placed WNS -2,684 ps). The response logic and the stream
FIFOs form the dense area under column B. It shows the L-shaped top
with the eight slices in three columns, the notch at the north-east, the
hub under the notch and the south strip, with the top's power grid drawn
over them.
