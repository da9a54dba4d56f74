# ============================================================================
# check_slice_floorplan.py
# Placed slice against its floorplan and scan targets
# ============================================================================

import fnmatch
import os
import sys

import odb

env = os.environ
if len(sys.argv) != 4:
    raise SystemExit("usage: check_slice_floorplan.py FLOORPLAN_DB PLACED_DB CHAIN_LIST")
floorplan_path, placed_path, chain_path = sys.argv[1:]
failures = []


def check(condition, message):
    print(f"{'pass' if condition else 'FAIL'}  {message}")
    if not condition:
        failures.append(message)


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def on_grid(value, grid):
    return value % grid == 0


# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

start = load(floorplan_path)
block = load(placed_path)
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
core_area = core.dx() * core.dy()

start_area = sum(inst.getMaster().getArea() for inst in start.getInsts()
                 if inst.getMaster().getType() != "CORE_WELLTAP")
utilization = start_area / core_area
target = float(env["UTILIZATION"])
check(target - 0.01 <= utilization <= target,
      f"starting utilization {utilization:.3f} within 1 point under {target:.2f}")

aspect = max(die.dx(), die.dy()) / min(die.dx(), die.dy())
check(aspect <= float(env["ASPECT_MAX"]),
      f"aspect {aspect:.3f} at most {env['ASPECT_MAX']}")

grid_x = round(float(env["GRID_X"]) * dbu)
grid_y = round(float(env["GRID_Y"]) * dbu)
check(all(on_grid(value, grid_x) for value in (die.xMin(), die.xMax()))
      and all(on_grid(value, grid_y) for value in (die.yMin(), die.yMax())),
      f"outline {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um on the "
      f"{env['GRID_X']} x {env['GRID_Y']} um grid")

# ----------------------------------------------------------------------------
# SRAM ranks, halos and rows
# ----------------------------------------------------------------------------

macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
even = [inst for inst in macros if fnmatch.fnmatch(inst.getName(), env["EVEN_RANK"])]
odd = [inst for inst in macros if fnmatch.fnmatch(inst.getName(), env["ODD_RANK"])]
check(len(macros) == 8 and len(even) == 4 and len(odd) == 4,
      f"{len(macros)} SRAMs, {len(even)} even and {len(odd)} odd")
check(all(inst.getOrient() == "R0" for inst in macros), "every SRAM in R0, pins on its west edge")
check(all(inst.getPlacementStatus() in ("FIRM", "LOCKED") for inst in macros),
      "every SRAM fixed")
check(len({inst.getBBox().yMax() for inst in even}) == 1
      and all(core.yMax() - inst.getBBox().yMax() < grid_y for inst in even),
      "even rank in one row along the north edge")
check(len({inst.getBBox().yMin() for inst in odd}) == 1
      and all(inst.getBBox().yMin() - core.yMin() < grid_y for inst in odd),
      "odd rank in one row along the south edge")

halo_min = round(float(env["MACRO_HALO"]) * dbu)
halos = [inst.getHalo() for inst in macros]
check(all(halo is not None and min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) >= halo_min
          for halo in halos),
      f"every SRAM has a halo of at least {env['MACRO_HALO']} um")


def overlaps(box, x0, y0, x1, y1):
    return box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax()


crowded = [(row.getName(), inst.getName()) for row in block.getRows() for inst in macros
           if overlaps(row.getBBox(), inst.getBBox().xMin() - halo_min,
                       inst.getBBox().yMin() - halo_min, inst.getBBox().xMax() + halo_min,
                       inst.getBBox().yMax() + halo_min)]
check(not crowded, f"no row inside an SRAM halo {crowded[:3]}")

channels = []
for inst in macros:
    box = inst.getBBox()
    west = [other.getBBox().xMax() for other in macros if other is not inst
            and other.getBBox().xMax() <= box.xMin() and other.getBBox().yMin() < box.yMax()
            and box.yMin() < other.getBBox().yMax()]
    channels.append((box.xMin() - max(west + [core.xMin()])) / dbu)
check(min(channels) >= 2 * float(env["MACRO_HALO"]),
      f"every SRAM pin edge faces a channel of at least {min(channels):.1f} um")

reserves = [blockage for blockage in block.getBlockages() if blockage.getMaxDensity() < 100]
check(len(reserves) == 1, "one ECO reserve with a density limit")
for reserve in reserves:
    box = reserve.getBBox()
    limit = reserve.getMaxDensity() / 100
    used = sum(inst.getMaster().getArea() for inst in block.getInsts()
               if not inst.getMaster().isBlock() and overlaps(box, *inst.getLocation(), *inst.getLocation()))
    density = used / (box.getDX() * box.getDY())
    check(limit <= float(env["ECO_DENSITY"]) and density <= limit,
          f"ECO reserve density {density:.2f} within its limit {limit:.2f}")
    reach = 10 * dbu
    starts = [inst for inst in block.getInsts()
              if any(fnmatch.fnmatch(inst.getName(), pattern) for pattern in env["ECO_START"].split())]
    near = [inst for inst in starts
            if box.yMin() - reach <= inst.getLocation()[1] <= box.yMax() + reach]
    check(starts and len(near) >= 0.75 * len(starts),
          f"{len(near)} of {len(starts)} extractor output registers within 10 um of the ECO reserve")

# ----------------------------------------------------------------------------
# Pins and layers
# ----------------------------------------------------------------------------

tech = block.getDb().getTech()
top = tech.findLayer(env["MAX_LAYER"]).getRoutingLevel()
check(0 < block.getMaxRoutingLayer() <= top,
      f"routing stops at {env['MAX_LAYER']}")

sides = {"north": env["NORTH_PINS"].split(), "south": env["SOUTH_PINS"].split()}
pin_layers = {env["PIN_LAYER_HORIZONTAL"], env["PIN_LAYER_VERTICAL"]}
misplaced = []
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        layers = {box.getTechLayer().getName() for pin in term.getBPins() for box in pin.getBoxes()}
        if layers != {env["SUPPLY_LAYER"]}:
            misplaced.append(f"{term.getName()} on {sorted(layers)}")
        continue
    name = term.getName()
    side = [edge for edge, patterns in sides.items()
            if any(fnmatch.fnmatch(name, pattern) for pattern in patterns)]
    boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
    if len(side) != 1 or not boxes:
        misplaced.append(f"{name} has no single side or no pin")
        continue
    for box in boxes:
        edge = box.yMax() if side[0] == "north" else box.yMin()
        wanted = die.yMax() if side[0] == "north" else die.yMin()
        if edge != wanted or box.getTechLayer().getName() not in pin_layers:
            misplaced.append(f"{name} not on the {side[0]} edge in {sorted(pin_layers)}")
check(not misplaced, f"pin sides and layers {misplaced[:4]}")

def top_layer(box):
    if box.getTechLayer() is not None:
        return box.getTechLayer()
    via = box.getTechVia() or box.getBlockVia()
    return via.getTopLayer()


high = [f"{net.getName()} on {top_layer(box).getName()}" for net in block.getNets()
        if net.isSpecial() for wire in net.getSWires() for box in wire.getWires()
        if top_layer(box).getRoutingLevel() > top]
check(not high, f"no supply wire above {env['MAX_LAYER']} {high[:3]}")

# ----------------------------------------------------------------------------
# Threshold-voltage mix
# ----------------------------------------------------------------------------

cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()
         and inst.getMaster().getType() != "CORE_WELLTAP"]
slvt = sum(1 for inst in cells if fnmatch.fnmatch(inst.getMaster().getName(), env["SLVT_PATTERN"]))
check(slvt <= float(env["SLVT_SHARE_MAX"]) * len(cells),
      f"SLVT {slvt} of {len(cells)} cells ({slvt / len(cells):.3f})")

# ----------------------------------------------------------------------------
# Scan chains, traced in the database
# ----------------------------------------------------------------------------

first_stages = set()
with open(env["SYNC_LIST"]) as listing:
    first_stages = {line.strip().split("/", 1)[-1] for line in listing if line.strip()}


def clock_of(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        ports = [term.getName() for term in net.getBTerms()]
        if ports:
            return ports[0]
        driver = [term for term in net.getITerms() if term.isOutputSignal()][0].getInst()
        source = "CLK" if driver.getMaster().getName().startswith("ICG") else None
        inputs = [term for term in driver.getITerms() if term.isInputSignal()
                  and (source is None or term.getMTerm().getName() == source)]
        net = inputs[0].getNet()
    return None


scan_flops = {inst.getName() for inst in block.getInsts()
              if inst.getMaster().getName().startswith("SDFH")}


def next_in_chain(net):
    # Repair may put buffers on a chain link, so the search passes them.
    nets = [net]
    for _ in range(16):
        flops = [term.getInst() for net in nets for term in net.getITerms()
                 if term.getMTerm().getName() == "SI"]
        ports = [term.getName() for net in nets for term in net.getBTerms()]
        if flops or ports:
            return flops, ports
        nets = [term.getInst().findITerm("Y").getNet() for net in nets
                for term in net.getITerms()
                if term.isInputSignal() and term.getInst().getMaster().getName().startswith("BUF")]
    return [], []


traced = {}
for term in block.getBTerms():
    if not term.getName().startswith("scan_in["):
        continue
    chain = []
    flops, ports = next_in_chain(term.getNet())
    while len(flops) == 1 and len(chain) <= len(scan_flops):
        chain.append(flops[0])
        flops, ports = next_in_chain(flops[0].findITerm("QN").getNet())
    if chain:
        traced[term.getName()] = (chain, ports if not flops else [])

lengths = [len(chain) for chain, _ in traced.values()]
check(0 < len(traced) <= int(env["SCAN_CHAINS"]),
      f"{len(traced)} chains, at most {env['SCAN_CHAINS']}")
check(lengths and max(lengths) <= int(env["SCAN_LENGTH_MAX"]),
      f"longest chain {max(lengths or [0])} flops, at most {env['SCAN_LENGTH_MAX']}")
check(all(len(ends) == 1 and ends[0].startswith("scan_out[") for _, ends in traced.values()),
      "every chain ends on a scan_out port")
check(sum(lengths) == len(scan_flops),
      f"{sum(lengths)} of {len(scan_flops)} scan flops in chains")
domains = [{clock_of(inst) for inst in chain} for chain, _ in traced.values()]
check(all(len(domain) == 1 and None not in domain for domain in domains),
      "every chain in one clock domain")
check(not any(chain[-1].getName().replace("\\", "") in first_stages for chain, _ in traced.values()),
      "no chain ends on a synchronizer first stage")

listed = {}
with open(chain_path) as listing:
    for line in listing:
        words = line.split()
        if words and words[0] == "chain":
            current = listed.setdefault(words[2], [])
        elif words and not line.startswith("#"):
            current.append(words[0])
check(listed == {name: [inst.getName() for inst in chain] for name, (chain, _) in traced.items()},
      "chain list matches the database")

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if failures:
    raise SystemExit(f"check_slice_floorplan: {len(failures)} failed")
print("check_slice_floorplan: PASS")
