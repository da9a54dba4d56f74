..
   ============================================================================
   010-top-route-capacity.rst
   M7 capacity of the top's global route over the slices
   ============================================================================

==================================================
Run 010: M7 Capacity of the Top's Global Route
==================================================

Run 007 found that the global router gave M7 about a third of the resource
that its pitch would give, and that the overflow lay over the slices of rows
1 and 2. This run found the cause in the router's handling of macros and
repeated the global route of the legal placement with a guard layer. The
placements were made with ``make top-place`` on an abstract and a Liberty
view written from the slice's placed database (an estimate of the routed
slice's views, same outline and pins), 4 threads.

1. Cause
========

Three global routes of the same placement separate the causes. Without the
slices, M7 has 5,535,203 tracks of original resource. With them it has
2,086,563, the same share of the die as M3, which the slices' M1 to M6
obstructions close. Removing the top's power grid gives M7 2,312,022, so the
straps take only 10%. A region adjustment of 1.0 on M7 over the slices
lowered its derated resource by 1%, so M7 was already closed there::

    Layer     Direction    Resources     Resources    Reduction (%)
    M7         Vertical      2086563       1409491          32.45%   slices placed
    M7         Vertical      5535203       3738675          32.46%   slices removed

The global router closes its top routing layer over every macro whose
obstructions reach the layer below it. With M2 to M7 as the signal layers
and the slice obstructing up to M6, M7 is the top layer and is closed over
every slice, so the top had no vertical layer there at all. The router also
halves a layer over a macro that obstructs the layer below when that
layer's default via is wider than 0.8 of its pitch, which M7's is.

2. Fix
======

The router is given M8 as its top signal layer with an adjustment of 1.0,
so M8 has no capacity and carries no signal, and M7 is no longer the top
layer. Detailed routing keeps M7 as its top layer. M7 gets no adjustment
beyond the router's own halving, and M2 to M6 get 0.15 instead of 0.25,
since the overflow lies on the vertical layers over the slices.

.. list-table::
   :header-rows: 1

   * - Global route of the legal placement
     - M7 resource
     - M7 demand
     - Overflow
   * - Run 007, M2 to M7, adjustment 0.25
     - 1,409,055
     - 292,668
     - 2,941,232
   * - M8 guard, adjustment 0.25 (run 007's RTL)
     - 2,508,147
     - 1,522,025
     - 2,052,395
   * - M8 guard, M7 0, others 0.15 (RTL of run 008)
     - 3,559,203
     - 1,860,225
     - 1,521,090

The overflow of the last route is on M3 (651,339), M5 (433,809), M7
(255,773) and M6 (123,784), again over the slices of rows 1 and 2. About 1,000
wires cross each of those slices, the responses of the rows above and the
requests of the row below, against about 1,060 M7 tracks
that the router leaves after its halving. Detailed routing would see the
full 2,312 tracks of M7 over a slice, but the router's guides put the
excess on M3 and M5, which are closed there.

3. Result
=========

Review finding R9 stays open. The guard layer removed the larger of the two
causes and the overflow fell from 2,941,232 to 1,521,090. The remaining
overflow needs fewer wires over the lower rows, for example the response
registers of rows 3 and 4 placed in the column channels, or the requests of
row 1 routed through the channels. Detailed routing was not started.
