# ============================================================================
# scan.py
# Scan flop swap and chain stitching by location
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
length_max = int(env["SCAN_LENGTH_MAX"])
scan_map = dict(pair.split(":") for pair in env["SCAN_FLOP_MAP"].split())
scan_enable = env.get("SCAN_ENABLE", "scan_en")
scan_in = env.get("SCAN_IN", "scan_in")
scan_out = env.get("SCAN_OUT", "scan_out")

tech = Tech()
design = Design(tech)
design.readDb(env["INPUT_DB"])
block = design.getBlock()
db = design.getDb()


def fail(message):
    raise SystemExit(f"scan.py: {message}")


def bus_index(name):
    return int(re.search(r"\[(\d+)\]$", name).group(1))


# ----------------------------------------------------------------------------
# Flops and their clock domains
# ----------------------------------------------------------------------------

# Synthesis lists the synchronizer first stages. They keep their plain flops
# and join no chain.
first_stages = set()
with open(env["SYNC_LIST"]) as listing:
    for line in listing:
        if line.strip():
            first_stages.add(line.strip().split("/", 1)[-1])


def is_first_stage(name):
    plain = name.replace("\\", "")
    return plain in first_stages or re.sub(r"\[\d+\]$", "", plain) in first_stages


def clock_source(net):
    inverted = False
    for _ in range(64):
        for term in net.getBTerms():
            if term.getIoType() == "INPUT":
                return term.getName() + ("~" if inverted else "")
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1:
            fail(f"clock net {net.getName()} has {len(drivers)} drivers")
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        else:
            inputs = [term for term in inst.getITerms() if term.isInputSignal()]
            if len(inputs) != 1:
                fail(f"clock of {net.getName()} passes {inst.getName()} ({master})")
            inverted ^= master.startswith("INV")
            net = inputs[0].getNet()
    fail(f"clock net {net.getName()} has no source within 64 cells")


domains = {}
for inst in block.getInsts():
    family = inst.getMaster().getName().partition("_")[0]
    if family in scan_map and not is_first_stage(inst.getName()):
        domains.setdefault(clock_source(inst.findITerm("CLK").getNet()), []).append(inst)
if not domains:
    fail("no flop to scan")

# ----------------------------------------------------------------------------
# Swap to scan flops
# ----------------------------------------------------------------------------

# The scan flops have two more pins, so each flop is rebuilt in place under
# its own name rather than swapped.


def to_scan_flop(inst):
    name = inst.getName()
    family, _, flavour = inst.getMaster().getName().partition("_")
    master = db.findMaster(f"{scan_map[family]}_{flavour}")
    if master is None:
        fail(f"no scan master for {inst.getMaster().getName()}")
    x, y = inst.getLocation()
    scan_flop = odb.dbInst_create(block, master, name + "__scan")
    scan_flop.setOrient(inst.getOrient())
    scan_flop.setLocation(x, y)
    scan_flop.setPlacementStatus(inst.getPlacementStatus())
    for term in inst.getITerms():
        net = term.getNet()
        if net is not None:
            term.disconnect()
            scan_flop.findITerm(term.getMTerm().getName()).connect(net)
    odb.dbInst_destroy(inst)
    scan_flop.rename(name)
    return scan_flop


for clock, members in domains.items():
    domains[clock] = [to_scan_flop(inst) for inst in members]

# ----------------------------------------------------------------------------
# Chains by location
# ----------------------------------------------------------------------------

# Each domain gets chains in proportion to its flops. A chain takes one
# strip of the block in x, runs north through the strip's west half and
# back south through its east half, so it starts and ends at the south
# edge where the scan pins are.
total = sum(len(members) for members in domains.values())
chains = []
for clock, members in sorted(domains.items()):
    count = max(math.ceil(len(members) / length_max),
                round(chain_count * len(members) / total))
    members.sort(key=lambda inst: (inst.getLocation()[0], inst.getLocation()[1], inst.getName()))
    for strip in range(count):
        part = members[strip * len(members) // count:(strip + 1) * len(members) // count]
        half = len(part) // 2
        north = sorted(part[:half], key=lambda inst: (inst.getLocation()[1], inst.getName()))
        south = sorted(part[half:], key=lambda inst: (-inst.getLocation()[1], inst.getName()))
        chains.append((clock, north + south))

if len(chains) > chain_count:
    fail(f"{total} flops need {len(chains)} chains of at most {length_max}, "
         f"and {chain_count} scan ports are available")
longest = max(len(members) for _, members in chains)
if longest > length_max:
    fail(f"a chain of {longest} flops is over {length_max}")

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

terms = {term.getName(): term for term in block.getBTerms()}
enable_net = terms[scan_enable].getNet()
inputs = sorted((terms[name] for name in terms if name.startswith(scan_in + "[")),
                key=lambda term: term.getBBox().xMin())
outputs = {bus_index(name): terms[name] for name in terms if name.startswith(scan_out + "[")}
chains.sort(key=lambda chain: sum(inst.getLocation()[0] for inst in chain[1]) / len(chain[1]))


def output_net(inst):
    term = inst.findITerm("QN")
    if term.getNet() is None:
        net = odb.dbNet_create(block, inst.getName().replace("\\", "") + "_scan")
        term.connect(net)
    return term.getNet()


def remove_dangling(net):
    while net is not None and net.getBTermCount() == 0:
        loads = [term for term in net.getITerms() if term.isInputSignal()]
        if loads:
            return
        drivers = [term.getInst() for term in net.getITerms() if term.isOutputSignal()]
        odb.dbNet_destroy(net)
        net = None
        for inst in drivers:
            sources = [term.getNet() for term in inst.getITerms()
                       if term.isInputSignal() and term.getNet() is not None]
            odb.dbInst_destroy(inst)
            net = sources[0] if sources else None


listing = []
for chain_in, (clock, members) in zip(inputs, chains):
    index = bus_index(chain_in.getName())
    chain_out = outputs[index]
    previous = chain_in.getNet()
    for inst in members:
        inst.findITerm("SE").connect(enable_net)
        inst.findITerm("SI").connect(previous)
        previous = output_net(inst)
    old_net = chain_out.getNet()
    chain_out.disconnect()
    chain_out.connect(previous)
    remove_dangling(old_net)
    listing.append((index, chain_in.getName(), chain_out.getName(), clock, members))

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# The enable is timed at the core clock in functional mode. Its loads are
# split by recursive bisection into groups under buffers at their centres,
# level by level up to one root, because a repair pass would string its
# thousands of loads along a chain of buffers instead.
fanout = int(env["SCAN_TREE_FANOUT"])
tree_masters = [db.findMaster(name) for name in env["SCAN_TREE_BUFFERS"].split()]


def centre(term):
    box = term.getInst().getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def bisect(items):
    if len(items) <= fanout:
        return [items]
    xs = [x for x, _, _ in items]
    ys = [y for _, y, _ in items]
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
        buffer = odb.dbInst_create(block, master, f"{scan_enable}_buffer_{level}_{number}")
        buffer.setLocation(x, y)
        buffer.setPlacementStatus("PLACED")
        net = odb.dbNet_create(block, f"{scan_enable}_tree_{level}_{number}")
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
    for index, name_in, name_out, clock, members in sorted(listing):
        report.write(f"chain {index} {name_in} {name_out} {clock} {len(members)}\n")
        for inst in members:
            report.write(f"  {inst.getName()}\n")

print(f"scan.py: {total} flops in {len(chains)} chains, "
      f"longest {longest}, domains {', '.join(sorted(domains))}")
design.evalTclString("global_connect")
design.writeDb(env["OUTPUT_DB"])
