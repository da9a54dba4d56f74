..
   ============================================================================
   002-slice-scan-enable-tree.rst
   Scan enable buffering of the placed slice
   ============================================================================

=========================================
Run 002: Scan Enable Tree of the Slice
=========================================

After scan insertion, ``scan_en`` drives about 4,500 loads in the slice: the
SE pin of every scan flop and of the 45 clock gates. Sign-off keeps the scan
enable free in functional mode, so these paths are timed at 1 GHz from the
slice's north-edge pin. ``repair_design`` buffered the net as a chain of 25
buffers, and the worst path from ``scan_en`` missed by 730 ps on the first
placed run.

The scan script now builds a buffer tree by splitting the loads by location
(``flow/common/scan.py``), before timing repair. The worst ``scan_en`` path
then passed with 100.5 ps of slack at F = 4. A later shift simulation found
that the tree's buffers had the names of their nets, which a Verilog reader
rejects, so the buffers are now named ``scan_en_buffer_*`` apart from the
``scan_en_tree_*`` nets.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst scan_en path (ps)
     - Placed WNS (ps)
   * - Buffer chain from repair_design
     - -730
     - -730
   * - Tree by location
     - +100.5
     - 0
