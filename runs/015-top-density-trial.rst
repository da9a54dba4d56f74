..
   ============================================================================
   015-top-density-trial.rst
   Lower placement density for the top, judged at global route
   ============================================================================

===================================================
Run 015: Lower Placement Density for the Top
===================================================

Run 013 found the top's global route overflowing mostly in the south strip.
A count of cell area by region of the placement of run 012 shows why: the
strip holds 9,050 um2 of cells in 23,453 um2 (39%), but 3,895 um2 of them
stand in the 94 um under column B (83%), next to the column ports. This
trial, not part of the flow, placed the top again from its power grid
stage with a target density of 0.40 instead of 0.55, with the placement
script of run 012, and judged the floorplan's global route with 5 passes
(4 threads).

The global placer diverged near the end and went back to its best
iteration, at an overflow of 0.194::

    [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.0926482, HPWL increase: 25.2034%.
    [WARNING GPL-0999] Revert to iter:  352 overflow: 0.194 HPWL: 2610105192

The following table compares the two placements.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 012 (0.55)
     - Run 015 (0.40)
   * - Placed WNS at SS (ps)
     - -392.1
     - -422.9
   * - Placed TNS at SS (ps)
     - -37,234
     - -28,643
   * - Cell area under column B in the south strip
     - 83%
     - 65%
   * - Global route overflow (5 passes)
     - 52,535
     - 40,598
   * - Worst edge overflow, horizontal / vertical
     - 25 / 18
     - 18 / 10

The lower density takes a quarter off the overflow, not all of it, and
the placer did not converge at it. The flow keeps 0.55. The south strip
needs more room than a density target can give it: a taller strip, or the
stream FIFOs spread along the whole south edge.
