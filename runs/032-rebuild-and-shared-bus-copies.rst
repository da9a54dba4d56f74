..
   ============================================================================
   032-rebuild-and-shared-bus-copies.rst
   Slice rebuilt on a new build machine; the shared buses copied per column
   ============================================================================

=======================================================================
Runs 032 to 036: Slice Rebuild, Shared-Bus Copies and Placement Repairs
=======================================================================

The build machine was replaced, and every result was rebuilt from the
committed files. These runs rebuilt the slice, found why its scan links
were never repaired for hold, and took the top's shared buses out of
column A's row channel. On the way they found two faults of the top's
placement flow that had shaped every earlier top run.

1. Slice rebuilt from the committed flow (032a to 032e)
=======================================================

Run 032a rebuilt the slice from synthesis with the flow of commit 8b52359,
at the same eight threads as run 014, on the new machine. It did not repeat
run 014: the last routed round left one violation and hold at FF missed by
0.9 ps. The whole sign-off run ended::

    FAIL  slack    fail hold/func/FF: -0.00091 ns (at least 0),
                   beat_data_reg[84]/QN to stored_value[1676]/SI
    FAIL  routing  fail rules/Metal_Spacing/M2: 1 ... u_store.u_odd_1.u_macro
                   and u_store.u_odd_1.read_data[10] at 57.017 6.597 um
    OPEN  ir       fail drop/VSS: 0.67443 % (at most 0.5)
    SIGNOFF FAIL tmu_slice (not signed off): 25 passed; failed: routing, slack

The flow repeats exactly at a fixed thread count on one machine, not
across machines. Run 032b raised the last round's hold margin from 8 to
16 ps: it added 2,747 hold buffers, and detailed placement could not place
14 of them (DPL-0036). Run 032c took 12 ps: 679 buffers, a route with no
violation, and the same link still 1.1 ps short at FF. Run 032d repaired
the last round's hold with ``scan_en`` free at 8 ps, on the guess that the
repair had not timed the scan link: it inserted the same 302 buffers as
run 032a and its route again ended with one violation, so the guess was
wrong and the change was dropped. Why the repair leaves this link short
after the reroute was not found. Run 032e keeps the margin of 12 ps and
gives the link's SI pin a delay buffer of its own before the repair
(``ECO_FINAL_HOLD_PINS``)::

    eco_final: 1 named hold pins buffered
    [INFO DRT-0199]   Number of violations = 0.
    SIGNOFF OPEN tmu_slice (not signed off): 27 passed; open: ir, record

Setup passes by 59.8 ps at SS and hold by 3.7 ps at FF, the route and DRC
are clean, and only the IR drop (0.674% on VSS against 0.5%) and the record
row stay open, as after run 014. The top runs below use the views of run
032a, not those of run 032e.

2. Shared buses copied for column A (033a)
==========================================

Run 029 left its overflow where the shared buses (the decoded build line,
265 bits, the descriptor fields, 85, and the dispatch payload, 82) entered
column A's row channel at y 331.8 from the hub. The RTL now registers each
of them twice, once for the slices of column A and once for those of
columns B and C, and the floorplan fences column A's copy in the north strip
over column A (region ``feed_a``) with the registers that drive
``u_slice_3``, so that its buses run south on M7 over the column and drop
into each row channel at the pins. The same change gives each reset stage
and each request flush stage a process of its own with keep: synthesis had
merged them, and the merged ``u_reset.hub_stage`` drove every slice's
``rst_n`` (run 035 shows it as the worst path, -454.0 ps).

Run 033a placed this with the flow of run 029 and was stopped in placement.
The placer's timing-driven repair found 11,854 slew violations in its
second pass and added 53,775 buffers, and the census of the global
placement showed where they stood::

    group    cells   y median   10%   90%
    -  buf   23309        604   589   634     (no fence)
    feed_a     1399        629   603   644

All 23,309 repair buffers that belong to no fence stood in x 40 to 200 and
y 560 to 650, over ``u_slice_3`` and the north strip. The placer gives
each cell that its resizer adds to the placer of every fence at once
(``NesterovPlace::createGCell`` creates it in every region's placer, with a
note that regions are not yet managed), so the buffers were drawn into one
fence's area. The same had happened in runs 027a, 027b and 030, whose
north-end fences doubled the repair for no reason that was found then.
Global placement now keeps none of its resizer's changes
(``-keep_resize_below_overflow 0``): it keeps the net weights of its timing
analysis, and ``repair_design`` buffers the placed nets in the next stage.

3. Fence votes counted breadth first (033b)
===========================================

Run 033b took that change. Placement added 12,436 buffers, but the
functional WNS was -603.0 ps on ``col0_ready -> col0_data[78]/D``, and the
floorplan's global route overflowed by 351,199 with 3.22 m of wire (2.11 m
in run 034). The column writer's register ``col0_data[78]`` stood in the
south strip, and its hold multiplexer ``_39207_`` and output inverter
``_42883_`` had been voted into the hub, so the placer put them at the
hub's corner (197.6, 331.8), 250 um north of their register::

    col0_data\[78\] SDFHx1 (197.5, 81.5)
      load_slew76388 BUFx6f (197.2, 74.8)
        wire76387 BUFx6f (198.0, 208.2)
          wire76386 BUFx6f (197.2, 337.0)
            _42883_ INVx3 (196.5, 334.8)
              port col0_data[78] (191.6, 0.0)

The vote took each gate's home as soon as it was counted, so one early
vote carried a chain of gates with it. Each round now counts only the
homes of earlier rounds, so the fences grow outwards from the named
registers. The hub holds 4,526 cells instead of 6,924.

4. Placement with all three changes (034, 035, 036)
===================================================

Run 034 took both changes with the shared-bus copies. Placement added
4,482 buffers and its midpoint rounds moved 6,233 repeaters, against 9,461
and 20,199 in run 029. Its worst functional path was the request banks'
lane select, ``dispatch_valid[1]/QN -> req_line[41]/D`` at -178.1 ps, with
the scan enable's paths to the slices at up to -318.3 ps. The floorplan's
route overflowed by 39,265, of which 38,066 on M6, while the router's
congestion markers, which sum the layers of each cell, add up to 901 (69
horizontal and 832 vertical). Placement repaired slew, capacitance and
fanout only, and long nets stayed long: ``u_slice_3/scan_out[0]`` drove its
port 500 um away with no buffer, which missed by 731 ps after the tree.
Their long horizontal segments went to M6. The placer's own repair had
repaired long wires; placement now does so beyond the length that the
resizer finds for the kit's buffers on M7 (269.5 um), and run 034b took
that::

    place: long wires repaired beyond 269.5 um
    [INFO RSZ-0037] Found 2040 long wires.
    [INFO RSZ-0038] Inserted 5924 buffers in 2368 nets.
    place: 7675 repeaters moved between their driver and loads
    M6             2504633        306922           12.25%             7 /  0 / 1246
    Total         24300378       3563054           14.66%            18 /  3 / 2635

The congestion markers of run 034b, by 40 um square (overflow)::

    horizontal  x 160 to 200, y 320 to 360   1,136
                x 160 to 200, y 200 to 240     681
                x 160 to 200, y 160 to 200      77
                x 320 to 400, y 200 to 240      87
    vertical    x 80 to 120, y 320 to 600      416

The horizontal overflow lies at the corners where column A's row channels
meet the channel east of it. Only 80 nets cross x 188 with a pin between
y 325 and 345, so it is the corner's own density, 101 repeaters, 74 gates
and 71 bank registers in 40 x 20 um, and not a bus through it. The vertical
overflow is column A's copy of the shared buses on M7 over the column,
where the router halves M7's tracks.

Run 035 took the same placement changes, without long-wire repair, on the
RTL of commit 8b52359 (no copies). Its floorplan route overflowed by 35,515
(33,776 on M6), with markers of 6,706 horizontal, mostly beside column A,
and its worst path was the merged reset stage,
``u_reset.hub_stage/QN -> u_slice_3/rst_n`` at -454.0 ps. Run 036 is the
flow of commit 8b52359 itself on the new machine: it repeated run 029
exactly (9,461 buffers, 20,199 repeaters moved, -745.7 ps, overflow
13,042), so the top's flow repeats across machines.

.. list-table::
   :header-rows: 1

   * - Figure
     - 036 (flow of run 029)
     - 035
     - 034
     - 034b
   * - Shared-bus copies
     - no
     - no
     - yes
     - yes
   * - Repair buffers after placement
     - 9,461
     - 3,308
     - 4,482
     - 5,924
   * - Repeaters moved
     - 20,199
     - 4,611
     - 6,233
     - 7,675
   * - Placed WNS at SS, scan_en free (ps)
     - -745.7
     - -454.0
     - -318.3
     - -310.5
   * - Floorplan route overflow
     - 13,042
     - 35,515
     - 39,265
     - 2,635
   * - of which M6
     - 9,568
     - 33,776
     - 38,066
     - 1,246
   * - Congestion markers, horizontal / vertical
     - 11,926 / 1,116
     - 6,706 / 225
     - 69 / 832
     - 1,996 / 419

Runs 033 to 036 and 034b were all placed on the slice views of run 032a.

5. Clock tree and global route (034)
====================================

Run 034b went on with the flow's clock tree stage and global route stage.
The tree met the latency target within 2.9 ps (registers 493.1 ps, slice
pins 295.2 ps plus the slice's 195.1 ps), the slice clock pins within
12.2 ps of each other, and hold at both corners after 8,898 hold
buffers::

    cts: registers 493.1 ps, slice pins 295.2 ps + 195.1 ps, gap -2.9 ps
    [INFO RSZ-0032] Inserted 8898 hold buffers.
    worst min slack at ss: 9.6 ps
    worst min slack at ff: 7.1 ps

The gated groups still spread from 377.2 to 602.8 ps against 459.4 ps for
the south region's ungated registers (298 late). With ``scan_en`` low,
functional setup at SS after the tree misses by 0.9 ps at
``u_slice_6/rst_n`` (registers +28.2 ps), and by up to 554.6 ps at the
scan outputs of the top's chains whose last register stands in the hub,
such as ``desc_fields_bc[32] -> scan_out[291]``, behind 541.3 ps of clock
latency and a 500 um wire to the south edge (TNS -180,756 ps). The scan
stitching does not yet place a chain's last register near its output.

The global route after the tree::

    M6             2504633        326199           13.02%             7 /  0 / 1285
    Total         24297828       3693778           15.20%            16 /  3 / 3201

against 13,618 in run 029. Its markers lie in the same places as at
placement: 1,068 at x 160 to 200, y 320 to 360, 915 at x 160 to 200,
y 200 to 240, and 834 vertical over column A. The vertical markers read
``capacity:4 usage:5`` on cells 0.57 um wide, where M7's 64 nm pitch gives
8.9 tracks: the router keeps about half of M7 over the slices. The stage's
repair on the global route's parasitics was stopped unfinished, as in
runs 025 and 029, and detailed routing was not started.

6. Next
=======

The overflow left is local: the two corners east of column A's row
channels, where repeaters held out of the slices, gates and bank registers
crowd 40 x 20 um, and column A's copy of the shared buses on the half of
M7 that the router keeps over the column. The top's scan chains need their
last register near their output, and the top's flow needs its first
detailed route.
