import math
import os
import re
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["DATABASE"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
output = os.environ["OUTPUT"]
chain_limit = 640


def fail(message):
    print(f"[ERROR ECO] {message}")
    sys.exit(1)


def info(message):
    print(f"[INFO ECO] {message}")


# The database escapes the brackets of a flattened name, the netlist does not.
def plain(name):
    return name.replace("\\", "")


def register_name(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", plain(name))


def tcl(name):
    return "{" + name + "}"


# new netlist
cells = {}
ports = {}
text = open(os.environ["NETLIST"]).read()
for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
    for name in names.split(","):
        name = name.strip().lstrip("\\")
        if width:
            high, low = map(int, re.findall(r"\d+", width))
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
pin = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
for master, name, body in instance.findall(text):
    if master in ("module", "input", "output", "wire", "inout"):
        continue
    cells[name.lstrip("\\")] = (master, {p: n.strip().lstrip("\\") for p, n in pin.findall(body)})
info(f"{len(cells)} cells in the resynthesized netlist")


def master_of(name):
    master = db.findMaster(name)
    if master is None:
        fail(f"cell {name} is not in the libraries")
    return master


def is_output(master_name, pin_name):
    return master_of(master_name).findMTerm(pin_name).getIoType() == "OUTPUT"


def is_register(master_name):
    return re.match(r"(DFF|SDF|DLL|DHL|ASYNC)", master_name) is not None


driver = {}
for name, (master, pins) in cells.items():
    for pin_name, net in pins.items():
        if is_output(master, pin_name):
            driver[net] = (name, pin_name)
registers = {}
for name, (master, pins) in cells.items():
    if is_register(master):
        registers.setdefault(register_name(name), []).append(name)

# release database
placed = {}
database_registers = {}
for inst in block.getInsts():
    placed[inst.getName()] = inst
    if inst.getMaster().findMTerm("SI") is not None or re.match(r"(DFF|DLL)", inst.getMaster().getName()):
        database_registers.setdefault(register_name(inst.getName()), []).append(inst)

wanted = [line.strip() for line in open(os.environ["REGISTERS"]) if line.strip()]
new_flops = []
changed_flops = []
for name in wanted:
    found = registers.get(name, [])
    if len(found) != 1:
        fail(f"register {name} has {len(found)} flops in the resynthesized netlist")
    existing = database_registers.get(name, [])
    if len(existing) > 1:
        fail(f"register {name} has {len(existing)} flops in the database")
    if existing:
        changed_flops.append((found[0], existing[0]))
    else:
        new_flops.append(found[0])
info(f"{len(changed_flops)} registers change their data input, {len(new_flops)} are new")

commands = []
new_nets = {}
new_cells = {}
net_count = 0
new_flop_names = {name: name for name in new_flops}


# net of the database that carries a cone's input
def database_net(net):
    if ports.get(net) == "input":
        bterm = block.findBTerm(net)
        if bterm is None or bterm.getNet() is None:
            fail(f"port {net} is not in the database")
        port_net = bterm.getNet()
        loads = [iterm for iterm in port_net.getITerms() if iterm.isInputSignal()]
        # the port buffer's output, so the port keeps its single load
        if len(loads) == 1 and re.match(r"BUF", loads[0].getInst().getMaster().getName()):
            return tcl_net_name(loads[0].getInst().findITerm("Y").getNet())
        return tcl_net_name(port_net)
    source, source_pin = driver[net]
    master = cells[source][0]
    if is_register(master):
        if source in new_flop_names:
            return new_output_net(source, source_pin)
        existing = database_registers.get(register_name(source), [])
        if len(existing) != 1:
            fail(f"cone input {register_name(source)} has {len(existing)} flops in the database")
        if source_pin != "QN" or existing[0].findITerm("QN") is None:
            fail(f"cone input {source}/{source_pin} has no QN counterpart in the database")
        return tcl_net_name(existing[0].findITerm("QN").getNet())
    if master_of(master).isBlock():
        inst = placed.get(source) or block.findInst(source)
        if inst is None:
            fail(f"macro {source} is not in the database")
        return tcl_net_name(inst.findITerm(source_pin).getNet())
    return None


def tcl_net_name(net):
    if net is None:
        fail("a cone input has no net in the database")
    return ("old", net.getName())


def new_output_net(cell, pin_name):
    global net_count
    key = (cell, pin_name)
    if key not in new_nets:
        new_nets[key] = f"eco_net_{net_count}"
        net_count += 1
    return ("new", new_nets[key])


# nets that the patch keeps as <register>_release carry that register's
# release next state, proved by eco_registers.py, so they start from the
# release's own gates on the register's data pin
release_nets = {}
for line in open(os.environ["RELEASE_NETS"]):
    if not line.strip():
        continue
    net, register = line.split()
    existing = database_registers.get(register, [])
    if len(existing) != 1 or existing[0].findITerm("D").getNet() is None:
        fail(f"{net}: register {register} has no single data net in the database")
    release_nets[net] = existing[0].findITerm("D").getNet()
    if net not in driver:
        fail(f"{net} is not in the resynthesized netlist")
info(f"{len(release_nets)} release next states reused")


# A net through buffers and hold buffers to the net that its buffers repeat.
def unbuffered(net):
    for depth in range(100):
        sources = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(sources) != 1 or not re.match(r"(BUF|HB)", sources[0].getInst().getMaster().getName()):
            return net
        upstream = sources[0].getInst().findITerm("A").getNet()
        if upstream is None:
            return net
        net = upstream
    return net


def buffered_tree(net):
    found = [net]
    for current in found:
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and re.match(r"(BUF|HB)", inst.getMaster().getName()):
                output_net = inst.findITerm("Y").getNet()
                if output_net is not None and output_net not in found:
                    found.append(output_net)
    return found


def logic_function(master_name):
    return re.sub(r"x(p\d+|\d+(p\d+)?)f?_ASAP7_75t_[A-Z]+$", "", master_name)


# A gate of the release with the same function and the same inputs, through
# buffers, already drives the net that a copied gate would drive.
def shared_gate(master, output_pin, inputs):
    input_nets = {pin_name: unbuffered(block.findNet(name)) for pin_name, (kind, name) in inputs.items()}
    first = next(iter(input_nets.values()))
    for net in buffered_tree(first):
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if not iterm.isInputSignal() or logic_function(inst.getMaster().getName()) != logic_function(master):
                continue
            pins_there = {term.getMTerm().getName(): term for term in inst.getITerms() if term.isInputSignal()}
            if set(pins_there) != set(input_nets):
                continue
            if all(pins_there[pin_name].getNet() is not None and unbuffered(pins_there[pin_name].getNet()) == wanted
                   for pin_name, wanted in input_nets.items()):
                result = inst.findITerm(output_pin)
                if result is not None and result.getNet() is not None:
                    return result.getNet()
    return None


# copy each cone back to registers, ports and macros, bottom up
sys.setrecursionlimit(20000)
cone_of = {}
shared = []


def resolve(net):
    if net in cone_of:
        return cone_of[net]
    if net in release_nets:
        cone_of[net] = tcl_net_name(release_nets[net])
        return cone_of[net]
    if net not in driver and ports.get(net) != "input":
        fail(f"net {net} has no driver in the resynthesized netlist")
    existing = database_net(net)
    if existing is not None:
        cone_of[net] = existing
        return existing
    source, source_pin = driver[net]
    master, pins = cells[source]
    inputs = {pin_name: resolve(input_net) for pin_name, input_net in pins.items() if not is_output(master, pin_name)}
    outputs = [pin_name for pin_name in pins if is_output(master, pin_name)]
    if len(outputs) == 1 and inputs and all(kind == "old" for kind, name in inputs.values()):
        found = shared_gate(master, source_pin, inputs)
        if found is not None:
            shared.append(source)
            cone_of[net] = tcl_net_name(found)
            return cone_of[net]
    if source not in new_cells:
        new_cells[source] = f"eco_cell_{len(new_cells)}"
    cone_of[net] = new_output_net(source, source_pin)
    return cone_of[net]


for flop in new_flops:
    resolve(cells[flop][1]["D"])
for flop, inst in changed_flops:
    resolve(cells[flop][1]["D"])
info(f"{len(shared)} gates found in the release with the same function and inputs")
info(f"{len(new_cells)} gates copied from the resynthesized netlist")

# new registers take the release's scan flop of the same drive and flavor
flop_masters = {}
for flop in new_flops:
    match = re.fullmatch(r"DFFHQNx([0-9])_ASAP7_75t_(\w+)", cells[flop][0])
    if not match:
        fail(f"new register {flop} is a {cells[flop][0]}, which has no scan twin here")
    flop_masters[flop] = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"


def net_ref(reference):
    kind, name = reference
    return f"[$block findNet {tcl(name)}]"


# positions
def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def net_anchor(name):
    net = block.findNet(name)
    sources = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if sources:
        return centre(sources[0].getInst())
    bterm = net.getBTerms()[0]
    found, x, y = bterm.getFirstPinLocation()
    return (x, y)


# Each new cell sits at the mean of the cells that it connects to: the
# drivers of its inputs in the database and its new neighbours, which move
# in turn. A gate that drives a changed register's data pin sits at that
# register, so that the release's driver of the old data net keeps its
# wire and the new gates add no long one behind it.
neighbours = {cell: [] for cell in list(new_cells) + new_flops}
fixed = {cell: [] for cell in neighbours}
pinned = {}
feeds = {cells[flop][1]["D"]: centre(inst) for flop, inst in changed_flops}
for cell in neighbours:
    master, pins = cells[cell]
    for pin_name, net in pins.items():
        if pin_name == "CLK":
            continue
        if is_output(master, pin_name):
            if net in feeds:
                fixed[cell].append(feeds[net])
                pinned[cell] = feeds[net]
            continue
        reference = cone_of.get(net)
        if reference is None:
            continue
        if reference[0] == "old":
            fixed[cell].append(net_anchor(reference[1]))
        elif driver.get(net, (None,))[0] in neighbours:
            neighbours[cell].append(driver[net][0])
            neighbours[driver[net][0]].append(cell)
anchors = [point for points in fixed.values() for point in points]
if not anchors:
    fail("no placed cell anchors the new logic")
start = (sum(p[0] for p in anchors) / len(anchors), sum(p[1] for p in anchors) / len(anchors))
position = {cell: pinned.get(cell, start) for cell in neighbours}
for round_number in range(50):
    for cell in neighbours:
        if cell in pinned:
            continue
        points = fixed[cell] + [position[other] for other in neighbours[cell]]
        if points:
            position[cell] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


# clock of a net, through buffers, inverters and clock gates
def clock_port(net):
    seen = 0
    while net is not None and seen < 50:
        seen += 1
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        sources = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(sources) != 1:
            return None
        inst = sources[0].getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"(BUF|INV|HB|CKINV)", master):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


leaf_domain = {}
leaves = []
scan_flops = []
leaf_limit = 24
for inst in block.getInsts():
    if inst.getMaster().findMTerm("SI") is None:
        continue
    clock_net = inst.findITerm("CLK").getNet()
    if clock_net.getName() not in leaf_domain:
        leaf_domain[clock_net.getName()] = clock_port(clock_net)
        if leaf_domain[clock_net.getName()] == "clk":
            sources = [iterm for iterm in clock_net.getITerms() if iterm.isOutputSignal()]
            if len(sources) == 1 and not sources[0].getInst().getMaster().getName().startswith("ICG"):
                sinks = sum(1 for iterm in clock_net.getITerms() if iterm.isInputSignal())
                leaves.append([clock_net, centre(sources[0].getInst()), sinks])
    if leaf_domain[clock_net.getName()] == "clk":
        scan_flops.append(inst)
if not leaves:
    fail("no leaf clock driver of clk")


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


# chains of the release
chains = {}
order = {}
for line in open(os.environ["CHAINS"]):
    if line.startswith("#") or line.startswith("chain "):
        continue
    fields = line.split()
    chain, position_in_chain, element, clock, name = int(fields[0]), int(fields[1]), fields[2], fields[3], fields[4]
    chains.setdefault(chain, []).append((element, clock, name))
by_name = {}
for chain, elements in chains.items():
    for index, (element, clock, name) in enumerate(elements):
        by_name[name] = (chain, index)
lengths = {chain: sum(1 for e in elements if e[0] == "flop") for chain, elements in chains.items()}
database_by_plain = {plain(inst.getName()): inst for inst in scan_flops}

# edits
commands.append("set block [ord::get_db_block]")
commands.append("set db [ord::get_db]")
for reference in sorted(set(new_nets.values())):
    commands.append(f"odb::dbNet_create $block {tcl(reference)}")
for cell, new_name in new_cells.items():
    master, pins = cells[cell]
    x, y = position[cell]
    commands.append(f"set inst [odb::dbInst_create $block [$db findMaster {master}] {tcl(new_name)}]")
    commands.append(f"$inst setLocation {int(x)} {int(y)}")
    commands.append("$inst setPlacementStatus PLACED")
    for pin_name, net in pins.items():
        if is_output(master, pin_name):
            commands.append(f"[$inst findITerm {pin_name}] connect [$block findNet {tcl(new_nets[(cell, pin_name)])}]")
        else:
            commands.append(f"[$inst findITerm {pin_name}] connect {net_ref(cone_of[net])}")

insertions = {}
for flop in new_flops:
    master, pins = cells[flop]
    x, y = position[flop]
    database_name = flop.replace("[", "\\[").replace("]", "\\]")
    commands.append(f"set inst [odb::dbInst_create $block [$db findMaster {flop_masters[flop]}] {tcl(database_name)}]")
    commands.append(f"$inst setLocation {int(x)} {int(y)}")
    commands.append("$inst setPlacementStatus PLACED")
    commands.append(f"[$inst findITerm D] connect {net_ref(cone_of[pins['D']])}")
    commands.append(f"[$inst findITerm QN] connect [$block findNet {tcl(new_nets[(flop, 'QN')])}]"
                    if (flop, "QN") in new_nets else
                    f"[$inst findITerm QN] connect [odb::dbNet_create $block {tcl('eco_net_' + str(len(new_nets) + len(insertions)))}]")

    # nearest ungated leaf clock driver of clk with room
    roomy = [item for item in leaves if item[2] < leaf_limit]
    if not roomy:
        fail(f"no leaf clock driver of clk has room for {flop}")
    chosen = min(roomy, key=lambda item: distance(item[1], (x, y)))
    chosen[2] += 1
    leaf = chosen[0]
    commands.append(f"[$inst findITerm CLK] connect [$block findNet {tcl(leaf.getName())}]")

    # scan: after the nearest clk flop whose successor is a clk flop, in a chain with room
    # A chain at 640 flops takes no more, so the new flops spread over the
    # chains nearest to them.
    best = None
    for candidate in sorted(scan_flops, key=lambda inst: distance(centre(inst), (x, y))):
        name = plain(candidate.getName())
        if name not in by_name:
            continue
        chain, index = by_name[name]
        elements = chains[chain]
        if lengths[chain] >= chain_limit or index + 1 >= len(elements):
            continue
        if elements[index][1] != "clk" or elements[index + 1][0] != "flop" or elements[index + 1][1] != "clk":
            continue
        best = (candidate, chain, index)
        break
    if best is None:
        fail(f"no chain takes {flop}")
    candidate, chain, index = best
    successor = elements[index + 1][2]
    if successor in new_flop_names:
        successor_name = successor.replace("[", "\\[").replace("]", "\\]")
    elif successor in database_by_plain:
        successor_name = database_by_plain[successor].getName()
    else:
        fail(f"chain successor {successor} is not in the database")
    commands.append(f"[$inst findITerm SE] connect [$block findNet {tcl(candidate.findITerm('SE').getNet().getName())}]")
    commands.append(f"set successor [$block findInst {tcl(successor_name)}]")
    commands.append("set scan_in [[$successor findITerm SI] getNet]")
    commands.append("[$successor findITerm SI] disconnect")
    commands.append("[$inst findITerm SI] connect $scan_in")
    commands.append("[$successor findITerm SI] connect [[$inst findITerm QN] getNet]")
    elements.insert(index + 1, ("flop", "clk", flop))
    lengths[chain] += 1
    for later_index, element in enumerate(elements):
        by_name[element[2]] = (chain, later_index)
    insertions[flop] = (plain(candidate.getName()), successor_name, chain, leaf.getName())
    info(f"{flop}: clock from {leaf.getName()} ({chosen[2]} sinks), scan chain {chain} after "
         f"{plain(candidate.getName())}, now {lengths[chain]} flops")

if max(lengths.values()) > chain_limit or max(lengths.values()) - min(lengths.values()) > 0.02 * max(lengths.values()):
    fail(f"chains would hold {min(lengths.values())} to {max(lengths.values())} flops")

# expected chain description, in the form of scripts/write_chains.py
rows = []
summary = []
for chain in sorted(chains):
    position_in_chain = -1
    inverted = False
    counts = {"flop": 0, "lockup": 0, "inverter": 0}
    for element, clock, name in chains[chain]:
        counts[element] += 1
        if element == "flop":
            position_in_chain += 1
        inverts = element != "lockup"
        rows.append(f"{chain} {position_in_chain} {element} {clock} {name} {'inverted' if inverted else 'true'} "
                    f"{'yes' if inverts else 'no'}")
        if inverts:
            inverted = not inverted
    summary.append(f"chain {chain} scan_in[{chain}] scan_out[{chain}] {counts['flop']} {counts['lockup']} "
                   f"{counts['inverter']} {'inverted' if inverted else 'true'}")
with open(os.environ["EXPECTED_CHAINS"], "w") as file:
    file.write("# Scan chains of the ECO, written by flow/eco_netlist.py from release 1.1's\n")
    file.write("# description with the new flops inserted. The columns are those of\n")
    file.write("# scripts/write_chains.py, whose output from the ECO's database must match.\n")
    file.write("# chain  scan_in  scan_out  flops  lockups  inverters  scan_out_polarity\n")
    file.write("\n".join(summary) + "\n")
    file.write("# chain  position  element  clock  instance  polarity  inverts\n")
    file.write("\n".join(rows) + "\n")
info(f"chains hold {min(lengths.values())} to {max(lengths.values())} flops")

# changed registers take the new cones, and the old ones lose them
old_data_nets = []
for flop, inst in changed_flops:
    old = inst.findITerm("D").getNet()
    old_data_nets.append(old.getName())
    commands.append(f"set inst [$block findInst {tcl(inst.getName())}]")
    commands.append("[$inst findITerm D] disconnect")
    commands.append(f"[$inst findITerm D] connect {net_ref(cone_of[cells[flop][1]['D']])}")

# gates left without a load
# A net that the new cones read stays, with the gates in front of it.
kept = re.compile(r"(DFF|SDF|DLL|ICG|TAP|FILL|DECAP)")
read_by_new = {name for kind, name in cone_of.values() if kind == "old"}
removed = []
gone = set()
dead_nets = list(old_data_nets)
detached = {(inst.getName(), "D") for flop, inst in changed_flops}
while dead_nets:
    name = dead_nets.pop()
    net = block.findNet(name)
    if net is None or net.getBTerms() or net.getSigType() != "SIGNAL" or name in read_by_new:
        continue
    live = [iterm for iterm in net.getITerms() if iterm.isInputSignal()
            and iterm.getInst().getName() not in gone
            and (iterm.getInst().getName(), iterm.getMTerm().getName()) not in detached]
    if live:
        continue
    sources = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(sources) != 1:
        continue
    source = sources[0].getInst()
    if kept.match(source.getMaster().getName()) or source.getMaster().isBlock() or source.getName() in gone:
        continue
    outputs = [iterm.getNet() for iterm in source.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
    if any([i for i in n.getITerms() if i.isInputSignal() and i.getInst().getName() not in gone
            and (i.getInst().getName(), i.getMTerm().getName()) not in detached] or n.getBTerms()
           or n.getName() in read_by_new for n in outputs):
        continue
    gone.add(source.getName())
    removed.append(source)
    for iterm in source.getITerms():
        if iterm.isInputSignal() and iterm.getNet() is not None:
            dead_nets.append(iterm.getNet().getName())
for inst in removed:
    nets = [iterm.getNet().getName() for iterm in inst.getITerms() if iterm.getNet() is not None and iterm.isOutputSignal()]
    commands.append(f"odb::dbInst_destroy [$block findInst {tcl(inst.getName())}]")
    for name in nets:
        commands.append(f"if {{[set net [$block findNet {tcl(name)}]] ne \"NULL\" && ![llength [$net getITerms]]}} "
                        f"{{odb::dbNet_destroy $net}}")
info(f"{len(removed)} gates of the old cones removed")

with open(output, "w") as file:
    file.write("# ECO edits, written by flow/eco_netlist.py. Do not edit.\n")
    file.write("\n".join(commands) + "\n")
    file.write(f"set eco_new_cells {{{' '.join(tcl(n) for n in list(new_cells.values()))}}}\n")
    file.write(f"set eco_new_flops {{{' '.join(tcl(f.replace('[', chr(92) + '[').replace(']', chr(92) + ']')) for f in new_flops)}}}\n")
    file.write(f"set eco_changed_flops {{{' '.join(tcl(inst.getName()) for flop, inst in changed_flops)}}}\n")
    file.write(f"set eco_scan_successors {{{' '.join(tcl(name) for _, name, _, _ in insertions.values())}}}\n")
    file.write(f"set eco_removed {{{' '.join(tcl(inst.getName()) for inst in removed)}}}\n")
info(f"edits written to {output}")
