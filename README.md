# Preshow-TMU

Preshow-TMU is the probe-side tuple materializer of a columnar hash-join
engine. It takes build-row matches from the engine's hash unit on two lanes,
reads each matched row from a row store of eight slices, extracts the
projected fields and returns them column by column on two 273-bit
column-batch streams. A build port fills the row store, and AHB-Lite carries
the field descriptors and stall counters. The block is implemented on ASAP7
at 1.0 GHz as an L-shaped top (`tmu`) over eight placements of one hardened
slice (`tmu_slice`, eight 256x64 SRAMs each).

![Placed top level (run 057): slices in three columns, the hash unit's notch at the north-east, request banks in the row channels, the stream outputs in a band over the spread column ports](runs/figures/tmu_placed.png)

## Status

The design is **not signed off**: the slice is (SIGNOFF PASS, run 057s,
rebuilt from an empty build folder on the present build machine; runs
043, 045s, 047s and 055s before it), the top is not. RTL freeze is
declared at commit d3fe8a3 (Preshow-TMU Specification, section 10), and
the slice's outline at freeze is 148.032 x 118.464 um (17,536.5 um2), a
goal in the locked limits.

The present RTL is that of commit 5d08524. Against the RTL of the last
finished top layout (run 049r, the RTL of commit aa355ca), it keeps the
committed descriptor set through a fabric reset that begins after the
core runs again, gives a COMMIT write whose data phase a fabric reset cuts
no effect (the testbench checks `reset_release` and `reset_cut`; commit
0eb2d64), and writes every build line that the port accepts up to the
edge at which its ready outputs fall around a core reset (`build_reset`;
commit 5d08524) (Preshow-TMU Interface, sections 7.1 to 7.3). The slice's
RTL is unchanged. From commit 949a9a4 the top's placement puts a buffer
at each switching port. No finished top layout carries these changes yet,
so every top sign-off, flat-timing and scan-shift figure below comes from
run 049r or earlier.

The top of the present RTL (run 057, record 057) is placed (1,170 port
buffers), clocked and routed globally on the slice of run 057s: no
overflow; in the flow's own timing on the global route's parasitics,
functional setup at SS -156.6 ps at the scan outputs, which sign-off's
functional mode does not time, and -75.0 ps beyond them (the request
banks' `req_line`), TNS -3,794.0 ps, 6,110 hold buffers. The tree
stage now legalizes the clock-gate copies before the trees and stops on
clock pins that share a place and on any clock pin left without a net:
the tree builder looks its sinks up by the place of their clock pins and
drops, with no message, one of two sinks at one place, as a planted pair
showed, which matches the clock-gate copy that run 056's tree stage left
unclocked. The scan inputs' 224 functional crossings into the slices have
a crossings entry (scheme other, with its reason). On the global route's
database, before its detailed route and routed ECO, sign-off's crossings
check passes (8 of 8) and every gate-level run passes (24 of 24, the
three reset checks among them). Its detailed route (1 h 58 min on eight
threads) leaves one M4 spacing spot between the notch's obstruction and
a build-port net after its 24 passes, with no antenna violation. The routed
ECO, which routes the whole top again, the finish and the top's sign-off
of this layout are open.

Closed: the RTL of both levels at full size (F = 5), the reference and
performance models, the self-checking testbench with its sustained-rate
run and its twelve runs passing on the present RTL (commit 4502232:
coverage 100% of lines and 99.6% of branches, 30 of 30 mutants and 20 of
20 control mutants caught in sign-off's draw; for the slice, 30 of 30 and
20 of 20 at commit 4502232), the four-state reset simulation, the
constraints of both modes at both levels, the slice's flow from synthesis
through two routed ECO rounds to GDS and views, and the slice's whole
sign-off run, SIGNOFF PASS, on the slice rebuilt from an empty build
folder as run 057s (28 passed, setup +42.8 ps at SS, hold +4.3 ps at FF,
37.7 mW; recorded in `runs/signoff.csv`). The slice's IR drop is within
its share (0.294% against 0.5%). The top reaches GDS (run 044) and its
hand-off views (run 045), and the scan shift runs through every chain of
each level's final netlist (run 045), on the RTL of commit aa355ca and
earlier. Flat timing annotates every driver that has a load; the 56
drivers without parasitics have no load and are listed with that reason
(run 047).

Open, each in `signoff/pending` with its figure from the latest sign-off
run, which is of run 049r's layout (the RTL of commit aa355ca, no port
buffers):

- slack (run 052 on run 049r's layout, with the descriptor broadcast's
  two-cycle paths: setup -110.0 ps at SS, the request banks' lane select;
  hold -26.4 ps at SS and -41.4 ps at FF, the slices' beat outputs into
  the response registers), electrical (41 slew pins at SS, worst 412.5
  ps; 224 ports with no buffer before their logic, which the placement
  stage now buffers), clocks (clock slew 89.6 ps at TT at 189 pins; port
  skew passes at 44.6 ps at SS against 50 ps), ir (2.09% on VDD and 2.24%
  on VSS against 2.0%, at the slices) and routing (run 049r's router
  leaves one M3 spacing violation; sign-off's routing check has not run
  on it). Sign-off's lvs check passes on run 049r.
- Flat timing of run 049r's layout (run 052): setup -110.0 ps at SS, hold
  -26.4 ps at SS and -23.6 ps at FF; the top's registers 44.0 ps before
  the slices' at SS, 72.9 ps in shift mode, against 30 ps. The IR split
  fails on the top's drop (runs 045s and 045: 5.991% against 2.0%); the
  power across levels passes.
- The ECO (sign extension): its function is closed on patched copies of
  the sources (Preshow-TMU Specification, section 11; review findings E1
  to E7), with the top's runs and the sign run passing, coverage at 100%
  of lines and branches and every drawn slice mutant caught. Its slice
  layout is rebuilt on the slice of run 057s through the last of its
  repair rounds before the whole route that ends it (record 057); its
  last whole sign-off run (run 051d, on the frozen slice of run 043)
  passed 27 checks and failed routing (one M3 spacing line) and hold
  (-0.9 ps at FF at one scan link). `tmu_eco` (the top with the ECO
  slice, `signoff/tmu_eco.toml`) shares the top's layout; its last
  `--only` run (run 052e, on run 049r's layout) read the frozen top's
  slack, clocks and electrical figures, with no cell of the top changed.
- The hand-off of both designs (`make handoff`) has not been built, and
  `make signoff` from a clean checkout has not run whole; each stage and
  sign-off run is stamped by the content that it reads, so a stopped run
  resumes where it stopped.

Weaknesses: the top's last routed round (`flow/top/eco_final.tcl`, `make
top-eco-final`) has not run, and the finish stage does not take it. Why
the tree builder dropped run 056's copy rests on its source and on a
planted pair; run 056's database was lost with its build machine, so
whether two of its clock pins shared a place was not checked. The stream
tree's 1,372 clock-gate copies go on the tree builder's macro tree, which
clusters them in fours within 296 um. The scan inputs' functional
crossings are listed on the specification's reason and not verified by
the crossings check; the equivalence checks with `scan_en` held low are
what shows that no scan input reaches a register. The testbench's idle
check, while a stream has been held within its settle time, ages a
lane's earlier matches from the lane's last held cycle, as the stream
rules of Preshow-TMU Interface, sections 2.4 and 4.1, allow; it is
therefore armed far less in runs with held streams (backpressure 0 cycles
from 247, core_reset 0 from 276), and the scheduler's own assertion is
the main check of idle slots there. The reset checks `reset_release`,
`reset_cut` and `build_reset` run chained after `core_reset`,
`fabric_reset` and `flush` (`+then=`), since sign-off allows twelve bench
runs. A match that a lane accepts at the edge at which the core's reset
takes effect is lost with the rows in flight (interface 7.1); only the
build port keeps what it accepted then. The descriptor broadcast's
two-cycle paths rest on an assertion in the RTL, checked in simulation
only, not on a formal proof. The testbench turns the design's assertions
off until the power-up reset has reached every register, so no assertion
judges the first 20 fabric cycles after power-up. The top's mutant 12
(`build_seen`'s reset) survives, since a core reset of the allowed length
cannot show it at the ports. A second draw on the patched slice (seed 2)
leaves control mutant 91, the lost reset of the rank swap's `row_valid`,
which no reset of the allowed length shows. The COUNT6 and COUNT7 checks
are upper bounds, not exact counts. The clock plan offsets the south
strip and the stream band by 35 ps for the difference between placement
and routed parasitics that run 044 showed. The tree stage's database is
not the same byte for byte when repeated from the same placement,
although its log is (runs 047a and 047). The top's global route keeps a
guard layer (M8) and M7 on 80 nm tracks, and its repair on the global
route's parasitics is off, since it did not end in any run. The slice
built on the machine of runs 054 to 056 did not repeat run 043 from the
same files (run 055s: setup +8.4 ps at SS), and the present machine
repeats it (run 057s: +42.8 ps); why was not found. The stage stamps hash
each input file's path with its content, so a build folder copied under
another name starts again from its floorplan. Once, on a loaded machine,
sign-off's mutants check in CI could not start one bench run (`prlimit:
failed to execute ...: Text file busy`) and failed; the same commit
(05a6e50) passed all eight CI steps on the next run.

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
from the flow of commit 0eb2d64 (`runs/054-rebuild-and-reset-mend.rst`), and trial 055t from the flow of commit 949a9a4 (`runs/055-build-path-reset-and-port-buffers.rst`), and run 056 from the flow of commit 8834cc0 (`runs/056-top-route-present-rtl.rst`), and runs 057 and 057s from the flow of commit 6806ba2 (`runs/057-tree-stage-sink-places.rst`).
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
| Slice setup, extracted (SRAM estimate) | >= 0 ps | +42.8 ps at SS | run 057s (run 055s: +8.4 ps) |
| Slice hold, extracted | >= 0 ps | +4.3 ps at FF | run 057s (run 055s: +9.7 ps) |
| Slice port skew | <= 50 ps | 45.1 ps at SS | run 057s |
| Slice clock slew at TT | <= 60 ps | 47.7 ps | run 057s |
| Slice routing | no violation, M1 to M6 | 0 violations, 0 antenna | run 057s |
| Slice IR drop | <= 0.5% | 0.294% (VDD), 37.7 mW | run 057s |
| Scan chains | <= 250 flops | slice 28, longest 221; top 72, longest 232; all 296 shifted through the final netlists | runs 003, 012, 045, `make top-scan-shift`; the slice's 28 again on run 057s (317 shift cycles), `make slice-scan-shift` |
| SLVT share | <= 28% of cells | slice 0.4% (130 of 32,995 final cells, run 057s); top 3.2% (1,936 of 60,516, run 044) | `make slvt-share` |
| Top outline and notch | L, notch 40% x 45%, aspect <= 1.25 | 520 x 650 um, notch 208 x 292.5 um | run 017 |
| Top floorplan route | no overflow | 0 after the clock tree | run 057 (present RTL); run 047 |
| Top detailed route | no violation | present RTL: run 057's route stage leaves one M4 spacing spot at the notch's west edge (counted twice) after 24 passes, 0 antenna, its routed ECO not yet run; 1 violation (M3 spacing to VDD at 227.4, 76.4 um) after run 049r's ECO route | run 057 (open); run 049r (open); run 056: 0 violations, a clock-gate copy unclocked since its tree stage |
| Top setup WNS at SS | >= 0 ps | -110.0 ps in sign-off (133 endpoints, the request banks' lane select), with the descriptor broadcast's two-cycle paths; the scan ports' functional setup checks dropped (output setup +145.9 ps in run 050v) | run 052 on run 049r's layout (open); run 049r: -145.6 ps; run 047p: -197.1 ps |
| Top hold | >= 0 ps | -26.4 ps at SS, -41.4 ps at FF in sign-off (167 endpoints at FF, the slices' beat outputs into the response registers) | run 049r (open); run 047p: -18.3 ps at SS, -15.9 ps at FF |
| Top port skew | <= 50 ps | 44.6 ps at SS, 37.5 ps at TT, 38.2 ps at FF (1,013 port registers) | run 049r; run 045: 175.1 ps |
| Top clock slew at TT | <= 60 ps | 89.6 ps at `col1_data_reg[48]/CLK`, 189 of 16,927 clock pins over | run 049r (open) |
| Top clock latency target (R8) | one target for every top register | every region within 7.5 ps of its target after the tree (610.5 ps at SS); at global route the south strip 47 to 58 ps early, the build port spread over 200 ps; on the extracted trees of run 047, every region's mean within 16 ps of the target after 232 ECO delay buffers | runs 047, 049 (open) |
| Testbench coverage | 90% lines and branches | 100% lines, 99.6% branches | sign-off's coverage check, commit 4502232 |
| Mutants, top | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | `make mutants`, commit 4502232 |
| Mutants, slice | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | `signoff/tmu_slice.toml --only mutants`, commit 4502232; run 057s: 30 of 30, 20 of 20 |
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
