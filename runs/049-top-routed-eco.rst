..
   ============================================================================
   049-top-routed-eco.rst
   The top's routed ECO: clock latency, repair and windowed route
   ============================================================================

=========================================
Run 049: The Top's Routed ECO
=========================================

Run 049 is the top's post-route ECO stage (``flow/top/eco.tcl``,
``make top-eco``) on run 047's routed database. It measures the routed clock
trees on the extracted layout and sets the final latencies, repairs slew,
setup and hold on the extracted parasitics, and routes only the touched
nets, in windows beside the kept wiring (``flow/common/window_route.py``),
as the slice's ECO does. The stage replaces run 042's, whose route swept
the whole top and met over a million violations in its first pass.

1. Clock latency on the routed trees
====================================

Run 047's trees came out 50 to 75 ps before the slices' own registers,
which neither the placement nor the global-route parasitics predicted. The
stage traces each region's registers from its root through buffers and
clock-gate copies, measures their mean late arrival at SS on the extracted
parasitics, and inserts ``BUFx2_ASAP7_75t_L`` delay buffers in front of the
region's root until the mean is within 10 ps of the target. Then every leaf
buffer or gate copy whose registers stand more than 25 ps before the target
gets delay buffers of its own at its input. The target is the slice clock
pins' mean plus the view's insertion of 197.4 ps plus 18 ps, since the
slices' registers arrive 233 ps after their pins in flat timing (run 047)::

    eco: target 617.0 ps, bank_0 -37.8, bank_1 -32.8, bank_2 -26.2, bank_4 -41.9,
      bank_6 -3.8, feed_a -29.5, hub -48.6, south -88.8, stream -70.2
    eco: target 617.0 ps, bank_0 -2.0, bank_1 +2.9, bank_2 -8.6, bank_4 -5.5,
      bank_6 -3.8, feed_a +4.6, hub +6.3, south +2.7, stream +2.4
    eco: 1592 leaves, earliest -133.4 ps, 67 delayed, 1 left as they drive tree cells
    eco: 1592 leaves, earliest -25.0 ps, 0 delayed, 1 left as they drive tree cells

The stage's latency report (``build/top/eco/latency.rpt``, 232 delay
buffers) gives each region's registers against the target at SS, before
routing the new buffers' short nets:

.. list-table::
   :header-rows: 1

   * - Region
     - Registers
     - Mean (ps)
     - Earliest (ps)
     - Latest (ps)
   * - bank_0
     - 308
     - -0.1
     - -13.1
     - +14.9
   * - bank_1
     - 308
     - +3.5
     - -23.1
     - +27.1
   * - bank_2
     - 308
     - -6.7
     - -22.6
     - +14.5
   * - bank_4
     - 308
     - -3.9
     - -15.7
     - +15.8
   * - bank_6
     - 308
     - -3.3
     - -15.5
     - +12.9
   * - feed_a
     - 738
     - +10.1
     - -22.8
     - +38.9
   * - hub
     - 1,635
     - +16.0
     - -25.6
     - +80.1
   * - south
     - 5,070
     - +2.7
     - -22.2
     - +67.7
   * - stream
     - 7,678
     - +2.9
     - -17.2
     - +26.4

Late leaves stay late, since only delay can be added: the hub's latest
registers stand 80 ps after the target.

2. Repair
=========

Once the clocks moved, the extracted timing (scan_en low for setup) read::

    eco: routed setup -197.4 ps, hold -18.3 ps, 178 electrical violators
    eco: clock balanced setup -189.2 ps, hold -35.5 ps, 178 electrical violators
    eco: slew repaired setup -189.2 ps, hold -50.7 ps, 28 electrical violators
    eco: setup repaired setup -14.3 ps, hold -50.7 ps, 28 electrical violators
    eco: port hold round 0, 22 delay cells
    eco: port hold round 1, 9 delay cells
    eco: hold repaired setup -14.3 ps, hold 5.0 ps, 25 electrical violators

The slew repair (margin 10%) inserted 244 buffers in 255 nets, the setup
repair resized 119 cells, and the hold repair inserted 1,144 hold buffers
(6,264 in run 047's tree stage). The worst setup path left is
``dispatch_valid[1]`` to ``req_line[40]`` (18 cells).

Three trials before this one failed at the ``col1_ready`` input, whose
path fans out to the 273 ``col1_data`` registers:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup after hold repair (ps)
   * - 049a
     - repair as run 042's stage
     - -107.4
   * - 049b
     - a second setup repair after the hold repair
     - -86.6, hold -12.8
   * - 049e
     - input ports' own nets left alone by the hold repair
     - -119.9
   * - 049g
     - delay cells at the registers of port paths that miss hold first
     - -14.3

In 049a and 049e the hold repair put one ``HB4xp67`` on the shared part of
the ``col1_ready`` path, for the short path to ``u_stream_1.transfer``,
and every column data register lost 120 ps of setup. In 049g, port paths
that miss hold get ``HB1xp67_ASAP7_75t_R`` cells at their registers' own
pins (31 in two rounds), ahead of the general repair, which then leaves
the input ports' nets alone.

The remaining functional setup misses of 049b were the scan ports
(``scan_in[111]`` to ``u_slice_3/scan_in[27]`` at -86.6 ps, and the top's
own chain ends to ``scan_out[292]``, -53.8 ps). The ECO's later latencies
move the port budgets' reference 60 ps later, and the slice's own
functional scan budget leaves the top no time for the wire from its
ports. In functional mode the scan ports carry no data, so the top's
functional mode now drops their setup checks
(``constraints/tmu_func_scan_ports.sdc``, setup false paths from
``scan_in`` and to ``scan_out``, with the reason in the Preshow-TMU
Specification, section 8.3). Their hold checks stay, and shift mode
times their setup. Sign-off's constraint checks accept the exception on
run 047's routed top (``--only sdc,exceptions,constrained``, 53 min)::

    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          21 of 21 items passed
    figures: timed_endpoints=78088 exceptions=10 excepted_endpoints=1512 max_delays_ns=3.5

and its slack check on the same top (run 050v) reads output setup at SS
of +145.9 ps, against -97.4 ps at ``scan_out[111]`` without it.

3. Windowed route
=================

The stage lists every net whose pins changed or whose cells are new,
resized or moved, 3,122 nets, and the three nets of run 047's router
violations. A first window of run 049a's nets (259 nets, 188 x 174 um)
took 17 min 46 s and 22 GB over eight passes and kept 21 violations,
Shorts on M2 between new nets and kept wiring at the pins of new cells.
Kept wires on M1, V1 and M2 over a pin of a changed cell are therefore
routed again as well (``flow/common/eco_blockers.py``)::

    eco_blockers.py: 1755 changed cells, 4011 kept nets cross them, 7133 nets to route

The area-limited windows of the slice's ECO overlapped so much that the
top's 7,133 nets needed ten waves one after another. With each net in the
tile of its centre on a 6 x 6 grid, windows listed by tile parity, and
each window waiting only for the earlier windows that it overlaps, 30
windows fall in eight waves, routed three at a time on four threads each,
five passes each.

The first wave's seven windows (4 to 142 nets each) routed in 18 minutes
and ended with 0 to 11 violations. The tiles of the south strip hold most
of the nets, 1,461 in window 3 and 2,008 in window 19, since the hold
buffers and the kept wires beside them gather there. Window 3 spent 12
minutes choosing its obstructions (each held shape was tested against
every guide box, now looked up by buckets), then placed 1,342,456
obstructions in its 242 x 153 um, and its first pass ended with::

    [INFO DRT-0199]   Number of violations = 21491.

at 33 GB, with 2.4 GB of the machine left. The window was stopped. The
router cannot move the held wiring, and where the ECO's nets are dense it
has no room. The windowed route therefore stays for sparse changes (the
slice's ECO), and the top takes a full route of the ECO's placement
(``TOP_ECO_ROUTE_MODE = full``, ``flow/top/eco_route.tcl``): every signal
wire is taken off, and the top is routed again from a new global route
with the route stages' settings, which gives no overflow::

    eco_route: wires taken off 59491 nets
    Total         24535801       3453598           14.08%             0 /  0 /  0

On eight threads, beside the slice ECO's sign-off run, the full route's
first pass took 1 h 40 min (46 min in run 047) and ended with::

    [INFO DRT-0199]   Number of violations = 20694.

against 53,932 in run 047's first pass.

5. Full route, run 049r
=======================

Run 049r repeats the ECO stage (the same figures as above: the stage is
repeatable at four threads) and routes its placement whole, alone on the
machine apart from the slice's whole route of run 051 beside it at four
threads. Before the detailed route, the route stage now repairs slew and
capacitance on the new global route's parasitics. The global route has
no overflow; on its parasitics 966 pins were over the slew or capacitance
limit, the worst at the response registers' D pins behind the ECO's hold
cells (``g_response[7].u_response.response_data[212]/D`` at 694 ps)::

    eco_route: 966 electrical violators on the global route (14:02:25)
    [INFO RSZ-0034] Found 534 slew violations.
    [INFO RSZ-0039] Resized 423 instances.
    [INFO RSZ-0038] Inserted 484 buffers in 497 nets.
    eco_route: 1 electrical violators after repair (14:12:19)

The detailed route took 2 h 40 min on eight threads (the router's own
peak 45.8 GB, against 43.9 GB in run 047) and converged to one
violation::

    Number of violations per pass: 68281 23009 19109 3101 1163 594 298 217
      101 75 33 32 31 31 5 5 1 ... 1
    violation type: Metal Spacing
        srcs: net:_16441_ net:VDD
        bbox = (227.3580, 76.3930) - (227.3670, 76.4270) on Layer M3

Finish and GDS took 5 minutes. Flat timing of the routed ECO top with the
frozen slice (``make flat-timing FLAT_OUT=build/flat-049r``)::

    flat timing, mode func, corner ss
    setup_wns                      -275.2 ps
    setup_tns                    -13528.2 ps
    hold_wns                        -26.4 ps
    clk latency top           16661 registers, mean   592.5 ps, min   551.5, max   663.4, skew  111.9
    clk latency slice         49392 registers, mean   636.5 ps, min   556.6, max   702.3, skew  145.7
    clk top minus slice             -44.0 ps
    flat timing, mode func, corner ff
    setup_wns                       148.4 ps
    hold_wns                        -23.6 ps
    hold_tns                       -289.9 ps
    clk top minus slice             -23.3 ps

Against run 047's routed top, setup at SS goes from -295.6 to -275.2 ps,
hold at FF from -35.2 to -23.6 ps, and the top's registers from 123.4 to
44.0 ps before the slices' at SS. The worst setup paths are the
descriptor broadcast to the far slices: ``desc_fields_bc[23]`` in the hub
to ``u_slice_7/u_header.desc[23]`` takes 780 ps from the register's clock
pin to the slice's pin, through eleven buffers on the wire, and then 220
ps of the slice's own hold buffers at its ``desc`` input, whose budget is
300 ps. The ten worst paths all end at ``u_header.desc`` of slices 6 and
7. That class is the floorplan's (one hub register drives the far
columns), not the clock's.

6. Sign-off checks of run 049r
==============================

``signoff run signoff/tmu.toml --only slack,clocks,electrical -j 6``
(50 minutes, on the frozen slice's views)::

    OPEN  electrical   6 of 13 items passed, 1704 s
        fail slew/func/SS: 41 pins over; worst wire37628/A 0.4125 ns (at most 0.32), u_build_port.g_slice[6].data[1]/D 0.3791 ns
        fail port_buffers: 224 ports meet logic with no buffer or pad between: ahb_haddr[0], ...
    OPEN  slack        23 of 30 items passed, 1705 s
        fail setup/func/SS: -0.14559 ns (at least 0), desc_fields_bc[23]/QN to u_slice_6/desc_fields[23]; 151 of 38163 endpoints miss, by 5.012 ns in all
        fail hold/func/SS: -0.026416 ns (at least 0), u_stream_0.entry[37]/QN to u_stream_0.read_index[1]/SI; 23 of 38451 endpoints miss
        fail hold/func/FF: -0.041388 ns (at least 0), u_slice_1/beat_data[0] to g_response[1].u_response.response_data[0]/D; 167 of 38451 endpoints miss
    OPEN  clocks       14 of 16 items passed, 3026 s
        pass port_skew/func/SS/clk: 0.044645 ns (at most 0.05), u_stream_1.stall/CLK at 0.6371, mean 0.5925; 0 of 1013 port registers over
        fail slew/func/TT: 89.603 ps (at most 60), col1_data_reg[48]/CLK; 189 of 16927 pins over

Port skew (class 3) passes at every corner for the first time. Setup
improves from -197.1 to -145.6 ps; its worst paths moved from the stream
outputs' ready input to the descriptor broadcast, which flat timing shows
as well. Hold at FF is worse than run 047p's -15.9 ps, at the response
registers behind the slices' beat outputs. The global route's parasitics
showed the ECO's hold cells there (``hold533xx``) driving long wires at up
to 667 ps of slew, which the route stage's repair mended (423 resized
cells, 484 buffers); whether those changes took the hold margin was not
traced. The 224 unbuffered ports were not reported by
run 047p, which ran the slack check only; whether run 047's layout had
them was not checked.

``signoff run signoff/tmu.toml --only ir,lvs,antenna -j 4`` on the same
layout: lvs passes all 8 items (917 s; the kit has no LVS deck, so the
GDS's metal and vias are traced to the cells' pins, and the slices are
traced to their pins only), and its pending row goes. The IR check
(41 minutes) reads the grid of run 047 for the first time in sign-off::

    OPEN  ir           0 of 2 items passed, 2471 s
        fail drop/VDD: 2.0914 % (at most 2), 14.6 mV at u_slice_4 (271.575, 143.541)
        fail drop/VSS: 2.2364 % (at most 2), 15.7 mV at u_slice_1 (113.751, 271.605)

against 4.74% and 5.99% on the old grid (run 045), and close to the
estimate before routing (2.00% and 2.13%). The worst nodes are at the
slices. Antenna is not applicable (the kit has no antenna rules).

4. What failed or went unchecked
================================

- The full route of the ECO's placement ended in its second pass, 2 h 22
  min after its start, when the kernel stopped it for want of memory
  (30 GB resident, 1.7 GB of the machine left) as two flat-timing sessions
  and a sign-off check started beside it. It could not have ended within
  the session's time in any case, so run 049 has no routed database,
  extraction, GDS, flat timing or sign-off run. The next route of it must
  run alone. The figures of
  section 2 are the stage's own, on run 047's extracted parasitics for
  the kept nets and with the new and split nets timed without wires.
- The top now routes twice, once in the route stage and once in the ECO
  stage, which adds about two and a half hours to ``make signoff``.
- Late leaves stay late: the hub's latest registers stand 80 ps after the
  target and the south strip's 68 ps, so port skew is not expected to
  close at every port register until the tree stage builds those leaves
  nearer the target.
- The windowed mode's mend round (``flow/common/window_mend.py`` with the
  slice ECO's ``flow/eco/slice_release.py``) has not run at the top.
