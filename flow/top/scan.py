# ============================================================================
# scan.py
# Top scan flop swap and chain stitching by domain
# ============================================================================

import math
import os
import re

import odb
import openroad
from openroad import Design, Tech

env = os.environ
openroad.set_thread_count(int(env["THREADS"]))

chain_count = int(env["SCAN_CHAINS"])
fabric_chains = int(env["SCAN_FABRIC_CHAINS"])
length_max = int(env["SCAN_LENGTH_MAX"])
band_height = float(env["SCAN_BAND"])
scan_map = dict(pair.split(":") for pair in env["SCAN_FLOP_MAP"].split())

tech = Tech()
design = Design(tech)
design.readDb(env["INPUT_DB"])
block = design.getBlock()
db = design.getDb()


def fail(message):
    raise SystemExit(f"scan.py: {message}")


# ----------------------------------------------------------------------------
# Flops and their clock domains
# ----------------------------------------------------------------------------

# Synthesis lists the synchronizer first stages. They keep their plain flops
# and join no chain, so no chain ends on one.
first_stages = set()
with open(env["SYNC_LIST"]) as listing:
    for line in listing:
        if line.strip():
            name = line.strip().split("/", 1)[-1].replace("\\", "")
            first_stages.add(re.sub(r"\$_DFF\w*_\.Q$", "", name))


def clock_port(net):
    """Follows a clock net back through buffers and clock gates to its port."""
    for _ in range(64):
        ports = [term.getName() for term in net.getBTerms() if term.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1:
            fail(f"clock net {net.getName()} has {len(drivers)} drivers")
        inst = drivers[0].getInst()
        if inst.getMaster().getName().startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
            continue
        inputs = [term for term in inst.getITerms() if term.isInputSignal()]
        if len(inputs) != 1:
            fail(f"clock of {net.getName()} passes {inst.getName()}")
        net = inputs[0].getNet()
    fail(f"clock net {net.getName()} has no port within 64 cells")


domains = {}
for inst in block.getInsts():
    family = inst.getMaster().getName().partition("_")[0]
    if family in scan_map and inst.getName().replace("\\", "") not in first_stages:
        domains.setdefault(clock_port(inst.findITerm("CLK").getNet()), []).append(inst)
if sorted(domains) != ["clk", "hclk"]:
    fail(f"flops found on clocks {sorted(domains)}")

# ----------------------------------------------------------------------------
# Swap to scan flops
# ----------------------------------------------------------------------------

# The scan flop has two more pins, so each flop is rebuilt in place under
# its own name and in its own fence.


def to_scan_flop(inst):
    name = inst.getName()
    family, _, flavour = inst.getMaster().getName().partition("_")
    master = db.findMaster(f"{scan_map[family]}_{flavour}")
    if master is None:
        fail(f"no scan master for {inst.getMaster().getName()}")
    scan_flop = odb.dbInst_create(block, master, name + "__scan")
    if inst.getGroup() is not None:
        inst.getGroup().addInst(scan_flop)
    scan_flop.setOrient(inst.getOrient())
    scan_flop.setLocation(*inst.getLocation())
    scan_flop.setPlacementStatus(inst.getPlacementStatus())
    for term in inst.getITerms():
        net = term.getNet()
        if net is not None:
            term.disconnect()
            scan_flop.findITerm(term.getMTerm().getName()).connect(net)
    odb.dbInst_destroy(inst)
    scan_flop.rename(name)
    return scan_flop


for clock in domains:
    domains[clock] = [to_scan_flop(inst) for inst in domains[clock]]

# ----------------------------------------------------------------------------
# Chains by location
# ----------------------------------------------------------------------------

# The fabric domain takes the last chains of the top's range, which its
# constraints time on hclk, and the core domain takes the rest. Within a
# domain the flops are ordered along a serpentine over horizontal bands and
# cut into runs of equal length, so neighbours in a chain are neighbours on
# the die.
band = block.micronsToDbu(band_height)


def serpentine(inst):
    x, y = inst.getLocation()
    row = y // band
    return (row, x if row % 2 == 0 else -x, inst.getName())


# The top's chains take the last bits of the scan ports, after the slices'.
width = sum(1 for term in block.getBTerms() if term.getName().startswith("scan_in["))
first_bit = width - chain_count
bits = {"clk": list(range(first_bit, first_bit + chain_count - fabric_chains)),
        "hclk": list(range(first_bit + chain_count - fabric_chains, first_bit + chain_count))}
chains = []
for clock, members in sorted(domains.items()):
    count = len(bits[clock])
    needed = math.ceil(len(members) / length_max)
    if needed > count:
        print(f"scan.py: WARNING {clock} has {len(members)} flops, which need {needed} chains "
              f"of {length_max}; {count} ports are available, so its chains run over length")
    members.sort(key=serpentine)
    for number, bit in enumerate(bits[clock]):
        chains.append((bit, clock, members[number * len(members) // count:
                                           (number + 1) * len(members) // count]))

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

terms = {term.getName(): term for term in block.getBTerms()}
enable_net = terms["scan_en"].getNet()


def output_net(inst):
    term = inst.findITerm("QN")
    if term.getNet() is None:
        net = odb.dbNet_create(block, inst.getName() + "_scan")
        term.connect(net)
    return term.getNet()


def remove_dangling(net):
    """Removes the buffer and tie cell that held a scan output low in the RTL."""
    while net is not None and not net.getBTermCount():
        if any(term.isInputSignal() for term in net.getITerms()):
            return
        drivers = [term.getInst() for term in net.getITerms() if term.isOutputSignal()]
        if any(inst.getMaster().getName().partition("_")[0] not in ("BUFx2", "TIELOx1")
               for inst in drivers):
            fail(f"scan output net {net.getName()} is driven by logic, not a tie cell")
        odb.dbNet_destroy(net)
        net = None
        for inst in drivers:
            sources = [term.getNet() for term in inst.getITerms()
                       if term.isInputSignal() and term.getNet() is not None]
            odb.dbInst_destroy(inst)
            net = sources[0] if sources else None


for bit, clock, members in chains:
    chain_in = terms[f"scan_in[{bit}]"]
    chain_out = terms[f"scan_out[{bit}]"]
    if chain_in.getNet() is None:
        chain_in.connect(odb.dbNet_create(block, f"scan_in[{bit}]"))
    previous = chain_in.getNet()
    for inst in members:
        inst.findITerm("SE").connect(enable_net)
        inst.findITerm("SI").connect(previous)
        previous = output_net(inst)
    old_net = chain_out.getNet()
    chain_out.disconnect()
    chain_out.connect(previous)
    remove_dangling(old_net)

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# The enable is timed at the core clock in functional mode. Its loads are
# split by recursive bisection into groups under buffers, level by level up
# to one root, because a repair pass would string its thousands of loads
# along a chain of buffers instead. Each buffer stands at the flop or
# buffer nearest its group's centre, since the centre itself or a slice's
# pin may lie over a slice, where there are no rows.
fanout = int(env["SCAN_TREE_FANOUT"])
tree_masters = [db.findMaster(name) for name in env["SCAN_TREE_BUFFERS"].split()]


def centre(term):
    if term.getInst().isBlock():
        return term.getBBox().xCenter(), term.getBBox().yCenter()
    box = term.getInst().getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def bisect(items):
    if len(items) <= fanout:
        return [items]
    xs = [item[0] for item in items]
    ys = [item[1] for item in items]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    items = sorted(items, key=lambda item: (item[axis], item[1 - axis]))
    half = len(items) // 2
    return bisect(items[:half]) + bisect(items[half:])


sinks = [centre(term) + (term,) for term in enable_net.getITerms() if term.isInputSignal()]
level = 0
while len(sinks) > 1:
    master = tree_masters[min(level, len(tree_masters) - 1)]
    drivers = []
    for number, group in enumerate(bisect(sinks)):
        x = sum(item[0] for item in group) // len(group)
        y = sum(item[1] for item in group) // len(group)
        cells = [item for item in group if not item[2].getInst().isBlock()] or group
        x, y = min(((item[0], item[1]) for item in cells),
                   key=lambda point: abs(point[0] - x) + abs(point[1] - y))
        buffer = odb.dbInst_create(block, master, f"scan_en_buffer_{level}_{number}")
        buffer.setLocation(x, y)
        buffer.setPlacementStatus("PLACED")
        net = odb.dbNet_create(block, f"scan_en_tree_{level}_{number}")
        buffer.findITerm("Y").connect(net)
        for _, _, term in group:
            term.disconnect()
            term.connect(net)
        buffer.findITerm("A").connect(enable_net)
        drivers.append((x, y, buffer.findITerm("A")))
    sinks = drivers
    level += 1

# ----------------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------------

with open(env["CHAIN_LIST"], "w") as report:
    report.write("# chain scan_in scan_out clock length, then the flops from scan_in\n")
    for bit, clock, members in sorted(chains):
        report.write(f"chain {bit} scan_in[{bit}] scan_out[{bit}] {clock} {len(members)}\n")
        for inst in members:
            report.write(f"  {inst.getName()}\n")

longest = max(len(members) for _, _, members in chains)
counts = ", ".join(f"{clock} {len(members)}" for clock, members in sorted(domains.items()))
print(f"scan.py: {sum(len(m) for _, _, m in chains)} flops ({counts}) in {len(chains)} chains, "
      f"longest {longest}")
design.evalTclString("global_connect")
design.writeDb(env["OUTPUT_DB"])
