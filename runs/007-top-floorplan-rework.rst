..
   ============================================================================
   007-top-floorplan-rework.rst
   Second placement and floorplan route of the top
   ============================================================================

===================================================
Run 007: Second Placement of the Top Level
===================================================

Run 005 left the top with an overfull south strip and a floorplan route
that overflowed by 2,894,065. This run changed the floorplan and the repair
strategy and repeated placement and the floorplan route on the routed
slice's own views (``make top-place top-groute-floorplan``, 8 threads).
Every top figure rests on the slice's Liberty views, whose SRAM paths come
from a typical-only model, so they are estimates.

1. Changes
==========

The changes are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 005
     - Run 007
     - Reason
   * - Bounding box
     - 470 x 560 um
     - 470 x 580 um (aspect 1.23)
     - Room for a taller south strip with the notch kept at 45%
   * - Notch
     - 188 x 252 um from (282, 308)
     - 188 x 261 um from (282, 319)
     - Notch proportions held at 40% and 45%
   * - South strip
     - 30 um
     - 50 um (slices of row 1 at y 49.92)
     - 33,699 cells were fenced into 30 um
   * - Repair wire model
     - Platform default, 32 ohm/um
     - M7, 12.5 ohm/um
     - The cross-slice buses run on M7
   * - Buffers over the slices
     - Removed, buses left unbuffered
     - Legalized into the channels beside them
     - Run 005 left 7,007 nets over the slew limit
   * - Floorplan route input
     - Global placement
     - Legal placement
     - Global placement left cells where no layer runs east-west

2. Findings
===========

Global placement with the two fences still left 1,746 cells over the slices
and 302 in the notch, counted on ``place/global.odb``. The fences keep most
cells in place but do not bound them. With the M7 wire model, repair found
3,975 slew violations and inserted 9,519 buffers, half of run 005's 19,305,
and the legalizer placed all of them::

    [INFO RSZ-0038] Inserted 9519 buffers in 3973 nets.
    Total Placement Failures:          0
    Design area 152076 um^2 56% utilization.
    wns max -2971.7
    tns max -1173712.0
    worst slack min -7.4

The worst paths show three causes in the RTL rather than the floorplan.

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
     - Levels
     - Cause
   * - ``u_scheduler.pick_valid[0]`` to ``g_response[2].u_response.beat_start``
     - -2,972
     - 51
     - The pick, credit and start logic of both streams is one cycle
   * - ``col1_ready`` to ``u_stream_1.queue_count[2]``
     - -1,308
     - 20
     - The column writer's ready enters the FIFO count and the 273-bit
       output register enable unregistered, after 500 ps of input delay
   * - ``ahb_haddr[7]`` to ``u_ahb.pending_engine``
     - -1,040
     - 30
     - The address phase decodes the register map in the same cycle

The floorplan route still overflowed::

    M3             2761116       2793582          101.18%             3 / 13 / 1799237
    M5             1977816       1352270           68.37%             1 / 10 / 791612
    M7             1409055        292668           20.77%             1 /  7 / 130113
    Total         11928415       6172783           51.75%            37 / 34 / 2941232

Binned by location, the overflow markers lie over the slices of rows 1 and
2 of every column (y 50 to 300) and are vertical. The vertical demand there
is the responses of the rows above and the requests of row 1, about 700
wires over each slice. M7 is the only vertical layer over a slice, and its
resource in the report is about a third of what its pitch gives over the
whole die. Why it is that low, with M7 straps taking 1.1 um in every
12.8 um, is not yet found. M3 and M5 carry the overflow because the layer
assignment has no other vertical layer over a slice.

3. Result
=========

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 005
     - Run 007
   * - Placed WNS at SS (ps)
     - -5,639
     - -2,972
   * - Placed TNS at SS (ps)
     - -7,792,714
     - -1,173,712
   * - Repair buffers
     - about 15,700 removed from over the slices
     - 9,519, all legalized
   * - Floorplan route overflow
     - 2,894,065
     - 2,941,232

Review finding R9 stays open. The next pass must find the M7 resource over
a slice in the global router's grid, and then either widen the vertical
supply (a second vertical layer over the slices, or fewer wires crossing
them by moving the response registers into the row channels) or thin the
demand. The scheduler, the column writer's ready and the AHB-Lite address
decode need pipelining in the RTL before the top can close at 1.0 GHz.
