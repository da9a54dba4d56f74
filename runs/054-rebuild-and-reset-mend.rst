..
   ============================================================================
   054-rebuild-and-reset-mend.rst
   Empty build folder, slice rebuild and the top's new RTL
   ============================================================================

==================================================
Run 054: Slice Rebuild and the Top's Reset Mend
==================================================

Run 054 starts from an empty ``build`` folder on a new build machine, at
commit 0eb2d64, whose top RTL mends the committed set's and the snapshot
registers' behaviour when both domains' resets come close together
(Preshow-TMU Specification, sections 3.2 to 3.6). The slice's RTL and flow
are unchanged, so the slice is rebuilt by ``make slice-gds slice-views``
from its committed flow, eight threads, to repeat runs 043 and 047s before
the top is laid out from its new RTL.

1. Bench on the new RTL
=======================

Sign-off ``--only lock,design,bench,coverage,mutants`` (``-j 4``) on the
sources of commit 0eb2d64::

    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
      all: 100 % (at least 85), 30 of 30 caught (2 others proved equivalent, 1 set aside)
      control: 100 % (at least 70), 20 of 20 caught
    figures: bench_rows_per_cycle=1.326

Coverage reads 100% of lines and 99.6% of branches (the flush timer's
else arm at line 40 unreached). A first form with the two reset checks as
runs of their own failed the design check (``bench/runs: 14 runs (at most
12)``); they now run chained after ``core_reset`` and ``fabric_reset``.
The ECO's bench (``signoff/tmu_eco.toml --only lock,design,bench``, patched
sources) passes its 12 runs, its sign test now chained after ``slice``.
The four-state reset simulation passes and its planted case fails.

The reset checks against the RTL before the mend, in the same bench:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL before the mend
     - Committed-set mends only
     - Commit 0eb2d64
   * - ``core_reset`` then ``reset_release``
     - logic runs from edge 5; engine ID 0, descriptors zero after a fabric
       reset 1 to 2.2 ns after the core ran
     - snapshot cleared by a core reset 0.0 ns after the fabric's release
     - pass, logic runs from edge 13
   * - ``fabric_reset`` then ``reset_cut``
     - set B after a core reset that followed a cut COMMIT
     - COUNT3 reads 0 after the handshake closed (1.5 ns on)
     - pass

The bench's idle check flagged ``fabric_reset`` at seed 9 on the new RTL
and at 5 of 12 other seeds on the old one: a free stream stood idle while
the lanes, held behind matches for slices that waited for the held stream,
kept the waiting slice's matches at dispatch. The check now ages a lane's
earlier matches from its last held cycle while a stream has been held
within its settle time; every seed passes on both RTLs, and the check is
armed 88 cycles in the workload run as before, 0 in the backpressure run
(from 247).

2. Top synthesis
================

The top's synthesis of the new RTL: 40,178 cells, 7,149.8 um2, 16,934
flops, no problem in Yosys's check. Its floorplan waits for the slice's
views.

3. Slice rebuild
================

Synthesis through global route took 21 minutes. The detailed route
converged in 1 h 42 min on eight threads, with the testbench builds and
sign-off runs above on the other cores::

    Completing 100% with 9616 violations.    (pass 0)
    Completing 100% with 2091 violations.    (pass 1)
    Completing 100% with 1877 violations.    (pass 2)
    Completing 100% with 84 violations.      (pass 3)
    ...
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 294666 um.
    Total number of vias = 351359.
    cpu time = 12:08:18, elapsed time = 01:42:32, peak = 13398.62 (MB)

The first routed ECO round (``build/slice/eco``) inserted 300 output
buffers and 631 hold buffers, and its incremental route started from
10,378 violations (pass 0) and 2,357 (pass 1).

4. Top trial to global route
============================

Trial 054t takes the new RTL through the top's floorplan, placement, scan,
tree and global route (``make top-groute TOP_BUILD=build/top-trial
TOP_SLICE_VIEWS=...``, four threads, 50 minutes), on views written from
the slice's routed database before its ECO rounds. Its figures are
estimates and it is no layout run of the top. It checks that the flow
takes the new RTL: the indicator stage, the release counter and the
snapshot clear's history stand in the 72 chains, and the reset crossings
meet their delays::

    cts: target 648.5 ps (slice pins 456.1 ps), bank_0 +4.1, bank_1 +3.8, bank_2 -2.4,
      bank_4 -6.1, bank_6 -8.2, feed_a +4.0, feed_bc -8.5, hub -6.9, south -3.0, stream -6.0
    [INFO RSZ-0032] Inserted 6200 hold buffers.
    groute: overflow 0
    functional setup at ss, scan_en low: -222.4 ps
    tns max -12723.9

Beyond the scan outputs (-222.4 ps, not timed in sign-off's functional
mode) the worst endpoints are a request repeater's flush stage
(``u_request_repeater.flush_stage[6]/D``, -122.5 ps), the request banks'
``req_line`` (-107.0 ps) and the column registers ``col0_data`` (-94.5
ps): the classes of run 053 (-135.1 ps), with no path of the reset
indicator among them.

5. Open
=======

The slice's second routed ECO round (``eco_final``: 931 hold buffers, then
an incremental route of about the first round's length) was stopped, so no
slice GDS, views or sign-off, and no top floorplan, route or sign-off of
the new RTL on them, has run. The stages that finished are stamped in
``build/`` and the next ``make`` resumes at ``eco_final``. The crossings
check of the new RTL needs the top's final database and has not run.
