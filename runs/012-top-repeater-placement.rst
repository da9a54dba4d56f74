..
   ============================================================================
   012-top-repeater-placement.rst
   Repeaters of the top placed along their nets
   ============================================================================

=================================================
Run 012: Repeaters of the Top Along Their Nets
=================================================

This run looked for the cause of the global route overflow of run 010 in
the nets that cross the slices, and fixed it in the placement stage. It
reused the global placement of run 011 (routed slice views of run 009) and
ran ``flow/top/place.tcl`` and the floorplan's global route
(``flow/top/groute_floorplan.tcl``) at 4 threads.

1. Cause
========

A count of the nets with pins on both sides of each slice, within its
width, found far more crossings than the buses of the plan give. In the
slice of column A, row 2 there were 2,475, against about 1,000 from the
request and response buses. Half of them were response bits of the slice
itself, which ran north from its south edge to a repeater in the channel
above it and then south again over two slices::

    net g_response[1].u_response.beat_data[0]
        place43983 A      BUFx3_ASAP7_75t_L    1.2 303.9
        u_slice_1 beat_data[0]                 1.3 178.5
    net net43983
        g_response[1].u_response.response_data[0] D   1.6  45.2

The repeater ``place43983`` already stood in the database of the scan
stage. The timing-driven global placement keeps the repeaters of its
virtual repair, and since they belong to no fence, it puts them in the
nearest free rows outside the fences. For most buses those were the
channel above the second row and the strip under the notch: 7,341 of
9,985 repeaters stood between y = 280 and 320 um, none in the south strip.

2. Fix
======

Before legalization, the placement stage moves every repeater outside the
fences, and every buffer that ``repair_design`` adds, to the midpoint of its
driver and the centre of its loads, in twenty rounds so that a chain spreads
evenly along its path. A repeater that lands over a slice then goes 5 um
beyond the nearer of the slice's north and south edges, into the channel
or strip, so that the legalizer's search stays short.

3. Result
=========

The following table compares the placement of run 011 with this one, on the
same global placement and the same slice views.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 011a
     - Run 012
   * - Placed WNS at SS (ps)
     - -850.6
     - -392.1
   * - Placed TNS at SS (ps)
     - -1,081,278
     - -37,234
   * - Legalized HPWL (um)
     - 2,950,597
     - 1,662,885
   * - Nets over the slice of column A, row 1
     - 1,742
     - 1,005
   * - Nets over the slice of column A, row 2
     - 2,475
     - 1,126
   * - Nets over the slice of column B, row 1
     - 1,963
     - 593
   * - Nets over the slice of column B, row 2
     - 2,574
     - 620
   * - Global route overflow (5 extra passes)
     - 1,521,090
     - 52,535

The global route still overflows. By its first 20,000 markers, 36% of the
overflow is vertical over the slice of column A, row 2, where 1,126 nets
meet the router's halved M7 (about 1,060 tracks). Most of the rest is
horizontal over slices, where no layer runs east-west and each segment
there is an overflow of its own::

    M3             3048285        615338           20.19%             1 /  5 / 16345
    M6             1533273        318587           20.78%             6 /  0 / 20666
    M7             3559203        971091           27.28%             1 /  7 / 4444
    Total         15417287       3304187           21.43%            25 / 18 / 52535

The placement of this run became the top's placement stage. The global
route of the tree stage runs 20 congestion passes instead of 5.
