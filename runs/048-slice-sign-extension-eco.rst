..
   ============================================================================
   048-slice-sign-extension-eco.rst
   The sign-extension ECO on the signed-off routed slice
   ============================================================================

=====================================================
Run 048: The Slice's Sign-Extension ECO
=====================================================

Run 048 takes the sign-extension patch of the extractors into the signed-off
routed slice of run 043 by script (``make eco-slice``, ``flow/eco.mk``).
The patch and its placement came out as planned, and the touched nets were
routed in windows beside the frozen wiring, with no untouched wire changed.
The routed ECO slice misses hold by 2.6 ps at FF and has 25 slew misses on
the new high-fanout nets, with 37 router violations left. The repair stage
stopped with a segmentation fault after extraction, so the stage reached no
final database, views or GDS, and no sign-off run was made.

1. Patch
========

Synthesis of the patched RTL with ``flow/common/synth.tcl`` and the slice's
settings gives 23,049 cells against the frozen 22,940. The frozen RTL,
synthesised again with the same script at 4 threads, gave the frozen
netlist byte for byte, so the two netlists differ only by the patch and by
the way synthesis maps around it.

Synthesis restructures logic far from the change (the beat output's
multiplexers came out with other buffers), and a structural comparison of
the register cones flagged 2,671 registers. ``flow/eco/slice_plan.py``
therefore compares each register's next state by simulating both
netlists' cones from shared random values at the leaves (registers, ports,
macro outputs), on 4,096 patterns, with each cell's Liberty function::

    slice_plan.py: 6174 registers compared on 4096 patterns: 280 changed, 5 added
    slice_plan.py: 473 gates and 5 registers added, 315 dead gates and 315 dead nets removed

The 280 are the value registers of bits 8 to 63 of the five extractors.
Equivalence at sign-off, against the patched netlist, is the proof; the
simulation only picks the cones to copy.

The five ``masked_extend`` flops are ``SDFHx1`` scan flops on their
extractor's masked-stage clock leaf, each stitched right after its
extractor's ``masked[31]``, as the specification's plan asks. The ECO's
chain list, ``build/eco/slice/plan/chains.txt``, holds them:

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops, frozen
     - Flops, ECO
   * - 5
     - 221
     - 222
   * - 8
     - 220
     - 221
   * - 13
     - 221
     - 222
   * - 21
     - 221
     - 222
   * - 25
     - 221
     - 222

Legalization with every frozen cell locked placed the 478 new cells within
8.2 um of their targets, at the centre of the registers that each feeds::

    max displacement            8.2 u
    slice_eco: 478 new cells placed, no frozen cell moved
    slice_eco: 847 touched nets lose their wires

2. Route of the touched nets
============================

The detailed router reroutes every net of each worker that it sweeps, and
its first pass sweeps the whole slice however few nets lack wires. Its
memory grew with the share of the slice swept, past the 10 GB that the
machine allows, in every form that was tried:

.. list-table::
   :header-rows: 1

   * - Run
     - Form
     - Memory reached
   * - 048a
     - all nets with guides, 4 threads
     - 12.9 GB at 30% of the first pass
   * - 048b
     - guides on the touched nets only
     - 8.7 GB at 15%
   * - 048c
     - as 048b, 2 threads, 2 allocator arenas
     - 9.4 GB
   * - 048d
     - scratch copy, untouched nets as obstructions
     - 10.0 GB at 30%
   * - 048e
     - as 048d, obstructions and cells near the guides only
     - 9.1 GB at 50%
   * - 048f
     - as 048e, in three windows of at most half the die
     - 6.3 GB, then 15.7 GB in the sixth pass

In run 048f the first window's 319 nets came to 14 violations in five
passes (491, 109, 108, 24, 14), and the router's stubborn-tile pass then
took 15.7 GB. Run 048g stops each window after five passes. In each window
the untouched nets leave a scratch copy, their shapes near the window's
guides stand as obstructions, and cells, supply shapes and rows away from
the window go; the die and the gcell grid shrink to the window. The new
wires are then appended to the patched database::

    slice_route.py: 847 routed nets in 3 windows, 50%, 38%, 47%
    slice_route.py: window 0: 319 nets in 82.1 x 103.2 um, 33777 nets left out, 178486 obstructions
    slice_route.py: 847 nets routed in 3 windows; 0 touched nets need no wire

The windows ended at 14, 11 and 11 violations (Short, Metal Spacing and
EOL keep-out against the obstructions and one SRAM, ``u_store.u_odd_1``),
with the router's peak at 8.6 GB.

The windowed route's script has since moved to
``flow/common/window_route.py``, which prints the lines above under that
name.

3. Result
=========

``flow/eco/slice_check.py`` compared the routed ECO database with the
frozen one by query::

    slice_check.py: outline, 728 pins and 8 macros compared
    slice_check.py: 2572 fills added, 3353 fills removed, 1342 fills resized,
      478 instances added, 315 instances removed, 478 nets added,
      371 nets reconnected, 315 nets removed
    slice_check.py: outline, pins and macros unchanged

No frozen cell moved or changed its master, and no untouched net's wiring
changed. The same check on the ECO database with the die 0.576 um wider,
with one pin shape moved, or with one SRAM moved, fails each time. The
changed instances are 793 (478 added, 315 removed), as planned.

Timing with the flow's extraction, at SS for setup and FF for hold
(``flow/eco/slice_timing.tcl``), on the frozen slice and on the routed ECO
slice before repair:

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen (run 043)
     - ECO, routed
   * - Setup, whole slice (ps)
     - 42.6
     - 39.5
   * - TNS (ps)
     - 0.0
     - 0.0
   * - Hold at FF, whole slice (ps)
     - 4.3
     - -2.6
   * - Hold at SS (ps)
     - 16.1
     - 11.8
   * - Setup at the ECO's endpoints (ps)
     - 515.5
     - 314.3
   * - Hold at FF at the ECO's endpoints (ps)
     - 11.4
     - -2.6
   * - Slew, capacitance and fanout misses
     - 0
     - 25
   * - Router violations
     - 0
     - 37

The frozen figures equal sign-off's of run 043 within 0.2 ps. The ECO's
worst setup path starts at ``field_width[6]`` and ends at
``field_value[141]``. The hold miss is ``masked[14]`` of extractor 1 to
``field_value[78]``. The slew misses are the new cells' inputs on the
``masked_extend`` and width-mask nets, which fan out to 56 value bits,
up to 461 ps against 320 ps (``eco_sign_cell_38/C``).

4. What failed or went unchecked
================================

- The repair stage (``flow/eco/slice_repair.tcl``) stopped with a
  segmentation fault right after extraction, before its first report; the
  cause was not found. The violator count now reads the check report, and
  the stage has not run since. The hold miss, the slew misses and the 37
  router violations stand.
- The stage reached no final database, so ``build/eco/slice/final.odb``,
  the DEF, netlist, GDS, LEF, Liberty, SPEF and insertion views and
  ``changes.txt`` were not written, and ``make eco-slice-check-planted``
  and ``make eco-slice-scan-shift`` did not run. The counts above come from
  ``slice_check.py`` run by hand on the routed database.
- No sign-off run of ``signoff/tmu_slice_eco.toml`` was made. The goal on
  changed cells counts the plan's 793; whether sign-off counts fill among
  them is unchecked.
- The windows' route keeps only the untouched shapes near the guides, and
  leaves out the router's patches of untouched wires as obstructions.
