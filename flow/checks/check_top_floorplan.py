# ============================================================================
# check_top_floorplan.py
# Top floorplan, pin, layer and scan targets on a placed database
# ============================================================================

import fnmatch
import os
import re
import sys

from openroad import Design, Tech

# Targets of the specification
ASPECT_MAX         = 1.25
NOTCH_WIDTH_SHARE  = 0.40
NOTCH_HEIGHT_SHARE = 0.45
SHARE_TOLERANCE    = 0.01
CHANNEL_MAX        = 10.0
GRID_X             = 0.576
GRID_Y             = 0.192
CORNER_REACH       = 100.0
CENTRE_TOLERANCE   = 5.0
LAYERS             = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
SIGNAL_LAYERS      = ["M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS      = ["M8", "M9"]
CHAINS_MAX         = 72
CHAIN_LENGTH_MAX   = 250
CLOCKS             = ["clk", "hclk"]

if len(sys.argv) != 2:
    sys.exit("usage: check_top_floorplan.py PLACED_ODB")

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
scale = block.getDbUnitsPerMicron()
rules = {}


def check(rule, condition, message):
    """Records one item of a rule, which passes when all its items do."""
    rules.setdefault(rule, True)
    if not condition:
        rules[rule] = False
        print(f"FAIL {rule}: {message}")


def microns(value):
    return value / scale


# ----------------------------------------------------------------------------
# Outline and notch
# ----------------------------------------------------------------------------

box = block.getDieArea()
width, height = microns(box.dx()), microns(box.dy())
check("outline", box.xMin() == 0 and box.yMin() == 0, "die does not start at the origin")
check("outline", max(width, height) / min(width, height) <= ASPECT_MAX,
      f"bounding box {width:.1f} x {height:.1f} um is not near square")

corners = []
for point in block.getDieAreaPolygon().getPoints():
    corner = (microns(point.getX()), microns(point.getY()))
    if corner not in corners:
        corners.append(corner)
inner = [(x, y) for x, y in corners if 0 < x < width and 0 < y < height]
check("outline", len(corners) == 6 and len(inner) == 1,
      f"die outline has {len(corners)} corners, {len(inner)} of them inner; an L needs 6 and 1")
notch_x, notch_y = inner[0] if len(inner) == 1 else (width, height)
check("notch", (width, notch_y) in corners and (notch_x, height) in corners,
      "the notch is not at the north-east corner")
for share, expected, name in (((width - notch_x) / width, NOTCH_WIDTH_SHARE, "width"),
                              ((height - notch_y) / height, NOTCH_HEIGHT_SHARE, "height")):
    check("notch", abs(share - expected) <= SHARE_TOLERANCE,
          f"notch takes {share:.1%} of the {name}, not {expected:.0%}")


def in_notch(x1, y1, x2, y2):
    return x2 > notch_x and y2 > notch_y and x1 < width and y1 < height


# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

slices = [inst for inst in block.getInsts() if inst.getMaster().getName() == "tmu_slice"]
check("slices", len(slices) == 8, f"{len(slices)} slices placed, not 8")
outlines = {}
for inst in slices:
    name = inst.getName()
    x, y = inst.getLocation()
    check("slices", inst.getOrient() == "R0", f"{name} is {inst.getOrient()}, not R0")
    check("slices", inst.isFixed(), f"{name} is not fixed")
    check("origin_grid", x % round(GRID_X * scale) == 0 and y % round(GRID_Y * scale) == 0,
          f"{name} origin ({microns(x):.3f}, {microns(y):.3f}) is off the {GRID_X} x {GRID_Y} um grid")
    outline = inst.getBBox()
    outlines[name] = [microns(value) for value in (outline.xMin(), outline.yMin(),
                                                   outline.xMax(), outline.yMax())]
    check("slices", not in_notch(*outlines[name]) and outlines[name][2] <= width
          and outlines[name][3] <= height, f"{name} leaves the L")

# The nearest slice to the east and to the north of each slice, where one
# faces it, must stand within one channel.
for name, (x1, y1, x2, y2) in outlines.items():
    east = [other[0] - x2 for other in outlines.values()
            if other[0] >= x2 and other[1] < y2 and other[3] > y1]
    north = [other[1] - y2 for other in outlines.values()
             if other[1] >= y2 and other[0] < x2 and other[2] > x1]
    for gaps, side in ((east, "east"), (north, "north")):
        if gaps:
            check("channels", min(gaps) <= CHANNEL_MAX + 1e-6,
                  f"channel {side} of {name} is {min(gaps):.3f} um, over {CHANNEL_MAX}")

# The south strip runs under the lowest slice row.
south_strip = min((outline[1] for outline in outlines.values()), default=0.0)

columns = sorted({outline[0] for outline in outlines.values()})
column_b = next((o for o in outlines.values() if len(columns) == 3 and o[0] == columns[1]), None)
check("slices", column_b is not None, f"slices stand in {len(columns)} columns, not 3")

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

for inst in block.getInsts():
    if inst.isPlaced() and not inst.isBlock():
        x1, y1, x2, y2 = [microns(v) for v in (inst.getBBox().xMin(), inst.getBBox().yMin(),
                                              inst.getBBox().xMax(), inst.getBBox().yMax())]
        if in_notch(x1, y1, x2, y2):
            check("notch", False, f"{inst.getName()} is placed in the notch")
            break

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

#             patterns                                    side
port_sides = [(["hash0_*", "hash1_*", "build_*", "clk", "rst_n"], "notch"),
              (["col0_*", "col1_*", "scan_*"],                       "south"),
              (["ahb_*", "hclk", "hresetn"],                         "west")]

column_pins = []
for term in block.getBTerms():
    name = term.getName()
    side = next((side for patterns, side in port_sides
                 if any(fnmatch.fnmatchcase(name, p) for p in patterns)), None)
    pins = list(term.getBPins())
    check("port_sides", side is not None, f"port {name} has no side among the targets")
    check("port_sides", len(pins) == 1 and len(pins[0].getBoxes()) == 1, f"port {name} has no single pin shape")
    if side is None or len(pins) != 1 or len(pins[0].getBoxes()) != 1:
        continue
    shape = pins[0].getBoxes()[0]
    layer = shape.getTechLayer().getName()
    x1, y1, x2, y2 = [microns(v) for v in (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())]
    check("port_layers", layer in SIGNAL_LAYERS, f"port {name} is on {layer}")
    if side == "notch":
        on_west_face = abs(x2 - notch_x) < 1e-6 and y1 >= notch_y
        on_south_face = abs(y2 - notch_y) < 1e-6 and x1 >= notch_x
        reach = max(x1 - notch_x, y1 - notch_y)
        check("port_sides", (on_west_face or on_south_face) and reach <= CORNER_REACH,
              f"port {name} at ({x1:.3f}, {y1:.3f}) is not on the notch within {CORNER_REACH} um of its corner")
    elif side == "south":
        check("port_sides", y1 == 0, f"port {name} at ({x1:.3f}, {y1:.3f}) is not on the south edge")
        if name.startswith("col"):
            column_pins.append((x1 + x2) / 2)
    else:
        check("port_sides", x1 == 0 and y2 <= south_strip,
              f"port {name} at ({x1:.3f}, {y1:.3f}) is not on the west edge within the south strip")

if column_pins and column_b is not None:
    middle = (min(column_pins) + max(column_pins)) / 2
    column_middle = (column_b[0] + column_b[2]) / 2
    check("column_ports", abs(middle - column_middle) <= CENTRE_TOLERANCE,
          f"column-writer ports centred at x {middle:.1f}, column B at {column_middle:.1f}")

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

settings = os.environ
check("layers", settings.get("MIN_LAYER") in SIGNAL_LAYERS and settings.get("MAX_LAYER") == SIGNAL_LAYERS[-1],
      f"flow routes signals on {settings.get('MIN_LAYER')} to {settings.get('MAX_LAYER')}, not M2 to M7")
high_signals, routed, supply_layers = set(), set(), {layer: set() for layer in SUPPLY_LAYERS}
for net in block.getNets():
    supply = net.getSigType() in ("POWER", "GROUND")
    for wire in net.getSWires():
        for shape in wire.getWires():
            layer = None if shape.isVia() else shape.getTechLayer().getName()
            if layer in supply_layers:
                supply_layers[layer].add(net.getName())
            if layer and not supply and LAYERS.index(layer) > LAYERS.index(SIGNAL_LAYERS[-1]):
                high_signals.add(net.getName())
    if net.getWire() is not None and not supply:
        routed.add(net.getName())
check("layers", not high_signals, f"signal nets above {SIGNAL_LAYERS[-1]}: {sorted(high_signals)[:4]}")
check("layers", not routed, f"{len(routed)} signal nets already routed at placement")
for layer, nets in supply_layers.items():
    check("layers", nets == {"VDD", "VSS"}, f"{layer} carries {sorted(nets)}, not the two supplies")

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each chain is traced in the database from its scan_in port, through any
# repair buffers, to the next scan flop's SI pin and on from its QN.


def clock_port(net):
    for _ in range(64):
        ports = [t.getName() for t in net.getBTerms() if t.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        drivers = [t for t in net.getITerms() if t.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        pin = "CLK" if inst.getMaster().getName().startswith("ICG") else "A"
        if inst.findITerm(pin) is None:
            return None
        net = inst.findITerm(pin).getNet()
    return None


def next_scan_flop(net, seen):
    """The scan flop whose SI the net reaches through buffers, and the port it reaches."""
    found, ports = [], [t.getName() for t in net.getBTerms() if t.getIoType() == "OUTPUT"]
    for term in net.getITerms():
        if not term.isInputSignal() or term.getInst().getName() in seen:
            continue
        inst = term.getInst()
        master = inst.getMaster().getName()
        if term.getMTerm().getName() == "SI" and master.startswith("SDF"):
            found.append(inst)
        elif master.startswith("BUF") and inst.findITerm("Y").getNet() is not None:
            seen.add(inst.getName())
            more, more_ports = next_scan_flop(inst.findITerm("Y").getNet(), seen)
            found += more
            ports += more_ports
    return found, ports


flops = [inst for inst in block.getInsts() if inst.getMaster().isSequential()
         and not inst.getMaster().getName().startswith("ICG") and not inst.isBlock()]
scan_flops = {inst.getName() for inst in flops if inst.getMaster().getName().startswith("SDF")}
plain = [inst.getName() for inst in flops if inst.getName() not in scan_flops]


def first_stage(name):
    return re.search(r"sync\.stage1(\[\d+\])?$", name) is not None


check("full_scan", all(first_stage(name) for name in plain),
      f"{len(plain)} plain flops, not all synchronizer first stages: {plain[:4]}")

width = sum(1 for term in block.getBTerms() if term.getName().startswith("scan_in["))
first_bit = width - CHAINS_MAX
chained = set()
chains = 0
for bit in range(first_bit, first_bit + CHAINS_MAX):
    port = block.findBTerm(f"scan_in[{bit}]")
    if port is None or port.getNet() is None:
        continue
    net, members, clocks, ends = port.getNet(), [], set(), []
    seen = set()
    while True:
        found, ends = next_scan_flop(net, seen)
        if len(found) != 1:
            break
        inst = found[0]
        seen.add(inst.getName())
        members.append(inst.getName())
        clocks.add(clock_port(inst.findITerm("CLK").getNet()))
        net = inst.findITerm("QN").getNet()
    if not members:
        continue
    chains += 1
    chained.update(members)
    check("chains", ends == [f"scan_out[{bit}]"] and len(found) == 0,
          f"chain {bit} ends at {ends or found[:2]}, not at scan_out[{bit}]")
    check("chain_length", len(members) <= CHAIN_LENGTH_MAX,
          f"chain {bit} has {len(members)} flops, over {CHAIN_LENGTH_MAX}")
    check("chain_domains", len(clocks) == 1 and clocks <= set(CLOCKS),
          f"chain {bit} mixes or misses clock domains: {sorted(map(str, clocks))}")
    check("chain_domains", not any(first_stage(name) for name in members),
          f"chain {bit} passes a synchronizer first stage")

check("chain_count", 0 < chains <= CHAINS_MAX, f"{chains} top chains, limit {CHAINS_MAX}")
asked_chains = int(settings.get("SCAN_CHAINS", "0"))
asked_length = int(settings.get("SCAN_LENGTH_MAX", "0"))
check("chain_count", 0 < asked_chains <= CHAINS_MAX and 0 < asked_length <= CHAIN_LENGTH_MAX,
      f"flow asks for {asked_chains} chains of at most {asked_length} flops")
check("full_scan", chained == scan_flops, f"{len(scan_flops - chained)} scan flops on no chain")

passed = sum(rules.values())
print(f"check_top_floorplan: {passed} passed, {len(rules) - passed} failed")
sys.exit(0 if all(rules.values()) else 1)
