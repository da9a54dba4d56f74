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

The design is **not signed off**. The RTL, testbench, reference model,
constraints and the flow of both levels through placement are in place; the
slice's back end (clock tree, routing, GDS, views) and the top's back end are
open. RTL freeze has not been declared. Every sign-off miss that is known
stands in `signoff/pending` with its figure.

The figures below come from commit STATUS_COMMIT unless a row says otherwise.
Each names the run that produced it; the records are in `runs/`.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate, uniform random pointers | >= 7/(F+1) = 1.167 rows/cycle at F = 5 | 1.325 rows/cycle | testbench workload run |
| Extractors F | 3 to 5, nearest 26,000 cells per slice | 5 (22,928 cells) | run 001 |
| Match to read-data register | <= 7 cycles | 5 cycles | testbench and model |
| Slice beat to output port | <= 5 cycles | 3 cycles | testbench and model |
| Slice cells | <= 52,000 (locked ceiling) | 22,928 at synthesis, 22,909 placed | runs 001, 003 |
| Slice starting utilization | 53% | 52.8% (outline 148.0 x 118.5 um) | run 003 |
| Slice aspect | <= 1.3 | 1.25 | run 003 |
| Slice placed setup WNS at SS (ideal clocks) | >= -50 ps at this stage | 0 ps (worst +67 ps) | run 003 |
| Scan chains | <= 250 flops | slice 28 chains, longest 221 | run 003 |
| SLVT share | <= 28% of cells | slice 0.5% placed | run 003 |
| Testbench coverage | 90% lines and branches | 100% lines, 99.6% branches | `make mutants` |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | `make mutants` |
| Top placed timing, IR drop, DRC, LVS, flat timing | see specification | open | `signoff/pending` |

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
| `make slice-scan-shift` | Shift simulation through every chain of the placed slice |
| `make reset-xcheck` | Four-state reset simulation in Icarus |

`build/` holds every result and is rebuilt from the committed files.

## Documents

- `doc/specification.rst`: the design, floorplan, clocking and verification plan.
- `doc/interface.rst`: ports, registers and behaviour, written to verify from.
- `doc/integration.rst`: notes for chip integration.
- `doc/performance.rst`: the performance model and its sizing results.
- `doc/design_review.rst`: review findings, fixes and the tests that cover them.
- `runs/`: the run table and the records of deciding runs.
