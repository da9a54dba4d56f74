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

The design is **not signed off**. RTL freeze is declared at commit d3fe8a3
(Preshow-TMU Specification, section 10), and the slice's outline at freeze
is 148.032 x 118.464 um (17,536.5 um2), a goal of its sign-off
configuration.

Closed: the RTL of both levels at full size (F = 5), the reference and
performance models, the self-checking testbench with its sustained-rate
run, coverage and mutants (30 of 30 slice mutants caught, control mutant 94
surviving), the four-state reset simulation, the constraints of both modes
at both levels, and the slice's flow from synthesis through two routed ECO
rounds to GDS and views. The slice's whole sign-off run (run 014) ends
SIGNOFF OPEN with 27 checks passed, among them setup, hold, port skew,
clock and data slew, port buffers, routing, DRC, LVS, equivalence,
crossings, parasitics, power, bench, gate-level simulation, coverage and
mutants. Only its IR drop and its record row are open.

Open, each in `signoff/pending` with its figure:

- The slice: the IR drop (0.675% against the 0.5% share, at 37.7 mW
  against the 22 mW that the budget assumed), and with it the slice's
  record row. Hold at FF passes by 3.4 ps, less than the margin that flat
  timing may take.
- The top is not routed. Its outline is 520 x 650 um with an 85 um south
  strip and a 40 um west strip (run 017), and the column ports are spread
  over 369.6 um of the south edge under a band of stream outputs (run 025).
  The registers that drive each slice's request and build pins now stand
  in the row channel at its pins, and repeaters left over a slice go to the
  channel or strip on a side where their net has a pin, the one with the
  fewest repeaters for its height (run 029). The global route overflows by
  13,042 at placement and by 13,618 after the clock tree, against 20,676
  and 23,754 in run 025. What is left lies where the shared buses (the
  decoded build line, the descriptor fields and the dispatch buses) enter
  column A's row channel at y 331.8 from the hub, horizontal on M6. A fence
  that pulled the decode registers to the hub's north end doubled the
  placement's repair (runs 027 and 030), and aligning held repeaters with
  their drivers raised the overflow (run 031); both were dropped. Setup
  after the tree's repair misses by 90.2 ps at SS (scan_en low), hold is
  met at both corners, and the repair on the global route's parasitics had
  not finished at the time of this commit. Detailed routing was not
  started, so the top has no routed database, GDS or whole sign-off run.
- Flat timing and skew across levels (`make flat-timing`), the IR split
  and power across levels (`make level-budgets`): written, seen to fail on
  planted inputs, not yet run on routed data of both levels.
- The ECO (sign extension).

Weaknesses: the top's mutant 12 (`build_seen`'s reset) survives, since a
core reset of the allowed length cannot show it at the ports; the slice's
control mutant 94 (`pipeline_empty`) survived the last draw. The COUNT6 and
COUNT7 checks are upper bounds, not exact counts. Each clock gate of the top is split into copies of at most 16 registers
that hang on their region's tree, which made the tree shallower (549 ps in
run 025 against 597 ps in run 022, 490 ps in run 029) and met hold after the tree with 8,366 buffers instead
of about 12,000 (runs 022 to 029). Some gated groups still arrive up to
about 200 ps after the south region's ungated registers (405.2 to 657.8
ps against 443.2 ps in run 029), and the flow has no step that makes a
late group earlier. The top's ECO stage
(`flow/top/eco.tcl`) has not run. Synthesis merges the registers behind
`u_reset.slice_stage`, `u_reset.south_stage` and
`u_request_repeater.flush_stage` into one register each, though their wires
carry keep, so one hub register drives every slice's `rst_n` and request
flush (the global route stage reports the kept wires as single-pin nets).
The stage stamps hash each input file's path with its content, so a build
folder copied under another name starts again from its floorplan. Why a
fence of the 350 decode and descriptor registers at the hub's north end
doubled the placement's repair buffers (runs 027 and 030) was not found.

The figures below name the run that produced each (records in `runs/`).
The RTL and testbench figures come from commit a30ac15, the slice figures
from the flow of commit 040161b, the top figures of runs 017 to 022
from the flow of commits c19cb49 to 3097183, those of runs 023 to 025 from
the flow of commit e63ff70, and those of runs 026 to 031 from the flow of
commit 9f6d3f1, or for the trials (026 to 028, 030, 031) from the settings
that their record names. Figures that rest on the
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
| Slice setup, extracted (SRAM estimate) | >= 0 ps | +59.3 ps at SS | run 014 |
| Slice hold, extracted | >= 0 ps | +3.4 ps at FF | run 014 |
| Slice port skew | <= 50 ps | 44.4 ps at SS | run 014 |
| Slice clock slew at TT | <= 60 ps | 54.6 ps | run 014 |
| Slice routing | no violation, M1 to M6 | 0 violations, 0 antenna | run 014 |
| Slice IR drop | <= 0.5% | 0.675% (VSS), 37.7 mW | run 014 (open) |
| Scan chains | <= 250 flops | slice 28, longest 221; top 72, longest 232; 296 shifted through the placed top | runs 003, 012, `make top-scan-shift` |
| SLVT share | <= 28% of cells | slice 0.4% (133 of 33,188 final cells); top not final | run 014, `scripts/slvt_share.py` |
| Top outline and notch | L, notch 40% x 45%, aspect <= 1.25 | 520 x 650 um, notch 208 x 292.5 um | run 017 |
| Top floorplan route | no overflow | 13,042 placed, 13,618 after the clock tree | run 029 (open) |
| Top setup WNS at SS | >= 0 ps | -162.2 ps placed (functional paths), -90.2 ps after the tree's repair (scan_en low) | run 029 (open) |
| Top hold after the tree | >= 0 ps | +12.6 ps at SS, +7.5 ps at FF, 8,366 hold buffers | run 029 |
| Top clock latency target (R8) | one target for every top register | mean within 8.0 ps (489.7 ps), slice pins within 11 ps; gated groups 405.2 to 657.8 ps | run 029 (open) |
| Testbench coverage | 90% lines and branches | 100% lines, 99.6% branches | `make mutants` |
| Mutants, top | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | `make mutants` |
| Mutants, slice | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 | run 014 |
| Flat timing, skew across levels, IR split | see specification | not yet run | `signoff/pending` |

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
| `make slice-scan-shift` | Shift simulation through every chain of the placed slice |
| `make reset-xcheck` | Four-state reset simulation in Icarus |
| `make top-scan-shift` | Shift simulation through every chain of the placed top, with the eight slices' chains |
| `make flat-timing` | Both levels' final netlists and parasitics in one sta session a mode and corner, with the clock arrival at each level |
| `make slvt-share` | SLVT share of each level's final netlist |
| `make level-budgets` | IR split and power across levels, from both levels' sign-off reports |
| `make top-picture` | The layout picture above, from the placed top |

`build/` holds every result and is rebuilt from the committed files.

## Documents

- `doc/specification.rst`: the design, floorplan, clocking and verification plan.
- `doc/interface.rst`: ports, registers and behaviour, written to verify from.
- `doc/integration.rst`: notes for chip integration.
- `doc/performance.rst`: the performance model and its sizing results.
- `doc/design_review.rst`: review findings, fixes and the tests that cover them.
- `runs/`: the run table and the records of deciding runs.
