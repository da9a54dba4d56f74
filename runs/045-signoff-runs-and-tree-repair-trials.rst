..
   ============================================================================
   045-signoff-runs-and-tree-repair-trials.rst
   Both levels' whole sign-off runs after the bench's reset arming, and the
   top's repair trials after the clock tree
   ============================================================================

=============================================================
Runs 045 and 046: Sign-off Runs and the Top's Repair Trials
=============================================================

Run 045 takes both levels through a whole sign-off run again, on the same
layouts as runs 043 (slice) and 044 (top), after two mends that run 044
called for, and adds the top's hand-off views and the scan shift through
the final netlists. Runs 046a to 046d try the top's repair after the clock
tree on copies of the top's placed database of run 041, judged at global
route. The flow's files are those of the commit that adds this record;
run 046 changes only ``flow/top/cts.tcl`` in a copy, as each trial names.

1. Gate-level runs and the reset arming
=======================================

In run 044, 24 of 24 gate-level runs of the top stopped at the first clock
edge on the slice queue's overflow assertion, from three of the four
starting states. A gate-level run of the synthesis netlist alone, with the
assertion checked only after a reset (a change to the slice's RTL), moved
the stop to the next assertion::

    %Error: tmu_beat_output.sv:76: Assertion failed in
      tmu_tb.dut.u_u_slice_2.u_beat: beat_start without a waiting batch

which confirms the reading of run 044: the top's reset stages are plain
flops, so a slice can see its reset released in any state before the
power-up reset has reached it, and every assertion that the slice checks
while its reset is high can fire then.

The RTL change was not kept. Synthesis names the cells that it makes with
a running count, and any RTL change that takes or adds a process shifts
it: with the assertion moved in both slice modules, the slice's netlist
came out with 22,995 cells against 22,940, different from the one that
was laid out, while the RTL at the frozen commit gave the same netlist
byte for byte at 4 and at 8 threads. The testbench now turns the design's
assertions off at time zero (``$assertoff``) and on in ``power_up``
(``$asserton``), after 20 fabric cycles of reset, when the reset has
reached every register. The RTL and both netlists are unchanged.

2. Crossing entry
=================

Run 044's crossings check found the core reset status leaving the core
from ``u_reset.south_stage``, which feeds the bus slave's synchronizer
(``south_rst_n``), while the configuration named ``u_reset.hub_stage``.
The synthesis netlist keeps both stages apart; the entry now names the
south stage.

3. The slice's whole sign-off run (045s)
========================================

With the new bench (the slice's bench runs the top's testbench on slice
0), on the slice's layout, views and GDS of run 043::

    SIGNOFF PASS tmu_slice: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record

with the same figures as run 043 (setup +42.8 ps at SS, hold +4.3 ps at
FF, 37.7 mW, die 17,536 um2), written to ``runs/signoff.csv``.

4. The top's whole sign-off run (045)
=====================================

On the top's final database, GDS and netlist of run 044, with ``-j 10``.
The checks that changed against run 044::

    FAIL  gatesim      24 of 25 items passed, 298 s
            fail pending/*: nothing fails under the pending row tmu:gatesim: remove the row
    FAIL  crossings    7 of 8 items passed, 5360 s
            fail pending/*: nothing fails under the pending row tmu:crossings: remove the row

so every gate-level run now passes from every start, and so does the
crossings check; both rows are out of ``signoff/pending``. The checks that
stay open give run 044's figures, since the layout is the same: slack
(setup -270.9 ps at SS, output setup -309.3 ps, hold -47.9 ps at SS and
-43.1 ps at FF), electrical (4,129 slew misses at SS, 65 capacitance
misses), clocks (port skew 175.1 ps at SS, clock slew 187.6 ps at TT),
ir (4.74% on VDD and 5.99% on VSS), lvs (the short VDD to net39774). Lock,
size, structure, design, bench, equiv, coverage, rtl, mutants, placement,
parasitics, corners, power, grid, drc (676 of 3,380 windows), exceptions,
constrained, sdc and macros pass. The routing check, which routes the
top's wiring again tile by tile with 4 threads (2 h 53 min of the run),
finds the short of run 041::

    OPEN  routing      4 of 6 items passed, 10376 s
            fail rules/Short/M6: 2 in violations.txt: VDD and net39774 at 186.654 526.288 um,
              inst:u_slice_3 and net39774 at 186.654 526.288 um
            fail shorts: 1 shorts: VDD to net39774 on V6 at 186.656 526.288 um

and the run ends after 3 h 1 min::

    OPEN  levels       0 of 1 items passed, 0 s
            fail tmu_slice: no run of its own has judged this GDS
    SIGNOFF FAIL tmu (not signed off): 20 passed; failed: gatesim, crossings;
      open: routing, ir, lvs, slack, clocks, electrical, levels; not applicable:
      frozen, antenna, rebuilt, faults, record

The levels check looks for the slice's own run under ``build/signoff``
or at the report that the slice's ``[[macro]]`` names; the slice's run
writes to ``build/slice/signoff``, and its ``[[macro]]`` now names that
report. The top's 18 figures are in ``runs/signoff.csv`` (power 333.0 mW,
setup -309.2 ps, hold -47.9 ps, 40,203 synthesis cells).

With the rows of gatesim, crossings and levels taken out of
``signoff/pending``, run 045p (``--only gatesim,crossings,levels``)
gives::

    PASS  crossings    7 of 7 items passed, 197 s
    PASS  gatesim      24 of 24 items passed, 206 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PARTIAL tmu (not signed off): 3 passed

``make level-budgets`` on the reports of runs 045s and 045::

    slice drop                       0.294 %   at most 0.500 %
    top drop                         5.991 %   at most 2.000 %
    sum of drops                     6.285 %   at most 2.500 %
    slice power                     37.662 mW
    top own cells                   31.438 mW
    top total                      333.038 mW   at least 332.732 mW (own cells and 8 slices)
    LEVELS FAIL

The power across levels passes; the IR split fails on the top's drop. The
planted drop and the planted power fail as they should.

5. Scan shift through the final netlists
========================================

``make slice-scan-shift`` and ``make top-scan-shift`` now shift through
each level's final netlist, with the chain lists of placement, whose
order no later stage changes::

    SCAN chains 28, longest 221, limit 250
    SCAN PASS 28 chains, 317 shift cycles
    SCAN chains 296, longest 238, limit 250
    SCAN PASS 296 chains, 334 shift cycles

The top's 296 chains are its own 72 and the slices' 8 x 28. The planted
broken chain fails at each level (44 and 106 mismatches).

6. The top's views
==================

``make top-views`` writes the top's Liberty at SS, TT and FF, each in a
session of its own from the ``func`` constraints without a driver on the
clock ports, and its abstract. The views' minimum periods::

    ss: clk period_min = 1259.06  hclk period_min = 1103.25
    ff: clk period_min =  730.79  hclk period_min =  579.96

The SS figure carries the open setup misses (chain inputs of column C).
The abstract of ``write_abstract_lef`` covered the whole 520 x 650 um
rectangle on every layer and gave every grid shape and via as supply pin
geometry (46.7 MB); ``flow/top/abstract_lef.py`` carves the obstructions
to the L, leaving the notch free, and keeps the supply pins on M8 and M9
(45 shapes, 250 kB). The abstract reads back into OpenROAD as one master
of 520 x 650 um with 1,597 pins.

7. Repair after the top's clock tree (046a to 046d)
===================================================

Of run 044's 4,129 slew misses, the worst are the scan enable pins of the
stream stage's clock-gate copies (1,043 ps against 320 ps). The tree
stage's repair estimates signal wires as M7, whose resistance is 0.0125
per um, against the platform's correlated 0.0323 and M4's 0.0203; after
the tree it leaves 500 misses (hold buffers on the response registers'
inputs), and the global route's parasitics then show 3,227 (run 041). Each
trial runs the tree stage and the global route (no repair there) from the
placed database of run 041, 4 threads:

.. list-table::
   :header-rows: 1

   * - Run
     - Tree stage's repair
     - Buffers (repair, hold)
     - Slew misses at global route, worst
     - Setup at SS, scan_en low
     - Hold, FF and SS
   * - 041
     - ``repair_design`` on M7 estimates
     - 161, 8,886
     - 3,227, 856.5 ps
     - -377.2 ps
     - -24.1, -17.1 ps
   * - 046a
     - slew margin 30%, capacitance margin 20%, and again after hold
       repair
     - 2,117, 8,813
     - 774, 572.0 ps
     - -293.4 ps
     - -27.3, -8.9 ps
   * - 046b
     - as 046a, signal wires estimated as M4
     - 6,125, 9,337
     - 713, 532.5 ps
     - -270.9 ps
     - -44.8, -26.2 ps
   * - 046c
     - as 046b, the last repair after legalization, then legalized again
     - 6,125, 9,337
     - 757, 527.5 ps
     - -351.2 ps
     - -28.8, -38.8 ps
   * - 046d
     - as 046b, hold repair without the kit's HB delay cells
     - 6,125, 13,178
     - 227, 444.0 ps
     - -360.6 ps
     - -177.4, -198.4 ps

Every trial's global route overflows by 0. The margins and the M4
estimate take the slew misses at global route from 3,227 to about 700, and
the scan enable pins leave the head of the list. What stays is the hold
buffers: the worst, ``hold51903``, is a BUFx2 placed 60 um east and 60 um
south of the HB4xp67 that drives it, which stands at u_slice_1's
``beat_data[165]`` pin, on the way to ``g_response[1].u_response``'s
register another 60 um south-west. Legalization puts the 9,000 hold
buffers wherever the south strip has room, so the weakest cells drive the
longest hops, and a repair after legalization does not change that
(046c). The cause is the hold that the response registers need against
the slices' beat outputs, 8,800 to 9,300 buffers at every trial, which
comes from the clock arrivals across the levels. On 046b's database with
placement parasitics at SS, the worst hop's path reads::

    326.8 ^ u_slice_1/clk (tmu_slice)
    257.0  583.9 v u_slice_1/beat_data[165] (tmu_slice)
    256.0  840.1 v hold58980/Y (HB4xp67_ASAP7_75t_R)
    139.7 1007.7 v hold52196/Y (BUFx2_ASAP7_75t_R)
    ...
    0.8  592.4 ^ g_response[1].u_response.response_data[165]/CLK (SDFHx1_ASAP7_75t_L)
    433.2   slack (MET)

The slice's clock pin is reached at 326.8 ps and its Liberty gives 257.0
ps to ``beat_data``, so the data leaves at 583.9 ps, while the response
register's clock, 285 ps below the south region's root, arrives at 592.4
ps. The 2,188 response registers' clocks arrive from 559.0 to 614.7 ps
(median 574.9 ps), about 50 ps after the target of the latency plan
(finding R8: the trunk to a slice pin plus the slice's insertion, about
527 ps). Without its buffers this path would miss hold by about 20 ps at
SS, and the repair, which also answers the fast corner, adds about 450
ps to it. Without the HB delay cells (046d) the hold repair inserts
13,178 plain buffers, which leaves 227 slew misses at global route but
hold at -177.4 ps at FF and -198.4 ps at SS, so weaker or fewer hold
cells are no way out. Clocking the response
registers on target, which the tree does not yet do for the south
region's deep branches, removes the need for most of those buffers. The
flow keeps the stage of run 041; the trials are its starting point for
the top's closure.
