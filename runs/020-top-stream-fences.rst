..
   ============================================================================
   020-top-stream-fences.rst
   Stream FIFO fences beside column B, judged at placement
   ============================================================================

==============================================
Run 020: Stream FIFO Fences Beside Column B
==============================================

This trial placed the top with a fence for each stream's FIFO entries in
the lower 60 um of the south strip, stream 0 west of column B and stream 1
east of it, and kept the rest of the south logic between them and in the
strip's upper 25 um. It ran floorplan to the floorplan's global route with
4 threads.

Each FIFO fence holds about 2,600 um2 of cells in 11,854 um2, and global
placement converged in every fence. The legalizer then took 26 minutes
instead of about two, for a maximum displacement of 132 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 017b
     - Run 020
   * - Placed WNS at SS (ps)
     - -338.0
     - -800.5
   * - Placed TNS at SS (ps)
     - -53,021
     - -169,518
   * - Global route overflow (5 passes)
     - 23,962
     - 217,914

The route's overflow is now mostly horizontal on M6 (145,929), and the
router's markers put most of it in the hub's crossing toward column A, at
x 50 to 200 and y 300 to 400, not in the south strip::

    M6             2504633        453541           18.11%            14 /  1 / 145929
    Total         24302482       3904754           16.49%            34 / 19 / 217914

The worst placed paths run from the dispatch credits through 30 cells and
five repeater chains::

    internal  -800.5  30  u_dispatch.credit[1]/QN -> u_dispatch.credit[15]/D

The fences were removed again. A tree stage on this placement was
stopped. The stream FIFOs need a placement that spreads them along the
strip without taking them far from the merge and the column ports, or
fewer registers in the strip.
