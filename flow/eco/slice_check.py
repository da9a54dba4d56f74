# ============================================================================
# slice_check.py
# ECO slice against the frozen slice: outline, pins, macros, cells
# ============================================================================

import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("frozen")
parser.add_argument("eco")
parser.add_argument("--changes", help="hand-off list of the changed instances and nets")
parser.add_argument("--plant", choices=["outline", "pin", "macro", "cell"],
                    help="spoils the ECO database in memory, which the check must fail")
args = parser.parse_args()


def read(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        sys.exit(f"slice_check.py: {path} cannot be read")
    return db.getChip().getBlock()


frozen = read(args.frozen)
eco = read(args.eco)

def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------

if args.plant == "outline":
    die = eco.getDieArea()
    eco.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + 576, die.yMax()))
elif args.plant == "pin":
    term = sorted(eco.getBTerms(), key=lambda term: term.getName())[0]
    pin = list(term.getBPins())[0]
    box = pin.getBoxes()[0]
    layer, (x0, y0, x1, y1) = box.getTechLayer(), rect(box)
    odb.dbBox_destroy(box)
    odb.dbBox_create(pin, layer, x0 + 576, y0, x1 + 576, y1)
elif args.plant == "macro":
    macro = sorted((inst for inst in eco.getInsts() if inst.getMaster().isBlock()),
                   key=lambda inst: inst.getName())[0]
    macro.setPlacementStatus("PLACED")
    x, y = macro.getLocation()
    macro.setLocation(x + 576, y)
elif args.plant == "cell":
    kept = {inst.getName() for inst in frozen.getInsts()}
    cell = sorted((inst for inst in eco.getInsts() if inst.getName() in kept and inst.getMaster().getType() == "CORE"),
                  key=lambda inst: inst.getName())[0]
    cell.setPlacementStatus("PLACED")
    x, y = cell.getLocation()
    cell.setLocation(x + 576, y)

# ----------------------------------------------------------------------------
# Outline, pins and macros
# ----------------------------------------------------------------------------

failures = []


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def compare(what, before, after):
    if before != after:
        failures.append(f"{what}: {before} in the frozen slice, {after} after the ECO")


compare("outline die", rect(frozen.getDieArea()), rect(eco.getDieArea()))
compare("outline core", rect(frozen.getCoreArea()), rect(eco.getCoreArea()))
compare("outline rows", [(row.getName(), row.getOrigin(), row.getSiteCount()) for row in frozen.getRows()],
        [(row.getName(), row.getOrigin(), row.getSiteCount()) for row in eco.getRows()])


def pins(block):
    shapes = {}
    for term in block.getBTerms():
        shapes[term.getName()] = (term.getIoType(), term.getSigType(), sorted(
            (pin.getPlacementStatus(), box.getTechLayer().getName(), rect(box))
            for pin in term.getBPins() for box in pin.getBoxes()))
    return shapes


frozen_pins = pins(frozen)
eco_pins = pins(eco)
compare("pin names", sorted(frozen_pins), sorted(eco_pins))
for name in sorted(set(frozen_pins) & set(eco_pins)):
    before, after = frozen_pins[name], eco_pins[name]
    compare(f"pin {name}", (before[:2], [shape for shape in before[2] if shape not in after[2]]),
            (after[:2], [shape for shape in after[2] if shape not in before[2]]))


def macros(block):
    return {inst.getName(): (inst.getMaster().getName(), inst.getLocation(), inst.getOrient(),
                             inst.getPlacementStatus())
            for inst in block.getInsts() if inst.getMaster().isBlock()}


frozen_macros = macros(frozen)
eco_macros = macros(eco)
if not frozen_macros:
    failures.append("the frozen slice has no macro")
compare("macro names", sorted(frozen_macros), sorted(eco_macros))
for name in sorted(set(frozen_macros) & set(eco_macros)):
    compare(f"macro {name}", frozen_macros[name], eco_macros[name])

print(f"slice_check.py: outline, {len(frozen_pins)} pins and {len(frozen_macros)} macros compared")

# ----------------------------------------------------------------------------
# Changed instances and nets
# ----------------------------------------------------------------------------


def instances(block):
    return {inst.getName(): (inst.getMaster().getName(), inst.getLocation(), inst.getOrient(),
                             inst.getMaster().getType() == "CORE_SPACER")
            for inst in block.getInsts()}


def nets(block):
    found = {}
    for net in block.getNets():
        pins = sorted(f"{term.getInst().getName()}/{term.getMTerm().getName()}"
                      for term in net.getITerms())
        pins += sorted(term.getName() for term in net.getBTerms())
        wire = net.getWire()
        shapes = None
        if wire is not None:
            data = odb.dbWireDecoder()
            data.begin(wire)
            shapes = []
            while True:
                step = data.next()
                if step == odb.dbWireDecoder.END_DECODE:
                    break
                if step in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                    shapes.append(tuple(data.getPoint()))
                elif step in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
                    shapes.append("via")
                elif step == odb.dbWireDecoder.PATH:
                    layer = data.getLayer()
                    shapes.append(layer.getName() if layer else "path")
        found[net.getName()] = (pins, shapes)
    return found


frozen_insts = instances(frozen)
eco_insts = instances(eco)
changes = []
for name in sorted(set(frozen_insts) | set(eco_insts)):
    before = frozen_insts.get(name)
    after = eco_insts.get(name)
    if before == after:
        continue
    fill = (before or after)[3]
    if before is None:
        kind = "added"
    elif after is None:
        kind = "removed"
    elif before[0] != after[0]:
        kind = "resized"
    else:
        kind = "moved"
    changes.append(("fill" if fill else "instance", kind, name, (after or before)[0]))
    # A frozen cell may only be removed: the patch and the repair add and
    # move their own cells, and the repair keeps every frozen one.
    if not fill and kind in ("resized", "moved"):
        failures.append(f"cell {name}: {before[:3]} in the frozen slice, {after[:3]} after the ECO")

frozen_nets = nets(frozen)
eco_nets = nets(eco)
for name in sorted(set(frozen_nets) | set(eco_nets)):
    before = frozen_nets.get(name)
    after = eco_nets.get(name)
    if before is None:
        changes.append(("net", "added", name, ""))
    elif after is None:
        changes.append(("net", "removed", name, ""))
    elif before[0] != after[0]:
        changes.append(("net", "reconnected", name, ""))
    elif before[1] != after[1]:
        changes.append(("net", "rerouted", name, ""))

counts = {}
for group, kind, _, _ in changes:
    counts[(group, kind)] = counts.get((group, kind), 0) + 1
summary = ", ".join(f"{count} {group}s {kind}" for (group, kind), count in sorted(counts.items()))
print(f"slice_check.py: {summary or 'nothing changed'}")

if args.changes and not failures:
    with open(args.changes, "w") as listing:
        listing.write(f"# Written by flow/eco/slice_check.py from {args.frozen} and {args.eco}.\n"
                      "# Each line is: kind change name master. Fill is listed apart from the\n"
                      "# instances, since filler placement renews it around every change.\n")
        for group, kind, name, master in changes:
            listing.write(f"{group} {kind} {name} {master}".rstrip() + "\n")

for failure in failures:
    print(f"FAIL {failure}")
if failures:
    sys.exit(f"slice_check.py: {len(failures)} differences in outline, pins, macros or frozen cells")
print("slice_check.py: outline, pins, macros and kept frozen cells unchanged")
