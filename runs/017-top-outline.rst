..
   ============================================================================
   017-top-outline.rst
   Larger top outline with a west strip, judged at global route
   ============================================================================

==============================================
Run 017: Larger Top Outline with a West Strip
==============================================

Runs 013 and 016 showed that the south strip needs more room than the
470 x 580 um box can give it without taking the hub's strip under the
notch. This run grew the box and placed the top twice side by side, from
floorplan to the floorplan's global route, with 4 threads each and the
routed slice's views of run 014. Both keep the notch at 40% x 45%, the
aspect at 1.25 or less and the strip under the notch at 22 um or more. A
west strip, free of regions, was added beside column A, where run 012 found
the vertical overflow of the column's requests and responses.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 012
     - 017a
     - 017b
   * - Box (um)
     - 470 x 580
     - 500 x 625
     - 520 x 650
   * - South strip, west strip (um)
     - 50, 0
     - 74, 30
     - 85, 40
   * - Strip under the notch (um)
     - 22
     - 22.9
     - 25.7
   * - Placed WNS at SS (ps)
     - -392.1
     - -451.6
     - -338.0
   * - Placed TNS at SS (ps)
     - -37,234
     - -56,310
     - -53,021
   * - Global route overflow (5 passes)
     - 52,535
     - 40,695
     - 23,962

Run 017b's route::

    M2             4352007        488380           11.22%             6 /  1 / 1992
    M3             4954629        705466           14.24%             1 /  5 / 783
    M6             2504633        316918           12.65%             8 /  0 / 16302
    M7             4899171        885682           18.08%             1 /  5 / 957
    Total         24303015       3402994           14.00%            22 / 16 / 23962

In 017a the south strip under column B still holds a third of the overflow
(11,519 of 35,200 in the router's markers, vertical). In 017b the strip is
down to about 1,300, and M7 over column A falls from 4,444 to 957. Most of
what is left is horizontal on M6, where the hub's requests for column A
cross the channel between columns A and B at y 300 to 400 (about 12,600 of
19,496 in the markers). Those requests can cross only in the 10 um row
channels or in the north strip.

A global route of 017b's placement with 15 passes instead of 5 ran for
67 minutes and ended at 27,742, so the flow keeps 5 passes::

    Total         24303015       3635836           14.96%            18 / 15 / 27742

Run 017b became the top's outline (520 x 650 um, notch 208 x 292.5 um).
The floorplan check passes its 14 rules on it once the south strip of the
port rule is read from the lowest slice row instead of a fixed 50 um.
