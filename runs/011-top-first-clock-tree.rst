..
   ============================================================================
   011-top-first-clock-tree.rst
   First clock tree of the top and its latency target
   ============================================================================

=============================================
Run 011: First Clock Tree of the Top Level
=============================================

This run placed the top on the RTL of run 008 and built its first clock
tree with ``make top-cts`` (4 threads). The slice's routed views were not
yet written, so both stages read an abstract and Liberty views written from
the slice's placed database, with a slice insertion delay of 333.9 ps taken
from placement parasitics. The routed slice's views give 195.1 ps at SS
(run 009). Every figure here is therefore an estimate, and the run decided
the method, not the figures.

1. Placement
============

A placement of the same RTL on the routed slice's views (run 009) gave the
same figures to the picosecond, since the slice's views change only the
paths at its pins. Placed WNS at SS went from -2,551 ps on the RTL of run 007 to -850.6 ps,
TNS from -1,096,982 to -1,081,278 ps. The three paths of run 008 no longer
appear. The worst paths are now the scan enable to the slices, timed at the
core clock in the flow's functional mode, and the stream FIFO's count and
read multiplexer, whose cells are spread along the south strip::

    inputs    -850.6  10  scan_en -> u_slice_6/scan_en
    internal  -796.9  24  u_stream_1.queue_count[1]/QN -> u_stream_1.queue_count[2]/D
    internal  -742.7  27  u_stream_0.read_index[2]/QN -> col0_data[183]/D

2. Latency target
=================

The stage holds the eight slice clock pins off the net, builds the trees of
both clocks, feeds the slice pins from a root buffer at the clock port and
then adds delay buffers at the root of the core register tree until its
mean latency equals the slice pins' mean plus the slice's insertion delay
(review finding R8). Fourteen buffers met the target within 1.3 ps::

    top registers (ps)                819.0
    slice clock pins (ps)             486.4
    slice insertion (ps)              333.9
    gap (ps)                            1.3

The mean is met, but the spread around it is not. The core tree's latency
runs from 441 ps (``dispatch_line[12]``) to 987 ps (``req_line[21]``), and
the worst hold paths are scan shifts between registers 485 ps apart::

    489.1  clock network delay  g_response[6].u_response.response_data[154]/CLK
    974.3  clock network delay  u_stream_1.entry[2979]/CLK
    -431.3 slack (VIOLATED)

Hold repair found 17,233 endpoints, inserted 14,244 buffers and stopped at
its buffer limit with -401.5 ps left. The stage no longer stops on that
error and writes its database and reports.

3. Result
=========

.. list-table::
   :header-rows: 1

   * - Figure (after clock tree and repair)
     - SS
     - FF
   * - Setup WNS (ps)
     - -791.7
     - -319.9
   * - Hold WNS (ps)
     - -399.3
     - -267.8
   * - Setup TNS (ps)
     - -2,492,668
     - \-
   * - Design area (um2, with slices)
     - 153,525
     - \-

4. Repeat on the routed slice's views
=====================================

Once the routed slice's views existed (run 009), ``make top-cts`` was run
again on them (6 threads). The slice's insertion delay is now 195.1 ps, so
the core tree came out 193 ps late and ten delay buffers went into the
slice feed instead::

    cts: registers 642.3 ps, slice pins 254.1 ps + 195.1 ps, gap -193.1 ps
    cts: registers 638.6 ps, slice pins 445.0 ps + 195.1 ps, gap 1.6 ps

.. list-table::
   :header-rows: 1

   * - Figure (after clock tree and repair)
     - Placed slice's views
     - Routed slice's views
   * - Setup WNS at SS (ps)
     - -791.7
     - -479.3
   * - Setup WNS at FF (ps)
     - -319.9
     - -132.8
   * - Hold WNS at SS / FF (ps)
     - -399.3 / -267.8
     - -127.9 / -115.3
   * - Setup TNS at SS (ps)
     - -2,492,668
     - -1,689,706
   * - Hold endpoints before repair
     - 17,233
     - 16,273
   * - Hold buffers when repair stopped
     - 14,244
     - 14,196

The hold misses fell, but the spread of the core tree remains: the worst
hold paths still run between registers whose clocks differ by 175 to
360 ps, and the tree's latency runs from 389 ps (a build-port clock gate)
to 743 ps.

5. Next step
============

The skew inside the core tree, not the latency target, is the next fix.
The tree spans the whole L with sinks in the hub, the south strip and the
channels. The next run should read the insertion delay of the routed slice
and build the tree with the skew inside it reported by group (hub, south
strip, channels) before the delay buffers are added. Global and detailed
routing were not started.
