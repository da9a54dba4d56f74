..
   ============================================================================
   001-slice-first-synthesis.rst
   First slice synthesis and the choice of F
   ============================================================================

======================================
Run 001: First Slice Synthesis and F
======================================

The first synthesis of ``tmu_slice`` (``make slice-synth``, Yosys with ABC
mapping at SS, LVT, RVT and SLVT allowed) counted the cells that the plan
had estimated at 26,000 for four extractors. The count came in well under
the estimate, because an extractor maps to about 2,050 cells against the
3,500 planned.

The counts for both candidate values of F are given below.

.. list-table::
   :header-rows: 1

   * - F
     - Cells
     - Flops
     - Cell area (um2)
     - Macro area (um2)
     - SLVT share
   * - 4
     - 19,191
     - 5,298
     - 2,822.0
     - 5,617.9
     - 5.6%
   * - 5
     - 22,928
     - 6,174
     - 3,337.8
     - 5,617.9
     - 5.9%

F was set to 5, the value within 3 to 5 that comes nearest 26,000 cells.
The size estimate in the specification was corrected to the measured count.
No function was added or removed. With F = 5 the required sustained rate
becomes 7/6 = 1.167 rows a cycle and the peak 8/6 = 1.333.

The slice then had 6,174 scan flops, more than its 24 chains of 250 could
hold. The scan stitcher stopped with
``scan.py: 6174 flops in 24 chains, longest 258``, so the slice was given 28
chains (run 003).
