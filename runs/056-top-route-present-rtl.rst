..
   ============================================================================
   056-top-route-present-rtl.rst
   The top's detailed route of the present RTL, and the flow's late stages
   ============================================================================

=====================================================
Run 056: The Top's Detailed Route of the Present RTL
=====================================================

Run 056 routes the top of run 055 (the RTL of commit 5d08524, the port
buffers of commit 949a9a4, on the slice of run 055s) from its stored global
route, in the same build folder. Before it, no routed layout of the top
held either reset mend of commits 0eb2d64 and 5d08524 or the port buffers.

1. Detailed route
=================

``make top-route`` (eight threads, alone on the machine apart from one CI
run of 20 minutes) started at the stored global route of run 055 (no
overflow). Pin access took 12 minutes and track assignment one; the
router's first two passes then took 1 h 42 min each, at up to 27.5 GB,
and the detailed route ended after 5 h 0 min with no violation::

    Number of violations per pass: 54787 18434 14770 1693 380 152 91 41
      41 17 6 6 5 5 5 3 3 3 3 3 3 0
    [INFO ANT-0001] Found 0 pin violations.
    Design area 153556 um^2 46% utilization.

against run 049r's 68,281, 23,009, 19,109, 3,101 and 1,163 in its first
five passes, and its one violation left after 24. The passes after the
fourth took one to three minutes each. The stage ended 5 h 17 min after
its start; this machine routes the top at about half the speed of the one
that ran run 049r (2 h 40 min for a whole route of the ECO's placement).

2. The route stage's layout at sign-off
=======================================

The route stage's database was finished and streamed as it stands
(``make top-gds TOP_FINISH_SOURCE=build/top/route/tmu.odb``, 5 minutes),
and sign-off's crossings and gate-level checks were run on it first, as
the checks of the new reset RTL that need a final database
(``signoff run signoff/tmu.toml -j 3 --only crossings,gatesim``, 9
minutes)::

    FAIL  crossings    5 of 7 items passed, 329 s
        fail clocked/func: 4 registers whose clock pin can switch and takes no clock
          of the SDC: u_stream_0.entry[2327], u_stream_0.entry[2328],
          u_stream_0.entry[2367], u_stream_0.entry[2390]
        fail unlisted/func: 224 crossings with no [[crossing]] entry: scan_in[223]
          (asynchronous) to u_slice_7.scan_in[27] (clk)
    FAIL  gatesim      17 of 24 items passed, 523 s
        fail final/test=backpressure,seed=2: ... stream 0 slice 1 row 2 ... column 0:
          expected 0048fd73a62cdf19, seen 0048fd73a62c5f19
        (and six more runs on the final netlist, each with bit 14 of a stream 0
        column wrong)

The four registers are one copy of a FIFO entry's clock gate,
``u_stream_0.g_entry[4].u_gate.u_cell_split_28``, whose CLK pin has no net
in the final netlist. The copy is made with its CLK connected in the tree
stage's gate split; the tree stage's database already has the pin
unconnected, so ``clock_tree_synthesis`` on the region nets dropped it,
and the stage's own log said so only as a note::

    cts: group at u_stream_0.g_entry\[4\].u_gate.u_cell_split_28/CLK has no timed clock pin

Every gate-level run on the final netlist fails on bit 14 of stream 0's
columns, which those registers hold; the runs on the synthesis netlist
pass. The tree stage now stops with an error that names every clock gate
without a clock once the trees are built (``flow/top/cts.tcl``); on this
run's tree-stage database it names this one gate, and on the placement
database it names none. Why the tree builder dropped the pin was not
found. The top's next run therefore starts again at the tree stage, and
this route serves as a measure only: its pass counts and time, not its
layout, carry over.

The 224 unlisted crossings are the top's scan inputs into the slices'
scan inputs in functional mode. Run 045p passed the same item; since
then the functional mode drops the scan ports' setup checks (run 049,
``constraints/tmu_func_scan_ports.sdc``), so sign-off no longer takes
``scan_in`` as timed against ``clk``. Whether that is the whole cause was
not checked; the mend (a [[crossing]] entry for static scan inputs in
functional mode, or the exception's form) is open.

The layout picture ``figures/tmu_routed.png`` is drawn from this GDS
(``make top-routed-picture TOP_FINISH_SOURCE=build/top/route/tmu.odb``).

3. Flow changes
===============

- ``TOP_FINISH_SOURCE`` (commit da77275) names the routed database that
  the finish stage takes: the mended ECO route by default, or the route
  stage's own database, so that a routed top can be streamed and judged
  before its ECO stage has run.
- ``flow/top/eco_procs.tcl`` (commit aa77000) holds the procedures that
  the ECO stage used alone (reports, snapshot, placement of new cells,
  hold repair with the port paths' cells at their registers, touched
  nets); ``flow/top/eco.tcl`` sources it with the same behaviour and cell
  names. ``flow/top/eco_final.tcl`` (``make top-eco-final``) uses them
  for a last round on a routed top: the final wiring's extracted
  parasitics, slew and hold repair, and a detailed route of the touched
  nets only, beside the kept wiring. It answers run 049r, whose hold at
  FF fell from +5.0 to -41.4 ps across the ECO's whole route. It has not
  run, and the finish stage does not take it.
- The late stages of both levels and of the ECO (finish, GDS, pictures,
  views, abstracts, the top's ECO route rules) named their scripts as
  plain prerequisites. This checkout's files all carry the date of the
  checkout, later than the signed-off slice's final database, so the next
  ``make`` would have rebuilt the slice's final database, GDS and views.
  Each rule now reads its scripts through a content stamp under its build
  folder's ``stamps/`` (commit 8834cc0). The stamps were written once on
  the slice of run 055s, whose scripts have not changed since it was
  built (the git log shows no change to them after commit 949a9a4), and
  the slice's outputs were then given new dates in their build order;
  ``make -n`` with the stamps held old lists nothing to do for the
  slice's final database, GDS, views and picture.

4. Open
=======

The tree stage's dropped clock pin (the top runs again from the tree
stage once it is mended), the scan inputs' crossings in functional mode,
the top's routed ECO (``flow/top/eco.tcl`` on this route, then the ECO's
whole route and the last round), its sign-off at the top and flat, its
scan shift, and the crossings check of the present RTL on a final
database; the ECO slice's whole route and sign-off; the ECO top.
