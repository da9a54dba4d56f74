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

2. Flow changes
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

3. Open
=======

The top's routed ECO (``flow/top/eco.tcl`` on this route, then the ECO's
whole route and the last round), its sign-off at the top and flat, its
scan shift, and the crossings check of the present RTL on a final
database; the ECO slice's whole route and sign-off; the ECO top.
