..
   ============================================================================
   047-top-clock-plan-and-grid.rst
   The top's latency plan by region, its power grid and its scan ports
   ============================================================================

==================================================
Run 047: The Top's Latency Plan, Grid and Scan Ports
==================================================

Run 047 rebuilds the top from its floorplan with five changes, each from a
cause read in the reports of runs 044 to 046: the clock tree is built and
balanced region by region against the latency target, the gate copies get a
test-enable buffer of their own, M8 and M9 carry dense supply straps, each
slice's chain ports stand at the end of the south edge nearer its column,
and the slice's abstract obstructs its whole outline. Runs 047a and 047b
differ only in the tree stage, and both were judged at global route, 4
threads. Run 047a was then routed (section 7).

1. Clock arrivals by register group
===================================

``flow/common/clock_groups.tcl`` reports the clock arrival of every
register of the core clock by group (the first part of its name), at SS
(late) and FF (early), against the latency target of finding R8 (the mean
slice clock pin plus the slice's insertion delay, 197.4 ps at SS and 112.5
ps at FF). The tree stage writes it before hold repair, and the global
route stage on the global route's parasitics. On run 041's tree, read with
the tree stage's placement parasitics and with run 044's extracted SPEF
(medians at SS, ps against the target)::

    group                   registers   tree stage   routed (044)   shift
    u_slice_* clock pins            8       -197.0         -196.0    -7.0
    g_response.u_response        2188         -0.1          +43.1   +35.5
    merge_data                   1632         -1.2          +42.8   +36.4
    u_stream_0                   3838         -1.9          +40.1   +34.3
    u_build_port                 2935        +24.8          +22.8    -9.7
    u_lane_0                       48        -99.6          -97.7    -5.7
    head_probe                     64       -103.3         -107.3   -11.7

Two causes stand out. The hub's own registers (lanes, dispatch, head and
the shadow registers) sat 100 ps before the target at both stages: the
region balance of the old tree stage equalized the hub's mean with the
south strip's, and the hub's mean was carried by the build port's 2,935
registers, most of which stand in the request banks beside the slices, on
the hub's tree. And the south strip's registers came out 35 ps later in
the routed top than the placement parasitics said, while the slice pins
came out 7 ps earlier. Together these put the response registers 43 ps
after the slices' own registers, which is why the beat outputs missed hold
and took about 9,000 buffers (runs 041 to 046).

2. The tree stage
=================

``flow/top/cts.tcl`` now works region by region:

- Placement records each cell's region as a property before the fences are
  dissolved, and the tree stage gives each region (the south strip, the
  stream band, the hub, column A's feed and each request bank) a root of
  its own. A gate copy joins the region of most of its registers: the gate
  of a request bank stands in the hub, and its copies on the hub's tree
  left the banks' registers up to 300 ps early (first attempt of 047a).
- Each region's mean is brought to the target by delay buffers at its
  root, as many as the gap holds, and a region that is late delays the
  slice feed for all. Each round is measured after legalization: measured
  before it, the regions came out up to 64 ps later than the loop had left
  them. The south strip and the stream band aim 35 ps early, the shift of
  section 1 (``TOP_CLOCK_REGION_OFFSETS``).
- The balance uses the same signal-wire estimate (M4) as the repair after
  it, as run 021 found for M7. With M7 in the balance and M4 in the repair,
  the repair saw every group 10 to 40 ps later.
- A gate is split into copies of at most 16 registers within 30 um, and one
  BUFx4 drives the test enable of all copies of a gate. Copied onto the
  enable tree's leaf, the copies' SE pins saw 1,043 ps of slew (run 045).
- The repair of runs 046b is kept: ``repair_design`` with 30% slew and 20%
  capacitance margins before and after hold repair, on M4 estimates.

The tree stage's log of run 047a, whose target rose from 535 to 610 ps as
late regions delayed the slice feed and the others followed::

    cts: clock gates split into 1174 more copies, 47 test enable buffers
    cts: target 610.5 ps (slice pins 413.1 ps), bank_0 -1.2, bank_1 -2.8,
      bank_2 +7.5, bank_4 -7.3, bank_6 -0.0, feed_a +4.1, hub +6.7,
      south -4.9, stream +7.0
    [INFO RSZ-0046] Found 6101 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6264 hold buffers.

Run 047b added trees of their own for each region's port registers (906
registers whose data comes from an input port or goes to an output port
through buffers only), for the port skew. It left the lanes 55 ps early
and the build port spread as before, and hold and slew came out worse, so
the flow keeps 047a.

3. Results at global route
==========================

The following table compares the global routes of runs 046b (run 041's
floorplan and tree with the repair margins), 047a, 047b and 047. Run 047
repeats 047a from its placed database with the same files: its tree
stage's log is the same line for line (6,264 hold buffers, the same
targets and gaps), but the database differs in its bytes and the global
route came out 13.7 ps better. Run 047 is the one that goes on to
detailed routing. Setup is at SS with ``scan_en`` low, as the functional
mode times it, and the slew count is that of the global route stage's
report.

.. list-table::
   :header-rows: 1

   * - Figure
     - 046b
     - 047a
     - 047b
     - 047
   * - Setup at SS, WNS (ps)
     - -270.9
     - -206.0
     - -188.8
     - -192.3
   * - Setup at SS, TNS (ps)
     - -79,075.6
     - -12,362.5
     - -12,900.5
     - -12,247.6
   * - Hold at FF and SS (ps)
     - -44.8, -26.2
     - -12.9, -26.5
     - -48.8, -62.1
     - -12.5, -27.5
   * - Hold buffers of the tree stage
     - 9,337
     - 6,264
     - 6,956
     - 6,264
   * - Slew and capacitance misses
     - 713
     - 225
     - 362
     - 180
   * - Overflow
     - 0
     - 0
     - 0
     - 0

On the global route's parasitics, run 047's groups stand within 20 ps of
one another region by region, but the south strip and the stream band read
47 to 58 ps before the target, against the 35 ps that the tree stage aimed
for, and the hub's lanes 20 ps before it::

    group                   registers   median at SS   against target
    g_response.u_response        2188          544.3           -58.2
    u_stream_0                   3838          555.1           -47.4
    u_lane_0                       48          582.0           -20.5
    u_build_port                 2935          613.4           +11.0
    desc_fields_bc                 85          672.9           +70.5

The hold buffers fell by a third but stay in the thousands. Before hold
repair the worst misses are ``u_stream_0.stall`` to the response registers
(-130.0 ps) and the request banks' data registers to the descriptor field
registers (-121.4 ps), whose clock gates arrive 70 ps late.

4. Power grid
=============

The drop map of run 045 (``ir/VSS.voltage.csv`` in 25 um bins) put the
worst cells, 42 mV, in the first rows above ``u_slice_3``, and 20 to 25 mV
in the row channels. The grid stage's log named the cause of the first::

    [WARNING PDN-0195] Removing 7 via(s) between M2 and M5 at
      (41.4600 um, 590.7680 um) for VSS

126 times, on the VSS rails at y 339.658 and 590.768 um, which stood
inside the 2 um halo of the slices' grid. With a 1 um halo none is
removed. The rest is the sparse straps of M8 and M9 at 0.40 ohm a square,
sized again in the specification's section on the power grid: 1.4 um
straps every 5 um for each rail on both layers. The sign-off feed points
were written again by ``make top-bumps`` (106 VDD and 96 VSS pads, three
points on each strap of the pad's rail).

An estimate of the placed grid with OpenROAD's own drop analysis (bumps
every 50 um, default activity, the slices at 37.7 mW each, the kit's
resistances) gives 2.13% at worst on VSS. It is an estimate on a
different source model from sign-off's, and the routed run's sign-off ir
check is the figure. The row channels read at most 4 mV (20 to 42 mV in
run 045), and the worst nodes are the slices' own, 9 to 15 mV, 2.00% on
VDD and 2.13% on VSS at worst.

The worst nodes are those at which the analysis joins each slice's 37.7
mW to the slice's M6 supply pins, 15 mV in column A and 9 to 11 mV in
columns B and C. Where that current meets the top's M7 straps, and
whether straps over each slice's centre would lower it, is the next
question for the grid; run 047 does not change it.

5. Scan ports and the slice's abstract
======================================

``flow/top/floorplan.py`` places column A's chain ports at the west end of
the south edge and those of columns B and C at the east end, with the
top's own chain inputs at the west end and outputs at the east end. The
slice's abstract obstructs M1 to M6 over its whole outline
(``flow/slice/abstract_lef.py``).

6. Flat timing annotation
=========================

The 56 drivers that flat timing found without parasitics are the 16 AHB
inputs that no register reads and, in each slice, the five sign bits that
the extractors' output registers keep for the sign-extension ECO. None of
them has a load, so none has a wire or a SPEF entry. The check now lists
each such driver with that reason and fails on any loaded driver without
parasitics. On run 044's netlists::

    annotation: every loaded driver annotated, 56 drivers without a load

and the planted run, which reads no SPEF for one slice, fails on 33,930
drivers.

7. Detailed route
=================

A first detailed route of run 047a's database was stopped at half of its
first pass, and run 047's database was routed instead, with 8 threads, in
2 h 30 min. The violations after each pass::

    53932 18419 14770 1737 327 76 44 30 30 7 7 5 5 5 5 3 3 3 3 3 3 3 3

The memory grew over the late passes, to a peak of 41.2 GB in pass 20
against 27.6 GB in run 041, near the build machine's 48 GB. The route
ends with 1,967,743 um of wire, 919,353 vias, no antenna violation and
three violations of one net::

    violation type: Short
        srcs: net:VSS net:net46075
        bbox = (125.3490, 328.1920) - (125.4830, 328.2240) on Layer M6
    violation type: Short
        srcs: inst:u_slice_1 net:net46075
    violation type: Short
        srcs: net:net36404 net:net46075
        bbox = (125.4400, 213.1730) - (125.4720, 328.2350) on Layer M7

``net46075`` runs on M7 over ``u_slice_1`` and drops to M6 inside the
slice's outline, 3.8 um below its north edge, where the slice's VSS strap
and its new obstruction are. The mend stage, which would route that net
again, stays off at the top, since each of the router's first passes
sweeps the whole die. The short of run 041 at ``u_slice_3``'s edge strip
is gone.

8. The routed top
=================

The routed database goes through the mend stage (no rounds at the top),
the finish stage, which extracts the top's SPEF, and the GDS in 3 minutes.
Read in one OpenROAD session with the extracted SPEF at both corners and
``scan_en`` held low, the flow's own timing (not a sign-off run) gives the
figures in the following table, beside those of run 042 on the layout of
run 041.

.. list-table::
   :header-rows: 1

   * - Figure, extracted
     - Run 042
     - Run 047
   * - Setup at SS, WNS (ps)
     - -308.9
     - -197.4
   * - Setup TNS (ps)
     - \-
     - -10,968.7
   * - Hold at SS and FF (ps)
     - -47.9, -43.1
     - -18.3, -15.9
   * - Slew and capacitance misses
     - 4,129 (sign-off)
     - 178
   * - Router violations
     - 2
     - 3

The worst setup paths run from the input port ``col1_ready`` to the 273
``col1_data_reg`` registers' data pins and ``u_stream_1.stall`` (-197.4
ps). The worst hold path ends at ``u_slice_2``'s reset pin from
``u_reset.slice_stage[2]`` (-15.9 ps at FF).

The clock arrivals by group moved again between the global route and the
extracted top, the other way from run 044 (medians at SS against the
target of the slice pins plus the slice's insertion delay)::

    group                   global route   extracted
    u_slice_* clock pins       about 405   about 401
    g_response.u_response          -58.2       -71.0
    u_stream_0                     -47.4       -54.5
    u_lane_0                       -20.5       -74.3
    u_build_port                   +11.0        -9.3
    desc_fields_bc                 +70.5        -3.9

So the top's registers now stand 50 to 75 ps before the slices' own, and
the 35 ps that the south strip and the stream band aimed early added to
that. Neither the placement parasitics nor the global route predicts the
routed trees within 30 ps, and the direction differs by region and from
run to run. The next step for the clock plan is to measure each region on
the extracted top and take those offsets into the tree stage, or to move
the balance to the routed database as a scripted ECO of the region roots'
delay buffers; a sign-off run of this layout has not been made.

The figure ``figures/tmu_routed.png`` is drawn from this GDS.

Flat timing of both levels on run 047's extracted top and the slice of run
043 (``make flat-timing``, ``FLAT_OUT=build/flat-047r``) annotates every
loaded driver and gives::

    mode, corner   setup WNS   hold WNS   top minus slice, mean clk arrival
    func, SS       -295.6 ps   -27.1 ps   -123.4 ps
    func, FF        +38.1 ps   -35.2 ps    -68.6 ps
    shift, SS      +368.7 ps    -3.0 ps   -173.0 ps
    shift, FF      +494.9 ps   -25.2 ps   -100.4 ps

against -481.6 ps of setup, -32.5 ps of hold and -46.0 ps of clock offset
at SS in run 044. The slices' registers arrive 233 ps after their clock
pins at SS in flat timing, against the 197.4 ps that the slice's own view
reports as its insertion delay, so the latency target itself is 36 ps
early by the flat reading, on top of the routed trees' 50 to 75 ps.

9. Sign-off slack of the routed top (047p)
==========================================

``signoff run signoff/tmu.toml --only slack -j 8`` on run 047's final
database (26 min)::

    OPEN  slack        21 of 30 items passed, 1565 s
      fail setup/func/SS: -0.19711 ns, col1_ready to col1_data_reg[5]/D;
        179 of 38459 endpoints miss
      fail output_setup/func/SS: -0.097394 ns, u_slice_3/scan_out[27] to
        scan_out[111]; 18 of 881 endpoints miss
      fail hold/func/SS: -0.018304 ns, u_build_port.input_line[7]/QN to
        u_build_port.decode_line_bc[8]/SI; 14 of 38451 endpoints miss
      fail hold/func/FF: -0.015898 ns, u_reset.slice_stage[2]/QN to
        u_slice_2/rst_n; 38 of 38451 endpoints miss

Against run 045 (setup -270.9 ps at 959 endpoints, output setup -309.3
ps, hold -47.9 ps at SS and -43.1 ps at FF at 409 endpoints), the chain
inputs of column C no longer miss, the output miss at the chain outputs of
column A falls to -97.4 ps, and the beat outputs' hold misses are gone.
What remains is the stream outputs' ready input, the slice reset's hold
and the chain outputs of the column A slices furthest from the west end.
The other checks of this layout have not been run.
