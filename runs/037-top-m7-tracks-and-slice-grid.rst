..
   ============================================================================
   037-top-m7-tracks-and-slice-grid.rst
   The top's M7 tracks, a corrected timing script and the slice's grid
   ============================================================================

=======================================================================
Runs 037 to 041: M7 Tracks at the Top, Scan Outputs and the Slice Grid
=======================================================================

These runs found why the top's global route overflowed beside column A in
every run since run 010, corrected a timing script that had misread the
port paths after the tree, and changed the slice's power grid for its IR
drop.

1. Functional setup after the tree, measured again
==================================================

Run 034b, and at first run 037, read functional setup after the tree with a scratch
script that read the constraints before setting the flag that marks the
tree as built. The constraints then gave the port delays against the ideal
clock, not against the registers' mean clock arrival, and every output
path read about 490 ps late and every input path about 480 ps early. The
figure of -554.6 ps at the scan outputs of the top's chains in run 034b
came from that script. Read again with the flag set, as the flow's own
stages read them, run 037's tree gives (run 037 is the flow of commit
8213105 on the slice views of run 032e, with each top chain ending on the
flop nearest its scan output)::

    functional setup at ss, scan_en low: -129.9 ps
    col0_data[259]/D  from col0_ready through hold45216 (HB4xp67, 152.0 ps)
    scan_out[291]     slack +354.3 ps

The scan outputs pass. The worst path is a column port's ready input,
which the hold repair delayed by 152 ps ahead of its fan-out, for the late
clock-gated groups that it also reaches.

Two changes for the scan outputs were tried on the wrong figure and then
dropped: run 037 ended each top chain on the flop nearest its scan output,
and run 038 held every scan output low behind an AND gate with the scan
enable in functional mode. Neither is in the flow.

2. The global router's M7 over the slices (trials on run 037's tree)
===========================================================

Run 010 found that the router halves M7 over a macro whose obstructions
reach M6, since M7's default via (54 nm along the track) is wider than 0.8
of the 64 nm track pitch. Its capacity and usage, read from the router's
own cell grid after a global route of run 037's tree, and the guides that
cross y = 270 um over u_slice_1 (eight cells of 0.57 um from x = 100 um)::

                              capacity      usage        guides
    M7, 64 nm tracks          9 9 9 8 ...   9 9 7 7 ...   0 0 2 3 3 2 4 3
    M7, 80 nm tracks          7 7 8 7 ...   5 5 5 6 ...   (4 to 6 a cell)

On 64 nm tracks about five of the nine tracks of each cell over a slice
were held back (usage above the guides), and 606 guides crossed column A
at y = 270 um. The rest of its buses went east along the row channels to
the channel between columns A and B, and overflowed at the corners where
column A's row channels meet it: 1,068 and 915 of run 034b's 3,201.
On 80 nm tracks, the pitch of M8 and M9, the router keeps all seven, 1,102
guides cross column A at y = 270 um, and the channel east of it carries
none::

    tree of run 037, global route:   64 nm  3,881      80 nm  240

These did not lift the limit, by the same measure: the slices' M6
obstruction as column strips of one cell each (overflow 2,761 at
placement), the master's M6 obstruction and M6 pins taken off for the
route (4,001 after the tree), 40 congestion passes instead of 5 (stopped
at pass 8 after 10 minutes), the router's other engine (``-use_cugr``,
44,685) and a negative layer adjustment on M7, which the router took as a
resource of 231,020,889.

A detailed route of run 037's tree on the 64 nm guides (6 threads) had
16,484 violations a fifth of the way through its first pass after 15
minutes, and was stopped.

The top's floorplan now makes M7's tracks on an 80 nm pitch
(``TOP_M7_TRACK_PITCH``), and detailed routing uses the same tracks.

3. The top with M7 on 80 nm tracks (041)
========================================

Run 041 is the flow of commit e4a5ebc, on the slice views of run 032e.
Placement is the same as run 034b's (5,924 repair buffers, 7,675 repeaters
moved, WNS -310.5 ps with scan_en free). The floorplan's global route
overflowed by 35 with 5 congestion passes, all on scan enable nets that
cross a slice on its edge row, and by 0 with 20::

    global route overflow: 0 (worst edge 0 horizontal, 0 vertical)

The tree met its target as in run 034b (registers 493.1 ps, slice pins
295.2 + 195.1 ps, gap -2.9 ps), with hold +9.6 ps at SS and +7.1 ps at FF
after 8,886 hold buffers. The global route after the tree::

    Total         24877157       3447023           13.86%             0 /  0 /  0
    groute: overflow 0

On the global route's parasitics, setup with scan_en free is -429.7 ps
(scan_en to the SE pins) and with scan_en low -362.6 ps, at
``u_slice_7/scan_in[23]``: the slices' chain inputs run from the scan
input ports at the west end of the south edge to the slices of column C,
about 500 um, against the functional budget of 0.4 ns. Hold is -17.1 ps
at SS and -24.1 ps at FF. The stage's repair on these parasitics had not
ended the first pass of ``repair_design`` over 63,630 nets after 11
minutes on one core, as in runs 025, 029 and 034b, and the stage now
leaves the repair to the routed ECO (``TOP_GROUTE_REPAIR = 0``).

The detailed route (8 threads, 1 h 58 min, peak 27.6 GB) converged::

    [INFO DRT-0199]   Number of violations = 49351.     (pass 0)
    [INFO DRT-0199]   Number of violations = 14679.     (pass 1)
    [INFO DRT-0199]   Number of violations = 11662.     (pass 2)
    [INFO DRT-0199]   Number of violations = 2.         (passes 16 to 24)
    [INFO ANT-0001] Found 0 pin violations.

The two left are one short, counted twice, between ``net39774`` on M6 and
u_slice_3's VDD pin at x 186.63 um, y 526.27 um, in the 1.1 um strip along
the slice's east edge that its abstract leaves free on M1 to M6 (the
obstruction ends at x = 146.934 um of the slice's 148.032 um). The top's
ECO stage, GDS and whole sign-off run were not reached in this session.

4. The slice's power grid (039a, 039b)
======================================

Run 032e's worst drop, 4.72 mV on VSS at ``delaybuf_14_clk``, lay in the
first row above ``u_store.u_odd_1``: the core grid's M5 straps began one
row further out than the placement halo, so that row's rails ran 27 um
between via stacks over the SRAM's width. The core grid's halo is now one
rail pitch inside the placement halo (1.62 um against 2.16 um), and the M5
straps stand at 2.7 um, half the M6 pitch, so the rails beside the SRAMs'
clock buffers reach a strap within 2.7 um. Run 039a rebuilt the slice from
placement with that grid::

    eco: routed setup 48.3 ps, hold -14.3 ps
    eco_final: repaired setup 40.0 ps, hold 12.0 ps
    ir: VSS worst 2.06 mV at sram_clock_buffer_3 (0.29%), VDD 2.05 mV (0.29%)
    setup +48.9 ps at SS, hold +3.2 ps at FF, route 0 violations
    FAIL  clocks   fail port_skew/func/SS/clk: 0.051001 ns (at most 0.05),
                   u_build.write_data[31]/CLK at 0.2309, mean 0.2819
    SIGNOFF FAIL tmu_slice (not signed off): 26 passed; failed: ir, clocks

The IR check failed only because its pending row no longer matched any
miss. One port register stood 51.0 ps before the port registers' mean;
run 039b repeats the last routed round with that register's clock pin one
buffer later (``SLICE_ECO_LATE_REGISTERS``).

Run 039b::

    eco_final: u_build.write_data[31]/CLK one buffer later
    eco_final: repaired setup 40.0 ps, hold 12.0 ps
    [INFO DRT-0199]   Number of violations = 1.
    FAIL  routing  fail rules/Metal_Spacing/M2: 1 ... inst:u_store.u_even_1.u_macro
                   and u_store.u_even_1.read_data[24] at 57.017 81.810 um
    SIGNOFF FAIL tmu_slice (not signed off): 26 passed; failed: routing, ir; open: record

Clocks pass (port skew 45.2 ps), setup +43.8 ps at SS, hold +4.3 ps at
FF, and the drop is 0.294% (2.06 mV, VSS). The IR check fails only on its
stale pending row, which is removed. The last routed round left one M2
spacing violation at an SRAM read pin, of the kind that run 032a left at
``u_store.u_odd_1``; the DRC deck passes. The slice's views and GDS are
now those of run 039b. The top of run 041 was built on the views of run
032e, whose abstract is the same file and whose insertion delay at SS is
2.3 ps shorter (195.1 against 197.4 ps).

5. Next
=======

The top's routed database of run 041 goes on to its ECO stage (repair on
extracted parasitics, with the chain inputs to columns B and C and the
hold misses), its GDS, a whole sign-off run and flat timing. The strip
along each slice's east edge that the abstract leaves open on M6 needs an
obstruction at the top, or the short there recurs. The slice's last
round needs its M2 pin violation mended.
