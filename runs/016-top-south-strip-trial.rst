..
   ============================================================================
   016-top-south-strip-trial.rst
   Taller south strip in the same outline, judged at global route
   ============================================================================

=================================================
Run 016: Taller South Strip in the Same Outline
=================================================

This trial, not part of the flow, rebuilt the top's floorplan with a south
strip of 70 um instead of 50 um in the same 470 x 580 um outline, and placed
and judged it as run 015 did (density 0.55, 4 threads). The slices moved up
by 20 um. The top of column A then stands 5 um under the die's north edge,
and the strip under the notch shrinks from 22 um to 2 um, so the hub keeps
only the area above column B.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 012 (50 um strip)
     - Run 016 (70 um strip)
   * - Placed WNS at SS (ps)
     - -392.1
     - -435.3
   * - Placed TNS at SS (ps)
     - -37,234
     - -56,518
   * - Global route overflow (5 passes)
     - 52,535
     - 175,933
   * - Worst edge overflow, horizontal / vertical
     - 25 / 18
     - 31 / 24

The overflow grew, most of it on M6 (69,198) and M2 (28,692), the
horizontal layers that carry the hub's buses once the strip under the notch
is gone::

    M2             2626047        472608           18.00%             9 /  1 / 28692
    M6             1540160        375261           24.37%             9 /  1 / 69198
    Total         15424781       3513200           22.78%            31 / 24 / 175933

Room for the south strip cannot come from the hub's side of the same
outline. The next floorplan should keep the 22 um strip under the notch and
grow the die instead, keeping the notch at 40% of its width and 45% of its
height.
