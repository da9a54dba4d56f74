..
   ============================================================================
   057-tree-stage-sink-places.rst
   Rebuild on a new build machine, and the tree stage's lost clock pin
   ============================================================================

==========================================================
Run 057: Rebuild and the Tree Stage's Lost Clock Pin
==========================================================

Run 057 starts from an empty ``build`` folder on a new build machine, at
commit f9d1c4b: the RTL of commit 5d08524 with both reset mends (commits
0eb2d64 and 5d08524) and the port buffers of commit 949a9a4. It rebuilds
the slice, finds why run 056's tree stage left a clock-gate copy without
a clock, mends the tree stage, lists the scan inputs' functional crossings
and takes the top to its route on the rebuilt slice.

1. Slice rebuild
================

``make slice-gds slice-views`` (eight threads) took 2 h 10 min from
synthesis to the three views. The detailed route took 32 min 31 s on
this machine (run 054: 1 h 42 min)::

    Number of violations per pass: 12557 2321 2136 124 7 1 1 0
    cpu time = 03:54:39, elapsed time = 00:32:31, peak = 13794.33 (MB)

The first routed ECO round inserted 300 output buffers and 632 hold
buffers (``eco: routed setup 48.3 ps, hold -14.3 ps``), the second::

    eco_final: routed setup 40.0 ps, hold -19.5 ps
    [INFO RSZ-0032] Inserted 903 hold buffers.
    eco_final: repaired setup 40.0 ps, hold 12.0 ps
    eco_final: 928 cells new, resized or moved; 32112 nets routed again

Its route kept one violation to its last pass, and the mend stage's
round routed it clean (0 violations). Sign-off's whole run of
``signoff/tmu_slice.toml`` (``make slice-signoff``, ``-j 4``) passed 28
checks and failed the record check alone::

    FAIL  record       17 of 18 items passed, 0 s
            fail setup_slack_ns: 0.042843, recorded as 0.008408 (within 0.02)

The rebuilt slice repeats run 043's setup slack (+42.8 ps at SS) and not
run 055s's (+8.4 ps), which the record held. The run was repeated with
``--record`` (run 057s, 14 minutes), which writes the present slice's
figures to ``runs/signoff.csv``::

    SIGNOFF PASS tmu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    setup/func/SS  0.042843 ns, u_beat.column_select[3]/QN to beat_data_reg[169]/D
    hold/func/FF   0.004283 ns, g_extractor[0].u_extractor.row[33]/QN to g_extractor[1].u_extractor.window[56]/SI
    port_skew/func/SS/clk 0.045078 ns; slew/func/TT 47.675 ps; drop/VDD 0.29371 %; power_mw 37.659
    mutants: 30 of 30 caught, control 20 of 20

Setup and hold equal run 043's (+42.8 and +4.3 ps), so the slice built
on this machine repeats run 043's, and the machine of runs 054 to 056
gave the other result from the same files.

2. Why the tree stage left a clock gate without a clock
=======================================================

Run 056's database is gone with its build machine, so the cause was
sought in the tree builder's source and then shown on the rebuilt
placement of section 3. TritonCTS (``HTreeBuilder::preSinkClustering``)
keeps its sinks in a map keyed by the place of each clock pin::

    mapLocationToSink_[normLocation] = &inst;

and takes each cluster's and each leaf's members back from that map. Of
two sinks whose clock pins share a place, the map keeps the last one, so
the other is never connected again once ``writeClockNetsToDb`` has
disconnected every sink from the original net; the tool prints nothing,
and its count of sinks (CTS-0035) counts places. The tree stage put each
clock-gate copy, unlegalized, at its registers' centre, so two copies of
the same master could share a place. The installed OpenROAD also holds
the mend of the related fault in which a new leaf buffer lands on a sink
(``HTreeBuilder::resolveLocationCollision``), which covers buffers only.

On run 057's placement the tree stage's split makes 1,867 copies and 47
test-enable buffers, and no two of the 7,784 clock pins of the eleven tree
nets share a place before legalization. Four scratch runs of the tree
stage on that placement, outside the flow:

.. list-table::
   :header-rows: 1

   * - Tree stage on run 057's placement
     - Result
   * - without legalization, as in run 056
     - 0 pins share a place; no sink without a net after the trees
   * - without legalization, one copy of the stream tree
       (``u_stream_0.g_entry[10].u_gate.u_cell_split_26``) moved onto
       another's place (``..._split_25``)
     - ``split_25/CLK`` has no net after ``clock_tree_synthesis``; no
       message from the tool
   * - the stage of commit 798227b with the same move after its
       legalization
     - stops before the tree: ``cts: 1 pairs of clock pins share a place
       before the tree: ...split_25/CLK ...split_26/CLK``
   * - the same, with the check before the tree left out
     - stops after the tree: ``cts: 1 clock pins have no net after the
       tree: u_stream_0.g_entry\[10\].u_gate.u_cell_split_25/CLK``

So the tree builder drops a sink whose clock pin shares a place with
another's, which matches run 056's lost copy; whether two pins shared a
place in run 056 could not be checked, since its database is gone. The
tree stage (commit 798227b) now legalizes the gate copies, the enable
buffers and the region roots before the trees, stops on any tree net
whose clock pins still share a place, and stops on any pin of the tree
nets that has no net after the trees. The check of run 056 (a clock gate
without a clock) stays.

3. Top to global route
======================

``make top-place`` and ``make top-groute`` (four threads) on the views
of section 1 took 4 and 16 minutes::

    place: 1170 port buffers
    cts: 0 pairs of clock pins share a place before legalization
    cts: 7784 sinks on 11 tree nets, no two at one place
    cts: target 609.3 ps (slice pins 411.9 ps), bank_0 -6.7, bank_1 -9.4, bank_2 +1.6,
      bank_4 -5.7, bank_6 +7.7, feed_a +7.1, feed_bc +9.1, hub +8.7, south -3.9, stream -4.4
    [INFO RSZ-0032] Inserted 6110 hold buffers.
    groute: overflow 0
    functional setup at ss, scan_en low: -156.6 ps
    tns max -3794.0

The worst functional endpoints are the scan outputs (``scan_out[285]``,
-156.6 ps), which sign-off's functional mode does not time, and beyond
them the request banks' ``req_line[40..43]`` (-75.0 ps) and the snapshot
clock gate's copies' enables (-68.6 ps), as in run 055. Against run 055:
-196.0 to -156.6 ps at the scan outputs and -81.9 to -75.0 ps beyond
them, TNS from -3,879.5 to -3,794.0 ps, hold buffers from 6,405 to 6,110. The tree
builder's log counts as many sinks written (CTS-0099) as it was given
(CTS-0010, CTS-0011) on each of the twenty trees. The stream tree's 1,372
gate copies go on its macro tree, which clusters them in fours within
296.1 um, since the stage's sink clustering settings hold for register
trees only.

4. Scan inputs in functional mode
=================================

Run 056's crossings check listed 224 crossings from ``scan_in`` to the
slices' ``scan_in`` pins without an entry. The functional mode's setup
false path from the scan inputs (Preshow-TMU Specification, section 8.3)
makes them asynchronous inputs in that mode, and the case analysis that
holds the top's own scan flops on their D inputs cannot see into the
slices. With ``scan_en`` low no scan flop takes a scan input, which the
rtl and equiv checks prove at both levels. The entry of commit 6806ba2
lists them (scheme ``other``, functional mode, to the slices only).

Sign-off's crossings and gate-level checks on the global-route database
of section 3, through a configuration outside the repository that differs
from ``signoff/tmu.toml`` only in that database (``--only
crossings,gatesim``, ``-j 3``, 5 minutes)::

    PASS  crossings    8 of 8 items passed, 45 s
        note: listed with a reason, and not verified: other/scan_in
    PASS  gatesim      24 of 24 items passed, 216 s

The entry takes the 224 crossings, 28 into each slice, and nothing else.
Every gate-level run passes on that netlist from all four starts, the
runs that chain the reset checks among them (``core_reset`` then
``reset_release``, ``fabric_reset`` then ``reset_cut``, ``flush`` then
``build_reset``). These checks judge the
netlist before its route and its routed ECO, not the final database.

5. Top detailed route
=====================

``make top-gds`` (eight threads) routed section 3's global route in
detail in 1 h 58 min (2 h 8 min for the stage, with pin access), beside
the sign-off runs and one CI run on the other cores, and was stopped once
the route stage had written its database, before the routed ECO::

    Number of violations per pass: 55923 18378 15285 1854 465 116 51 30
      30 6 4 4 2 2 2 2 2 2 2 2 2 2 2 2
    cpu time = 13:41:41, elapsed time = 01:58:34, peak = 27395.59 (MB)
    [INFO ANT-0001] Found 0 pin violations.
    Design area 153533 um^2 46% utilization.

against run 056's 54,787, 18,434, 14,770, 1,693 and 380 in its first five
passes and 0 after 22. The route stops at its 24 passes with one Metal
Spacing spot on M4, listed twice, at (311.939, 393.984) to (312.000,
394.008) um, on the notch's west edge (x = 312 um), between the
notch's obstruction and ``u_build_port.input_data[212]_1``. The routed ECO routes the whole top
again (``TOP_ECO_ROUTE_MODE = full``), so the spot is judged after it.

6. ECO slice and top ECO
========================

The sign-extension ECO slice was built again on the slice of run 057s
(``make build/eco/slice/mend3/tmu_slice.odb``, four threads) through its
repair rounds::

    slice_repair: repaired setup 39.6 ps, hold 1.0 ps, 4 electrical violators   (repair)
    build/eco/slice/repair: router violations left 21
    slice_repair: repaired setup 39.2 ps, hold 0.8 ps, 0 electrical violators   (mend)
    slice_repair: repaired setup 40.4 ps, hold 0.8 ps, 0 electrical violators   (mend2)
    build/eco/slice/mend2: router violations left 28
    slice_repair: repaired setup 40.6 ps, hold 0.6 ps, 0 electrical violators   (mend3)
    build/eco/slice/mend3: router violations left 113

Its whole route first stopped on its own stamp (``stamp.py: error:
unrecognized arguments: flow/common/corners.tcl``: the file stood after
the stamp's ``--value`` options), mended in commit 6d04a8e. The whole
route then ran (four threads) beside the top's ECO stage and was stopped
after 1 h 14 min, in its fourth pass, to end the session with no run
open; its first three passes read 16,205, 1,941 and 1,424 violations
(run 051d: 16,379, 1,855 and 1,252). It starts again from the last
repair round's database.

The top's routed ECO stage (``make build/top/eco/patched.odb``, four
threads, 8 minutes, beside the ECO slice's whole route) measured the
routed trees and repaired on the extracted parasitics of section 5's
route, in the flow's own timing::

    eco: routed setup -39.0 ps, hold -26.2 ps, 238 electrical violators
    eco: target 625.7 ps, bank_0 -5.9, bank_1 -0.7, bank_2 -1.6, bank_4 -1.5, bank_6 +4.8,
      feed_a -9.4, feed_bc -2.1, hub -1.6, south +1.3, stream +0.5
    eco: clock balanced setup -134.4 ps, hold -40.8 ps, 238 electrical violators
    eco: slew repaired setup -134.4 ps, hold -43.8 ps, 31 electrical violators
    eco: setup repaired setup 5.4 ps, hold -43.8 ps, 29 electrical violators
    eco: hold repaired setup 5.4 ps, hold 5.0 ps, 29 electrical violators
    eco: 3012 touched nets lose their wires
    eco_blockers.py: 1725 changed cells, 3721 kept nets cross them, 6733 nets to route

The ECO's whole route of this placement (``TOP_ECO_ROUTE_MODE = full``,
about two hours on eight threads here, up to 46 GB in run 049r) has not
run; it cannot run beside the ECO slice's whole route.

7. Open
=======

The top's routed ECO, finish and GDS; the top's whole sign-off run, flat
timing, scan shift and level budgets on that layout; the ECO slice's
whole route and sign-off, and the ECO top.
