..
   ============================================================================
   003-slice-placement.rst
   Slice placement at F = 5 with 28 chains
   ============================================================================

==========================================
Run 003: Slice Placement at F = 5
==========================================

The slice was placed at F = 5 on the outline derived from the measured area
(``make slice-place slice-check``, 8 threads for timing repair). Timing is
reported at SS with scan flops, clock gates, 5% OCV and 3% setup
uncertainty, with ideal clocks. The placer's summary lines were these::

    Design area 9536 um^2 56% utilization.
    wns max 0.0
    tns max 0.0
    worst slack max 67.1
    worst slack min -9.1

Setup is met with 67 ps to spare, inside the aim of -50 ps for this stage.
The hold misses of up to 9 ps come from the 0 ps minimum input delays and
are repaired after the clock tree. The floorplan check passed every item,
among them 28 chains of at most 221 flops, each in one clock domain, none
ending on a synchronizer's first stage, and SLVT at 106 of 22,909 cells.

The figures before and after the chain change are compared below.

.. list-table::
   :header-rows: 1

   * - Run
     - Chains
     - Longest chain
     - Placed WNS (ps)
     - Worst setup slack (ps)
     - Area (um2)
   * - F = 4, 24 chains
     - 24
     - 221
     - 0
     - +100.5
     - 8,952
   * - F = 5, 24 chains
     - stopped
     - 258
     - not reached
     - not reached
     - not reached
   * - F = 5, 28 chains
     - 28
     - 221
     - 0
     - +67.1
     - 9,536

The scan shift simulation of the placed netlist (``make slice-scan-shift``)
shifted 317 cycles through all 28 chains and passed. It failed, as it must,
on a chain list whose first chain was given one flop too many.
