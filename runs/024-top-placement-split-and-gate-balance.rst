..
   ============================================================================
   024-top-placement-split-and-gate-balance.rst
   Each placement change of run 023 alone, and two gate balances
   ============================================================================

=================================================
Run 024: Placement Changes Alone and Gate Balance
=================================================

Run 023 made two placement changes at once and its route overflowed by
twice as much as run 017b. Runs 024a and 024b each took one of them, from
the same netlist and with 4 threads, and were judged at the floorplan's
global route. Runs 024c and 024d repeated the tree stage of run 023c on
the placement of run 017b with two changes to the gate balance.

1. Placement
============

The following table gives each placement's global route overflow and the
router's markers in the two places of run 023, counted in 50 um bins.

.. list-table::
   :header-rows: 1

   * - Run
     - Column ports
     - Column A repeaters
     - Overflow
     - South strip, x 200 to 350, y 50 to 100, vertical
     - Beside column A, x 100 to 200, y 200 to 500, horizontal
   * - 017b
     - packed under column B
     - hub
     - 23,962
     - 1,098
     - 14,275
   * - 023
     - spread
     - north strip
     - 47,090
     - 16,268
     - 10,418
   * - 024a
     - spread
     - hub
     - 26,771
     - 435
     - 11,204
   * - 024b
     - packed under column B
     - north strip
     - 36,851
     - 9,119
     - 12,395

The north strip fence makes the route worse with either port plan, and
moves little of the traffic beside column A, so it was dropped. The spread
ports clear the south strip's vertical overflow but leave the strip's logic
packed in its upper third, which run 025 addresses.

2. Gate balance
===============

Run 024c moved each gated group that arrived more than one delay buffer
after its region's ungated registers one level up the tree, to the input
net of the buffer that drove its gate. The latest group became later::

    cts: gated groups from 397.6 to 552.8 ps, ungated south 441.5 ps, hub 335.4 ps, 0 delayed, 638 moved up
    cts: gated groups from 395.5 to 615.2 ps, ungated south 441.5 ps, hub 335.4 ps, 0 delayed, 760 moved up

The moved gates hang on longer nets with more load, so the step was taken
out and the run stopped. A count on the database of run 023c shows that
most gated groups lie within 40 ps of each other (788 of 1,176 between 440
and 460 ps at SS), and the latest are the 16 single-register copies of the
snapshot gate at 545 to 550 ps.

Run 024d left the gate copies without a tree of their own, so that each
drives its registers directly, and delayed only early groups. The following
table compares the tree stage with run 023c.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 023c
     - Run 024d
   * - Gated groups at the balance (ps)
     - 397.6 to 552.8
     - 364.4 to 540.8
   * - Top registers, mean (ps)
     - 491.9
     - 495.5
   * - Setup after repair, scan_en low, SS (ps)
     - -75.2
     - -80.4
   * - Hold endpoints before repair
     - 10,112
     - 9,488
   * - Hold buffers inserted
     - 10,051
     - 9,500
   * - Hold after repair at SS, FF (ps)
     - -20.2, -36.4
     - +7.9, +5.6
   * - Slew misses (clock pins)
     - 417 (0)
     - 545 (0)

Hold is met after the tree for the first time. The slew misses are data
pins behind hold buffers, up to 450.7 ps against 320 ps at the response
registers, which the global route stage's repair takes up. The flow keeps
run 024d's tree.
