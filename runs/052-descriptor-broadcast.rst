..
   ============================================================================
   052-descriptor-broadcast.rst
   The descriptor broadcast: a two-cycle path and the copy's placement
   ============================================================================

=====================================================
Run 052: The Descriptor Broadcast
=====================================================

Run 049r's worst setup class at the top was the descriptor broadcast: the
hub's copy of the descriptor fields for columns B and C reached
``u_slice_6`` and ``u_slice_7`` 145.6 ps late in the sign-off view and
275.2 ps late in flat timing. Run 052 reads where the time goes, gives the
path the two cycles that the commit protocol allows, and times run 049r's
routed top again with that constraint. No layout changed.

1. The path
===========

Flat timing of run 049r at SS (``build/flat-049r/func_ss.setup.rpt``)::

    695.4  ^ desc_fields_bc[23]/CLK (SDFHx1_ASAP7_75t_L)
    773.9  ^ desc_fields_bc[23]/QN
    ...      eleven buffers on the way (wire36733 to wire37362)
   1635.5  v u_slice_7/hold11348/Y (BUFx2_ASAP7_75t_R)
    ...      six more hold buffers inside the slice
   1857.2  v u_slice_7/u_header.desc[23]/D
           -275.2   slack (VIOLATED)

Of the 1,162 ps from the clock pin, 780 ps is buffered wire from the hub
register to the slice's pin and 221 ps the slice's own hold buffers, which
the signed-off slice keeps. The register stands far from its slices. On
the routed top::

    desc_fields_a[23]    130.4, 590.8 um
    desc_fields_bc[23]   136.8, 591.0 um
    u_slice_6 pin        388.5, 203.2 um     (640 um Manhattan)
    u_slice_7 pin        388.5, 331.7 um

and all 85 bits of the copy for columns B and C stand at x 135 to 250 um
and y 502 to 592 um in the placed top of run 047 (median 193, 554), at the
north end of the hub beside column A's copy, which is fenced in the north
strip. The floorplan meant the copy to stay near columns B and C. Its
inputs come from the committed set in the south strip (y 74 to 78 um) and
its loads are the north edges of slices 4 to 7 (y 203 and 332 um), so
neither pulls it north. Both copies share the shadow registers' one gated
clock net, and global placement counts that net's wirelength too, which
would draw the copy towards the fenced copy; that is the likely cause, not
yet shown by a trial.

2. The exception
================

The copies change only at the copy step of a commit, when every slice is
idle and the core accepts no match (specification, section 3.4), and at
the hub's reset, which resets the slices in the same cycle. A slice reads
its descriptor register only through its field pipeline (start and end
registers, width mask, sign), whose stages are clocked only for a row. The
functional constraints now give the paths from both copies through the
slices' ``desc_fields`` pins two cycles for setup, with hold at the
launching edge (``constraints/tmu_func.sdc``, section Descriptor
broadcast). The exception names only those paths: the copies' scan paths
keep one cycle.

A request reaches a slice's field pipeline two cycles after it arrives
(its input register, then the read token), so the pipeline stays empty
until the descriptor register holds the new value if every slice out of
reset is idle and gets no request in the cycle after a copy changes. An
assertion in the top's RTL checks exactly that in every testbench run
(``rtl/top/tmu.sv``, after the slices). Sign-off's bench passes with it
(``--only design,bench``, 16 of 16 items). On a copy of the sources whose
column A copy is loaded every cycle with the rows in flight folded in, the
workload stops at the assertion::

    [4282000] %Error: tmu.sv:495: Assertion failed in tmu_tb.dut.unnamedblk1:
      slice 4 busy in the cycle after a descriptor change

The first form of the check sat in the testbench and read each slice's
pipeline through the hierarchy. Sign-off's design check refuses a bench
that reaches inside the design (``bench/inside``: 16 places), and that
form was dropped for the assertion in the RTL. A second early form, which
asked for idle slices and no request for three cycles after each change,
failed in the ``core_reset`` and ``random`` tests: after a reload the
first request reached a slice three cycles after the copy, later than the
exception needs.

3. Timing of run 049r with the exception
========================================

Sign-off ``--only slack,sdc,constrained,exceptions`` on run 049r's layout
(``build/top/signoff-052``, frozen slice views)::

    OPEN  slack        23 of 30 items passed, 1561 s
        fail setup/func/SS: -0.11004 ns (at least 0), dispatch_valid[1]/QN to req_line[8]/D;
             133 of 38163 endpoints miss, by 3.845 ns in all
        fail hold/func/FF: -0.041388 ns (at least 0), u_slice_1/beat_data[0] to
             g_response[1].u_response.response_data[0]/D; 167 of 38451 endpoints miss
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed

Flat timing (``make flat-func-ss flat-func-ff FLAT_OUT=build/flat-052``)::

    flat timing, mode func, corner ss
    setup_wns                      -110.0 ps       (run 049r: -275.2)
    setup_tns                     -6521.4 ps       (run 049r: -13,528.2)
    hold_wns                        -26.4 ps
    flat timing, mode func, corner ff
    hold_wns                        -23.6 ps

Setup at SS goes from -145.6 to -110.0 ps in sign-off and from -275.2 to
-110.0 ps in flat timing; the two now agree on the worst path. The
remaining setup misses are the request banks' lane select
(``dispatch_valid[1]`` to ``req_line`` and ``req_probe``, to -110.0 ps),
the stream stage's read index into the column registers (``read_index[0]``
to ``col0_data_reg``, to -78.6 ps) and the column ready input
(``col1_ready`` to ``col1_data_reg``, to -52.4 ps). Run 049's ECO stage had
the first at -14.3 ps before its full route; the route stage's slew repair
and the routed wiring cost the rest. Hold is as in run 049r.

4. Trial 052t: the copy fenced under the notch
==============================================

The floorplan now fences the copy for columns B and C in a box of 40 x 14
um in the hub's strip under the notch, centred between the descriptor pins
of ``u_slice_5`` and ``u_slice_7`` (``flow/top/floorplan.py``,
``TOP_FEED_BC_*`` in ``flow/top.mk``). Trial 052t ran the floorplan and
global placement of the top with it into a folder of its own
(``make TOP_BUILD=build/top-052t build/top-052t/place/global.odb``, the
synthesized netlist copied from ``build/top``)::

    region feed_a   1855 cells
    region feed_bc    170 cells
    region hub      4356 cells

    feed_bc [(281.212, 331.776, 321.212, 345.776)]
    desc_fields_a   85  x 144 158 170  y 589 590 591  {'feed_a': 85}
    desc_fields_bc  85  x 282 283 290  y 338 343 345  {'feed_bc': 85}

(minimum, median and maximum in um.) The copy now stands 240 um Manhattan
from ``u_slice_6``'s pin instead of 640 um; the fence holds the 85
registers and 85 further cells that the neighbours' vote gave it. The trial stopped at global
placement, so no timing of the broadcast on a built tree stands yet; the
next whole run of the top takes the fence. The exception stays, since the
protocol gives the two cycles either way.

5. Clock slew of run 049r, read by driver
==========================================

Sign-off's clock slew item at TT (89.6 ps at ``col1_data_reg[48]/CLK``,
189 of 16,927 clock pins over 60 ps) was read again by driver: OpenSTA on
sign-off's TT inputs of run 049r (libraries, layout, parasitics, the three
functional SDC files), ``slew_max`` at every ``CLK`` pin, grouped by the
pin's driver. That count includes the clock gates' own ``CLK`` pins, so it
finds 195 pins::

    driver                                         pins over  worst    sinks
    u_build_port clock-gate copies (ICGx2), 7          112    70.1 ps    16
    u_stream_0/1 clock-gate copies (ICGx2), 8           63    62.3 ps    8 or 9
    south-strip leaf buffers (BUFx8), 4                 12    89.6 ps    16
    hub leaves (BUFx8) to u_shadow's gate copies         6   129.6 ps     4
    hclk leaf (BUFx8)                                    2    86.5 ps     6

Nine in ten pins over the limit hang on a clock-gate copy with 8 to 16
registers, set by ``TOP_CLOCK_GATE_SINKS`` (16), and the south tree's
leaves take 16 sinks (``-sink_clustering_size 16``). The shadow
registers' gate copies stand with their registers, at both ends of the
hub, under one leaf. The next whole run of the top needs smaller gate
copies and leaf clusters; no trial of them has run yet.
