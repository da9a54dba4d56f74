..
   ============================================================================
   013-top-clock-tree-and-route.rst
   Top clock tree and global route on the placement of run 012
   ============================================================================

===========================================================
Run 013: Top Clock Tree and Global Route
===========================================================

This run took the placement of run 012 through the top's clock tree and
global route, on the routed slice's views of run 009 (a copy of them, since
the slice's own flow rewrote its views during the run).
Placement, tree and global route ran at 4 threads, detailed routing at 8.
Every top figure rests on the slice's views and is an estimate.

1. Clock tree (013a)
====================

``make top-cts`` met the latency target within 0.3 ps with ten delay
buffers on the slice feed. Setup WNS at SS after the tree and repair is
-218.5 ps (run 011: -479.3 ps), and hold is -127.0 ps at SS and -114.0 ps at
FF after 1,611 hold buffers, when hold repair gave up (RSZ-0064) with
15,744 endpoints found before it.

The ``-balance_levels`` option of the stage's tree command is obsolete in
the installed OpenROAD (CTS-0132) and had no effect. A count of clock
arrivals at SS by group shows where the spread comes from:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Min (ps)
     - Mean (ps)
     - Max (ps)
   * - Stream FIFO entries (south strip)
     - 7,676
     - 578.4
     - 638.6
     - 669.1
   * - Response registers (south strip)
     - 2,188
     - 531.8
     - 612.3
     - 743.4
   * - Stall counters (south strip)
     - 256
     - 597.9
     - 675.9
     - 745.8
   * - Build port slice registers (hub)
     - 2,128
     - 518.4
     - 608.2
     - 629.6
   * - Lane inputs and dispatch (hub)
     - 128
     - 481.9
     - 525.0
     - 568.7
   * - Slice clock pins
     - 8
     - 368.1
     - 446.6
     - 530.8

The slice clock pins spread by 163 ps, since the feed's repeaters reach the
nearer slices first, and the registers from 482 to 746 ps. The worst hold
paths left after repair are scan shifts from the snapshot registers
(about 640 ps) into the stall counters and response registers (up to
745 ps)::

    Startpoint: snapshot[138] (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_counters.counter[136]
                                -113.6   slack (VIOLATED)

2. Balance trial (013b)
=======================

A trial of the tree stage, not part of the flow, added two steps ahead of
the latency target. Each slice's own feed buffer got delay buffers beside
it until its pin was within one buffer's delay of the latest pin, and each
register leaf whose mean lay below the 90th percentile of all leaves got
delay buffers in front of its driver. A first version kept delaying pins
while any two differed by more than 10 ps, which only ratcheted every pin
later, one 18 ps buffer at a time, and a second counted the slices among
the leaves, so both were stopped. The third gave::

    cts: slice pins from 306.9 to 323.2 ps, 0 delayed
    cts: 1066 leaves, target 661.1 ps, 674 leaves delayed by 1620 buffers

The slice pins now meet within 16 ps. The hold misses before repair did not
fall (16,065 endpoints, -254.9 ps at SS), since the late leaves of the
south strip (up to 745 ps) stay where they are and the early ones were only
raised to 661 ps. Hold repair again gave up, after 836 buffers at
-225.1 ps, and the stage ended at -281.8 ps setup and -203.9 ps hold at SS,
worse than 013a on both. The slice feed balance is now part of the tree stage, whose
obsolete option was dropped. The leaf balance needs a target at the latest leaf, or an earlier feed of the south
strip.

3. Global route (013c)
======================

The tree stage's first global route, with 20 extra congestion passes, was
stopped after an hour in its twelfth pass. The passes grew slower and the
router prints no overflow between them. The stage was run again with
5 passes, and after them the router began to drop the non-default rules of
the tree's root nets a few at a time, with five more passes after each
drop::

    [INFO GRT-0102] Start extra iteration 4/5
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_stream_1.g_entry\[5\].gated_clk
    [INFO GRT-0102] Start extra iteration 1/5

That run was stopped in its third round, and the stage now takes the rules
off all 129 clock nets that carry one before it routes.

The route of 5 passes took 17 minutes and overflows by 398,185, against
52,535 for the placed floorplan with the same passes (run 012)::

    M2             2626281        631685           24.05%            17 /  1 / 61244
    M3             3048285        828143           27.17%             1 / 20 / 93532
    M6             1533273        421566           27.49%            12 /  2 / 104633
    M7             3559203       1085806           30.51%             2 / 12 / 41555
    Total         15416922       4091979           26.54%            51 / 48 / 398185

By the router's first 20,000 markers, the overflow has moved to the south
strip (about 55,000 of 90,000, on both directions), where the 7,676 stream
FIFO registers, their gated trees, the response registers and the hold
buffers share a strip 50 um tall. Horizontal segments over the slices of
column B and C, row 1 and column A, row 3 make most of the rest.

4. Result
=========

Detailed routing was not started, since the global route overflows, so the
top has no routed database, GDS or whole sign-off run. Review findings R8
and R9 stay open. The next placement needs room in the south strip, by a
taller strip or a lower density in its fence, and the next tree the slice
feed balance of 013b and a feed of the south strip that reaches its far
leaves as early as the hub's.
