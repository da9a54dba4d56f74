..
   ============================================================================
   index.rst
   Run table of both levels
   ============================================================================

===================
Preshow-TMU Runs
===================

1. Run Table
============

Every flow run that decided something is listed in the following table,
with the stage it reached and its figures. Slack is at SS with 5% OCV and
3% setup uncertainty; placement runs use ideal clocks. Hold is the worst
hold slack at the same stage, before hold repair where the stage has none.
A dash means that the stage does not give the figure. The records named in
the last column give the tool's own lines, the diagnosis and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 001a
     - slice, F = 4
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 2,822 cells, 5,618 macros
     - 001
   * - 001b
     - slice, F = 5
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 3,338 cells, 5,618 macros
     - 001
   * - 002a
     - slice, F = 4
     - placement, scan enable chained by repair
     - -730
     - \-
     - \-
     - \-
     - \-
     - \-
     - 002
   * - 002b
     - slice, F = 4
     - placement, scan enable tree
     - 0
     - 0
     - -8.8
     - \-
     - \-
     - 8,952
     - 002, 003
   * - 003a
     - slice, F = 5, 24 chains
     - stopped at scan stitching
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 003
   * - 003b
     - slice, F = 5, 28 chains
     - placement
     - 0
     - 0
     - -9.1
     - \-
     - \-
     - 9,536
     - 003
   * - 005a
     - top
     - synthesis (slice as a black box)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 7,066 cells (41,732)
     - 005
   * - 005b
     - top
     - placement
     - -5,639
     - -7,792,714
     - -7.2
     - \-
     - \-
     - 150,299 with slices
     - 005
   * - 005c
     - top
     - global route of the placed floorplan
     - \-
     - \-
     - \-
     - 2,894,065
     - \-
     - \-
     - 005
   * - 006a
     - slice, F = 5
     - clock tree and repair
     - +12.9
     - 0
     - +5.3 (FF)
     - \-
     - \-
     - 10,179
     - 006
   * - 006b
     - slice, F = 5
     - detailed route
     - no violation (extracted)
     - 0
     - 193 endpoints before ECO
     - 0
     - 0
     - 10,338
     - 006
   * - 007a
     - top, 470 x 580 um
     - placement
     - -2,972
     - -1,173,712
     - -7.4
     - \-
     - \-
     - 152,076 with slices
     - 007
   * - 007b
     - top, 470 x 580 um
     - global route of the legal placement
     - \-
     - \-
     - \-
     - 2,941,232
     - \-
     - \-
     - 007
   * - 008
     - top
     - synthesis, zero wire load, stub slice Liberty
     - +210.3
     - 0
     - \-
     - \-
     - \-
     - 6,997 cells (39,265)
     - 008
   * - 009
     - slice, F = 5
     - routed ECO, GDS, views, whole sign-off
     - +82.8
     - 0
     - -20.6 (FF)
     - 0
     - 0
     - 17,536 die, 4,679 cells
     - 009
   * - 010
     - top, 470 x 580 um
     - global route of the legal placement, M8 guard layer
     - \-
     - \-
     - \-
     - 1,521,090
     - \-
     - \-
     - 010
   * - 011a
     - top, placed slice views
     - placement on the RTL of run 008
     - -850.6
     - -1,081,278
     - -7.3
     - \-
     - \-
     - \-
     - 011
   * - 011b
     - top, placed slice views
     - clock tree and repair
     - -791.7
     - -2,492,668
     - -399.3 (SS), -267.8 (FF)
     - \-
     - \-
     - 153,525 with slices
     - 011
   * - 011c
     - top, routed slice views
     - clock tree and repair
     - -479.3
     - -1,689,706
     - -127.9 (SS), -115.3 (FF)
     - \-
     - \-
     - 153,513 with slices
     - 011
   * - 012
     - top, routed slice views
     - placement, repeaters along their nets
     - -392.1
     - -37,234
     - -7.3
     - 52,535
     - \-
     - 151,995 with slices
     - 012
   * - 013a
     - top, routed slice views
     - clock tree and repair
     - -218.5
     - -312,836
     - -127.0 (SS), -114.0 (FF)
     - \-
     - \-
     - 153,496 with slices
     - 013
   * - 013b
     - top, trial
     - clock tree with slice feed and leaf balance
     - -281.8
     - -474,867
     - -203.9 (SS), -113.8 (FF)
     - \-
     - \-
     - \-
     - 013
   * - 013c
     - top, routed slice views
     - global route of the clock tree stage
     - \-
     - \-
     - \-
     - 398,185
     - \-
     - \-
     - 013
   * - 014
     - slice, F = 5
     - second routed ECO, GDS, views, whole sign-off
     - +59.3
     - 0
     - +3.4 (FF)
     - 0
     - 0
     - 17,536 die, 4,707 cells
     - 014
   * - 015
     - top, trial
     - placement at density 0.40
     - -422.9
     - -28,643
     - -7.3
     - 40,598
     - \-
     - 152,212 with slices
     - 015
   * - 016
     - top, trial
     - placement with a 70 um south strip
     - -435.3
     - -56,518
     - \-
     - 175,933
     - \-
     - 151,944 with slices
     - 016
   * - 017a
     - top, trial
     - placement in a 500 x 625 um box
     - -451.6
     - -56,310
     - -7.3
     - 40,695
     - \-
     - 152,294 with slices
     - 017
   * - 017b
     - top
     - placement in a 520 x 650 um box
     - -338.0
     - -53,021
     - -7.3
     - 23,962
     - \-
     - 152,134 with slices
     - 017
   * - 018
     - top
     - clock tree, global route
     - -313.7
     - -444,799
     - -128.1
     - 257,510
     - \-
     - \-
     - 018
   * - 019
     - top
     - clock trees by region, global route
     - -402.7
     - \-
     - -86.8
     - 153,565
     - \-
     - \-
     - 019
   * - 019b
     - top, trial
     - placement with cell padding
     - -481.0
     - -46,684
     - -7.3
     - \-
     - \-
     - \-
     - 019
   * - 020
     - top, trial
     - placement with stream FIFO fences
     - -800.5
     - -169,518
     - -7.3
     - 217,914
     - \-
     - 151,692 with slices
     - 020
   * - 021
     - top
     - clock trees by region, global route
     - -423.9
     - \-
     - -72.2
     - 152,205
     - \-
     - \-
     - 021
   * - 022
     - top
     - clock trees by region
     - -478.9
     - \-
     - -64.7
     - \-
     - \-
     - \-
     - 022
   * - 023
     - top, trial
     - placement, spread column ports, north repeaters
     - -509.6
     - -220,070
     - -7.3
     - 47,090
     - \-
     - \-
     - 023
   * - 023c
     - top, trial
     - clock trees with split gates (017b placement)
     - -388.6
     - \-
     - -36.4
     - \-
     - \-
     - \-
     - 023
   * - 024a
     - top, trial
     - placement, spread column ports
     - -489.7
     - -62,433
     - -7.3
     - 26,771
     - \-
     - \-
     - 024
   * - 024b
     - top, trial
     - placement, north repeaters
     - -575.1
     - -106,870
     - -7.3
     - 36,851
     - \-
     - \-
     - 024
   * - 024d
     - top, trial
     - clock trees, gate copies without trees (017b placement)
     - -378.6
     - \-
     - +5.6
     - \-
     - \-
     - \-
     - 024
   * - 025
     - top
     - placement, spread column ports, stream band
     - -455.0
     - -55,426
     - -7.3
     - 20,676
     - \-
     - \-
     - 025
   * - 025
     - top
     - clock trees with split gates, global route; WNS after the tree, scan_en low
     - -104.8
     - -22,911
     - +8.0
     - 23,754
     - \-
     - \-
     - 025
   * - 026
     - top, trial
     - placement, request banks in the row channels
     - -565.8
     - -122,031
     - -7.3
     - 18,797
     - \-
     - \-
     - 026
   * - 027b
     - top, trial
     - placement, decode fence from y 470.2, bank over column A
     - -927.2
     - -554,414
     - -7.2
     - 399,790
     - \-
     - \-
     - 026
   * - 028
     - top, trial
     - placement, repeaters spread over channels, any side
     - -724.4
     - -434,401
     - -7.3
     - 14,625
     - \-
     - \-
     - 026
   * - 029
     - top
     - placement, repeaters spread over channels where the net has a pin
     - -745.7
     - -325,965
     - -7.3
     - 13,042
     - \-
     - \-
     - 026
   * - 029
     - top
     - clock trees with split gates, global route; WNS after the tree, scan_en low
     - -90.2
     - -4,782
     - +7.5
     - 13,618
     - \-
     - \-
     - 026
   * - 031
     - top, trial
     - placement, held repeaters aligned with their drivers
     - -739.4
     - -336,793
     - -7.3
     - 17,453
     - \-
     - \-
     - 026
   * - 032a
     - slice, F = 5
     - rebuild of run 014's flow on a new machine, GDS, views, whole sign-off
     - +55.8
     - 0
     - -0.9 (FF)
     - 0
     - 1
     - 17,536 die, 4,703 cells
     - 032
   * - 032c
     - slice, F = 5, trial
     - last round's hold margin 12 ps, whole sign-off
     - +58.4
     - 0
     - -1.1 (FF)
     - 0
     - 0
     - 17,536 die, 4,731 cells
     - 032
   * - 032e
     - slice, F = 5
     - hold margin 12 ps and a buffer on the short scan link, whole sign-off
     - +59.8
     - 0
     - +3.7 (FF)
     - 0
     - 0
     - 17,536 die, 4,731 cells
     - 032
   * - 033a
     - top, trial
     - placement with the shared-bus copies; stopped in placement
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 032
   * - 033b
     - top, trial
     - placement, placer's resizer changes dropped
     - -603.0
     - -510,464
     - -7.3
     - 351,199
     - \-
     - 151,867 with slices
     - 032
   * - 034
     - top, trial
     - placement, fence votes breadth first
     - -318.3
     - -119,431
     - -7.3
     - 39,265
     - \-
     - 150,568 with slices
     - 032
   * - 034b
     - top
     - placement, long wires repaired
     - -310.5
     - -170,842
     - -7.3
     - 2,635
     - \-
     - 151,018 with slices
     - 032
   * - 034b
     - top
     - clock trees, global route; WNS after the tree, scan_en low, by a
       script that read the port delays against the ideal clock (record 037)
     - -554.6
     - -180,756
     - +7.1
     - 3,201
     - \-
     - \-
     - 032
   * - 035
     - top, trial
     - placement as 034 on the RTL without copies
     - -454.0
     - -91,019
     - -7.3
     - 35,515
     - \-
     - 150,104 with slices
     - 032
   * - 036
     - top, trial
     - placement, flow of run 029 on the new machine
     - -745.7
     - -325,965
     - -7.3
     - 13,042
     - \-
     - 152,350 with slices
     - 032
   * - 037
     - top, trial
     - clock trees; chains end nearest their outputs; WNS scan_en low
     - -129.9
     - -46,273
     - +6.4
     - 3,881
     - \-
     - \-
     - 037
   * - 038
     - top, trial
     - clock trees; scan outputs gated by the enable (dropped)
     - -134.1
     - -45,449
     - +7.0
     - \-
     - \-
     - \-
     - 037
   * - 039a
     - slice
     - grid: M5 at 2.7 um, grid halo 1.62 um; sign-off
     - +48.9
     - \-
     - +3.2
     - \-
     - 0
     - 17,536 die
     - 037
   * - 039b
     - slice
     - last routed round, one port register later; sign-off
     - +43.8
     - \-
     - +4.3
     - \-
     - 1
     - 17,536 die
     - 037
   * - 041
     - top
     - placement, M7 on 80 nm tracks
     - -310.5
     - -170,842
     - -7.3
     - 0
     - \-
     - \-
     - 037
   * - 041
     - top
     - detailed route; WNS on global-route parasitics, scan_en low
     - -362.6
     - -89,426
     - -24.1
     - 0
     - 2
     - 152,571 with slices
     - 037
   * - 042c
     - top
     - timing ECO on run 041, stopped in the first pass of its route; WNS extracted, scan_en low
     - -308.9
     - \-
     - -47.9
     - \-
     - 1,346,303 at 30% of pass 0
     - \-
     - 042
   * - 043
     - slice
     - route mend of run 039b, GDS, views, SIGNOFF PASS
     - +42.8
     - 0
     - +4.3
     - \-
     - 0
     - 17,536 die
     - 042
   * - 044
     - top
     - final database, GDS, whole sign-off run, flat timing (func, SS)
     - -481.6
     - -155,509
     - -32.5 (FF)
     - \-
     - 2
     - 152,571 with slices
     - 042
   * - 045s
     - slice
     - whole sign-off run on run 043's layout with the bench's reset arming, SIGNOFF PASS
     - +42.8
     - 0
     - +4.3
     - \-
     - 0
     - 17,536 die
     - 045
   * - 045
     - top
     - whole sign-off run on run 044's layout; gatesim and crossings pass
     - -270.9
     - \-
     - -47.9
     - \-
     - 2
     - 152,571 with slices
     - 045
   * - 046a
     - top
     - global route after a tree stage with repair margins (trial)
     - -293.4
     - -96,268.7
     - -27.3 (FF)
     - 0
     - \-
     - 152,797 with slices
     - 045
   * - 046b
     - top
     - as 046a with M4 wire estimates (trial)
     - -270.9
     - -79,075.6
     - -44.8 (FF)
     - 0
     - \-
     - 153,670 with slices
     - 045
   * - 046c
     - top
     - as 046b with the last repair after legalization (trial)
     - -351.2
     - -79,057.5
     - -28.8 (FF)
     - 0
     - \-
     - 153,671 with slices
     - 045
   * - 046d
     - top
     - as 046b with hold repair without HB cells (trial)
     - -360.6
     - -33,024.7
     - -177.4 (FF)
     - 0
     - \-
     - 153,701 with slices
     - 045
   * - 047a
     - top
     - global route, trees by region at the latency target, dense M8 and
       M9 grid, chain ports by column
     - -206.0
     - -12,362.5
     - -12.9 (FF)
     - 0
     - \-
     - 153,132 with slices
     - 047
   * - 047b
     - top
     - as 047a with port registers on trees of their own (trial)
     - -188.8
     - -12,900.5
     - -48.8 (FF)
     - 0
     - \-
     - 153,205 with slices
     - 047
   * - 047
     - top
     - global route, 047a repeated from its placement
     - -192.3
     - -12,247.6
     - -12.5 (FF)
     - 0
     - \-
     - 153,132 with slices
     - 047
   * - 047r
     - top
     - detailed route and GDS of 047, extracted (flow timing, scan_en low)
     - -197.4
     - -10,968.7
     - -15.9 (FF)
     - \-
     - 3
     - 153,132 with slices
     - 047
   * - 047p
     - top
     - sign-off slack check of 047r
     - -197.1
     - \-
     - -15.9 (FF)
     - \-
     - \-
     - \-
     - 047
   * - 048
     - slice
     - sign-extension ECO, routed in windows, before repair
     - 39.5
     - 0.0
     - -2.6 (FF)
     - \-
     - 37
     - 478 cells added, 315 removed
     - 048
   * - 049a
     - top
     - routed ECO of 047 before its route, first form (hold buffers on
       ``col1_ready``'s path)
     - -107.4
     - \-
     - +0.4 (worst)
     - \-
     - \-
     - 3,624 touched nets
     - 049
   * - 049g
     - top
     - routed ECO of 047 before its route: latencies on the extracted
       trees, repair, port hold cells at the registers
     - -14.3
     - -14.3
     - +5.0 (worst)
     - \-
     - \-
     - 1,755 changed cells, 7,133 nets to route
     - 049
   * - 049w
     - top
     - 049g's nets routed in windows, stopped in the south strip
     - \-
     - \-
     - \-
     - \-
     - 21,491 in one window's first pass
     - \-
     - 049
   * - 050a
     - slice
     - ECO of 048 repaired in three rounds, with the extraction in the
       repair session, which lost the wire patches; sign-off
     - 40.7
     - 0.0
     - 0.7 (FF)
     - \-
     - 0
     - 490 cells added, 315 removed
     - 050
   * - 050b
     - slice
     - as 050a with each round's extraction in a session of its own; sign-off
     - 40.7
     - 0.0
     - 0.7 (FF)
     - \-
     - 0
     - 490 cells added, 315 removed
     - 050
   * - 050c
     - slice
     - as 050 with 050b's listed routing violations released in the third
       round (trial); sign-off stopped after routing and lvs
     - 40.9
     - 0.0
     - 0.7 (FF)
     - \-
     - 0
     - 490 cells added, 315 removed
     - 050
   * - 050
     - slice
     - as 050b with the nets on other nets' pins released, four rounds;
       final views and sign-off
     - 40.7
     - 0.0
     - 0.7 (FF)
     - \-
     - 0
     - 490 cells added, 315 removed
     - 050
   * - 050t
     - top and slice
     - flat timing of run 047's routed top with the ECO slice
       (func, SS setup; FF hold)
     - -297.2
     - -57,152.3
     - -35.4 (FF)
     - \-
     - \-
     - \-
     - 050
   * - 050v
     - top
     - sign-off slack check of run 047's routed top on the ECO slice's
       views, scan ports' functional setup dropped
     - -197.1
     - \-
     - -15.9 (FF)
     - \-
     - \-
     - \-
     - 050
   * - 049r
     - top
     - 049's ECO placement routed whole after a slew repair on the new
       global route; sign-off slack, clocks and electrical (``--only``)
     - -145.6
     - -5,012
     - -41.4 (FF)
     - 0
     - 1
     - \-
     - 049
   * - 049rf
     - top and slice
     - flat timing of 049r with the frozen slice (func, SS setup; FF hold)
     - -275.2
     - -13,528.2
     - -23.6 (FF)
     - \-
     - \-
     - \-
     - 049
   * - 051a
     - slice
     - trial round on 050 with held wiring given to the windows as special
       nets; sign-off routing check only
     - \-
     - \-
     - \-
     - \-
     - 4 (router); 25 lines in sign-off (16 corner spacing, 3 metal spacing, 6 shorts)
     - \-
     - 051
   * - 051
     - slice
     - 050's repaired placement routed again whole, clock nets included
     - -6.5
     - -6.5
     - -16.2 (FF)
     - 0
     - 1
     - 490 cells added, 315 removed
     - 051
   * - 051b
     - slice
     - as 051 with the clock nets' wires kept; stopped by the out-of-memory
       killer in its seventh pass
     - \-
     - \-
     - \-
     - 0
     - 62 (seventh pass)
     - \-
     - 051
   * - 051c
     - slice
     - as 051b alone, a report after every pass; stopped in its seventh
       pass (stubborn tiles, 29 GB)
     - \-
     - \-
     - \-
     - 0
     - 62 (seventh pass)
     - \-
     - 051
   * - 051d
     - slice
     - as 051c, ending after the first stubborn pass; whole sign-off run:
       FAIL, 27 passed, slack (hold) and routing (1 line) left
     - +46.8
     - 0
     - -0.9 (FF)
     - 0
     - 59 (router, all on kept clock wires); 1 in sign-off
     - 805 changed instances
     - 051
   * - 052
     - top
     - 049r's layout timed again with the descriptor broadcast's two-cycle
       paths; sign-off slack (``--only``) and flat timing
     - -110.0
     - -3,845
     - -41.4 (FF)
     - 0
     - 1
     - \-
     - 052
   * - 052t
     - top
     - floorplan and global placement with the descriptor copy for columns
       B and C fenced under the notch
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 052
   * - 053
     - top
     - synthesis to global route with the fence, clock-gate copies of 8
       registers on ICGx3 and the descriptor broadcast's two-cycle paths
     - -201.4 (scan outputs; -135.1 without)
     - -14,369
     - \-
     - 0
     - \-
     - 5,981 hold buffers
     - 053
   * - 054
     - slice
     - rebuild from an empty build folder, detailed route (0 violations) and
       the first routed ECO round's repair; the top's synthesis of the
       reset mend (commit 0eb2d64)
     - \-
     - \-
     - \-
     - \-
     - 0
     - 294,666 um of wire; top 40,178 cells
     - 054
   * - 054t
     - top, trial
     - the reset mend's RTL to global route on the routed slice's views
       before its ECO rounds (estimates)
     - -222.4 (scan outputs; -122.5 without)
     - -12,724
     - \-
     - 0
     - \-
     - 6,200 hold buffers
     - 054
   * - 055s
     - slice
     - second routed ECO round, GDS, views and the whole sign-off run with
       --record on the rebuilt slice: SIGNOFF PASS (28 passed)
     - +8.4
     - 0
     - +9.7 (FF)
     - \-
     - 0
     - 4,693.9 (cells)
     - 055
   * - 055
     - top
     - the present RTL and flow to global route on the slice of run 055s
     - -196.0 (scan outputs; -81.9 without)
     - -3,880
     - \-
     - 0
     - \-
     - 6,405 hold buffers, 1,168 port buffers
     - 055
   * - 055t
     - top, trial
     - the build-path reset (commit 5d08524) and the port buffers (commit
       949a9a4) to global route on the same slice views (estimates)
     - -128.9 (scan outputs; -117.4 without)
     - -5,893
     - \-
     - 0
     - \-
     - 6,376 hold buffers, 1,168 port buffers
     - 055
   * - 056
     - top
     - detailed route of run 055's global route (present RTL, port
       buffers), 5 h 0 min on eight threads; one clock-gate copy left
       unclocked by the tree stage (crossings and gate-level runs fail)
     - \-
     - \-
     - \-
     - 0
     - 0
     - 153,556 (46%)
     - 056
   * - 057s
     - slice
     - rebuilt from an empty build folder on a new build machine through
       both routed ECO rounds, GDS, views and the whole sign-off run with
       --record: SIGNOFF PASS (28 passed)
     - +42.8
     - 0
     - +4.3 (FF)
     - \-
     - 0
     - 4,692.0 (cells)
     - 057
   * - 057
     - top
     - the present RTL to global route on the slice of run 057s, with the
       tree stage's gate copies legalized before the trees, and its
       detailed route (1 h 58 min, 24 passes, one M4 spacing spot counted
       twice)
     - -156.6 (scan outputs; -75.0 without; global route)
     - -3,794
     - \-
     - 0
     - 2
     - 153,533 (46%), 6,110 hold buffers, 1,170 port buffers
     - 057

2. Figures
==========

``figures/tmu_placed.png`` is written by ``scripts/layout_picture.py`` from
the DEF of the placed top of run 057 (``make top-picture``), on the
slice's views of run 057s. It shows the L-shaped top in its 520 x 650 um
box, with the eight slices, four in column A and two in each of columns B
and C, the notch at the north-east, the hub beside the notch, the west
strip and the south strip, with the top's power grid drawn over them (its
M8 and M9 straps, 1.4 um every 5 um, hatch the whole die). The
stream outputs form the dense band in the south strip's lower part, over
the column ports, with the response registers and merge above them. The
request banks and the repeaters held beside the slices show as dark lines
in the row channels, and column A's copy of the shared-bus registers as the
dark band in the north strip over column A.

``figures/tmu_routed.png`` is the top's GDS of run 056's route stage,
finished as it stands, drawn by ``scripts/layout_picture.py`` (``make
top-routed-picture TOP_FINISH_SOURCE=build/top/route/tmu.odb``): the
L-shaped outline with the eight slices and their SRAMs, under the top's
fill and power grid.

``figures/tmu_slice_routed.png`` is the routed slice of run 014, drawn by
KLayout from ``build/slice/final.gds`` (``make slice-gds``), with the SRAMs
of the even rank along the north edge and of the odd rank along the south
edge.
