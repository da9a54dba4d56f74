..
   ============================================================================
   025-top-stream-band.rst
   Stream outputs fenced over the spread column ports
   ============================================================================

=================================================
Run 025: Stream Outputs over the Spread Column Ports
=================================================

Runs 023 and 024a left the south strip's logic in its upper third, beside
the slices' beat pins, with the lowest third empty. This run keeps the
column ports spread over 369.6 um and gives the stream outputs a band of
their own, y 0 to 56 um over the ports, so that the FIFOs stand next to the
ports they feed. The response registers, the merge and the scheduler keep
the rest of the strip. The tree stage of run 024d followed, with 4 threads
throughout::

    region hub      8560 cells
    region stream  17494 cells
    region south   13203 cells

1. Placement
============

Cell area in the south strip, as a percentage of 40 um by 28.3 um bins
from west to east, now fills the strip's middle instead of its upper
third::

    y 56.6 to 85:   8  45  42  38  36  43  50  37  24  15   9   6   1
    y 28.3 to 56.6: 1   1   4  34  57  67  69  70  63  46  11   1   0
    y 0 to 28.3:    0   0   2   2   2   1   0   0   1   3   3   0   0

The floorplan's global route overflows by 20,676, the lowest of runs 017
to 025::

    M6             2504633        276995           11.06%             7 /  0 / 15099
    Total         24303799       3310752           13.62%            20 / 14 / 20676

Of the router's 17,444 markers, 13,577 lie beside column A (x 100 to
200, y 200 to 400), horizontal on M6, where the requests and build data of
``u_slice_0`` and ``u_slice_1`` leave the hub through the 10 um row
channel at y 331.8. The south strip is clear of vertical overflow. The
placed WNS at SS with ideal clocks is -455.0 ps with ``scan_en`` free, and
-208.1 ps on functional paths, from ``u_dispatch.credit`` to the lane's
spare registers.

2. Clock tree
=============

Hold is met after the tree at both corners, with fewer buffers than any
earlier tree::

    cts: gated groups from 383.6 to 596.0 ps, ungated south 491.8 ps, hub 326.5 ps, 0 delayed, 455 late
    cts: registers 549.3 ps, slice pins 346.7 ps + 195.1 ps, gap -7.5 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 022
     - Run 025
   * - Top registers, mean (ps)
     - 596.8
     - 549.3
   * - Setup after repair, scan_en low, SS (ps)
     - -88.5
     - -104.8
   * - Hold endpoints before repair
     - 12,307
     - 8,665
   * - Hold buffers inserted
     - 12,049
     - 8,807
   * - Hold after repair at SS, FF (ps)
     - -37.4, -64.7
     - +8.0, +8.4

The latency target overshot once. A single delay buffer in front of both
region roots moved the registers from 493.2 to 553.5 ps, and the slice
feed then followed with three more. The worst setup endpoint after repair
is a scan chain input of ``u_slice_7``.

3. Global route
===============

The global route after the tree overflows by 23,754, against 152,205 after
the trees of runs 019 and 021. Most of it is the crossing beside column A
that the floorplan's route already showed::

    M6             2504633        302971           12.10%             6 /  0 / 17845
    Total         24301296       3465030           14.26%            19 / 14 / 23754

The stage's repair on the global route's parasitics was stopped after about
45 minutes, still in its first step (repair_design), so no slack on the
global route's parasitics is given here. Detailed routing was not started.
