..
   ============================================================================
   050-slice-eco-signoff.rst
   Repair, final views and sign-off of the slice's ECO
   ============================================================================

==============================================
Run 050: Repair and Sign-Off of the Slice's ECO
==============================================

Run 050 takes run 048's routed sign-extension ECO through the repair stage
of ``flow/eco.mk`` to the final database, GDS, LEF and Liberty views, and
runs the whole sign-off of ``signoff/tmu_slice_eco.toml``. The route stage
of run 048 was kept (``make -o build/eco/slice/route/tmu_slice.odb``),
since the move of the window router to ``flow/common/window_route.py``
changes that stage's stamp but not its work. The repair now runs in four
rounds. The first closes hold at FF and the 25 slew misses with 12
buffers, and each round routes again the nets that the last route left in
violation, with the held nets beside them. Every frozen cell that the ECO
keeps stays in its place with its master.

1. Crash of the repair stage
============================

Run 048's repair session stopped with a segmentation fault right after
extraction. The stage was run again unchanged, and the commands of
``flow/eco/slice_repair.tcl`` up to its first report were then run in
scratch copies that read the stage's SPEF, with one violator count each::

    bisect: max_slew count 25
    bisect: max_capacitance count 0
    Signal 11 received
     2# sta::CheckFanouts::check(sta::Net const*, unsigned long, bool,
        std::vector<sta::Mode*, ...> const&, sta::MinMax const*)

``sta::max_fanout_violation_count`` crashes when neither the SDC nor
Liberty sets a fanout limit, which is the case for this slice. The core of
the scratch run shows the same frame. Run 048's version of the script
counted the violators with the three ``sta::*_violation_count`` commands.
The script now counts the ``VIOLATED`` lines of ``report_check_types``, as
``flow/eco/slice_timing.tcl`` does, and says why in a comment. With that
count the stage ran to its end at the first try.

2. Repair
=========

The 25 slew misses lie on three nets whose frozen drivers, the SDFHx1 flops
``field_width[0]``, ``field_width[6]`` and ``field_width[9]``, gained five
new loads each, 70 um away in the value band (31.9 fF on ``_04811_``). In a
trial, ``repair_design``, which has no parasitics for a changed net, put 6
buffers on the three nets, and the report still read 381 ps at
``field_width[6]/QN``. The repair therefore puts a ``BUFx4_ASAP7_75t_L``
beside each such driver, which keeps its frozen loads and hands the new
ones to the buffer::

    slice_repair: routed setup 39.5 ps, hold -2.6 ps, 25 electrical violators
    slice_repair: _04811_ keeps its frozen loads, eco_sign_slew_0 takes 5 new ones
    slice_repair: _04794_ keeps its frozen loads, eco_sign_slew_1 takes 5 new ones
    slice_repair: _04845_ keeps its frozen loads, eco_sign_slew_2 takes 5 new ones
    [INFO RSZ-0046] Found 9 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 9 hold buffers.
    slice_repair: repaired setup 39.5 ps, hold 1.0 ps, 4 electrical violators

The resizer names the buffers ``eco_sign_slew_012425`` to
``eco_sign_slew_212427``. The four violators after the repair are the
stale SPEF of ``_04811_``, which still holds the old wire, and the routed
database has none. Hold is repaired to a margin of 1 ps, since the new
nets are timed without wires until they are routed: 9 buffers, against 32
at 4 ps. Every frozen cell is ``dont_touch`` during the repair, and a round
whose hold already passes adds no buffer.

3. Router violations
====================

The violations of run 048's windows lie at new cells whose pins stand
under untouched M2 wires. Those wires are obstructions in the windows, so
the router cannot move them as a full route would. An example is
``eco_sign_cell_328``, crossed by untouched M2 wires on five tracks, one
of them in the Short at 94.35 um, 48.71 um. ``flow/eco/slice_release.py``
reads the last route's violation reports and lists the nets in violation
and every untouched net with shapes within 0.2 um of a violation, on its
layer or the cut layers beside it. Clock nets stay held. Each round's
repair session takes those nets' wires off, and a full global route then
gives them guides, since the global router gives none to a net that has
wires.

Run 048's record counts 37 violations, but its three reports hold 36 (14,
11 and 11). The first two rounds took them to zero:

.. list-table::
   :header-rows: 1

   * - Round
     - Nets in violation
     - Held nets released
     - Touched nets
     - Windows
     - Violations left
   * - ``repair``
     - 18
     - 119
     - 160
     - 4
     - 4
   * - ``mend``
     - 4
     - 20
     - 24
     - 2
     - 0

The router numbers its passes from zero, so ``-droute_end_iter 5`` runs six
passes, the last on stubborn tiles. In a first trial that pass took the
repair's second window from 7.2 to 15.6 GB, so the rounds stop after pass
4 (``ECO_SLICE_REPAIR_ROUTE_PASSES``) and leave the rest to the next round.
The router's peak was then 7.2 GB.

4. Wire patches lost by the extraction
=======================================

The first whole sign-off run, 050a, failed routing, drc and lvs over the
whole slice::

    fail rules/Min_Area/M2: 14372 in .../routing/violations.txt
    fail rules/Corner_Spacing/M3: 2693 in .../routing/violations.txt
    fail rule/V1.M2.EN.2: 8671 of 'enclosure of V1 by M2 on one side : 5nm'
    fail gds/wires: 4 wires, vias or pins of the database are missing from the GDS
    note: no wire has a patch: extract_parasitics drops them, so write the
      database and the DEF before it

The repair session extracted its input and wrote its database, so every
net's wire came out ordered anew, without its patches and with some path
ends cut to zero extension (``( 80940 * ) ( 80937 * 0 )`` on ``_00927_``),
which KLayout's DEF reader joined wrongly. ``slice_check.py`` saw this as
33,244 rerouted nets. Each round now extracts its input in a session of
its own (``slice_timing.tcl``, which also gives the round's timing
summary), and the repair reads that SPEF. The wires of the untouched nets
then keep their form.

5. Held wiring that the windows do not judge
============================================

Sign-off run 050b, on the rounds with the extraction apart, passed drc and
failed lvs and routing on the ECO's wiring only::

    fail shorts: 1 shorts: field_value[246]_1 to scan_en_tree_0_418 on M2 at 112.689 31.905 um
    fail rules/Lef58EolKeepOut/M2: 6 in .../routing/violations.txt: _04361_ and
      eco_sign_net_75 at 52.641 40.644 um, ...
    fail rules/Corner_Spacing/M2: 2 in .../routing/violations.txt: _04321_ and
      clknet_0_g_extractor[1].u_extractor.aligned_clk at 39.361 50.661 um, ...

The short is a held M2 wire of ``field_value[246]_1`` across the M2 pin SE
of the new flop ``g_extractor[3].u_extractor.masked_extend``, which run
048 placed under it. The windows take the wire as an obstruction and
report nothing there. ``slice_release.py`` now also releases every net
with a wire on a pin of another net. It finds exactly that net in run
050b's database and none in the frozen one. The third round (``mend2``)
routed it again alone, in a window of 40.5 x 18.2 um, with no violation
left, and the fourth (``mend3``) found nothing to take::

    slice_release.py: 0 violations in 2 reports, 0 nets in violation, 0 held
      nets beside them, 1 nets on other nets' pins
    slice_repair: 1 touched nets lose their wires, 0 of the repair and 1 released
    build/eco/slice/mend2: router violations left 0
    slice_repair: no violation on the routed ECO slice, database unchanged

The first two rounds were kept from run 050b (``make -o``). With the pin
check, the first round would have released ``field_value[246]_1`` as well.

The other 24 lines are end-of-line and corner spacing between a touched
net and a held one, from M2 to M5, which the router does not judge against
an obstruction as it does against a net. Run 050c gave those lines to the
third round (``ECO_SLICE_LISTED_VIOLATIONS``), which released their nets
and the held nets beside them, 50 in all, clock nets apart. Two more rounds
left no router violation, but sign-off's routing check then found 6 shorts
with held M3 and M4 wires that the windows had not shown, among them
``net7886`` along M4 at y 113.484 um across five held nets::

    fail rules/Short/M4: 5 in .../routing/violations.txt: _05520_ and net7886
      at 50.049 113.484 um, _05966_ and net7886 at 46.188 113.484 um, ...
    fail shorts: 2 shorts: scan_en_tree_0_26 to scan_en_tree_2_0, _05520_ to
      _05966_ to net10442 to net6645

Run 050 therefore leaves the listed violations out, and its third round is
that of the pin check alone. Run 050c's sign-off was stopped after those
checks.

6. Result
=========

``slice_check.py`` compared the final database with the frozen one::

    slice_check.py: outline, 728 pins and 8 macros compared
    slice_check.py: 2695 fills added, 3507 fills removed, 1356 fills resized,
      490 instances added, 315 instances removed, 490 nets added,
      371 nets reconnected, 315 nets removed, 79 nets rerouted
    slice_check.py: outline, pins, macros and kept frozen cells unchanged

The 79 rerouted nets are the held nets that the rounds released. The
check now also fails when a frozen cell that the ECO keeps has moved or
changed its master. ``make eco-slice-check-planted`` plants a wider die, a
moved pin, a moved SRAM and a moved frozen cell (``_20979_``), and the
check fails each one. ``make eco-slice-scan-shift`` passes on the final
netlist with the ECO's chain list (``SCAN PASS 28 chains, 318 shift
cycles``, longest chain 222), and fails with one chain made a flop longer.

Timing with the flow's extraction (``flow/eco/slice_timing.tcl``), before
and after the repair:

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen (run 043)
     - Run 048, routed
     - Run 050, final
   * - Setup at SS, whole slice (ps)
     - 42.6
     - 39.5
     - 40.7
   * - TNS (ps)
     - 0.0
     - 0.0
     - 0.0
   * - Hold at FF, whole slice (ps)
     - 4.3
     - -2.6
     - 0.7
   * - Hold at SS (ps)
     - 16.1
     - 11.8
     - 16.1
   * - Setup at the ECO's endpoints, SS (ps)
     - 515.5
     - 314.3
     - 344.2
   * - Hold at the ECO's endpoints, FF (ps)
     - 11.4
     - -2.6
     - 0.7
   * - Slew, capacitance and fanout misses
     - 0
     - 25
     - 0
   * - Router violations
     - 0
     - 36
     - 0
   * - Changed instances
     - \-
     - 793
     - 805

The worst hold path runs from ``g_extractor[1].u_extractor.masked[29]``
through ``eco_sign_cell_88`` to ``field_value[93]``. The GDS, the LEF and
the Liberty views at SS, TT and FF, each written in a session of its own,
stand in ``build/eco/slice``, with ``changes.txt``.

7. Sign-off
===========

The whole sign-off run of run 050, ``make eco-slice-signoff`` (``signoff
run signoff/tmu_slice_eco.toml -j 4 --out build/eco/slice/signoff``), with
the goal and record rows already on the pending list, ended::

    FAIL  routing      5 of 12 items passed, 910 s
    OPEN  goals        6 of 7 items passed, 0 s
            fail cells_changed: 805 (at most 793)
    OPEN  record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for tmu_slice_eco: run once
            with --record, and commit it
    SIGNOFF FAIL tmu_slice_eco (not signed off): 27 passed; failed: routing;
      open: goals, record; not applicable: antenna, rebuilt, levels, faults

Every other check passed, among them equiv, rtl, gatesim, bench, coverage,
mutants, frozen, placement, drc, lvs, slack (setup 42.9 ps, hold 0.7 ps)
and electrical. The routing failures are the 24 spacing lines of run 050b,
listed in section 5. The sign-off runs compare as follows:

.. list-table::
   :header-rows: 1

   * - Run
     - Failed
     - Routing lines
     - LVS shorts
   * - 050a
     - routing, drc, lvs, goals, record
     - over 18,000
     - 1
   * - 050b
     - routing, lvs, goals, record
     - 25
     - 1
   * - 050c (stopped)
     - routing, lvs
     - 11, 6 of them shorts
     - 2
   * - 050
     - routing (goals and record open)
     - 24
     - 0

8. The ECO slice in the routed top (050t)
=========================================

The top is not signed off, so the ECO slice was put into the best routed
top, run 047's, for flat timing: the top's final netlist and SPEF, with
the eight slice copies on the ECO slice's final netlist and SPEF
(``make flat-timing FLAT_SLICE_NETLIST=build/eco/slice/final.v`` and the
ECO views' SPEF), beside the frozen slice on the same top and SDC (050f):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, frozen (ps)
     - Setup, ECO (ps)
     - Hold, frozen (ps)
     - Hold, ECO (ps)
     - Top minus slice clk, ECO (ps)
   * - func, SS
     - -295.6
     - -297.2
     - -27.1
     - -26.6
     - -124.0
   * - func, FF
     - +38.9
     - +38.7
     - -35.2
     - -35.4
     - -68.9
   * - shift, SS
     - +368.7
     - +368.7
     - -3.0
     - -3.0
     - -173.9
   * - shift, FF
     - +494.9
     - +494.9
     - -25.2
     - -25.4
     - -100.9

Sign-off's slack check of the same top with the ECO slice's Liberty views
(050v, ``signoff run signoff/tmu.toml --only slack -D
slice_views=build/eco/slice/views``, 29 min, with the scan ports' setup
checks dropped in functional mode) reads::

    fail setup/func/SS: -0.19711 ns (at least 0), col1_ready to col1_data_reg[5]/D;
      177 of 38163 endpoints miss
    fail hold/func/FF: -0.015898 ns (at least 0), u_reset.slice_stage[2]/QN to u_slice_2/rst_n;
      38 of 38451 endpoints miss

with output setup at SS now +145.9 ps (run 047p: -97.4 ps at
``scan_out[111]``) and 22 of 30 items passed. The misses are the top's own,
the same in both: ``col1_ready`` to the
column data registers for setup, the build port's data registers to the
slices' write data for hold, and the top's clocks early against the
slices' (run 047). The ECO moves no figure by more than 1.6 ps. The top's
ECO of run 049, which addresses those misses, is not routed yet.

9. What failed or went unchecked
================================

- The routing check fails on 24 spacing lines between wires of the ECO's
  windows and held wires. They are listed as pending, and the sign-off run
  was made before that row, so its verdict is FAIL, not OPEN.
- The goal on changed cells counts the plan's 793, and the repair's 3 slew
  buffers and 9 hold buffers bring the ECO to 805. The goal was left as it
  stands, and the miss is listed as pending.
- The record check needs a row of ``runs/signoff.csv`` for
  ``tmu_slice_eco``, which only a run with ``--record`` writes, and the
  ECO's sign-off runs are working runs made without it. It is listed as
  pending until the release run records it.
- The drc check ran its deck on 36 of the die's 180 windows.
- Hold at FF is 0.7 ps in the slice alone. Flat timing at the top has read
  hold inside a slice 4 to 6 ps worse than the slice alone. In run 050t
  the worst hold paths are the top's own, and the slices' internal hold
  paths were not listed apart.
- The first two rounds were kept from run 050b, the third and fourth ran
  with the final scripts. A run of all four rounds from run 048's route was
  not made.
- The stamps of the route stage changed with the router's move, so
  ``make eco-slice`` without ``-o build/eco/slice/route/tmu_slice.odb``
  routes the touched nets again.
