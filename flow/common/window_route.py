# ============================================================================
# window_route.py
# Detailed route of the touched nets in windows beside held wiring
# ============================================================================

import argparse
import os
import sys

import odb

env = os.environ
parser = argparse.ArgumentParser()
parser.add_argument("step", choices=["windows", "waves", "route", "splice"])
parser.add_argument("--window", type=int, default=0)
args = parser.parse_args()
stage = env["STAGE_DIR"]


def fail(message):
    sys.exit(f"window_route.py: {message}")


def note(message):
    print(f"window_route.py: {message}", flush=True)


def read(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        fail(f"{path} cannot be read")
    return db


def guide_box(net, grow):
    boxes = [guide.getBox() for guide in net.getGuides()]
    if not boxes:
        return None
    return (min(box.xMin() for box in boxes) - grow, min(box.yMin() for box in boxes) - grow,
            max(box.xMax() for box in boxes) + grow, max(box.yMax() for box in boxes) + grow)


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def merge(a, b):
    return (min(a[0], b[0]), min(a[1], b[1]), max(a[2], b[2]), max(a[3], b[3]))


def overlaps(box, x0, y0, x1, y1):
    return x0 <= box[2] and box[0] <= x1 and y0 <= box[3] and box[1] <= y1


with open(env["TOUCHED_NETS"]) as listing:
    touched = sorted({line.strip() for line in listing if line.strip()})

# ----------------------------------------------------------------------------
# Windows
# ----------------------------------------------------------------------------

# The detailed router's memory follows the area that its workers sweep, not
# the nets that it routes: on the whole slice it passed 9.5 GB with every
# untouched net left out. The touched nets are therefore routed in windows
# of at most ECO_ROUTE_WINDOW of the die, one session each.
if args.step == "windows":
    block = read(env["PATCHED_DB"]).getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    halo = int(float(env["ECO_ROUTE_HALO_UM"]) * units)
    die = block.getDieArea()
    limit = float(env["ECO_ROUTE_WINDOW"]) * die.dx() * die.dy()
    boxes = []
    for name in touched:
        box = guide_box(block.findNet(name), halo)
        if box is not None:
            boxes.append((box, name))
    boxes.sort(key=lambda item: -area(item[0]))
    windows = []
    # With ECO_ROUTE_TILES (columns and rows), each net goes to the tile of
    # its centre and a window spans its tile's nets. Tiles are listed by
    # the parity of their column and row, so that windows of one class
    # rarely overlap and can be routed side by side.
    tiles = env.get("ECO_ROUTE_TILES", "").split()
    if tiles:
        columns, rows = int(tiles[0]), int(tiles[1])
        grouped = {}
        for box, name in boxes:
            column = min(columns - 1, max(0, ((box[0] + box[2]) // 2 - die.xMin()) * columns // die.dx()))
            row = min(rows - 1, max(0, ((box[1] + box[3]) // 2 - die.yMin()) * rows // die.dy()))
            tile = grouped.setdefault((column % 2, row % 2, column, row), {"box": box, "nets": []})
            tile["box"] = merge(tile["box"], box)
            tile["nets"].append(name)
        windows = [grouped[key] for key in sorted(grouped)]
        boxes = []
    for box, name in boxes:
        best = None
        for window in windows:
            grown = merge(window["box"], box)
            if area(grown) <= limit and (best is None or area(grown) - area(window["box"]) <
                                         area(merge(best["box"], box)) - area(best["box"])):
                best = window
        if best is None:
            if area(box) > limit:
                fail(f"net {name} alone needs more than the window limit")
            windows.append({"box": box, "nets": [name]})
        else:
            best["box"] = merge(best["box"], box)
            best["nets"].append(name)
    with open(f"{stage}/windows.txt", "w") as listing:
        listing.write("# Written by flow/common/window_route.py: window x0 y0 x1 y1, then its nets\n")
        for index, window in enumerate(windows):
            x0, y0, x1, y1 = (max(window["box"][0], die.xMin()), max(window["box"][1], die.yMin()),
                              min(window["box"][2], die.xMax()), min(window["box"][3], die.yMax()))
            listing.write(f"window {index} {x0} {y0} {x1} {y1}\n")
            listing.writelines(f"  {name}\n" for name in window["nets"])
    note(f"{sum(len(w['nets']) for w in windows)} routed nets in {len(windows)} windows, "
         + ", ".join(f"{100 * area(w['box']) / (die.dx() * die.dy()):.0f}%" for w in windows))
    sys.exit(0)

windows = []
with open(f"{stage}/windows.txt") as listing:
    for line in listing:
        fields = line.split()
        if fields and fields[0] == "window":
            windows.append({"box": tuple(int(value) for value in fields[2:6]), "nets": []})
        elif fields and not line.startswith("#"):
            windows[-1]["nets"].append(fields[0])

# ----------------------------------------------------------------------------
# Waves
# ----------------------------------------------------------------------------

# A window waits only for the earlier windows that it overlaps, since only
# their wires can stand as its obstructions. Windows of one wave can be
# routed side by side.
if args.step == "waves":
    waves = []
    for index, window in enumerate(windows):
        waves.append(1 + max([waves[earlier] for earlier in range(index)
                              if overlaps(windows[earlier]["box"], *window["box"])], default=-1))
    for index, wave in enumerate(waves):
        print(f"{wave} {index}")
    sys.exit(0)

# ----------------------------------------------------------------------------
# One window
# ----------------------------------------------------------------------------

if args.step == "route":
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(env["PATCHED_DB"])
    design.evalTclString(f"set_thread_count {env['ROUTE_THREADS']}")
    block = design.getBlock()
    window = windows[args.window]
    box = window["box"]
    mine = set(window["nets"])
    units = block.getDbUnitsPerMicron()
    margin = int(float(env["ECO_ROUTE_MARGIN_UM"]) * units)

    # Guide boxes of this window's nets, grown by the margin
    near = []
    for name in mine:
        for guide in block.findNet(name).getGuides():
            found = guide.getBox()
            near.append((found.xMin() - margin, found.yMin() - margin,
                         found.xMax() + margin, found.yMax() + margin))

    # The guide boxes are looked up by buckets, since a window can hold
    # thousands of nets and every held shape in it is tested.
    bucket = 4 * units
    buckets = {}
    for item in near:
        for x in range(item[0] // bucket, item[2] // bucket + 1):
            for y in range(item[1] // bucket, item[3] // bucket + 1):
                buckets.setdefault((x, y), []).append(item)

    def wanted(x0, y0, x1, y1):
        if not overlaps(box, x0, y0, x1, y1):
            return False
        for x in range(x0 // bucket, x1 // bucket + 1):
            for y in range(y0 // bucket, y1 // bucket + 1):
                if any(overlaps(item, x0, y0, x1, y1) for item in buckets.get((x, y), ())):
                    return True
        return False

    count = 0

    def obstruct(layer, x0, y0, x1, y1):
        global count
        if wanted(x0, y0, x1, y1):
            odb.dbObstruction_create(block, layer, max(x0, box[0]), max(y0, box[1]),
                                     min(x1, box[2]), min(y1, box[3]))
            count += 1

    def obstruct_wire(wire, target):
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                shape = piece.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    x, y = shape.getViaXY()
                    for part in via.getBoxes():
                        target(part.getTechLayer(), part.xMin() + x, part.yMin() + y,
                               part.xMax() + x, part.yMax() + y)
                else:
                    target(shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())

    # Untouched nets, and touched nets of other windows, leave the copy; the
    # wiring of the first kind and that routed in earlier windows stand as
    # obstructions near this window's guides.
    held = 0
    for net in list(block.getNets()):
        if net.isSpecial() or net.getName() in mine:
            continue
        if net.getWire() is not None:
            obstruct_wire(net.getWire(), obstruct)
        odb.dbNet_destroy(net)
        held += 1
    for earlier in range(args.window):
        if not overlaps(windows[earlier]["box"], *box):
            continue
        routed = read(f"{stage}/window_{earlier}.odb").getChip().getBlock()
        tech_layers = {layer.getName(): layer for layer in design.getDb().getTech().getLayers()}
        for name in windows[earlier]["nets"]:
            net = routed.findNet(name)
            if net is not None and net.getWire() is not None:
                obstruct_wire(net.getWire(), lambda layer, *rect: obstruct(tech_layers[layer.getName()], *rect))

    # Cells, supply shapes and pins outside the window
    for inst in list(block.getInsts()):
        found = inst.getBBox()
        if not overlaps(box, found.xMin(), found.yMin(), found.xMax(), found.yMax()):
            odb.dbInst_destroy(inst)
    for net in block.getNets():
        if net.isSpecial():
            for wire in net.getSWires():
                for found in list(wire.getWires()):
                    if not overlaps(box, found.xMin(), found.yMin(), found.xMax(), found.yMax()):
                        odb.dbSBox_destroy(found)
    for term in list(block.getBTerms()):
        found = term.getBBox()
        if term.getNet() is None or not term.getNet().isSpecial():
            if not (found.xMin() >= box[0] and found.yMin() >= box[1]
                    and found.xMax() <= box[2] and found.yMax() <= box[3]):
                if term.getNet() is not None and term.getNet().getName() in mine:
                    fail(f"pin {term.getName()} of a window {args.window} net lies outside the window")
                odb.dbBTerm_destroy(term)
    for row in list(block.getRows()):
        found = row.getBBox()
        if not overlaps(box, found.xMin(), found.yMin(), found.xMax(), found.yMax()):
            odb.dbRow_destroy(row)

    # Die and gcell grid of the window, on the slice's gcell pitch
    grid = block.getGCellGrid()
    xs, ys = list(grid.getGridX()), list(grid.getGridY())
    step_x, step_y = xs[1] - xs[0], ys[1] - ys[0]
    x0 = xs[0] + (box[0] - xs[0]) // step_x * step_x
    y0 = ys[0] + (box[1] - ys[0]) // step_y * step_y
    x1 = xs[0] - (-(box[2] - xs[0]) // step_x) * step_x
    y1 = ys[0] - (-(box[3] - ys[0]) // step_y) * step_y
    block.setDieArea(odb.Rect(x0, y0, x1, y1))
    grid.resetGrid()
    grid.addGridPatternX(x0, (x1 - x0) // step_x, step_x)
    grid.addGridPatternY(y0, (y1 - y0) // step_y, step_y)
    note(f"window {args.window}: {len(mine)} nets in {(x1 - x0) / units:.1f} x {(y1 - y0) / units:.1f} um, "
         f"{held} nets left out, {count} obstructions")

    design.evalTclString(f"set_routing_layers -signal {env['MIN_LAYER']}-{env['MAX_LAYER']} "
                         f"-clock {env['CLOCK_MIN_LAYER']}-{env['MAX_LAYER']}")
    design.evalTclString(f"detailed_route -output_drc {stage}/route_drc_{args.window}.rpt "
                         f"-droute_end_iter {env['ECO_ROUTE_PASSES']} -verbose 1")
    odb.write_db(design.getDb(), f"{stage}/window_{args.window}.odb")
    sys.exit(0)

# ----------------------------------------------------------------------------
# New wires into the patched database
# ----------------------------------------------------------------------------

# A wire refers to its layers, vias and pins by their ids. Every copy comes
# from one database file and keeps the ids of what it keeps, so the wires
# can be appended as long as no router made a via of its own, which is
# checked.
patched_db = read(env["PATCHED_DB"])
patched = patched_db.getChip().getBlock()
vias = [via.getName() for via in patched.getVias()]
copied = 0
for index, window in enumerate(windows):
    routed = read(f"{stage}/window_{index}.odb").getChip().getBlock()
    if [via.getName() for via in routed.getVias()] != vias:
        fail(f"the router made vias of its own in window {index}, which the copy cannot carry")
    for name in window["nets"]:
        source = routed.findNet(name)
        target = patched.findNet(name)
        if source is None or target is None:
            fail(f"net {name} of window {index} is missing")
        if target.getWire() is not None:
            fail(f"net {name} kept its wire")
        if source.getWire() is None:
            fail(f"net {name} of window {index} has no wire after the route")
        odb.dbWire_create(target).append(source.getWire())
        copied += 1
unrouted = [name for name in touched if patched.findNet(name).getWire() is None
            and not any(name in window["nets"] for window in windows)]
note(f"{copied} nets routed in {len(windows)} windows; {len(unrouted)} touched nets need no wire")
odb.write_db(patched_db, env["OUTPUT_DB"])
