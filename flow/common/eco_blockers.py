# ============================================================================
# eco_blockers.py
# Kept wires over changed cells join the touched nets
# ============================================================================

import os
import sys

import odb

env = os.environ


def fail(message):
    sys.exit(f"eco_blockers.py: {message}")


# A kept wire on the lower layers over a pin of a new, resized or moved
# cell blocks it: as an obstruction in the windowed route it left shorts at the
# new cells' pins (run 049). Such nets lose their wires too and are routed
# again with the touched nets, on the guides of the incremental global
# route. Every other net's guides are cleared, since window_route.py takes
# the nets that have guides.
db = odb.dbDatabase.create()
if odb.read_db(db, env["PATCHED_DB"]) is None:
    fail(f"{env['PATCHED_DB']} cannot be read")
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()
margin = int(float(env["ECO_BLOCKER_MARGIN_UM"]) * units)
layers = set(env["ECO_BLOCKER_LAYERS"].split())
bucket = 5 * units

with open(env["TOUCHED_NETS"]) as listing:
    touched = {line.strip() for line in listing if line.strip()}
with open(env["CHANGED_INSTANCES"]) as listing:
    changed = [line.strip() for line in listing if line.strip()]

boxes = {}
for name in changed:
    inst = block.findInst(name)
    if inst is None:
        continue
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = iterm.getBBox()
        found = (box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)
        for x in range(found[0] // bucket, found[2] // bucket + 1):
            for y in range(found[1] // bucket, found[3] // bucket + 1):
                boxes.setdefault((x, y), []).append(found)


def crosses(x0, y0, x1, y1):
    for x in range(x0 // bucket, x1 // bucket + 1):
        for y in range(y0 // bucket, y1 // bucket + 1):
            for box in boxes.get((x, y), ()):
                if x0 < box[2] and box[0] < x1 and y0 < box[3] and box[1] < y1:
                    return True
    return False


def blocks(wire):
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
                    if part.getTechLayer().getName() in layers and crosses(
                            part.xMin() + x, part.yMin() + y, part.xMax() + x, part.yMax() + y):
                        return True
            elif shape.getTechLayer().getName() in layers and crosses(
                    shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()):
                return True
    return False


added = []
for net in block.getNets():
    if net.isSpecial() or net.getName() in touched or net.getWire() is None:
        continue
    if blocks(net.getWire()):
        added.append(net)
for net in added:
    if not net.getGuides():
        fail(f"net {net.getName()} crosses a changed cell but has no guide")
    odb.dbWire_destroy(net.getWire())
    touched.add(net.getName())

for net in block.getNets():
    if not net.isSpecial() and net.getName() not in touched:
        net.clearGuides()

with open(env["TOUCHED_NETS"], "w") as listing:
    listing.writelines(f"{name}\n" for name in sorted(touched))
print(f"eco_blockers.py: {len(changed)} changed cells, {len(added)} kept nets cross them, "
      f"{len(touched)} nets to route", flush=True)
odb.write_db(db, env["PATCHED_DB"])
