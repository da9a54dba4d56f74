# Preshow-TMU

Preshow-TMU is the probe-side tuple materializer of a columnar hash-join
engine. It takes build-row matches from the engine's hash unit on two lanes,
reads each matched row from a row store of eight slices, extracts the
projected fields and returns them column by column on two 273-bit
column-batch streams. A build port fills the row store, and AHB-Lite carries
the field descriptors and stall counters. The block is implemented on ASAP7
at 1.0 GHz as an L-shaped top (`tmu`) over eight placements of one hardened
slice (`tmu_slice`, eight 256x64 SRAMs each).

![Placed top level (run 055): slices in three columns, the hash unit's notch at the north-east, request banks in the row channels, the stream outputs in a band over the spread column ports](runs/figures/tmu_placed.png)

## Status

The design is **not signed off**: the slice is (SIGNOFF PASS, runs 043,
045s, 047s and, rebuilt on the present build machine, 055s), the top is
not. RTL freeze is declared at commit d3fe8a3
(Preshow-TMU Specification, section 10), and the slice's outline at freeze
is 148.032 x 118.464 um (17,536.5 um2), a goal in the locked limits.

The top's RTL changed at commit 0eb2d64, for the failing testbench checks
`reset_release` and `reset_cut`: the core-reset indicator that the fabric
reads leaves reset 8 clk cycles before the core's logic, so a fabric reset
that begins after the core runs keeps the committed set; a COMMIT write
whose data phase a fabric reset cuts has no effect; and the snapshot
registers follow the same rule (Preshow-TMU Interface, sections 7.1 to
7.3). The core's logic runs again from the 13th `clk` edge after `rst_n`
rises. It changed again at commit 5d08524, for the failing check
`build_reset`: the build path, the shadow registers and the slices enter
reset 4 cycles after the hub, so every build line that the port accepts,
up to the edge at which the ready outputs fall, is written (interface 7.1;
Preshow-TMU Specification, section 3.2). The slice's RTL is unchanged by
both. From commit 949a9a4 the top's placement puts a buffer at each
switching port. Every top layout figure of runs 044 to 053 below comes
from the RTL before commit 0eb2d64 and has none of these changes; the
top's next layout run starts from the present RTL and flow. Run 054
started from an empty build folder and rebuilt the slice through its
detailed route (0 violations) and its first routed ECO round; run 055
(record 055) took the slice through its second round to GDS, views and
sign-off (run 055s, SIGNOFF PASS), and the top, with the present RTL and
flow on that slice's views, to its global route: 1,168 port buffers, no
overflow, functional setup -196.0 ps at SS at the scan outputs and -81.9
ps beyond them (the request banks' `req_line`, then the snapshot clock
gate's enables at -79.8 ps), TNS -3,879.5 ps, 6,405 hold buffers. Run
056 (record 056) routed it in detail: 0 violations and 0 antenna
violations after 22 passes, 5 h 0 min on eight threads (peak 27.5 GB).
That layout, finished as it stands, fails sign-off's crossings and
gate-level checks: the tree stage left one clock-gate copy
(`u_stream_0.g_entry[4].u_gate.u_cell_split_28`) with no net on its clock
pin, so four FIFO registers of stream 0 are unclocked and every
gate-level run on the final netlist reads bit 14 of a stream 0 column
wrong. The tree stage now stops on such a gate, and the top runs again
from its tree stage once the cause is mended; the crossings check also
lists 224 scan-input crossings into the slices in functional mode, open.
No routed layout of the present RTL is fit for sign-off yet. The ECO slice was started again on the rebuilt frozen slice
and reached the last of its window rounds (setup +11.4 ps, hold +1.4 ps in
the flow's own timing, 48 router violations for its whole route to clean);
that route has not run.

Closed: the RTL of both levels at full size (F = 5), the reference and
performance models, the self-checking testbench with its sustained-rate
run and its twelve runs passing on the present RTL (commit 4502232:
coverage 100% of lines and 99.6% of branches, 30 of 30 mutants and 20 of
20 control mutants caught in sign-off's draw; for the slice, 30 of 30 and
20 of 20 at commit 4502232), the four-state reset simulation, the constraints of both modes
at both levels, and the slice's flow from synthesis through two routed ECO
rounds to GDS and views, and the slice's whole sign-off run, SIGNOFF
PASS, on the slice rebuilt from an empty build folder as run 055s (28
passed, setup +8.4 ps at SS, hold +9.7 ps at FF, 37.7 mW, 24 minutes with
`-j 4`; recorded in `runs/signoff.csv`, since the rebuild did not repeat
run 043's +42.8 ps and +4.3 ps). The slice's IR drop is within its share
(0.295% against 0.5%). The top reaches GDS
(run 044) and its hand-off views (run 045). At the top, every gate-level
run passes from every starting state, and so does the crossings check (run
045, on the RTL before commit 0eb2d64; both fail on run 056's route-stage
layout, above). The scan shift runs through every chain of each level's final
netlist (run 045). Flat timing now annotates every driver that has a load;
the 56 drivers without parasitics have no load and are listed with that
reason (run 047).

In progress, the top's closure (run 047, Preshow-TMU runs, record 047):
the top was rebuilt from its floorplan with a clock tree built and balanced
region by region at the latency target (review finding R8), a test-enable
buffer for each split clock gate, M8 and M9 supply straps of 1.4 um every
5 um for each rail, each slice's chain ports at the end of the south edge
nearer its column, and the slice's abstract obstructing its whole outline
on M1 to M6. At global route, against the trials of run 046b, functional
setup at SS goes from -270.9 to -192.3 ps (TNS -79,076 to -12,248 ps),
slew and capacitance misses from 713 to 180, and the tree stage's hold
buffers from 9,337 to 6,264, with no overflow. An estimate of the new grid
before routing (OpenROAD's own analysis, default activity) reads 2.00% on
VDD and 2.13% on VSS, against 4.74% and 5.99% signed off on the old grid;
the worst nodes are where the analysis joins each slice's power to its
pins. The routed top of
run 047 (2 h 30 min on 8 threads) ends with 3 router violations on one net
over `u_slice_1`, no antenna violation, and, in the flow's own timing on
its extracted parasitics (not a sign-off run), functional setup -197.4 ps
at SS (the `col1_ready` input to the stream output registers), hold -15.9
ps at FF and 178 slew and capacitance misses; its registers' clocks stand
50 to 75 ps before the slices' own, and no sign-off run of it has been
made yet, except its slack check (run 047p, `--only slack`): setup
-197.1 ps at SS at 179 endpoints, output setup -97.4 ps, hold -18.3 ps at
SS and -15.9 ps at FF, against -270.9, -309.3, -47.9 and -43.1 ps in run
045.

The top's routed ECO stage (run 049, Preshow-TMU runs, record 049) measures
run 047's routed trees on the extracted layout and sets the latencies
there: 232 delay buffers bring every region's mean within 16 ps of a target
18 ps after the slice view's. It then repairs slew, setup and hold on the
extracted parasitics, with the hold cells of port paths at their registers.
Before the ECO's route, functional setup at SS goes from -197.4 to -14.3
ps and hold from -18.3 to +5.0 ps, with 1,144 hold buffers and 25 slew
misses. In functional mode the scan ports carry no data, so the top's
functional mode now drops their setup checks (Preshow-TMU Specification,
section 8.3). Routing only the changed nets in windows beside the kept
wiring met 21,491 violations in one window's first pass in the south strip,
so the ECO's placement is routed again whole, after a slew repair on the
new global route (966 misses there, 1 left). Run 049r routed it in 2 h 40
min on eight threads to one violation (M3 spacing to VDD). Its sign-off
checks of slack, clocks and electrical (`--only`, on the frozen slice's
views): port skew passes (44.6 ps at SS), setup -145.6 ps at SS (151 endpoints, the descriptor broadcast
from the hub to the far slices), hold -26.4 ps at SS and -41.4 ps at FF
(the slices' beat outputs into the response registers), 41 slew pins at SS. Flat timing of run 049r:
setup -275.2 ps at SS, hold -23.6 ps at FF, the top's registers 44.0 ps
before the slices' at SS (run 047: 123.4 ps).

The descriptor broadcast (run 052, record 052): the copy for columns B and
C stood at the hub's north end, 640 um from `u_slice_6`'s pin. The copies
change only at a commit's copy step, when every slice is idle, and a
request reaches a slice's field pipeline two cycles after it arrives, so
the functional constraints give those paths two cycles; an assertion in
the top's RTL checks the condition in every testbench run (Preshow-TMU
Specification, section 3.3). Timed again with it, run 049r's layout reads
setup -110.0 ps at SS in sign-off and in flat timing (from -145.6 and
-275.2 ps), now the request banks' lane select. The floorplan now fences
that copy under the notch (trial 052t: 240 um from the pin), and the
top's clock-gate copies take at most 8 registers on ICGx3, since copies of
8 to 16 registers held nine in ten of run 049r's clock pins over 60 ps at
TT. Run 053 rebuilt the top with both to global route (21 minutes): no
overflow, functional setup -201.4 ps at SS at the scan outputs, which
sign-off's functional mode does not time, and -135.1 ps beyond them (the
stream stage's control, the build port's write valids, the fenced copy's
own inputs), 5,981 hold buffers. Its route, ECO and sign-off have not
run; run 055 took its place with the present RTL (above).

Open, each in `signoff/pending` with its figure from the latest run:

- slack (run 052 on run 049r's layout: setup -110.0 ps at SS, hold -26.4
  ps at SS and -41.4 ps at FF), electrical (run 049r: 41 slew pins at SS, worst 412.5 ps; 224
  ports with no buffer before their logic, which the placement stage now
  buffers, in no routed layout yet), clocks (run 049r: clock slew
  89.6 ps at TT at 189 pins; port skew now passes at 44.6 ps at SS against
  50 ps, from 175.1 ps in run 045), ir (run 049r: 2.09% on VDD and 2.24% on VSS against 2.0%, at
  the slices; 4.74% and 5.99% on the old grid), and routing (run 049r's router leaves one M3
  spacing violation; sign-off's routing check has not run on it). Sign-off's
  lvs check passes on run 049r (all 8 items, the pending row removed).
- Flat timing of the routed ECO top of run 049r with the descriptor
  broadcast's two-cycle paths (run 052): setup -110.0 ps at SS (TNS
  -6,521.4 ps; run 049r without them: -275.2 ps at the broadcast); hold
  -26.4 ps at SS and -23.6 ps at FF; the top's registers 44.0
  ps before the slices' at SS (run 047: 123.4 ps), 72.9 ps in shift mode.
  The level budgets (runs 045s and 045): the IR split fails on the top's
  drop; the power across levels passes.
- The clock plan at global route (run 047): the south strip and the stream
  band read 47 to 58 ps before the target, the hub's lanes 20 ps, and the
  build port's registers spread over 200 ps. The routed ECO's latencies
  on the extracted trees (run 049r) bring port skew within its limit. The tree stage still adds 6,264 hold buffers. A trial with the
  port registers on trees of their own (run 047b) left the lanes 55 ps
  early and made hold and slew worse.
- The ECO (sign extension): its function is closed on patched copies of
  the sources (Preshow-TMU Specification, section 11; review findings E1 to
  E7 in the design review), with the top's runs and the sign run passing,
  coverage at 100% of lines and branches and every drawn slice mutant
  caught. Its slice layout (runs 048 and 050) is placed, routed in windows
  beside the frozen wiring and repaired in four rounds, with 805 changed
  instances (490 added, 315 removed) and the outline, pins and macros
  unchanged by query. Its whole sign-off run (run 050) passes 27 checks,
  slack among them (setup +42.9 ps at SS), but fails routing with 24
  end-of-line and corner-spacing lines between the ECO's nets and held
  wires, which the windows take as obstructions. The goal on changed
  instances now allows 16 repair buffers beside the plan's 793 (809), with
  its reason in the specification. Giving the windows the held wiring as
  special nets (trial 051a) did not help, so the repaired placement is now
  routed again whole, with the clock nets' wires kept as signed off (with
  them rerouted, run 051, the tree moved and hold fell to -16.2 ps at FF).
  The router keeps such wires fixed and counts about 60 spacing flags on
  them that it cannot mend, so the route ends after its first
  stubborn-tiles pass (run 051d, 2 h 14 min, 35 GB, 59 flags). The whole
  sign-off run of `tmu_slice_eco` on run 051d fails with 27 checks
  passed: none of the flags shows in its routing check, which leaves one
  line (M3 spacing between VSS and a signal at 47.3, 111.2 um), and hold
  misses by 0.9 ps at FF on one scan link that the new route shortened.
  Both need a change before the route and a route of 2 h 15 min, not yet
  made. `tmu_eco` (the top with the ECO slice, `signoff/tmu_eco.toml`)
  shares the top's settings; its frozen check against the frozen top's
  netlist passes, with no cell of the top added, removed or resized.
  Its timing on run 049r's routed top with the views of run 051d (run
  052e, `--only`) equals the frozen top's: setup -110.0 ps at SS, hold
  -41.4 ps at FF, clock slew 89.6 ps at TT, 41 slew pins; flat timing on
  the ECO netlists reads the same, and the ECO slice's scan shift passes
  (28 chains).
  The hand-off of both designs is built by `make handoff` (not yet run).
- `make signoff` from a clean checkout has not run whole: its stages take
  about sixteen hours one after another on the machine of run 049r, and
  more on the present build machine, which routes the top at about half
  that speed (the top's detailed route 5 h 0 min in run 056, the routed
  ECO's full route 2 h 40 min in run 049r, the top's
  sign-off run three, of which its routing check is 2 h 53 min, the ECO
  slice's whole route about an hour, and the ECO top's sign-off run, whose
  routing check reads the same top, about three more). Each stage and
  sign-off run is stamped by the content that it reads, so a stopped run
  resumes with `make signoff`, and the sign-off runs of the frozen design
  and of the ECO can run side by side under `make -j`.

Weaknesses: the top's routed ECO, sign-off, flat timing and scan shift figures below describe the RTL before commit 0eb2d64 and a placement without port buffers; only the route of run 056 holds the present RTL, and its tree stage left one clock-gate copy unclocked, so it is not used further. The top's last routed round (`flow/top/eco_final.tcl`, `make top-eco-final`) has not run, and the finish stage does not take it. The testbench's idle check, while a stream has been held within its settle time, ages a lane's earlier matches from the lane's last held cycle, as the stream rules of Preshow-TMU Interface, sections 2.4 and 4.1, allow; it is therefore armed far less in runs with held streams (backpressure 0 cycles from 247, core_reset 0 from 276), and the scheduler's own assertion is the main check of idle slots there. The reset checks `reset_release`, `reset_cut` and `build_reset` run chained after `core_reset`, `fabric_reset` and `flush` (`+then=`), since sign-off allows twelve bench runs. A match that a lane accepts at the edge at which the core's reset takes effect is lost with the rows in flight (interface 7.1); only the build port keeps what it accepted then. The descriptor broadcast's two-cycle paths rest on an assertion in the RTL, checked in simulation only, not on a formal proof. The testbench turns the design's assertions off until the
power-up reset has reached every register, so no assertion judges the
first 20 fabric cycles after power-up. The top's mutant 12 (`build_seen`'s
reset) survives, since a core reset of the allowed length cannot show it
at the ports. The slice's control mutant 94 (`pipeline_empty`) and
mutants 26 and 27 survived the draw of run 055s; the slice run now commits
among rows in flight and sweeps every extractor's fine offset and null
index, and catches all three. A second draw on the patched slice (seed 2) leaves control
mutant 91, the lost reset of the rank swap's `row_valid`, which no reset of
the allowed length shows. The COUNT6 and COUNT7 checks are upper bounds,
not exact counts. The clock plan offsets the south strip and the stream
band by 35 ps for the difference between placement and routed parasitics
that run 044 showed; the global route reads them further early, and only
the routed top can tell which is right. The tree stage's database is not
the same byte for byte when repeated from the same placement, although
its log is, and the global route that follows differed by 13.7 ps (runs
047a and 047). The top's global route keeps a guard layer (M8) and M7 on
80 nm tracks, and its repair on the global route's parasitics is off,
since it did not end in any run. The slice's rebuilds on the present build
machine did not repeat runs 014 and 043 from the same files (run 055s:
setup +8.4 ps at SS against +42.8 ps, now at the queue head's path to an
SRAM address), and why was not found.
The stage stamps hash each input file's path with its content, so a build
folder copied under another name starts again from its floorplan.

The figures below name the run that produced each (records in `runs/`).
The RTL and testbench figures come from commit 4502232, the slice figures
of run 055s from the flow of commit 949a9a4 and the earlier ones from the
flow of commit 040161b, the top figures of runs 017 to 022
from the flow of commits c19cb49 to 3097183, those of runs 023 to 025 from
the flow of commit e63ff70, those of runs 026 to 031 from the flow of
commit 9f6d3f1, or for the trials (026 to 028, 030, 031) from the settings
that their record names, and those of runs 032 to 036 from the flow of the
commit that adds their record, `runs/032-rebuild-and-shared-bus-copies.rst`
(run 034b), or from the settings that the record names for the others,
and those of runs 037 to 041 from the flow of the commit that adds
`runs/037-top-m7-tracks-and-slice-grid.rst` (runs 039b and 041), or
from the settings that the record names for the trials, and runs 042
to 044 from the flow of the commit that adds
`runs/042-top-eco-and-route-mend.rst`, on the top's routed database of
run 041, and runs 045 and 046 from the flow of the commit that adds
`runs/045-signoff-runs-and-tree-repair-trials.rst`, with the changes to
the tree stage that the record names for the trials, and runs 047 and 048
from the flow of the commits that add or last change their records
(`runs/047-top-clock-plan-and-grid.rst`,
`runs/048-slice-sign-extension-eco.rst`), with the changes that the record
names for the trials 047a and 047b, and runs 049, 049r, 050 and 051 from
the flow of the commits that last change their records
(`runs/049-top-routed-eco.rst`, `runs/050-slice-eco-signoff.rst`,
`runs/051-slice-eco-reroute.rst`), trial 051a from the change that its
record names, and runs 052, 052t and 053 from the flow of the commits that
last change their records (`runs/052-descriptor-broadcast.rst`,
`runs/053-top-fence-and-gate-copies.rst`), and run 054 and trial 054t
from the flow of commit 0eb2d64 (`runs/054-rebuild-and-reset-mend.rst`), and trial 055t from the flow of commit 949a9a4 (`runs/055-build-path-reset-and-port-buffers.rst`), and run 056 from the flow of commit 8834cc0 (`runs/056-top-route-present-rtl.rst`).
Figures
that rest on the
typical-only SRAM model are estimates, and so is every top figure, since
the top is timed through the slice's views.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate, uniform random pointers | >= 7/(F+1) = 1.167 rows/cycle at F = 5 | 1.326 rows/cycle | testbench workload run, commit 4502232 |
| Extractors F | 3 to 5, nearest 26,000 cells per slice | 5 (22,932 cells) | runs 001, 009 |
| Match to read-data register | <= 7 cycles | 5 cycles | testbench, model |
| Slice beat to output port | <= 5 cycles | 3 cycles | testbench, model |
| Slice starting utilization | 53% | 53.4% (148.032 x 118.464 um) | RTL freeze |
| Slice aspect | <= 1.3 | 1.25 | run 009 |
| Slice setup, extracted (SRAM estimate) | >= 0 ps | +8.4 ps at SS | run 055s (run 043: +42.8 ps) |
| Slice hold, extracted | >= 0 ps | +9.7 ps at FF | run 055s (run 043: +4.3 ps) |
| Slice port skew | <= 50 ps | 42.2 ps at SS | run 055s |
| Slice clock slew at TT | <= 60 ps | 47.8 ps | run 055s |
| Slice routing | no violation, M1 to M6 | 0 violations, 0 antenna | run 055s |
| Slice IR drop | <= 0.5% | 0.295% (VDD), 37.7 mW | run 055s |
| Scan chains | <= 250 flops | slice 28, longest 221; top 72, longest 232; all 296 shifted through the final netlists | runs 003, 012, 045, `make top-scan-shift`; the slice's 28 again on run 055s, `make slice-scan-shift` |
| SLVT share | <= 28% of cells | slice 0.4% (131 of 33,022 final cells, run 055s); top 3.2% (1,936 of 60,516, run 044) | `make slvt-share` |
| Top outline and notch | L, notch 40% x 45%, aspect <= 1.25 | 520 x 650 um, notch 208 x 292.5 um | run 017 |
| Top floorplan route | no overflow | 0 after the clock tree | run 047 |
| Top detailed route | no violation | 0 violations, 0 antenna in the route stage of the present RTL (its ECO not yet run); 1 violation (M3 spacing to VDD at 227.4, 76.4 um) after run 049r's ECO route | run 056 (a clock-gate copy unclocked since the tree stage, so the layout is not used further); run 049r (open); runs 041, 044: one M6 short at a slice edge |
| Top setup WNS at SS | >= 0 ps | -110.0 ps in sign-off (133 endpoints, the request banks' lane select), with the descriptor broadcast's two-cycle paths; the scan ports' functional setup checks dropped (output setup +145.9 ps in run 050v) | run 052 on run 049r's layout (open); run 049r: -145.6 ps; run 047p: -197.1 ps |
| Top hold | >= 0 ps | -26.4 ps at SS, -41.4 ps at FF in sign-off (167 endpoints at FF, the slices' beat outputs into the response registers) | run 049r (open); run 047p: -18.3 ps at SS, -15.9 ps at FF |
| Top port skew | <= 50 ps | 44.6 ps at SS, 37.5 ps at TT, 38.2 ps at FF (1,013 port registers) | run 049r; run 045: 175.1 ps |
| Top clock slew at TT | <= 60 ps | 89.6 ps at `col1_data_reg[48]/CLK`, 189 of 16,927 clock pins over | run 049r (open) |
| Top clock latency target (R8) | one target for every top register | every region within 7.5 ps of its target after the tree (610.5 ps at SS); at global route the south strip 47 to 58 ps early, the build port spread over 200 ps; on the extracted trees of run 047, every region's mean within 16 ps of the target after 232 ECO delay buffers | runs 047, 049 (open) |
| Testbench coverage | 90% lines and branches | 100% lines, 99.6% branches | sign-off's coverage check, commit 4502232 |
| Mutants, top | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | `make mutants`, commit 4502232 |
| Mutants, slice | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | `signoff/tmu_slice.toml --only mutants`, commit 4502232; run 055s: 28 of 30, 19 of 20 |
| Flat timing | >= 0 ps at SS and FF, both modes | setup -110.0 ps (func, SS), hold -23.6 ps (func and shift, FF); every loaded driver annotated (56 without a load, listed) | run 052 (func) and run 049r (shift) on run 049r's layout, `make flat-timing` (open) |
| Skew across levels | top and slice registers' mean within 30 ps | 44.0 ps at SS, 23.3 ps at FF (func); 72.9 ps at SS (shift), the top early | run 049r, `make flat-timing` (open) |
| Top IR drop | <= 2.0% | 2.09% (VDD, at `u_slice_4`), 2.24% (VSS, at `u_slice_1`) in sign-off on the new grid; 4.74% and 5.99% on the old grid | run 049r (open); run 045 |
| IR split | slice <= 0.5%, top <= 2.0%, sum <= 2.5% | 0.294%, 5.991%, 6.285% | runs 045s, 045, `make level-budgets` (open) |
| Power across levels | top >= own cells + 8 slices | 333.0 mW >= 31.4 + 8 x 37.7 mW | runs 045s, 045, `make level-budgets` |
| Top sign-off | SIGNOFF PASS | FAIL: 20 passed; open slack, electrical, clocks, ir, lvs, routing (run 045). Run 049r, `--only`: lvs and port skew pass; slack, electrical, clock slew and ir (2.24%) open; routing and the rest not run on it | runs 045, 049r (open) |
| ECO slice sign-off | SIGNOFF PASS | FAIL: 27 passed; hold -0.9 ps at FF at one scan link, 1 routing line (M3 spacing to VSS); setup +46.8 ps at SS, 805 changed instances (goal 809), outline, pins and macros unchanged | run 051d (open) |
| ECO top sign-off | SIGNOFF PASS | FAIL (`--only`): frozen passes (no cell of the top changed); slack, clocks and electrical as the frozen top's | run 052e (open) |

## Tools

The project needs these tools on PATH, as installed on the build machine:

- `signoff` (version 1.6), the sign-off command; only its SIGNOFF PASS counts as signed off.
- OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout.
- OpenROAD-flow-scripts' ASAP7 platform under `$FLOW_HOME/platforms/asap7`, used in place.
- Python 3 (the reference model uses the standard library only).

## Commands

| Command | What it does |
|---|---|
| `make ci` | The landing checks (what `.ci/run` calls): sign-off's lock, design, bench, coverage and mutants; the four-state reset simulation; the slice flow through global placement with its constraint and supply checks; early sign-off of both levels; the floorplan and scan target checks |
| `make model` | Reference-model selftest and the performance model |
| `make bench` | The testbench on the RTL through sign-off |
| `make` | The hand-off views of both levels (GDS, LEF, Liberty, netlist, SPEF, SDC) in `build/handoff` |
| `make signoff` | Every level rebuilt to GDS, the sign-off command on each and the project's own checks |
| `make slice-place`, `make top-place`, `make top-cts`, `make top-groute` | The flow of each level through placement, and the top's clock tree and global route |
| `make slice-route`, `make slice-gds` | The slice's clock tree, routing and GDS |
| `make slice-views`, `make top-views` | Each level's abstract LEF and its Liberty at SS, TT and FF |
| `make slice-scan-shift` | Shift simulation through every chain of the slice's final netlist |
| `make reset-xcheck` | Four-state reset simulation in Icarus |
| `make top-scan-shift` | Shift simulation through every chain of the top's final netlist, with the eight slices' chains |
| `make flat-timing` | Both levels' final netlists and parasitics in one sta session a mode and corner, with the clock arrival at each level |
| `make slvt-share` | SLVT share of each level's final netlist |
| `make level-budgets` | IR split and power across levels, from both levels' sign-off reports |
| `make top-picture` | The layout picture above, from the placed top |
| `make eco-sources`, `make eco-bench` | The ECO's patched copies of `rtl/`, `tb/` and `model/` in `build/eco/src`, and the testbench on them through sign-off |

`build/` holds every result and is rebuilt from the committed files.

## Documents

- `doc/specification.rst`: the design, floorplan, clocking and verification plan.
- `doc/interface.rst`: ports, registers and behaviour, written to verify from.
- `doc/integration.rst`: notes for chip integration.
- `doc/performance.rst`: the performance model and its sizing results.
- `doc/design_review.rst`: review findings, fixes and the tests that cover them.
- `runs/`: the run table and the records of deciding runs.
