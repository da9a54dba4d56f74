# Preshow-TMU

Preshow-TMU is the probe-side tuple materializer of a columnar hash-join
engine. It takes build-row matches from the engine's hash unit on two lanes,
reads each matched row from a row store of eight slices, extracts the
projected fields and returns them column by column on two 273-bit
column-batch streams. A build port fills the row store, and AHB-Lite carries
the field descriptors and stall counters. The block is implemented on ASAP7
at 1.0 GHz as an L-shaped top (`tmu`) over eight placements of one hardened
slice (`tmu_slice`, eight 256x64 SRAMs each).

![Placed top level: slices in three columns, the hash unit's notch at the north-east](runs/figures/tmu_placed.png)

## Status

The design is **not signed off**, and RTL freeze has not been declared.

Closed: the RTL of both levels at full size (F = 5), the reference and
performance models, the self-checking testbench with its sustained-rate
run, coverage and mutants, the four-state reset simulation, the constraints
of both modes at both levels, and the slice's flow through placement with
its floorplan, scan and early sign-off checks. The slice has reached GDS,
views and a whole sign-off run, in which slack, routing, DRC, LVS,
equivalence and crossings pass. Its bench, coverage, mutant, gate-level and
port-skew checks now pass as well (commit ebc5e93).

Open: the slice's clock slew on 14 pins, data slew on 36 pins, port buffers
on its scan outputs and the reading of its output-port parasitics, which
also stops the power and IR checks (a routed ECO stage for the first three
is written and not yet through sign-off); the top, whose floorplan route
still overflows over the slices and whose placed timing misses by 3.0 ns at
SS because three control paths need pipelining (run 007); everything of the
top after placement; flat timing; skew across levels; the IR split; RTL
freeze; the ECO. Each open item stands in `signoff/pending` with its figure.

The figures below name the run that produced each (records in `runs/`).
The RTL and testbench figures come from commit ebc5e93, the slice back-end
figures from commit 49382fb and the top figures from commit 176369b.
Figures that rest on the typical-only SRAM model are estimates, and so is
every top figure, since the top is timed through the slice's views.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate, uniform random pointers | >= 7/(F+1) = 1.167 rows/cycle at F = 5 | 1.325 rows/cycle | testbench workload run |
| Extractors F | 3 to 5, nearest 26,000 cells per slice | 5 (22,928 cells) | run 001 |
| Match to read-data register | <= 7 cycles | 5 cycles | testbench, model |
| Slice beat to output port | <= 5 cycles | 3 cycles | testbench, model |
| Slice starting utilization | 53% | 52.8% (148.0 x 118.5 um) | run 003 |
| Slice aspect | <= 1.3 | 1.25 | run 003 |
| Slice setup and hold, extracted (SRAM estimate) | >= 0 ps | +77 ps at SS, +4.6 ps at FF | sign-off of run 006 |
| Slice port skew | <= 50 ps | pass | sign-off of run 006 |
| Slice clock slew at TT | <= 60 ps | 70.1 ps on 14 pins | sign-off of run 006 (open) |
| Slice routing | no violation, M1 to M6 | 0 violations, 0 overflow | run 006 |
| Scan chains | <= 250 flops | slice 28, longest 221; top 72, longest 232 | runs 003, 005 |
| SLVT share | <= 28% of cells | slice 0.5% placed | run 003 |
| Top outline and notch | L, notch 40% x 45% | 470 x 580 um, notch 188 x 261 um | run 007 |
| Top floorplan route | no overflow | 2,941,232 overflow | run 007 (open) |
| Top placed setup WNS at SS | closed by routing | -2,972 ps | run 007 (open) |
| Testbench coverage | 90% lines and branches | 100% lines, 99.6% branches | `make mutants` |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | `make mutants` |
| IR drop, flat timing, skew across levels | see specification | not yet run | `signoff/pending` |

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
| `make slice-place`, `make top-place` | The flow of each level through placement |
| `make slice-route`, `make slice-gds` | The slice's clock tree, routing and GDS |
| `make slice-scan-shift` | Shift simulation through every chain of the placed slice |
| `make reset-xcheck` | Four-state reset simulation in Icarus |
| `make top-scan-shift` | Shift simulation through every chain of the placed top, with the eight slices' chains |
| `make flat-timing` | Both levels' final netlists and parasitics in one sta session a mode and corner, with the clock arrival at each level |
| `make slvt-share` | SLVT share of each level's final netlist |
| `make level-budgets` | IR split and power across levels, from both levels' sign-off reports |
| `make signoff` | The slice's sign-off run, the top's once it has a final database, then every project check |
| `make top-picture` | The layout picture above, from the placed top |

`build/` holds every result and is rebuilt from the committed files.

## Documents

- `doc/specification.rst`: the design, floorplan, clocking and verification plan.
- `doc/interface.rst`: ports, registers and behaviour, written to verify from.
- `doc/integration.rst`: notes for chip integration.
- `doc/performance.rst`: the performance model and its sizing results.
- `doc/design_review.rst`: review findings, fixes and the tests that cover them.
- `runs/`: the run table and the records of deciding runs.
