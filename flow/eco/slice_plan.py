# ============================================================================
# slice_plan.py
# Netlist patch of the routed slice, written as odb edits
# ============================================================================

import collections
import gzip
import os
import random
import re
import sys

import odb

env = os.environ
scan_map = dict(pair.split(":") for pair in env["SCAN_FLOP_MAP"].split())
length_max = int(env["SCAN_LENGTH_MAX"])
prefix = env["ECO_PREFIX"]


def fail(message):
    sys.exit(f"slice_plan.py: {message}")


def note(message):
    print(f"slice_plan.py: {message}", flush=True)


# ----------------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------------

# Each output pin's Liberty function becomes a Python expression on integers
# whose bits are the simulation's patterns.
functions = {}
for library in env["LIBS_SLOW"].split():
    opener = gzip.open if library.endswith(".gz") else open
    with opener(library, "rt") as handle:
        text = handle.read()
    for cell in re.split(r"\n\s*cell\s*\(", text)[1:]:
        master = cell[:cell.index(")")].strip().strip('"')
        for pin in re.split(r"\n\s*pin\s*\(", cell)[1:]:
            name = pin[:pin.index(")")].strip().strip('"')
            found = re.search(r'\n\s*function\s*:\s*"([^"]+)"', pin)
            if found and re.search(r"direction\s*:\s*output", pin):
                expression = found.group(1).replace("!", " ~").replace("*", "&").replace("+", "|")
                functions[(master, name)] = expression

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

db = odb.dbDatabase.create()
odb.read_db(db, env["FROZEN_DB"])
block = db.getChip().getBlock()
directions = {}


def is_output(master, pin):
    key = (master, pin)
    if key not in directions:
        found = db.findMaster(master)
        term = found.findMTerm(pin) if found else None
        if term is None:
            fail(f"no pin {pin} on {master}")
        directions[key] = term.getIoType() == "OUTPUT"
    return directions[key]


def kind(master):
    if master.startswith(("DFF", "SDF")):
        return "register"
    if db.findMaster(master).isBlock() or master.startswith("ICG"):
        return "leaf"
    if master.startswith("TIE"):
        return "tie"
    return "gate"


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        header = text.index(");", text.index("module"))
        body = text[header + 2:text.rindex("endmodule")]
        self.ports = {}
        self.cells = {}
        for statement in body.split(";"):
            words = statement.split()
            if not words or words[0] == "wire":
                continue
            if words[0] == "assign":
                fail(f"{path} has an assign statement")
            if words[0] in ("input", "output"):
                span = re.search(r"\[(\d+):(\d+)\]", statement)
                name = plain(words[-1])
                bits = range(int(span.group(2)), int(span.group(1)) + 1) if span else [None]
                for bit in bits:
                    self.ports[name if bit is None else f"{name}[{bit}]"] = words[0]
                continue
            found = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not found:
                fail(f"unparsed statement in {path}: {statement[:80]}")
            master, name = found.group(1), plain(found.group(2))
            pins = {}
            for connection in re.finditer(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", found.group(3)):
                pin, value = connection.groups()
                if value.startswith("{"):
                    parts = [plain(part) for part in value[1:-1].split(",")]
                    for index, part in enumerate(parts):
                        pins[f"{pin}[{len(parts) - 1 - index}]"] = part
                elif value:
                    pins[pin] = plain(value)
            self.cells[name] = (master, pins)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.registers = {name for name, (master, _) in self.cells.items() if kind(master) == "register"}

    def leaf(self, net):
        """The name that a cone's input has in both netlists, or None for a gate."""
        if re.match(r"\d+'b[01]$", net):
            return "constant " + net
        if self.ports.get(net) == "input":
            return "port " + net
        if net not in self.driver:
            fail(f"net {net} has no driver")
        cell, pin = self.driver[net]
        master = self.cells[cell][0]
        if kind(master) == "gate":
            return None
        if kind(master) == "tie":
            return "constant " + master.partition("_")[0]
        return f"pin {cell}/{pin}"

    def evaluate(self, nets, inputs, width):
        values = {}
        mask = (1 << width) - 1
        for net in nets:
            stack = [net]
            while stack:
                top = stack[-1]
                if top in values:
                    stack.pop()
                    continue
                leaf = self.leaf(top)
                if leaf is not None:
                    if leaf not in inputs:
                        constant = {"constant 1'b0": 0, "constant 1'b1": mask,
                                    "constant TIELOx1": 0, "constant TIEHIx1": mask}
                        inputs[leaf] = constant[leaf] if leaf in constant else random.getrandbits(width)
                    values[top] = inputs[leaf]
                    stack.pop()
                    continue
                cell, pin = self.driver[top]
                master, pins = self.cells[cell]
                missing = [net for p, net in pins.items() if not is_output(master, p) and net not in values]
                if missing:
                    stack.extend(missing)
                    continue
                scope = {p: values[net] for p, net in pins.items() if not is_output(master, p)}
                values[top] = eval(functions[(master, pin)], {}, scope) & mask
                stack.pop()
        return values

    def cone(self, nets):
        """Gates between the given nets and their leaves."""
        gates = []
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen or self.leaf(net) is not None:
                continue
            seen.add(net)
            cell = self.driver[net][0]
            if cell not in gates:
                gates.append(cell)
            master, pins = self.cells[cell]
            stack.extend(net for p, net in pins.items() if not is_output(master, p))
        return gates


frozen = Netlist(env["FROZEN_NETLIST"])
patched = Netlist(env["ECO_NETLIST"])

# ----------------------------------------------------------------------------
# Registers whose next state differs
# ----------------------------------------------------------------------------

# Synthesis restructures logic far from the change, so the cones are
# compared by simulation from shared random leaf values, not by structure.
# Equivalence at sign-off proves the patched layout against the patched
# netlist.
added = sorted(patched.registers - frozen.registers)
removed = sorted(frozen.registers - patched.registers)
if removed:
    fail(f"{len(removed)} registers of the frozen netlist are gone, first {removed[0]}")

common = sorted(frozen.registers & patched.registers)
random.seed(int(env.get("ECO_SEED", "1")))
width = int(env.get("ECO_PATTERNS", "4096"))
inputs = {}
next_state = {}
for netlist in (frozen, patched):
    data = [netlist.cells[name][1]["D"] for name in common]
    values = netlist.evaluate(data, inputs, width)
    next_state[netlist] = [values[net] for net in data]
changed = [name for index, name in enumerate(common)
           if next_state[frozen][index] != next_state[patched][index]]
for name in common:
    for netlist in (frozen, patched):
        pins = netlist.cells[name][1]
        if netlist.leaf(pins["CLK"]) != frozen.leaf(frozen.cells[name][1]["CLK"]):
            fail(f"register {name} changes its clock")
note(f"{len(common)} registers compared on {width} patterns: {len(changed)} changed, "
     f"{len(added)} added")

# ----------------------------------------------------------------------------
# Frozen database
# ----------------------------------------------------------------------------

instances = {inst.getName().replace("\\", ""): inst for inst in block.getInsts()}


def database_instance(name):
    if name in instances:
        return instances[name]
    # finish.tcl gave registers named after ports a _reg suffix
    renamed = re.sub(r"^([^\[]+)(\[\d+\])?$", r"\1_reg\2", name)
    if name in patched.ports and renamed in instances:
        return instances[renamed]
    fail(f"instance {name} is not in the frozen database")


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


# ----------------------------------------------------------------------------
# Placement targets
# ----------------------------------------------------------------------------

# Each new cell goes to the centre of the registers that it feeds.
fed = collections.defaultdict(set)
for name in changed + added:
    for gate in patched.cone([patched.cells[name][1]["D"]]):
        fed[gate].add(name)
for name in added:
    master, pins = patched.cells[name]
    for cell, _ in patched.loads[pins["QN"]]:
        fed[name] |= fed[cell] if cell in fed else ({cell} & set(changed))
for name in added:
    if not fed[name]:
        fail(f"added register {name} feeds no changed register")

gates = [gate for gate in patched.cone([patched.cells[name][1]["D"] for name in changed + added])]


def target(cell):
    points = [centre(database_instance(name)) for name in fed[cell] if name not in added]
    if not points:
        points = [target(name) for name in fed[cell]]
    return (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))


# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

edits = []
new_names = {}
keys = {}
new_nets = {}
touched_nets = set()


def new_net(net):
    if net not in new_nets:
        new_nets[net] = f"{prefix}net_{len(new_nets)}"
        edits.append(f"set eco_net({new_nets[net]}) [odb::dbNet_create $block {{{new_nets[net]}}}]")
    return f"$eco_net({new_nets[net]})"


def leaf_net(net):
    """The frozen database's net for a cone input, or a new cell's net."""
    leaf = patched.leaf(net)
    if leaf.startswith("constant"):
        fail(f"cone input {net} is a constant")
    if leaf.startswith("port"):
        term = block.findBTerm(net)
        if term is None or term.getNet() is None:
            fail(f"port {net} is not in the frozen database")
        found = term.getNet()
    else:
        cell, pin = leaf[4:].rsplit("/", 1)
        if cell in added:
            return new_net(net)
        term = database_instance(cell).findITerm(pin)
        if term is None or term.getNet() is None:
            fail(f"pin {cell}/{pin} has no net in the frozen database")
        found = term.getNet()
    touched_nets.add(found.getName())
    return f"[$block findNet {{{found.getName()}}}]"


def connect(inst_ref, pin, net_ref):
    edits.append(f"[{inst_ref} findITerm {{{pin}}}] connect {net_ref}")


# Added registers take the scan flop of their plain flop
for name in added:
    master = patched.cells[name][0]
    family, _, flavour = master.partition("_")
    if family not in scan_map:
        fail(f"added register {name} is a {master}, which has no scan flop")
    scan_master = f"{scan_map[family]}_{flavour}"
    new_names[name] = escaped(name)
    keys[name] = f"$eco_inst({len(keys)})"
    x, y = target(name)
    edits.append(f"set eco_inst({len(keys) - 1}) [odb::dbInst_create $block [$db findMaster {scan_master}] {{{escaped(name)}}}]")
    edits.append(f"{keys[name]} setLocation {x} {y}")
    edits.append(f"{keys[name]} setPlacementStatus PLACED")

for index, gate in enumerate(gates):
    master, pins = patched.cells[gate]
    name = f"{prefix}cell_{index}"
    new_names[gate] = name
    keys[gate] = f"$eco_inst({len(keys)})"
    x, y = target(gate)
    edits.append(f"set eco_inst({len(keys) - 1}) [odb::dbInst_create $block [$db findMaster {master}] {{{name}}}]")
    edits.append(f"{keys[gate]} setLocation {x} {y}")
    edits.append(f"{keys[gate]} setPlacementStatus PLACED")
    for pin, net in pins.items():
        if is_output(master, pin):
            connect(keys[gate], pin, new_net(net))
        else:
            connect(keys[gate], pin, new_net(net) if net in patched.driver and
                    patched.leaf(net) is None else leaf_net(net))

# The changed registers leave their old cones for the new ones
old_data = {}
for name in changed:
    inst = database_instance(name)
    term = inst.findITerm("D")
    old_data[name] = term.getNet()
    edits.append(f"[[$block findInst {{{inst.getName()}}}] findITerm D] disconnect")
    net = patched.cells[name][1]["D"]
    reference = leaf_net(net) if patched.leaf(net) is not None else new_net(net)
    connect(f"[$block findInst {{{inst.getName()}}}]", "D", reference)

for name in added:
    net = patched.cells[name][1]["D"]
    reference = leaf_net(net) if patched.leaf(net) is not None else new_net(net)
    connect(keys[name], "D", reference)
    connect(keys[name], "QN", new_net(patched.cells[name][1]["QN"]))

# ----------------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------------

# A net whose last load was a changed register's D pin goes, and with it its
# driver once none of the driver's outputs has a load; the sweep runs on to
# that driver's inputs. Registers, macros, clock gates and port drivers stay.
dropped_terms = {(database_instance(name).getId(), "D") for name in changed}
dead_insts = []
dead_nets = []
dead_ids = set()


def live_loads(net):
    return [term for term in net.getITerms() if term.isInputSignal()
            and (term.getInst().getId(), term.getMTerm().getName()) not in dropped_terms
            and term.getInst().getId() not in dead_ids]


def is_dead(net):
    if net.isSpecial() or net.getBTermCount() or live_loads(net):
        return False
    drivers = [term.getInst() for term in net.getITerms() if term.isOutputSignal()]
    return all(kind(inst.getMaster().getName()) == "gate" for inst in drivers)


stack = [net for net in old_data.values() if net is not None]
while stack:
    net = stack.pop()
    if net.getName() in dead_nets or not is_dead(net):
        touched_nets.add(net.getName())
        continue
    drivers = [term.getInst() for term in net.getITerms() if term.isOutputSignal()]
    outputs = {t.getNet().getName(): t.getNet() for inst in drivers for t in inst.getITerms()
               if t.isOutputSignal() and t.getNet() is not None}
    if not all(name == net.getName() or name in dead_nets or is_dead(other)
               for name, other in outputs.items()):
        touched_nets.add(net.getName())
        continue
    dead_nets.extend(name for name in outputs if name not in dead_nets)
    if net.getName() not in dead_nets:
        dead_nets.append(net.getName())
    for inst in drivers:
        if inst.getId() in dead_ids:
            continue
        dead_ids.add(inst.getId())
        dead_insts.append(inst.getName())
        for input_term in inst.getITerms():
            if input_term.isInputSignal() and input_term.getNet() is not None:
                stack.append(input_term.getNet())
                touched_nets.add(input_term.getNet().getName())

for name in dead_insts:
    edits.append(f"odb::dbInst_destroy [$block findInst {{{name}}}]")
for name in dead_nets:
    edits.append(f"odb::dbNet_destroy [$block findNet {{{name}}}]")
    touched_nets.discard(name)
note(f"{len(gates)} gates and {len(added)} registers added, "
     f"{len(dead_insts)} dead gates and {len(dead_nets)} dead nets removed")

# ----------------------------------------------------------------------------
# Clock and scan of the added registers
# ----------------------------------------------------------------------------

# An added register takes the clock leaf of the nearest register that shares
# its clock in the patched netlist. It joins the scan chain right after the
# register of its own module named by ECO_SCAN_AFTER, with that register's
# scan enable.
chains = []
with open(env["FROZEN_CHAINS"]) as listing:
    for line in listing:
        fields = line.split()
        if fields and fields[0] == "chain":
            chains.append({"header": fields, "members": []})
        elif fields and not line.startswith("#"):
            chains[-1]["members"].append(fields[0])
place_in_chain = {member.replace("\\", ""): (chain, index)
                  for chain in chains for index, member in enumerate(chain["members"])}


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


for name in added:
    spot = target(name)
    clock = patched.cells[name][1]["CLK"]
    siblings = [cell for cell, pin in patched.loads[clock]
                if pin == "CLK" and cell in patched.registers and cell not in added]
    if not siblings:
        fail(f"no register shares the clock of {name}")
    nearest = min(siblings, key=lambda cell: distance(centre(database_instance(cell)), spot))
    leaf = database_instance(nearest).findITerm("CLK").getNet()
    connect(keys[name], "CLK", f"[$block findNet {{{leaf.getName()}}}]")
    touched_nets.add(leaf.getName())
    note(f"{name} clocked from {leaf.getName()}, beside {nearest}")

    before = name.rpartition(".")[0] + "." + env["ECO_SCAN_AFTER"]
    if before not in place_in_chain:
        fail(f"{before}, which {name} follows in its chain, is in no chain")
    chain, index = place_in_chain[before]
    if index + 1 == len(chain["members"]) or len(chain["members"]) >= length_max:
        fail(f"chain {chain['header'][1]} has no room for {name} after {before}")
    after = chain["members"][index + 1].replace("\\", "")
    enable = database_instance(before).findITerm("SE").getNet()
    link = database_instance(after).findITerm("SI")
    connect(keys[name], "SE", f"[$block findNet {{{enable.getName()}}}]")
    connect(keys[name], "SI", f"[$block findNet {{{link.getNet().getName()}}}]")
    edits.append(f"[[$block findInst {{{link.getInst().getName()}}}] findITerm SI] disconnect")
    connect(f"[$block findInst {{{link.getInst().getName()}}}]", "SI", new_net(patched.cells[name][1]["QN"]))
    touched_nets.update([enable.getName(), link.getNet().getName()])
    chain["members"].insert(index + 1, escaped(name))
    place_in_chain = {member.replace("\\", ""): (chain, index)
                      for chain in chains for index, member in enumerate(chain["members"])}
    note(f"{name} joins chain {chain['header'][1]} between {before} and {after}")

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

stage = env["STAGE_DIR"]
with open(f"{stage}/edits.tcl", "w") as script:
    script.write("# Written by flow/eco/slice_plan.py from the frozen slice database and the\n"
                 "# frozen and patched synthesis netlists\n")
    script.write("set db [ord::get_db]\nset block [ord::get_db_block]\n")
    script.write("\n".join(edits) + "\n")

with open(f"{stage}/chains.txt", "w") as listing:
    listing.write("# chain scan_in scan_out clock length, then the flops from scan_in\n")
    for chain in chains:
        header = chain["header"][:5] + [str(len(chain["members"]))]
        listing.write(" ".join(header) + "\n")
        for member in chain["members"]:
            listing.write(f"  {member}\n")

with open(f"{stage}/patch.txt", "w") as report:
    report.write("# Written by flow/eco/slice_plan.py\n")
    for title, names in (("changed_register", changed), ("added_register", added),
                         ("removed_cell", dead_insts), ("removed_net", dead_nets),
                         ("touched_net", sorted(touched_nets))):
        for name in names:
            report.write(f"{title} {name}\n")
    for gate in gates:
        report.write(f"added_cell {new_names[gate]} {patched.cells[gate][0]} {gate}\n")
    for net, name in new_nets.items():
        report.write(f"added_net {name} {net}\n")
