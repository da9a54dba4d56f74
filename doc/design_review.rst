..
   ============================================================================
   design_review.rst
   Review findings, their fixes and covering tests
   ============================================================================

===========================
Preshow-TMU Design Review
===========================

1. Review
=========

Preshow-TMU Specification was reviewed before design work began, by working
concrete cases through it and recomputing its budgets. Findings R1 to R11
come from that review, and findings S1 to S4 from a second review of the
revised crossing, ordering and power design. Every fix is now part of the
specification. A high severity means wrong or lost data, or a missed limit
of the specification. A medium severity means a fault that a later step
would have shown at a higher cost.

2. Findings
===========

Each finding is listed in the following table with its failing case, its
severity, the fix, the test or run that covers it and the result of that
run.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 25 24 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - At F = 4 the streams peak at 1.6 rows a cycle and the required rate
       of 1.4 allows at most 0.71 idle cycles a batch. Granting the next
       slice during the last beat of a batch lost one or two cycles at each
       handover, and one lost cycle gives 8/(F+2) = 1.33.
     - High
     - One scheduler picks each stream's next slice when the current batch
       starts and starts it exactly F+1 cycles after the previous start.
       Credits cover the path from start to port.
     - Workload run (sustained rate), and the RTL's scheduler assertion on
       idle output cycles
     - Passed: workload run 1.325 rows a cycle against 1.167, no assertion
       (commit d54c27e)
   * - R2
     - Batches of equal length on both streams end together. With both
       round-robin pointers at slice 2 and slices 2 and 5 waiting, both
       streams granted slice 2 at every aligned handover, which duplicates
       rows or idles a stream for F+1 cycles.
     - Medium
     - The single scheduler grants two different slices and masks a slice
       that is sending or already picked.
     - Scoreboard (no lost or duplicated row), and a directed run that
       starts both streams together from idle with two slices waiting
     - Passed: burst run and scoreboard (commit d54c27e)
   * - R3
     - After an odd number of commits both handshake toggles were 1. A
       fabric reset alone made an edge, so the core copied reset values. A
       core reset alone cleared the acknowledge, so a pending commit was
       reported done and never applied. The engine ID reached the beats
       from the fabric without a qualifier.
     - High
     - Level handshake and committed set (S1, S2). The core reloads the
       committed set after its own reset before ready rises, and the engine
       ID is committed with the descriptors.
     - Resets of each domain alone in mid-traffic, after odd and even
       numbers of commits and with a commit open, and the crossing check of
       sign-off
     - Testbench passed: core_reset and fabric_reset runs (commit d54c27e).
       The slice's crossing check passed (run 009). The top's crossing
       check failed on the final netlist, where the core reset status
       leaves from the south strip's reset stage, not the hub's that the
       configuration named (run 044), and passed with the entry mended
       (run 045)
   * - R4
     - Pointer 0x1FF (slice 0, line 511) with a 64-byte row read bytes 32
       to 63 from line 0, so a field at offset 40 left valid with another
       row's data. A header length over 64 also passed bytes never read.
     - High
     - A field's end is limited to the row length, to 64 bytes, and to 32
       bytes at line 511. A field beyond the limit is invalid.
     - Directed rows at pointers 511 + 512k, header lengths of 0, 8, 32,
       33, 64 and over 64, fields of widths 1 and 8 at offset 63, and the
       model's self-test
     - Passed: corners run (commit d54c27e)
   * - R5
     - The last six matches of a join left two rows in the corner turn of
       slice 5. Only a commit flushed, so the rows waited without end.
     - High
     - A slice sends its partial batch when nothing is queued or in flight
       for it and both lanes have been idle for FLUSH cycles (16 after
       reset), and at every commit.
     - Every run ends with all rows delivered, and a directed run with one
       row per slice followed by idle
     - Passed: flush run, every run ends with all rows delivered (commit
       d54c27e)
   * - R6
     - A two-flop synchronizer on ``hresetn`` held the slave in reset for
       one cycle after release. A NONSEQ write in that cycle lost its
       address phase while HREADYOUT completed it with OKAY.
     - High
     - ``hresetn`` is taken as released synchronously to ``hclk`` and is
       used without a synchronizer.
     - Transfers in the first, second and third ``hclk`` cycles after
       ``hresetn`` rises, and matches and build lines in the first cycles
       after ``rst_n`` rises
     - Passed: registers and core_reset runs (commit d54c27e)
   * - R7
     - The platform's SRAM model ORs each write into the old word. The first
       build write left X where 0 was written, and a second build phase
       returned old OR new data.
     - Medium
     - The project's own SRAM model (plain write, X after an idle cycle) is
       named as the macro's model at both levels, and the read-data
       register loads only after a read.
     - A line written twice with different data, and the four-state reset
       simulation
     - Passed: corners run and the four-state reset simulation (commit
       d54c27e)
   * - R8
     - Delaying only the top's interface registers by the slice's insertion
       delay (200 to 300 ps) left the other top registers at the trunk
       latency. The mean arrival then lay about 100 ps from the port
       registers, against 30 ps allowed on ASAP7, and internal paths lost a
       whole insertion delay of setup or hold.
     - High
     - Every top register, port registers included, has one latency
       target, the trunk's latency to a slice clock pin plus the slice's
       insertion delay.
     - Clocks check of the top's sign-off, and the latency and skew report
       across levels from flat timing
     - Open: the top's tree meets the target within 0.3 ps on the mean of
       its core registers, but its registers spread from 482 to 746 ps, the
       slice clock pins by 163 ps, and hold misses by 127 ps at SS after
       repair (run 013). With the slice feed balanced and a tree for each
       region and clock-gate group, the target meets within 5.1 ps, the
       slice pins within 11 ps and the registers spread from 530 to 659 ps
       (run 019). With the clock gates split onto the region trees, the
       target meets within 7.5 ps at 549.3 ps and hold meets after the tree
       (run 025). Flat timing of the routed top of run 041 with the
       slice of run 043 (run 044): the top's clk registers arrive 46.0 ps
       before the slices' on average at SS (481.1 against 527.1 ps, at
       most 30 ps), 28.8 ps at FF; in shift mode 82.9 ps at SS. Failed
       across levels
   * - R9
     - With request pins on the slices' east edges, about 520 nets entered
       the 10 um channel between columns B and C (108% of its 481 tracks)
       through a 17 um neck under the notch (about 112%).
     - Medium
     - Request pins on the slices' north edges, every slice upright, the
       top 650 um tall with an 85 um south strip, a 26 um strip under the
       notch and a 40 um west strip, and row-1 slices fed on M7 over the
       slice above.
     - Global route of the top's floorplan with no overflow
     - Failed: the floorplan route overflows by 2,894,065 (run 005) and
       2,941,232 (run 007), vertically over the slices of rows 1 and 2. The
       global router closed M7 over the slices. With M8 as a guard layer
       the overflow is 1,521,090 (run 010),
       and 52,535 once the repeaters stand along their nets (run 012). After
       the clock tree it is 398,185, mostly in the south strip (run 013),
       and a placement at density 0.40 gives 40,598 (run 015). In the
       520 x 650 um outline the placed route overflows by 23,962 (run 017)
       and the route after the region trees by 153,565, under column B in
       the south strip (run 019). With the column ports spread and the
       stream outputs over them, the placed route overflows by 20,676 and
       the route after the tree by 23,754, beside column A on M6 (run 025).
       With each slice's request registers in the row channel at its pins
       and the repeaters over the slices spread over the channels where
       their nets have pins, the placed route overflows by 13,042, still
       where the shared buses enter column A's channel at y 331.8 (run 029,
       repeated exactly on a new build machine as run 036). With the shared
       buses registered again for column A in the north strip, the placer's
       resizer changes dropped, the fence votes counted breadth first and
       long wires repaired after placement, the placed route overflows by
       2,635, at the corner where column A's row channels meet the channel
       east of it (x 160 to 200, y 200 to 360) and on M7 over column A at
       x 80 to 120 (run 034b). After the clock tree it overflows by
       3,201 in the same places (run 034b). The router kept about 4 of
       the 9 M7 tracks of each cell over a slice on the kit's 64 nm
       tracks; on 80 nm tracks it keeps all 7, and the global route
       overflows by 0 at placement and by 0 after the clock tree (run 041).
       Detailed routing then ends with 2 violations, one short at a
       slice's edge (run 041). Routing that net again sweeps the whole top
       in each of the router's first passes (about 35 minutes a pass, run
       044), and the top's GDS is made with the short in it.
       Passed at global route (run 041); detailed route open
   * - R10
     - A slice drops about 0.2% of a 1.0% share, while bumps fed as single
       points on a 50 um pitch drop about 2.0% at the top, over a 1.5%
       share.
     - Medium
     - The split is 0.5% in the slice and 2.0% at the top, and sign-off
       takes each bump as the points on the straps under its 16 um pad.
     - The ir check at each level with those sources
     - Failed in the slice: 0.674% on VSS against 0.5%, at 37.7 mW instead
       of the 22 mW of the budget (run 009). Passed in the slice: 0.294%
       with the M5 straps at half the M6 pitch (runs 039b and 043). Failed at
       the top: 4.74% on VDD and 5.99% on VSS against 2.0%, at the bump
       points under the 16 um pads (run 044)
   * - R11
     - Slice pins on M4 and M5 use the same pitch at both levels. Origins at
       x 160 and y 160 or 290 put six slices' pins 8 to 16 nm off the top's
       tracks, against a 24 nm spacing rule.
     - Medium
     - The slice outline and every origin are snapped to 0.576 um in x and
       0.192 um in y, where the pin layers' tracks coincide at both levels.
     - Routing check of the top's sign-off, and the origin check of the
       top's floorplan script
     - Origin check passed on the placed top (run 005). The top's routing
       check (run 045) finds no violation at the slices' pins; its only
       finding is the M6 short at u_slice_3's east edge, in the strip that
       the slice's abstract leaves open (R9)
   * - S1
     - The commit handshake toggles had no defined reset value, and a reset
       of one side alone made a false edge.
     - High
     - Four-phase handshake on levels, both reset to 0 by their own
       domain's reset, with the committed set held apart in the fabric.
     - Resets of each domain alone with a commit open and after odd and
       even numbers of commits, and the four-state reset simulation
     - Passed: core_reset and fabric_reset runs and the four-state reset
       simulation (commit d54c27e)
   * - S2
     - The core could copy descriptors that software was changing, or,
       after a core-only reset, a set that no longer existed.
     - High
     - The fabric's committed set loads only while the handshake is idle,
       and an early second COMMIT gets ERROR.
     - Runs that write the staging registers during a drain and before a
       core-only reset
     - Passed: core_reset run (commit d54c27e)
   * - S3
     - No rule said when a match is certain to see an accepted build line.
     - Medium
     - A match accepted in any cycle after the build line reads the new
       line, because the write path has the depth of the match path.
     - Directed case of a match the cycle after a build line, and the
       reference model
     - Passed: corners run and the reference model selftest (commit d54c27e)
   * - S4
     - The top's IR-drop analysis had no power for the eight slices, which
       draw nearly all of the block's current.
     - High
     - The top's sign-off power settings give ``tmu_slice`` its power,
       about 22 mW each with the SRAMs, until the slice's own run gives a
       figure.
     - The ir check at the top, and the project check that the top's total
       power is at least the sum of both levels
     - Fix in place, now with the slice's own signed-off power
       (macro_mw.tmu_slice = 37.7, run 009). The top's ir check ran with
       it and failed on its drop (4.74% on VDD, 5.99% on VSS against 2.0%,
       runs 044 and 045); the top's power check passed (run 045)
