..
   ============================================================================
   051-slice-eco-reroute.rst
   Whole route of the slice's ECO after its repair rounds
   ============================================================================

=================================================
Run 051: Whole Route of the Slice's ECO
=================================================

Run 050 left 24 lines in sign-off's routing check of the ECO slice:
end-of-line keep-out, end-of-line spacing and corner spacing from M2 to M5,
each between a net that the ECO's windows routed and a held wire. The
windows take held wiring as obstructions, and the router judges those
rules against a net's wires but not against an obstruction. Run 051 tries
two remedies.

1. Trial 051a: held wiring as special nets
===========================================

In a trial round on run 050's ``mend3`` database, each held net's wiring
near a window's guides was given to the window as the fixed special wiring
of a net of its own (``dbSWire``), in place of obstructions, so that the
router would judge its spacing rules against it as against the supply
grid. The round released the 17 nets of run 050's 24 lines and 28 held
nets beside them (45 touched nets, 4 windows)::

    window_route.py: window 0: 17 nets in 58.1 x 118.6 um, 34091 nets left out, 184522 held shapes
    [INFO DRT-0199]   Number of violations = 149.
    ...
    [INFO DRT-0199]   Number of violations = 3.
    build/eco/slice/trial051: router violations left 4

The router now saw the held wires' rules (149 violations in window 0's
first pass), but sign-off's routing
check on the trial's database (4 minutes, ``--only routing``) found more
lines than before, not fewer::

    fail rules/Corner_Spacing/M2: 8 ...
    fail rules/Corner_Spacing/M3: 7 ...
    fail rules/Metal_Spacing/M3: 3 ... VDD and scan_en_tree_2_0 at 47.519 21.330 um, ...
    fail rules/Short/M4: 5 ... _05520_ and net7886 at 50.049 113.484 um, ...
    fail shorts: 6 shorts: scan_en_tree_0_27 to scan_en_tree_2_0 on M2 at 14.769 18.945 um, ...

The M4 shorts along ``net7886`` at y 113.484 um are those of run 050c:
held wires that lie outside every window's guides plus margin are not in
the window at all, and the router, which may leave a guide, crosses them.
The trial was not taken into the flow.

2. Whole route (051)
====================

The ECO's rounds keep their role, the repair of slew, setup and hold on
each round's extracted parasitics, and ``flow/eco/slice_reroute.tcl`` then
routes the repaired placement again whole: every signal wire is taken off,
and the global and detailed routers run with the frozen slice's route
settings (M2 to M6, clocks from M4, adjustment 0.25, up to 64 passes), so
that every wire is judged against every other. Placement, cells, pins,
supplies and the clock nets' rules stay. This gives up the plan's aim that
only the touched nets are routed again: every net of the slice is routed
again, which the ``[frozen]`` table of ``tmu_slice_eco`` (ports, pins, pin
order, outline) allows, and which the figure ``nets_rerouted`` shows.

Run 051 routed every net again, clock nets included, on four threads beside
the top's route of run 049r (2 h 2 min, the router's peak 13.0 GB)::

    slice_reroute: wires taken off 34103 nets
    slice_reroute: overflow 0
    Number of violations per pass: 13171 2679 2496 228 61 32 29 29 1 ... 1
    violation type: Metal Spacing
        srcs: inst:u_store.u_odd_1.u_macro net:u_store.u_odd_1.read_data\[34\]
        bbox = (57.0110, 12.3300) - (57.0240, 12.3480) on Layer M2
    slice_check.py: ... 490 instances added, 315 instances removed, ...
      24230 nets rerouted
    slice_check.py: outline, pins, macros and kept frozen cells unchanged

The stage's timing on the extracted result (``timing/summary.txt``)::

    setup    ss   -6.5
    hold     ff   -16.2
    hold     ss   2.8
    electrical all  5

against +42.9 ps of setup, +0.7 ps of hold at FF and no slew miss after the
rounds. The worst hold path, ``stored_value[190]`` to
``stored_value[2073]/SI``, has its launch clock at 161.2 ps and its capture
clock at 211.4 ps: the clock tree's nets were routed again with the rest,
and their new wiring moved the registers' arrivals. The clock nets'
wires therefore stay in ``slice_reroute.tcl`` (run 051b), which takes the
wires off 33,276 nets and keeps those of 827 clock nets.

3. What failed or went unchecked
================================

- Run 051b (clock nets kept) reached its seventh pass at 62 violations
  (16379 1855 1252 155 64 62 62) after 1 h 45 min, when the kernel stopped
  it for want of memory: the router held 21 GB in its stubborn-tiles pass
  while sign-off's IR check of the top (16 GB) ran beside it. So neither
  remedy has a routed database with its timing, and the ECO slice's build
  folder holds run 051's final database (clock nets routed again, timing
  above) beside run 050's GDS and views. The next run of
  ``make eco-slice`` routes it again from the rounds' database (pass ``-o``
  for the route and repair rounds, whose inputs have not changed).
- Routing every net again gives up the plan's aim that only the touched
  nets are routed again; run 051 rerouted 24,230 nets.
- Trial 051a's change to ``flow/common/window_route.py`` was not kept.
- No sign-off run of any run 051 database was made.

4. Runs 051c and 051d: the clock nets' wires kept
=================================================

Run 051c repeated run 051b alone on the machine and wrote the router's
report after every pass (``-drc_report_iter_step 1``). It followed run
051b's counts exactly (16379 1855 1252 155 64 62 62), and the report of
the sixth pass names what is left::

    61 violation type: Metal Spacing
     1 violation type: Short
    layers: M1 6, M2 50, M3 5, M4 1
    srcs: net:clknet_0_clk net:VDD
    srcs: net:VSS net:delaynet_35_clk
    srcs: net:clknet_0_u_swap.row_clk net:VSS
    srcs: net:clknet_0_u_queue.g_entry\[4\].entry_clk net:net7732   (M3, x 47.6 um)
    srcs: net:u_store.odd_address\[1\] net:VSS                       (M3, x 47.3 um)

Each of the 62 has a kept clock net or a supply on one side, except four
signal nets beside a supply strap at x 47.3 um, where kept clock wires
crowd the same tracks. A comparison of each clock net's wire encoding
with the frozen slice's (a script run once, not kept in the flow) found
822 of the 827 clock nets unchanged by the ECO's rounds, among them most
of those named above, which passed sign-off's routing check in the frozen
slice. The router keeps a net that has wires and no guides as fixed, and
reads spacing violations on such wires that it cannot mend. A trial on
run 051's routed database shows the same: with the wires of four nets
taken off and every other net kept, the global router routed only those
four (``Routed nets: 4``), and the detailed router's first pass over the
whole slice counted 64 violations on wires that the same router had left
with one. Run 051c's seventh pass (stubborn tiles) held 62 at 30% after
about a quarter of an hour at 29 GB and was stopped.

Run 051d ends the route after that first stubborn pass
(``ECO_SLICE_REROUTE_ITERATIONS``, 7): 2 h 14 min on four threads, peak
35 GB::

    Number of violations per pass: 16379 1855 1252 155 64 62 62 59
    59 violation type: Metal Spacing       (every one on a clock net or a supply)
    slice_check.py: 490 instances added, 315 instances removed, ..., 26430 nets rerouted
    slice_check.py: outline, pins, macros and kept frozen cells unchanged

The stage's timing on the extracted result (``timing/summary.txt``)::

    setup    ss   46.8
    hold     ff   -0.9
    hold     ss   9.0
    electrical all  0

The hold miss at FF is one scan link between two extractors,
``g_extractor[0].u_extractor.row[33]/QN`` straight to
``g_extractor[1].u_extractor.window[56]/SI`` (0.3 ps of wire, capture
clock 41.2 ps after launch): the new route shortened the link, and no
hold repair runs after the route. The fix, a delay buffer at that pin
before the route as run 032e's ``ECO_FINAL_HOLD_PINS`` gave the frozen
slice, would bring the changed instances to 806 against the goal of 809;
it has not run.

5. Sign-off of run 051d
=======================

The whole sign-off run of ``tmu_slice_eco`` on run 051d's final database,
GDS and views (``-j 4``, 14 minutes, ``build/eco/slice/signoff``)::

    FAIL  slack        34 of 36 items passed
        fail hold/func/FF: -0.000874 ns (at least 0), g_extractor[0].u_extractor.row[33]/QN to
             g_extractor[1].u_extractor.window[56]/SI; 1 of 12999 endpoints miss
        fail hold/shift/FF: -0.000874 ns (the same link)
    OPEN  routing      5 of 6 items passed
        fail rules/Metal_Spacing/M3: 1 ...: VSS and net8328 at 47.333 111.240 um
    PASS  frozen, goals (7 of 7: outline, pins, 805 changed instances against 809, ...),
          lvs, drc, ir, power, electrical, clocks, equiv, gatesim, bench, coverage, mutants
          and 14 more
    figures: ... setup_slack_ns=0.046793 hold_slack_ns=-0.000874 power_mw=37.682 ...
    SIGNOFF FAIL tmu_slice_eco (not signed off): 27 passed; failed: slack; open: routing

Of run 050's 24 routing lines none is left, and none of the router's 59
flags on kept clock wires appears: sign-off reads the same wires clean, as
it did in the frozen slice. The one line left is a signal wire beside the
supply strap at x 47.3 um, where run 051c's report had four. The run was
made with ``--record``; its figures were not committed to
``runs/signoff.csv``, since the run failed.

Both misses need a change before the route and a route of the slice again
(about 2 h 15 min on four threads, 35 GB): a delay buffer at
``window[56]/SI``, and a fix for the wire at x 47.3 um, not yet found.

6. The top with the ECO slice of run 051d
=========================================

Run 052e times the top's routed database of run 049r with all eight
slices on run 051d's views (``make eco-top-gds eco-top-views``, then
``signoff run signoff/tmu_eco.toml --only
slack,clocks,electrical,frozen,goals,sdc,constrained,exceptions``, ``-j
4``, 49 minutes, ``build/eco/top/signoff-052e``)::

    PASS  frozen       2 of 2 items passed
    FAIL  slack        setup -0.11004 ns at SS, dispatch_valid[1]/QN to req_line[8]/D;
                       hold -0.041388 ns at FF, u_slice_1/beat_data[0] to ...response_data[0]/D
    FAIL  clocks       slew/func/TT: 89.603 ps, col1_data_reg[48]/CLK; 189 of 16927 pins over
    FAIL  electrical   41 slew pins at SS; port_buffers: 224 ports
    PASS  exceptions, constrained, sdc
    ERROR goals        sustained_rate_ratio: the bench did not run with --only

Every figure equals the frozen top's (run 052 and run 049r): the misses
are the top's own. The project's checks on the ECO netlists (flat timing
with ``FLAT_SLICE_NETLIST`` and the SPEF of the ECO slice, ``FLAT_OUT=
build/eco/flat``; the ECO slice's scan shift)::

    flat timing, mode func, corner ss    setup_wns -110.0 ps  hold_wns -26.4 ps  top minus slice -45.3 ps
    flat timing, mode func, corner ff    setup_wns  147.4 ps  hold_wns -23.6 ps  top minus slice -24.2 ps
    flat timing, mode shift, corner ss   setup_wns  348.9 ps  hold_wns -10.8 ps  top minus slice -73.0 ps
    flat timing, mode shift, corner ff   setup_wns  494.9 ps  hold_wns -23.6 ps  top minus slice -43.7 ps
    SCAN chains 28, longest 222, limit 250
    SCAN PASS 28 chains, 318 shift cycles
    (the planted break of chain 0: SCAN FAIL 45 mismatches, as it must)

The top's scan shift on the ECO netlists did not run: run 053's placement
has replaced the chain list of run 049r's netlist (record 053). The level
budgets on the ECO did not run, since the ECO top's IR check has not run.
The hand-off (``make handoff``) was not run: with the top's and the ECO's
upstream stages changed since their databases were built, it needs a long
list of ``-o`` options or the rebuilt top.
