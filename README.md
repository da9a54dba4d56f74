# Preshow-TMU

Preshow-TMU is the probe-side tuple materializer of a columnar hash-join
engine. It takes build-row matches from the engine's hash unit on two lanes,
reads each matched row from a row store of eight slices, extracts the
projected fields and returns them column by column on two 273-bit
column-batch streams. A build port fills the row store, and AHB-Lite carries
the field descriptors and stall counters. The block is implemented on ASAP7
at 1.0 GHz as an L-shaped top (`tmu`) over eight placements of one hardened
slice (`tmu_slice`, eight 256x64 SRAMs each).

![Placed top level (run 029): slices in three columns, the hash unit's notch at the north-east, request banks in the row channels, the stream outputs in a band over the spread column ports](runs/figures/tmu_placed.png)

## Status

The design is **not signed off**: the slice is (SIGNOFF PASS, runs 043
and 045s), the top is not. RTL freeze is declared at commit d3fe8a3
(Preshow-TMU Specification, section 10), and the slice's outline at freeze
is 148.032 x 118.464 um (17,536.5 um2), a goal of its sign-off
configuration.

Closed: the RTL of both levels at full size (F = 5), the reference and
performance models, the self-checking testbench with its sustained-rate
run, coverage and mutants (30 of 30 slice mutants caught, control mutant 94
surviving), the four-state reset simulation, the constraints of both modes
at both levels, and the slice's flow from synthesis through two routed ECO
rounds to GDS and views, and the slice's whole sign-off run, SIGNOFF
PASS with 28 checks passed and its figures in `runs/signoff.csv` (run 043,
repeated with the present testbench as run 045s: setup +42.8 ps at SS,
hold +4.3 ps at FF, port skew 45.1 ps, 0 routing violations). The slice's
IR drop is within its share (0.294% against 0.5%). The top reaches GDS
(run 044) and its hand-off views: Liberty at SS, TT and FF and an abstract
with the L outline (run 045). At the top, every gate-level run passes from
every starting state, and so does the crossings check (run 045), since the
testbench arms the design's assertions once the power-up reset has
reached every register. The scan shift runs through every chain of each
level's final netlist (28 chains in the slice; 296 at the top with the
slices' chains, run 045). The top's global route overflows by 0 at
placement and after the clock tree (run 041).

Open, each in `signoff/pending` with its figure:

- The top's layout (runs 041 and 044): its detailed route keeps 2
  violations, one M6 short at u_slice_3's east edge, where the slice's
  abstract leaves a 1.1 um strip open; routing that net again sweeps the
  whole top in each of the router's first passes (about 35 minutes a
  pass), so the mend stage is off at the top, and sign-off's lvs finds the
  short (VDD to net39774). The timing ECO stage (`flow/top/eco.tcl`) did
  not converge: its route met 1.3 million violations in its first pass
  (run 042), and it is out of the chain.
- The top's whole sign-off run (run 045, on the layout of run 044):
  SIGNOFF FAIL after 3 h 1 min on 10 cores, with 20 checks passed. gatesim
  and crossings failed only on their pending rows, since nothing failed
  under them any more, and the rows are gone; levels was open because the
  configuration did not point at the slice's own run, and passes with it
  (run 045p). The open checks: slack (setup -270.9 ps at SS at the chain
  inputs of column C, which run about 500 um from the scan ports at the
  west end of the south edge; output setup -309.3 ps at `scan_out[93]`;
  hold -47.9 ps at SS and -43.1 ps at FF at the response registers),
  electrical (4,129 slew misses at SS, the worst 1,043 ps at the scan
  enable pins of the stream stage's clock-gate copies; 65 capacitance
  misses), clocks (port skew 175.1 ps at the build port's registers, clock
  slew 187.6 ps at TT), ir (4.74% on VDD, 5.99% on VSS, against 2.0%) and
  lvs (the short). The routing check, which routes the top's wiring again
  tile by tile and took 2 h 53 min of the run, finds the same short
  (Short/M6 at 186.654 um, 526.288 um).
- Flat timing of both levels (`make flat-timing`, run 044): functional
  setup -481.6 ps at SS, hold -32.5 ps at FF, and the top's registers
  46.0 ps earlier on average than the slices' at SS (at most 30 ps); 56
  drivers have no parasitics in every session. `make level-budgets` on
  runs 045s and 045: the top drops 5.991% and both levels together 6.285%,
  against 2.0% and 2.5%; the power across levels passes (333.0 mW at the
  top, at least its own cells' 31.4 mW and eight slices of 37.7 mW).
- The top's closure: trials of the tree stage's repair (runs 046a to
  046d) take the slew misses at global route from 3,227 to about 700 with
  repair margins and M4 wire estimates, and setup at SS from -377.2 to
  -270.9 ps. The rest sit on the 9,000 hold buffers of the response
  registers, whose clocks arrive from 559 to 615 ps at SS, about 50 ps
  after the latency plan's target (R8), so that the slices' beat outputs
  miss hold before repair; legalization then scatters those buffers
  through the south strip; without the kit's HB delay cells, hold misses
  by 177.4 ps at FF (046d). The flow keeps run 041's tree stage.
- The ECO (sign extension): its function is closed on patched copies of
  the sources (Preshow-TMU Specification, section 11), with the top's
  twelve runs and the sign run passing, coverage at 100% of lines and
  branches and every drawn slice mutant caught; its layout is open.

Weaknesses: the testbench turns the design's assertions off until the
power-up reset has reached every register, so no assertion judges the
first 20 fabric cycles after power-up. The top's mutant 12 (`build_seen`'s
reset) survives, since a core reset of the allowed length cannot show it
at the ports; the slice's
control mutant 94 (`pipeline_empty`) survived the last draw; the ECO's
sign run, which commits with rows in flight, catches it. A second draw on
the patched slice (seed 2) leaves control mutant 91, the lost reset of the
rank swap's `row_valid`, which no reset of the allowed length shows. The COUNT6 and
COUNT7 checks are upper bounds, not exact counts. Each clock gate of the
top is split into copies of at most 16 registers that hang on their
region's tree, which made the tree shallower (549 ps in run 025 against
597 ps in run 022, 490 ps in run 029). Some gated groups still arrive up
to about 150 ps after the south region's ungated registers (377.2 to 602.8
ps against 459.4 ps in run 034b), and the flow has no step that makes a
late group earlier. The top's timing ECO stage (`flow/top/eco.tcl`) times the nets that
it changes by wire load, since placement estimates beside the extracted
SPEF stop it (EST-0104), and so buffers no long wire.
The figure of -554.6 ps at the top chains' scan outputs that run 034b
gave came from a timing script that read the port delays against the
ideal clock; read as the flow reads them, the scan outputs pass (+354.3 ps,
run 037). The slices' chain inputs to columns B and C cross the die from
the west end of the south edge. The top's global route keeps a guard layer
(M8) and M7 on 80 nm tracks, and its repair on the global route's
parasitics is off, since it did not end in any run. The slice's abstract
leaves a 1.1 um strip open on M1 to M6 along its east and west edges. The
slice's rebuild on the present build machine did not repeat run 014 from
the same files, and why was not found; the top's flow repeated run 029
exactly (run 036). The stage stamps hash each input file's path with its
content, so a build folder copied under another name starts again from
its floorplan.

The figures below name the run that produced each (records in `runs/`).
The RTL and testbench figures come from commit a30ac15, the slice figures
from the flow of commit 040161b, the top figures of runs 017 to 022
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
the tree stage that the record names for the trials. Figures that rest on the
typical-only SRAM model are estimates, and so is every top figure, since
the top is timed through the slice's views.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate, uniform random pointers | >= 7/(F+1) = 1.167 rows/cycle at F = 5 | 1.323 rows/cycle | testbench workload run |
| Extractors F | 3 to 5, nearest 26,000 cells per slice | 5 (22,932 cells) | runs 001, 009 |
| Match to read-data register | <= 7 cycles | 5 cycles | testbench, model |
| Slice beat to output port | <= 5 cycles | 3 cycles | testbench, model |
| Slice starting utilization | 53% | 53.4% (148.032 x 118.464 um) | RTL freeze |
| Slice aspect | <= 1.3 | 1.25 | run 009 |
| Slice setup, extracted (SRAM estimate) | >= 0 ps | +42.8 ps at SS | run 043 |
| Slice hold, extracted | >= 0 ps | +4.3 ps at FF | run 043 |
| Slice port skew | <= 50 ps | 45.1 ps at SS | run 043 |
| Slice clock slew at TT | <= 60 ps | 54.6 ps | run 014 |
| Slice routing | no violation, M1 to M6 | 0 violations, 0 antenna | run 043 |
| Slice IR drop | <= 0.5% | 0.294% (VDD), 37.7 mW | run 043 |
| Scan chains | <= 250 flops | slice 28, longest 221; top 72, longest 232; all 296 shifted through the final netlists | runs 003, 012, 045, `make top-scan-shift` |
| SLVT share | <= 28% of cells | slice 0.4% (130 of 32,995 final cells); top 3.2% (1,936 of 60,516) | run 044, `make slvt-share` |
| Top outline and notch | L, notch 40% x 45%, aspect <= 1.25 | 520 x 650 um, notch 208 x 292.5 um | run 017 |
| Top floorplan route | no overflow | 0 placed, 0 after the clock tree | run 041 |
| Top detailed route | no violation | 2 violations (one M6 short at a slice edge, VDD to net39774 in sign-off's lvs), 0 antenna | runs 041, 044 (open) |
| Top setup WNS at SS | >= 0 ps | -310.5 ps placed (scan_en free); -308.9 ps extracted (scan_en low) | runs 041, 042 (open) |
| Top hold after the tree | >= 0 ps | +9.6 ps at SS, +7.1 ps at FF, 8,886 hold buffers; -47.9 ps at SS, -43.1 ps at FF extracted | runs 041, 042 (open) |
| Top clock latency target (R8) | one target for every top register | mean within 2.9 ps (493.1 ps), slice pins within 12.2 ps; gated groups 377.2 to 602.8 ps | run 041 (open) |
| Testbench coverage | 90% lines and branches | 100% lines, 99.6% branches | `make mutants` |
| Mutants, top | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | `make mutants` |
| Mutants, slice | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 | run 014 |
| Flat timing | >= 0 ps at SS and FF, both modes | setup -481.6 ps (func, SS), hold -32.5 ps (func, FF), -32.1 ps (shift, FF); 56 drivers without parasitics | run 044, `make flat-timing` (open) |
| Skew across levels | top and slice registers' mean within 30 ps | 46.0 ps at SS, 28.8 ps at FF (func); 82.9 ps at SS (shift) | run 044, `make flat-timing` (open) |
| Top IR drop | <= 2.0% | 4.74% (VDD), 5.99% (VSS) | runs 044, 045 (open) |
| IR split | slice <= 0.5%, top <= 2.0%, sum <= 2.5% | 0.294%, 5.991%, 6.285% | runs 045s, 045, `make level-budgets` (open) |
| Power across levels | top >= own cells + 8 slices | 333.0 mW >= 31.4 + 8 x 37.7 mW | runs 045s, 045, `make level-budgets` |
| Top sign-off | SIGNOFF PASS | FAIL: 20 passed; open slack, electrical, clocks, ir, lvs, routing | run 045 (open) |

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
