# ============================================================================
# floorplan.py
# Slices, keep-outs, regions and ports of the top
# ============================================================================

import fnmatch
import math
import os
import re

import odb
import openroad

openroad.set_thread_count(int(os.environ["THREADS"]))

stage = os.environ["STAGE_DIR"]
tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(f"{stage}/outline.odb")
block = design.getBlock()


def dbu(microns):
    return block.micronsToDbu(microns)


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


die_width = float(os.environ["DIE_WIDTH"])
die_height = float(os.environ["DIE_HEIGHT"])
notch_x = die_width - float(os.environ["NOTCH_WIDTH"])
notch_y = die_height - float(os.environ["NOTCH_HEIGHT"])
south_strip = float(os.environ["SOUTH_STRIP"])
west_strip = float(os.environ["WEST_STRIP"])
channel = float(os.environ["CHANNEL_MAX"])
grid_x = float(os.environ["GRID_X"])
grid_y = float(os.environ["GRID_Y"])

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

slices = {}
for inst in block.getInsts():
    match = re.search(r"u_slice_(\d+)$", inst.getName())
    if inst.getMaster().getName() == "tmu_slice" and match:
        slices[int(match.group(1))] = inst
assert sorted(slices) == list(range(8)), f"slice instances found: {sorted(slices)}"

master = slices[0].getMaster()
slice_width = master.getWidth() / block.getDbUnitsPerMicron()
slice_height = master.getHeight() / block.getDbUnitsPerMicron()

# Each column and row starts at the last grid point that keeps the channel
# before it within the limit, so pins on M4 to M7 stay on the top's tracks.
column_x = [snap_down(west_strip, grid_x)]
for _ in range(2):
    column_x.append(snap_down(column_x[-1] + slice_width + channel, grid_x))
row_y = [snap_down(south_strip, grid_y)]
for _ in range(3):
    row_y.append(snap_down(row_y[-1] + slice_height + channel, grid_y))

#            slice  column  row
arrangement = {0: (0, 0),
               1: (0, 1),
               2: (0, 2),
               3: (0, 3),
               4: (1, 0),
               5: (1, 1),
               6: (2, 0),
               7: (2, 1)}

for index, (column, row) in arrangement.items():
    inst = slices[index]
    x, y = column_x[column], row_y[row]
    inside_die = x + slice_width <= die_width and y + slice_height <= die_height
    clear_of_notch = x + slice_width <= notch_x or y + slice_height <= notch_y
    assert inside_die and clear_of_notch, f"{inst.getName()} at ({x:.3f}, {y:.3f}) leaves the L"
    inst.setOrient("R0")
    inst.setLocation(dbu(x), dbu(y))
    inst.setPlacementStatus("FIRM")
    print(f"{inst.getName():12s} column {'ABC'[column]} row {row + 1}  x {x:8.3f}  y {y:8.3f}")

slice_top = row_y[1] + slice_height
column_top = row_y[3] + slice_height

# ----------------------------------------------------------------------------
# Notch keep-out
# ----------------------------------------------------------------------------

# The hash unit owns the notch on every layer. The rows already stop at the
# outline, and routing obstructions close it to the global router, which
# works on the bounding box. The floorplanner's own placement blockage over
# the notch is removed, because the global placer charges it against the
# free area of every fence.
for blockage in list(block.getBlockages()):
    blockage.setIsSystemReserved(False)
    odb.dbBlockage_destroy(blockage)
for layer in tech.getDB().getTech().getLayers():
    if layer.getType() == "ROUTING":
        odb.dbObstruction_create(block, layer, dbu(notch_x), dbu(notch_y),
                                 dbu(die_width), dbu(die_height))

# ----------------------------------------------------------------------------
# Column port span
# ----------------------------------------------------------------------------

def pitch_of(layer_name):
    return tech.getDB().getTech().findLayer(layer_name).getPitch() / block.getDbUnitsPerMicron()


def centred(count, step_tracks, layer_name, middle):
    return middle - count * step_tracks * pitch_of(layer_name) / 2


stream_step = int(os.environ["STREAM_PORT_TRACKS"])
stream_count = sum(1 for term in block.getBTerms() if fnmatch.fnmatchcase(term.getName(), "col[01]_*"))
stream_start = centred(stream_count, stream_step, "M5", column_x[1] + slice_width / 2)
stream_end = stream_start + stream_count * stream_step * pitch_of("M5")
assert stream_start > west_strip / 2 and stream_end < die_width - west_strip / 2, "column ports leave no room for scan"
stream_band = float(os.environ["STREAM_BAND"])

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# The hub holds the lane and build inputs, dispatch, credits, repeaters,
# shadow registers and clock entry. The south strip holds the response
# registers, merge, scheduler, stream outputs and the AHB-Lite slave. The
# stream outputs get the strip's lower part over the column ports, since
# global placement otherwise packed the whole strip's logic into its upper
# third, beside the slices' beat pins, and left the rest empty (run 023).
# Synthesis flattens the top, so a module's registers are found by the
# prefix of their names, or by the top net's name on a module output.
#
# The buses that all slices share are registered once for column A and once
# for columns B and C. Column A's copy stands in the north strip over column
# A, from where it reaches the row channels of u_slice_2, u_slice_1 and
# u_slice_0 on M7 over the slices above them. With one copy in the hub, those
# buses crossed into column A's row channel at y 331.8 and overflowed it on
# M6 (run 029). The copy for columns B and C stands in the strip under the
# notch, midway between the pins of the slices that face the strip. Left
# anywhere in the hub, its descriptor registers followed the shadow
# registers' shared gated clock to column A's copy at the hub's north end,
# 640 um from u_slice_6's pin (run 052).
column_a_end = column_x[0] + slice_width
feed_bc_pin = master.findMTerm(os.environ["FEED_BC_PIN"]).getBBox().xCenter() / block.getDbUnitsPerMicron()
feed_bc_x = (column_x[1] + column_x[2]) / 2 + feed_bc_pin
feed_bc_width, feed_bc_height = (float(size) for size in os.environ["FEED_BC_SIZE"].split())
regions = {
    "feed_a": {
        "boxes": [(column_x[0], column_top, column_a_end, die_height)],
        "cells": os.environ["FEED_A_CELLS"].split(),
    },
    "feed_bc": {
        "boxes": [(feed_bc_x - feed_bc_width / 2, slice_top,
                   feed_bc_x + feed_bc_width / 2, slice_top + feed_bc_height)],
        "cells": os.environ["FEED_BC_CELLS"].split(),
    },
    "hub": {
        "boxes": [(column_x[1], slice_top, notch_x, die_height),
                  (0.0, column_top, column_x[0], die_height),
                  (column_a_end, column_top, column_x[1], die_height),
                  (column_x[1], slice_top, die_width, notch_y)],
        "cells": os.environ["HUB_CELLS"].split(),
    },
    "stream": {
        "boxes": [(stream_start, 0.0, stream_end, stream_band)],
        "cells": ["u_stream_*"],
    },
    "south": {
        "boxes": [(0.0, 0.0, stream_start, row_y[0]),
                  (stream_end, 0.0, die_width, row_y[0]),
                  (stream_start, stream_band, stream_end, row_y[0])],
        "cells": os.environ["SOUTH_CELLS"].split(),
    },
}

home = {}
for inst in block.getInsts():
    for name, region_spec in regions.items():
        if any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in region_spec["cells"]):
            home[inst.getName()] = name
            break

# ----------------------------------------------------------------------------
# Request banks
# ----------------------------------------------------------------------------

# A slice whose north edge faces a row channel takes the registers that
# drive its request and build pins alone into that channel, each beside its
# pin. With those registers in the hub, the requests of u_slice_0 and
# u_slice_1 crossed beside column A as two private buses and overflowed the
# row channel at y 331.8 (run 025). From the channel, only the buses that
# all slices share cross, and they reach the lower rows on M7 over the
# slices above.
SHARED_PINS = ("clk", "rst_n", "scan_en", "scan_in*")


def single_driver(net):
    """Returns the one driving instance of a net with one sink, else None."""
    drivers = [term for term in net.getITerms() if term.isOutputSignal()]
    sinks = [term for term in net.getITerms() if term.isInputSignal()]
    if len(drivers) != 1 or len(sinks) != 1 or net.getBTerms():
        return None
    return drivers[0].getInst()


def bank_cells(slice_inst):
    """Registers that alone drive a slice input, with the inverters after them."""
    cells = []
    for term in slice_inst.getITerms():
        if not term.isInputSignal() or term.getNet() is None:
            continue
        if any(fnmatch.fnmatchcase(term.getMTerm().getName(), p) for p in SHARED_PINS):
            continue
        chain = []
        driver = single_driver(term.getNet())
        while driver is not None and driver.getMaster().getName().startswith(("INV", "BUF")):
            chain.append(driver)
            inputs = [t for t in driver.getITerms() if t.isInputSignal()]
            driver = single_driver(inputs[0].getNet()) if inputs and inputs[0].getNet() else None
        if driver is not None and driver.getMaster().isSequential():
            cells.extend(chain + [driver])
    return cells


occupied = {arrangement[index] for index in slices}
for index, (column, row) in arrangement.items():
    if (column, row + 1) not in occupied:
        continue
    north = row_y[row] + slice_height
    name = f"bank_{index}"
    regions[name] = {
        "boxes": [(column_x[column], north, column_x[column] + slice_width, row_y[row + 1])],
        "cells": [],
    }
    members = bank_cells(slices[index])
    for inst in members:
        home[inst.getName()] = name
    print(f"{name} channel y {north:.3f} to {row_y[row + 1]:.3f}: {len(members)} cells")

# The slice at the head of column A faces the north strip, so the registers
# that drive its pins join column A's copy of the shared registers there.
head_of_a = [index for index, (column, row) in arrangement.items() if column == 0 and row == 3]
members = bank_cells(slices[head_of_a[0]])
for inst in members:
    home[inst.getName()] = "feed_a"
print(f"feed_a takes the {len(members)} cells that drive u_slice_{head_of_a[0]}")

# The global placer keeps every other cell out of a fence, so the gates
# that synthesis named afresh follow the majority of their neighbours.
# Nets of high fanout (clocks, resets, scan enable) give no vote. With every
# cell in one of the two fences, the channels between slices stay free for
# the request and response buses and need no blockage. Each round counts
# only the votes of cells placed in an earlier round, so that the fences
# grow outwards from the named registers. Counted as each gate was placed,
# one early vote carried a chain of gates with it: the hold multiplexers and
# output inverters of the column writer's registers went to the hub, 250 um
# from their registers (run 033).
logic = [inst for inst in block.getInsts() if not inst.isBlock()]
for _ in range(20):
    placed = {}
    for inst in logic:
        if inst.getName() in home:
            continue
        votes = {}
        for term in inst.getITerms():
            net = term.getNet()
            if net is None or net.getITermCount() > 32:
                continue
            for other in net.getITerms():
                region_name = home.get(other.getInst().getName())
                if region_name:
                    votes[region_name] = votes.get(region_name, 0) + 1
        if votes:
            placed[inst.getName()] = max(sorted(votes), key=votes.get)
    if not placed:
        break
    home.update(placed)

for name, region_spec in regions.items():
    region = odb.dbRegion_create(block, name)
    region.setRegionType("EXCLUSIVE")
    for x1, y1, x2, y2 in region_spec["boxes"]:
        odb.dbBox_create(region, dbu(x1), dbu(y1), dbu(x2), dbu(y2))
    group = odb.dbGroup_create(region, name)
    members = [inst for inst in logic if home.get(inst.getName(), "hub") == name]
    for inst in members:
        group.addInst(inst)
    print(f"region {name:6s} {len(members):6d} cells")

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------


def bit_order(term):
    match = re.fullmatch(r"(.*)\[(\d+)\]", term.getName())
    return (match.group(1), int(match.group(2))) if match else (term.getName(), -1)


def terms_matching(patterns):
    found = [term for term in block.getBTerms()
             if any(fnmatch.fnmatchcase(term.getName(), pattern) for pattern in patterns)]
    ranked = {pattern: position for position, pattern in enumerate(patterns)}
    return sorted(found, key=lambda term: (min(ranked[p] for p in patterns
                                               if fnmatch.fnmatchcase(term.getName(), p)),
                                           bit_order(term)))


placed = set()


def place_row(terms, layer_name, edge, start, step_tracks):
    """Puts terms on one edge, every step_tracks tracks from start upward."""
    axis, position, inward = edge
    layer = tech.getDB().getTech().findLayer(layer_name)
    track_grid = block.findTrackGrid(layer)
    tracks = sorted(track_grid.getGridY() if axis == "x" else track_grid.getGridX())
    first = min(range(len(tracks)), key=lambda k: abs(tracks[k] - dbu(start)))
    half_width = layer.getWidth() // 2
    low, high = sorted((dbu(position), dbu(position + inward * 0.2)))
    for k, term in enumerate(terms):
        center = tracks[first + k * step_tracks]
        pin = odb.dbBPin_create(term)
        if axis == "x":
            odb.dbBox_create(pin, layer, low, center - half_width, high, center + half_width)
        else:
            odb.dbBox_create(pin, layer, center - half_width, low, center + half_width, high)
        pin.setPlacementStatus("FIRM")
        placed.add(term.getName())
    span = len(terms) * step_tracks * pitch_of(layer_name)
    print(f"{len(terms):4d} ports on {layer_name}, {axis} = {position:g}, from {start:.3f} over {span:.1f} um")


#          axis  position  inward
notch_south = ("y", notch_y, -1)
notch_west  = ("x", notch_x, -1)
south_edge  = ("y", 0.0, 1)
west_edge   = ("x", 0.0, 1)
corner_gap = 3.0

# Hash lanes and clock entry on the notch's south edge, build port on its west
# edge, both starting at the inner corner.
lanes = terms_matching(["clk", "rst_n", "hash0_*", "hash1_*"])
place_row(lanes, "M5", notch_south, notch_x + corner_gap, 4)
build_port = terms_matching(["build_*"])
place_row(build_port, "M4", notch_west, notch_y + corner_gap, 4)

# Column-batch streams centred under column B and spread along the south
# edge, the two streams' bits side by side in beat order with the handshakes
# in the middle. Packed under column B alone, the output FIFOs crowded the
# strip there to about half its area and its global route overflowed.
# Scan sits at either end.
stream_data = sorted(terms_matching(["col0_data*", "col1_data*"]),
                     key=lambda term: (bit_order(term)[1], bit_order(term)[0]))
half = len(stream_data) // 2
streams = (stream_data[:half]
           + terms_matching(["col0_valid", "col1_valid", "col0_ready", "col1_ready"])
           + stream_data[half:])
place_row(streams, "M5", south_edge, stream_start, stream_step)

# Each slice's chain ports sit at the end of the south edge nearer its
# column: column A's at the west end, columns B and C's at the east end. With
# every input at the west end and every output at the east end, column C's
# chains began 500 um from their ports and column A's ended 900 um from
# theirs, and those wires missed setup in the functional mode (run 045). The
# top's own chains keep their inputs west and their outputs east.
slice_chains = sum(1 for term in slices[0].getITerms() if term.getMTerm().getName().startswith("scan_in"))


def chain_ports(columns):
    terms = []
    for index in sorted(slices):
        if arrangement[index][0] in columns:
            for chain in range(index * slice_chains, (index + 1) * slice_chains):
                terms += [block.findBTerm(f"scan_in[{chain}]"), block.findBTerm(f"scan_out[{chain}]")]
    assert None not in terms, "a slice chain has no top scan port"
    return terms


top_chains = [bit for _, bit in map(bit_order, terms_matching(["scan_in*"])) if bit >= len(slices) * slice_chains]
west_scan = (terms_matching(["scan_en"]) + chain_ports({0})
             + [block.findBTerm(f"scan_in[{bit}]") for bit in top_chains])
east_scan = (chain_ports({1, 2})
             + [block.findBTerm(f"scan_out[{bit}]") for bit in top_chains])
scan_pitch = 3 * pitch_of("M5")
for terms, low, high in ((west_scan, corner_gap, stream_start - corner_gap),
                         (east_scan, stream_end + corner_gap, die_width - corner_gap)):
    first = centred(len(terms), 3, "M5", (low + high) / 2)
    assert first >= low and first + len(terms) * scan_pitch <= high, \
        f"{len(terms)} scan ports do not fit between {low:.1f} and {high:.1f} um"
    place_row(terms, "M5", south_edge, first, 3)

# AHB-Lite and the fabric clock on the west edge, inside the south strip.
fabric = terms_matching(["hclk", "hresetn", "ahb_*"])
fabric_step = math.floor((row_y[0] - 2 * corner_gap) / len(fabric) / pitch_of("M4"))
place_row(fabric, "M4", west_edge, centred(len(fabric), fabric_step, "M4", row_y[0] / 2), fabric_step)

unplaced = [term.getName() for term in block.getBTerms() if term.getName() not in placed]
assert not unplaced, f"ports without a place: {unplaced[:10]}"

design.writeDb(f"{stage}/tmu.odb")
