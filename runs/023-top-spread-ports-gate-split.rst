..
   ============================================================================
   023-top-spread-ports-gate-split.rst
   Spread column ports, north repeaters and split clock gates
   ============================================================================

=========================================================
Run 023: Spread Column Ports, North Repeaters, Split Gates
=========================================================

Two trials ran side by side with 4 threads each. Run 023 placed the top
again from its floorplan with two changes and judged the floorplan's global
route. Run 023c took the placement of run 017b through the tree stage with
the clock gates split.

1. Placement (023)
==================

The column ports were spread along the south edge, the two streams' bits
side by side in beat order, so that the output FIFOs would stand over their
own ports instead of under column B alone. Column A's build and request
repeaters, found as the registers that alone drive a slice input, were
fenced into the north strip over column A, so that their buses would reach
rows 1 to 3 on M7 over the slices::

    north strip repeaters: 2464 cells
     550 ports on M5, y = 0, from 86.784 over 369.6 um

The global route of the placement overflowed by twice as much as in run
017b::

    M3             4954629       1022214           20.63%             1 /  7 / 8234
    M6             2504633        325321           12.99%             8 /  1 / 19813
    Total         24302565       4173852           17.17%            26 / 23 / 47090

The router's markers were counted in 50 um bins.

.. list-table::
   :header-rows: 1

   * - Place
     - Run 017b
     - Run 023
   * - South strip, x 200 to 350, y 50 to 100, vertical
     - 1,098
     - 16,268
   * - Crossing beside column A, x 100 to 200, y 200 to 500, horizontal
     - 14,275
     - 10,418
   * - All markers
     - 19,496
     - 38,464

The build data of ``u_slice_0`` still crosses beside column A, now at y 450
to 500 (3,540 marker entries), and that of ``u_slice_1`` at y 300 to 350.
Their repeaters moved north, but the router took the channel between
columns A and B down and the row channels across rather than M7 over the
slices.

Cell area in the south strip, as a percentage of 40 um by 28.3 um bins
from west to east, shows where the vertical overflow comes from. The
lowest third of the strip stays empty, and the upper third is packed::

    placed   y 56.6 to 85:   1   8  10  41  71  88  88  89  81  75  55  17   5
             y 28.3 to 56.6: 1   3   2   2  14  43  49  35  16  10   3   1   0
             y 0 to 28.3:    0   1   1   1   2   1   0   0   0   1   2   0   0
    global   y 56.6 to 85:   0   3   3  26  46  50  50  51  49  47  35  11   4

Global placement fills the upper third to the density target of 0.55, next
to the slices' beat pins, and repair and legalization then take it to 90%.
Spreading the ports widened that band instead of filling the strip.

2. Split clock gates (023c)
===========================

Each clock gate was split into copies of at most 16 registers, each at its
registers' centre, and each region got one tree over its registers and
gate copies (1,130 copies more, 912 gates in the south and 265 in the hub).
The tree is about 100 ps shallower, but the gated groups arrive up to 110 ps
after the ungated registers, since the tree builder takes a gate and its
small tree as a plain sink::

    cts: gated groups from 397.6 to 552.8 ps, ungated south 441.5 ps, hub 335.4 ps, 0 delayed
    cts: registers 491.9 ps, slice pins 299.2 ps + 195.1 ps, gap 2.4 ps

The following table compares the tree stage with run 022.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 022
     - Run 023c
   * - Top registers, mean (ps)
     - 596.8
     - 491.9
   * - Slice clock pins (ps)
     - 401.6
     - 299.2
   * - Setup after repair, scan_en low, SS (ps)
     - -88.5
     - -75.2
   * - Hold endpoints before repair
     - 12,307
     - 10,112
   * - Hold buffers inserted
     - 12,049
     - 10,051
   * - Hold after repair at SS, FF (ps)
     - -37.4, -64.7
     - -20.2, -36.4

The worst hold paths before repair are an input port into a late gated
group and the response registers::

    Startpoint: scan_in[245] (input port clocked by clk)
    Endpoint: snapshot[190] (rising edge-triggered flip-flop clocked by clk)
     423.6  423.6   clock network delay (propagated)
     567.6  567.6   clock network delay (propagated)
           -115.1   slack (VIOLATED)

The group balance now also moves a late gate one level up the tree, to the
input net of the buffer that drove it. Its global route was not run.
