..
   ============================================================================
   019-top-region-trees.rst
   Clock trees by region and balanced gated groups at the top
   ============================================================================

=========================================================
Run 019: Clock Trees by Region and Balanced Gated Groups
=========================================================

This run took the placement of run 017b through the tree stage of
``flow/top/cts.tcl`` as changed after run 018, and through the global
route, with 4 threads.

1. Clock tree
=============

The south root feeds 29 clock gates and 4,853 ungated registers, the hub
root 18 clock gates and 642 registers. The tree builder built one tree for
each root, each ungated net and each gated net. The group balance then took
twelve rounds of delay buffers, and the region balance four::

    cts: groups from 291.6 to 614.6 ps, 47 delayed
    cts: groups from 496.8 to 608.3 ps, 0 delayed
    cts: south 602.9 ps, hub 506.5 ps
    cts: south 599.4 ps, hub 583.9 ps

The latency target met within 5.1 ps after five delay buffers on the slice
feed. Clock arrival at SS by group, on the database after repair:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Run 018 (ps)
     - Run 019 (ps)
   * - Stream FIFO entries
     - 7,676
     - 544 to 693
     - 549 to 659
   * - Response registers
     - 2,188
     - 543 to 737
     - 587 to 641
   * - Merge registers
     - 1,632
     - 519 to 737
     - 587 to 623
   * - Build port slice registers
     - 2,128
     - 502 to 624
     - 556 to 650
   * - All top registers of clk
     - 16,220
     - 499 to 737
     - 530 to 659

2. Hold
=======

Before repair, hold missed at 11,021 endpoints (18,153 in run 018). The
worst were the build port's inputs::

    Startpoint: build_data[2] (input port clocked by clk)
    Endpoint: u_build_port.input_data[2]
     435.9  435.9   clock network delay (propagated)
     599.8  599.8   clock network delay (propagated)
            -176.9   slack (VIOLATED)

The port budgets count from the register nearest the mean clock arrival,
midway between its early and late arrival. A hold check from an input
port therefore launches at that register's early arrival (435.9 ps) and
captures at the port register's late one (599.8 ps). The 5% derates on a
600 ps tree make about 70 ps of the difference, and the rest comes from
the hub's registers, which the region balance delayed by 77 ps to meet the
south. Hold repair inserted 10,724 buffers and ended at -93.9 ps.

The stage read its SDC before it estimated the parasitics of its repair,
so the reference register was chosen on stale arrivals. The SDC is now
read after them in the tree stage, and once more after them in the
global route and ECO stages. Run 021 shows that this moves the launch by
14 ps only.

3. Global route
===============

The global route overflows by 153,565 (run 018: 257,510)::

    M3             4954629        877534           17.71%             2 / 13 / 36920
    M6             2504633        372929           14.89%             7 /  1 / 49871
    Total         24302718       4006731           16.49%            30 / 34 / 153565

The stage's repair began from a functional setup WNS of -921.2 ps at SS
on the global route's parasitics, with ``scan_en`` held low (2,235
endpoints, worst at ``col1_data[157]``), and was stopped after 75 minutes.

About 50,000 of the router's 65,000 markers still lie in the south strip
between x 200 and 350. Cell area in 40 um bins of the strip is 44 to 52%
there after placement and 49 to 59% after the tree, against 1 to 22%
elsewhere. The stream FIFOs sit under column B next to the column ports,
packed to the placement density.

4. Placement trial (019b)
=========================

A placement with one site of padding on either side of every cell (global
and detailed placement, 4 threads) left the strip as dense: 47 to 56% under
column B, and a placed WNS of -481.0 ps. Padding was not kept.

The next placement gives each stream's FIFO a fence of its own in the
strip's lower 60 um, west and east of column B, next to its half of the
column ports, and keeps the merge, responses and outputs between them and
in the strip's upper part.
