..
   ============================================================================
   005-top-first-placement.rst
   First placement and floorplan route of the top
   ============================================================================

===============================================
Run 005: First Placement of the Top Level
===============================================

The top was synthesized with ``tmu_slice`` as a black box and placed on the
L-shaped floorplan (``make top-place top-groute-floorplan``, 4 threads). The
slices were represented by an abstract of the planned outline and a timing
view made for floorplan work, because the routed slice's views did not yet
exist, so every figure here is an estimate.

The die is a rectilinear outline, 470 x 560 um with the notch from (282, 308)
to the north-east corner. The eight slices (148.032 x 118.464 um) stand R0
on the 0.576 um by 0.192 um grid, with channels of 9.792 um between columns
and 9.984 um between rows, as the table gives.

.. list-table::
   :header-rows: 1

   * - Column
     - x (um)
     - Rows, y (um)
   * - A
     - 0
     - 29.952, 158.400, 286.848, 415.296
   * - B
     - 157.824
     - 29.952, 158.400
   * - C
     - 315.648
     - 29.952, 158.400

The placer's summary and the floorplan route gave these lines::

    Design area 150299 um^2 58% utilization.
    wns max -5639.4
    tns max -7792713.5
    [INFO GRT-0096] Final congestion report:
    Total         10997543       5389022           49.00%            26 / 29 / 2894065
    global route overflow: 2894065 (horizontal 26, vertical 29)

Three causes were found in the reports and the placement picture.

1. The top synthesizes to 41,732 cells against the 15,000 planned, and
   33,699 of them are fenced into the 30 um south strip. The two stream
   FIFOs of 14 beats of 273 bits, the eight response registers and the six
   column merge registers hold about 12,000 of the top's 16,465 flops. The
   strip was sized from the notch's proportions, not from this logic.
2. About 15,700 repair buffers landed over the slices, where the top has no
   rows. Moving them into the channels overfilled them, so they were
   removed, and the buses that cross the slices are unbuffered at this
   stage. The worst paths (``u_scheduler.due[0]`` to ``due[1]``, 27 cells,
   -5.64 ns; ``ahb_haddr[3]`` to ``ahb_hrdata``, -3.52 ns) run through the
   overfilled strip.
3. About 92% of the route overflow lies over the slices. The top routes
   only M7 over a slice, and M7 is vertical, so no horizontal capacity
   crosses a slice, while M3 reached 117% of its capacity. The channel north
   of slice A2 also overflows with the request buses of A1 and A2.

The top's 16,465 scan flops did not fit in 64 chains of 250, and every core
chain held 261 or 262 flops. ``TOP_CHAINS`` was raised to 72, which makes
the scan ports 296 bits wide.

The next floorplan pass must give the south strip the area that its logic
needs (column A leaves about 26 um spare at the north edge), give the
cross-slice buses repeater sites in the channels or a horizontal layer over
the slices, and repeat the floorplan route until it has no overflow. Review
finding R9 stays open until then.
