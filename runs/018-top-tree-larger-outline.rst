..
   ============================================================================
   018-top-tree-larger-outline.rst
   Top clock tree and global route in the 520 x 650 um outline
   ============================================================================

=====================================================
Run 018: Top Clock Tree in the 520 x 650 um Outline
=====================================================

This run took the placement of run 017b through the tree stage and the
global route of the flow, with 4 threads. The global route's repair was
stopped once its overflow was known.

1. Clock tree
=============

The latency target met within 8.7 ps after seven delay buffers on the slice
feed, with the register mean at 637.3 ps. The registers spread from 498.7
to 736.7 ps, as in run 013, and hold repair inserted 7,378 buffers
(1,611 in run 013) before it gave up::

    [INFO RSZ-0046] Found 18153 endpoints with hold violations.
        final |       0 |    7378 |            0 |    +0.8% | -132.587 | -153197.156 | g_response[2].u_response.response_data[226]/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Setup after the tree is -313.7 ps at SS, TNS -444,799 ps. The worst paths
run from ``scan_en`` to the SE pins of the AHB read-data registers, which
sign-off's functional mode holds constant.

Tracing the clock back from the earliest, a middle and the latest merge
register of the south strip shows where the spread comes from. The tree
builder's top branch points stand over the slices, between the hub and the
south strip, and the latest south leaf is reached from a north branch
point at (190, 371) through four repeaters of the long-wire repair::

    merge_data[962]/CLK 519.0
      clkbuf_5_27_0_clk_regs  BUFx12f  ( 189.9  142.3)  469.2 fanout 18
    merge_data[15]/CLK 736.7
      clkbuf_leaf_331_clk_regs BUFx8   ( 125.1   74.5)  733.6 fanout 16
      wire44504               BUFx16f  ( 114.8  205.5)  609.5 fanout 13
      wire44505               BUFx12f  ( 114.8  210.9)  587.3 fanout 1
      max_length44520         BUFx12f  ( 114.8  339.4)  535.8 fanout 1
      wire44506               BUFx16f  ( 149.8  339.1)  503.0 fanout 2
      clkbuf_5_21_0_clk_regs  BUFx12f  ( 189.9  371.0)  467.2 fanout 1

Five delay buffers at the root (95 ps) balance the tree of the clock gates
against the register tree.

2. Global route
===============

The global route overflows by 257,510 (run 013: 398,185)::

    M3             4954629        946521           19.10%             2 / 18 / 69725
    M6             2504633        405978           16.21%             9 /  2 / 68284
    Total         24302747       4196867           17.27%            40 / 44 / 257510

By the router's markers, 56,000 of 88,000 lie in the south strip between
x 200 and 350, mostly vertical. A count of cell area in 40 um bins of the
strip after the tree gives 50 to 59% there and 5 to 16% elsewhere, with
about 9,500 of the strip's hold buffers in the same bins. The placement of
run 017b had routed with about 1,300 there, so the tree stage's hold
buffers, in turn caused by the spread of the tree, make most of the
overflow.

3. Changes
==========

- Each region gets a root buffer at the middle of its clock pins, which
  feeds the region's clock gates and a second buffer for its ungated
  registers. The tree builder builds one tree for each of these nets and
  each gated net. Each gated and ungated group is then delayed to the
  latest group of its region, and the earlier region to the later one.
- Setup repair in the tree, global route and ECO stages holds ``scan_en``
  low, as sign-off's functional mode does. Hold repair keeps it free, for
  the chains.
- Hold repair may use the kit's HB delay cells, which the platform's
  exclusion of its xp cells otherwise bars.

Detailed routing was not started.
