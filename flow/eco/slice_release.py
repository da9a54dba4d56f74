# ============================================================================
# slice_release.py
# Nets to route again after a windowed route's violations
# ============================================================================

import argparse
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("listing")
parser.add_argument("reports", nargs="*")
parser.add_argument("--halo-um", type=float, default=0.3)
parser.add_argument("--listed", action="append", default=[],
                    help="violations listed a line each: KIND/LAYER: NET [and NET] at X Y um")
args = parser.parse_args()


def fail(message):
    sys.exit(f"slice_release.py: {message}")


db = odb.dbDatabase.create()
if odb.read_db(db, args.database) is None:
    fail(f"{args.database} cannot be read")
block = db.getChip().getBlock()
tech = db.getTech()
units = block.getDbUnitsPerMicron()
halo = int(args.halo_um * units)

# ----------------------------------------------------------------------------
# Violations
# ----------------------------------------------------------------------------

violations = []
for report in args.reports:
    with open(report) as listing:
        text = listing.read()
    for entry in re.split(r"^violation type:", text, flags=re.MULTILINE)[1:]:
        found = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", entry)
        if found is None:
            fail(f"a violation of {report} has no box")
        names = re.findall(r"net:(\S+)", entry)
        box = tuple(int(round(float(value) * units)) for value in found.groups()[:4])
        violations.append({"layer": found.group(5), "box": box, "nets": names})

# A listed violation is a point. Clock nets in it stay held, as below.
for path in args.listed:
    with open(path) as listing:
        for line in listing:
            found = re.match(r"([^/]+)/(\S+): (\S+)(?: and (\S+))? at ([-\d.]+) ([-\d.]+) um", line.strip())
            if found is None:
                fail(f"unparsed line of {path}: {line.strip()}")
            x, y = (int(round(float(value) * units)) for value in found.groups()[4:6])
            violations.append({"layer": found.group(2), "box": (x, y, x, y),
                               "nets": [name for name in found.groups()[2:4] if name], "listed": True})

# ----------------------------------------------------------------------------
# Nets in violation and the held wiring beside them
# ----------------------------------------------------------------------------

released = set()
for violation in violations:
    for name in violation["nets"]:
        # The reports write a name as the database holds it, escapes and
        # all, but not always; a name that is not found so is tried without.
        net = (block.findNet(name) or block.findNet(name.replace("\\", ""))
               or block.findNet(name.replace("[", "\\[").replace("]", "\\]")))
        if net is None:
            fail(f"net {name} of the reports is not in {args.database}")
        if not net.isSpecial() and not (violation.get("listed") and net.getSigType() == "CLOCK"):
            released.add(net.getName())

# The violations lie mostly at a new cell's pins under untouched M2 tracks,
# against the held wiring or between two touched nets that the held wiring
# crowds onto one track. The untouched nets with shapes within the halo on
# the violation's layer or its cut layers are therefore routed again too,
# so that the router can move them as a full route would. Clock nets stay
# held, to keep the tree's wiring and its non-default rule.
def neighbours(layer):
    found = tech.findLayer(layer)
    names = {layer}
    if found is not None:
        for other in (found.getUpperLayer(), found.getLowerLayer()):
            if other is not None:
                names.add(other.getName())
    return names


for violation in violations:
    violation["near"] = neighbours(violation["layer"])
    x0, y0, x1, y1 = violation["box"]
    violation["grown"] = (x0 - halo, y0 - halo, x1 + halo, y1 + halo)


def shapes(wire):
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
                    yield (part.getTechLayer().getName(), part.xMin() + x, part.yMin() + y,
                           part.xMax() + x, part.yMax() + y)
            else:
                yield (shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def near(item):
    layer, x0, y0, x1, y1 = item
    return any(layer in violation["near"] and x0 <= violation["grown"][2] and violation["grown"][0] <= x1
               and y0 <= violation["grown"][3] and violation["grown"][1] <= y1 for violation in violations)


blockers = set()
if violations:
    for net in block.getNets():
        if (net.isSpecial() or net.getSigType() == "CLOCK" or net.getName() in released
                or net.getWire() is None):
            continue
        if any(near(item) for item in shapes(net.getWire())):
            blockers.add(net.getName())

# ----------------------------------------------------------------------------
# Wires over the pins of other nets
# ----------------------------------------------------------------------------

# A held wire can cross a new cell's pin, such as the M2 pin SE of an
# SDFHx1, and the windows' router, which takes the wire as an obstruction,
# reports no violation there. Every net with a wire on a pin of another net
# is therefore routed again.
step = 2 * units
pins = {}
for inst in block.getInsts():
    for term in inst.getITerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        owner = term.getNet().getName() if term.getNet() is not None else None
        for layer, box in term.getGeometries():
            if layer.getType() != "ROUTING":
                continue
            item = (layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), owner)
            for gx in range(box.xMin() // step, box.xMax() // step + 1):
                for gy in range(box.yMin() // step, box.yMax() // step + 1):
                    pins.setdefault((layer.getName(), gx, gy), []).append(item)


def on_foreign_pin(name, item):
    layer, x0, y0, x1, y1 = item
    for gx in range(x0 // step, x1 // step + 1):
        for gy in range(y0 // step, y1 // step + 1):
            for pin in pins.get((layer, gx, gy), []):
                if pin[5] != name and x0 <= pin[3] and pin[1] <= x1 and y0 <= pin[4] and pin[2] <= y1:
                    return True
    return False


crossing = set()
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None:
        continue
    if any(on_foreign_pin(net.getName(), item) for item in shapes(net.getWire())):
        crossing.add(net.getName())

with open(args.listing, "w") as listing:
    listing.writelines(f"{name}\n" for name in sorted(released | blockers | crossing))
print(f"slice_release.py: {len(violations)} violations in {len(args.reports)} reports, "
      f"{len(released)} nets in violation, {len(blockers)} held nets beside them, "
      f"{len(crossing)} nets on other nets' pins")
