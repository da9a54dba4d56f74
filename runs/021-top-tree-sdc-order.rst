..
   ============================================================================
   021-top-tree-sdc-order.rst
   Top tree stage with the SDC read after parasitics
   ============================================================================

==========================================================
Run 021: Top Tree Stage with the SDC Read After Parasitics
==========================================================

This run repeated the tree stage and the global route of run 019 on the
placement of run 017b, with the committed flow: region trees, setup repair
with ``scan_en`` low, HB cells for hold, and the SDC read after the
parasitics of the repair are estimated. It ran with 4 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 019
     - Run 021
   * - Hold endpoints before repair
     - 11,021
     - 11,009
   * - Worst hold before repair at SS (ps)
     - -176.9
     - -163.2
   * - Hold buffers inserted
     - 10,724
     - 10,697
   * - Hold after repair at SS, FF (ps)
     - -73.7, -86.8
     - -54.4, -72.2
   * - Global route overflow after the tree
     - 153,565
     - 152,205

The worst hold path is still an input port. Its launch is the reference
register's early arrival at SS, 454.5 ps, through four of the group
balance's delay buffers and a clock gate of stream 0, and its capture the
hub register's late arrival, 598.8 ps, through the region balance's four
delay buffers::

    clk,u_stream_0.entry[3170]/CLK ss max 526.015198 min 278.914062
    mean ss 489.18772040920067 ff 300.1861050314191
      0.0  454.5 ^ input external delay
     1.2  598.8 ^ u_build_port.input_data[2]/CLK (SDFHx1_ASAP7_75t_L)
            -163.2   slack (VIOLATED)

The reference register sits at the mean of 489 ps (midway between early
and late), but the hub's port registers arrive about 75 ps after it, and
the early and late arrivals of the tree differ by about 70 ps.

The stage's balance loops measured the registers at 608.9 ps (late, mean)
and the regions at 599.4 and 583.9 ps. The saved database, read afresh with
the flow's wire settings after repair, gives a late mean of 524.9 ps over
16,220 registers, most of them between 475 and 525 ps::

    mean mid ss 489.18772040920067
    late mean 524.8856708020952 over 16220
    475 2854
    500 7431
    525 2342
    550 1586
    575 1320

So the balance worked on arrivals about 80 ps later than those that the
port budgets count from, and it delayed the hub by 77 ps to meet a south
that is not as late. The same database gives different register means
with different wire settings, so part of the clock network is estimated
with the signal wires' resistance, not the clock's::

    platform signal rc, clock M5: 608.2 over 16220
    signal M7, clock M5: 524.9 over 16220
    signal M7, clock M2: 564.8 over 16220

The balance and latency target ran with the platform's signal setting, and
the repair after them with M7. The next tree stage should balance with the
wire settings of its repair, and hold the port registers at the mean.

A trial of routability-driven global placement (021b), with the global
route's guard layer, did not converge. Its ten routability passes left the
top 2% of congestion at about 1.175 and inflated the south fence's cells by
0.3%, so the placer saw little of the strip's congestion. It was stopped
after 3,100 iterations.

The global route stage warns of single-pin nets on the wires
``u_reset.slice_stage[0..7]``, ``u_reset.south_stage`` and seven of
``u_request_repeater.flush_stage``. Synthesis merged the registers behind
them with ``u_reset.hub_stage`` and the first flush stage, though the wires
carry keep, so one register drives all eight slices' ``rst_n``::

    [WARNING RSZ-0104] Net u_reset.slice_stage\[5\] only has one pin. Check if it is intended to be dangling.

The stage's repair was stopped before it ended. Detailed routing was not
started.
