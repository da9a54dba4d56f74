..
   ============================================================================
   014-slice-second-eco.rst
   Second routed ECO of the slice and its sign-off run
   ============================================================================

=============================================
Run 014: Second Routed ECO of the Slice
=============================================

This run added a second routed ECO stage (``flow/slice/eco_final.tcl``) to
the slice after the first (run 009), and judged the result by a whole run of
``signoff run signoff/tmu_slice.toml``. The stage ran at 8 threads on the
routed database of the first round. The RTL is that of the freeze, and
figures of paths through the SRAMs rest on the typical-only SRAM model and
are estimates.

1. Cause
========

The first round split 24 slow clock leaves with a buffer each and timed
the new clock nets on estimates before routing them. Routed, those buffers
made some capture clocks later, and the flow's own extraction then showed
the hold miss that sign-off had found, to the picosecond::

    eco_final: routed setup 54.2 ps, hold -20.6 ps

The other misses of run 009 had causes of their own. One port register,
``stored_value[2127]``, sat on a leaf behind such a buffer (346 ps against a
mean of 288 ps). The first round buffered outputs only, so ``wr_valid`` met
logic directly. One BUFx10 drove 113 loads, whose slew the flow's
extraction put under the Liberty limit and sign-off's put at 369 ps.

2. Fix
======

The second round buffers every input that reaches more than one buffer,
moves the late port register one buffer up its clock leaf, repairs slew
with a 20% margin and hold with 8 ps, and legalizes only new and resized
cells. Two trials failed on the way, and both are now guarded in the
script:

- A hold margin of 30 ps found 6,371 endpoints and stopped at the buffer
  limit (RSZ-0060). 8 ps found 264 and fixed them with 353 buffers.
- Routing only the changed nets met about a million violations in the first
  pass, since the incremental global route gives every net fresh guides, so
  every signal wire is removed as in the first round. A resized cell that
  stayed locked overlapped its neighbour and failed the placement check, so
  resized cells may now move.

The detailed route converged to no violation and no antenna violation::

    eco_final: 2 input ports buffered
    eco_final: repaired setup 54.2 ps, hold 8.0 ps
    eco_final: 377 cells new, resized or moved; 33386 nets routed again
    [INFO DRT-0199]   Number of violations = 0.

3. Result
=========

The following table gives the sign-off figures of both runs. The abstract
is unchanged, and so are the insertion delays of the views (195.1, 141.2
and 111.1 ps at SS, TT and FF).

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Run 009
     - Run 014
   * - Setup WNS at SS (ps)
     - +82.8
     - +59.3
   * - Hold WNS at FF (ps)
     - -20.6
     - +3.4
   * - Port skew at SS (ps, at most 50)
     - 57.8
     - 44.4
   * - Data slew, worst at SS (ps, at most 320)
     - 369
     - 264
   * - Ports meeting logic unbuffered
     - 1
     - 0
   * - IR drop, VSS
     - 0.674%
     - 0.675%
   * - SLVT share of final cells
     - 0.4%
     - 0.4% (133 of 33,188)

The hold, port skew, slew and port buffer misses are closed and their
pending rows removed. The whole run then ended::

    SIGNOFF OPEN tmu_slice (not signed off): 27 passed; open: ir, record; not applicable: frozen, antenna, rebuilt, levels, faults

Control mutant 94 survived again, and every one of the 30 others was caught. The IR drop stays open, since the second round does
not touch the grid. Hold at FF passes by only 3.4 ps, less than the 4 to
6 ps that flat timing can lose inside a block.
