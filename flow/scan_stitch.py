import itertools
import os
import re
import sys
import time

import numpy as np
import odb

chain_count = 32
max_length = 640
balance = 0.02
lockup_master_name = "DLLx1_ASAP7_75t_R"

started = time.time()
db = odb.dbDatabase.create()
odb.read_db(db, os.environ["DATABASE"])
block = db.getChip().getBlock()


def fail(message):
    print(f"[ERROR SCAN] {message}")
    sys.exit(1)


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# clock port of a net, through buffers, inverters and clock gates
clock_of_net = {}


def clock_port(net):
    seen = []
    port = None
    while net is not None:
        if net.getId() in clock_of_net:
            port = clock_of_net[net.getId()]
            break
        seen.append(net.getId())
        bterms = net.getBTerms()
        if bterms:
            port = bterms[0].getName()
            break
        source = driver(net)
        if source is None:
            break
        inst = source.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"(BUF|INV|HB|CKINV)", master):
            net = inst.findITerm("A").getNet()
        else:
            break
    for net_id in seen:
        clock_of_net[net_id] = port
    return port


# scan flops and their clocks
flops = []
for inst in block.getInsts():
    if inst.getMaster().findMTerm("SI") is not None:
        flops.append(inst)
if not flops:
    fail("no scan flops found")

domain = []
for inst in flops:
    port = clock_port(inst.findITerm("CLK").getNet())
    if port is None:
        fail(f"{inst.getName()} has no clock port behind its CLK pin")
    domain.append(port)
domain = np.array(domain)

position = np.zeros((len(flops), 2), dtype=np.int64)
for index, inst in enumerate(flops):
    box = inst.getBBox()
    position[index] = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)

# Every synchronizer stage but the last must feed the next stage and nothing
# else, in shift mode too. Its stages are therefore kept in one chain, in
# order, and the chain moves on only from the last stage.
stages = {}
for index, inst in enumerate(flops):
    match = re.match(r"(.*sync_q)\\?\[(\d+)\\?\]", inst.getName())
    if match:
        stages.setdefault(match.group(1), []).append((int(match.group(2)), index))
synchronizers = [np.array([index for _, index in sorted(group)]) for group in stages.values() if len(group) > 1]
node_of = np.arange(len(flops))
in_synchronizer = np.zeros(len(flops), dtype=bool)
synchronizer_at = {}
for group in synchronizers:
    node_of[group] = group[-1]
    in_synchronizer[group] = True
    synchronizer_at[group[-1]] = group

# ports
scan_in = [block.findBTerm(f"scan_in[{chain}]") for chain in range(chain_count)]
scan_out = [block.findBTerm(f"scan_out[{chain}]") for chain in range(chain_count)]
if None in scan_in or None in scan_out:
    fail(f"the block needs ports scan_in[{chain_count - 1}:0] and scan_out[{chain_count - 1}:0]")
for bterm in scan_in:
    if bterm.getNet() is not None and bterm.getNet().getITerms():
        fail(f"{bterm.getName()} already drives cells, so the block is stitched")


def pin_position(bterm):
    box = bterm.getBBox()
    return np.array(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2), dtype=np.int64)


in_position = [pin_position(bterm) for bterm in scan_in]
out_position = [pin_position(bterm) for bterm in scan_out]


# zones by recursive bisection, each cut across the longer side
def bisect(members, zones):
    if zones == 1:
        return [members]
    points = position[members]
    axis = int(np.ptp(points[:, 1]) > np.ptp(points[:, 0]))
    members = members[np.argsort(points[:, axis], kind="stable")]
    lower_zones = zones // 2
    cut = round(len(members) * lower_zones / zones)
    return bisect(members[:cut], lower_zones) + bisect(members[cut:], zones - lower_zones)


zones = bisect(np.arange(len(flops)), chain_count)
zone_of = np.zeros(len(flops), dtype=np.int64)
for zone, members in enumerate(zones):
    zone_of[members] = zone


# move a flop into a zone in exchange for the nearest flop of a given domain
def move(index, home, partner_domain):
    candidates = np.flatnonzero((zone_of == home) & (domain == partner_domain) & ~in_synchronizer)
    distance = np.abs(position[candidates] - position[index]).sum(axis=1)
    partner = candidates[np.argmin(distance)]
    zone_of[partner], zone_of[index] = zone_of[index], home


# Flops of a smaller clock domain are gathered into the zone that holds most
# of them, so that one lockup latch serves them.
zone_size = len(flops) // chain_count
domains, counts = np.unique(domain, return_counts=True)
main_domain = domains[np.argmax(counts)]
for clock, count in zip(domains, counts):
    if clock == main_domain or count > zone_size:
        continue
    members = np.flatnonzero(domain == clock)
    home = np.bincount(zone_of[members]).argmax()
    for index in members[zone_of[members] != home]:
        move(index, home, main_domain)

for group in synchronizers:
    home = zone_of[group[-1]]
    for index in group[zone_of[group] != home]:
        move(index, home, domain[index])
zones = [np.flatnonzero(zone_of == zone) for zone in range(chain_count)]

# Chains are numbered by bearing from the scan pins, west to east, because
# scan_in and scan_out both run west to east with the chain number.
pin_centre = np.mean(in_position + out_position, axis=0)
bearing = []
for members in zones:
    offset = position[members].mean(axis=0) - pin_centre
    bearing.append(np.arctan2(offset[1], offset[0]))
zones = [zones[zone] for zone in np.argsort(bearing)[::-1]]


def manhattan(points, point):
    return np.abs(points - point).sum(axis=-1)


# open tour from start to end over members: nearest neighbour, then 2-opt
def tour(members, start, end):
    points = position[members]
    free = np.ones(len(members), dtype=bool)
    order = []
    here = start
    for _ in range(len(members)):
        distance = np.where(free, manhattan(points, here), np.iinfo(np.int64).max)
        step = int(np.argmin(distance))
        order.append(step)
        free[step] = False
        here = points[step]

    route = np.array(order)
    path = np.vstack((start, points[route], end))
    improved = True
    while improved:
        improved = False
        edge = manhattan(path[1:], path[:-1])
        for first in range(1, len(path) - 2):
            last = np.arange(first + 1, len(path) - 1)
            gain = (manhattan(path[last], path[first - 1]) + manhattan(path[last + 1], path[first])
                    - edge[first - 1] - edge[last])
            best = int(np.argmin(gain))
            if gain[best] < 0:
                end_index = last[best]
                path[first:end_index + 1] = path[first:end_index + 1][::-1].copy()
                route[first - 1:end_index] = route[first - 1:end_index][::-1].copy()
                edge = manhattan(path[1:], path[:-1])
                improved = True
    return members[route], int(edge.sum())


# Order each zone one clock domain after another. A synchronizer is one node
# of the tour, placed at its last stage. The scan ports are timed against the
# main clock, so a zone that holds main-domain flops begins with them: a scan
# input that reached a flop of another domain first would cross into it with no
# lockup latch, and run 23 missed shift hold by 10.8 ps at FF on scan_in[1],
# whose chain began on an APB flop.
chains = []
wire_length = 0
for chain, members in enumerate(zones):
    nodes = members[node_of[members] == members]
    groups = {clock: nodes[domain[nodes] == clock] for clock in np.unique(domain[nodes])}
    sequences = [sequence for sequence in itertools.permutations(groups)
                 if main_domain not in groups or sequence[0] == main_domain]
    best = None
    for sequence in sequences:
        order = []
        length = 0
        here = in_position[chain]
        for step, clock in enumerate(sequence):
            if step + 1 < len(sequence):
                target = position[groups[sequence[step + 1]]].mean(axis=0).astype(np.int64)
            else:
                target = out_position[chain]
            part, part_length = tour(groups[clock], here, target)
            if step + 1 < len(sequence):
                part_length -= int(manhattan(position[part[-1]], target))
            order.extend(part)
            length += part_length
            here = position[part[-1]]
        if best is None or length < best[1]:
            best = (order, length)
    order = best[0]

    # A synchronizer's first stage must not take its scan input from a lockup
    # latch, so it changes places with the next single flop of its run.
    for slot in range(1, len(order)):
        if domain[order[slot]] == domain[order[slot - 1]] or order[slot] not in synchronizer_at:
            continue
        for step in range(slot + 1, len(order)):
            if domain[order[step]] != domain[order[slot]]:
                break
            if order[step] not in synchronizer_at:
                order[slot], order[step] = order[step], order[slot]
                break
        else:
            fail(f"chain {chain} has no place for {flops[order[slot]].getName()}")

    flat = []
    for node in order:
        flat.extend(synchronizer_at.get(node, [node]))
    route = np.vstack((in_position[chain], position[flat], out_position[chain]))
    wire_length += int(manhattan(route[1:], route[:-1]).sum())
    chains.append(flat)

# length rules
lengths = [len(order) for order in chains]
if max(lengths) > max_length:
    fail(f"the longest chain has {max(lengths)} flops, more than {max_length}")
if max(lengths) - min(lengths) > balance * max(lengths):
    fail(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than {balance:.0%}")

# stitch
lockup_master = db.findMaster(lockup_master_name)
gate_master = db.findMaster("AND2x2_ASAP7_75t_R")
scan_enable = block.findBTerm("scan_en").getNet()
if gate_master is None or scan_enable is None:
    fail("AND2x2_ASAP7_75t_R or the scan_en net is missing")
power = block.findNet("VDD")
ground = block.findNet("VSS")
lockups = 0
for chain, order in enumerate(chains):
    net = scan_in[chain].getNet()
    if net is None:
        net = odb.dbNet_create(block, scan_in[chain].getName())
        scan_in[chain].connect(net)
    previous = None
    for index in order:
        flop = flops[index]
        if previous is not None and domain[previous] != domain[index]:
            # The latch takes the launching flop's own clock net and opens
            # while that clock is low, so the capture edge of the other domain
            # sees data held for half a period.
            launch = flops[previous]
            name = f"scan_lockup_{chain}_{lockups}"
            latch = odb.dbInst_create(block, lockup_master, name)
            latch.findITerm("D").connect(net)
            latch.findITerm("CLK").connect(launch.findITerm("CLK").getNet())
            latch.findITerm("VDD").connect(power)
            latch.findITerm("VSS").connect(ground)
            net = odb.dbNet_create(block, f"{name}_q")
            latch.findITerm("Q").connect(net)
            location = launch.getLocation()
            latch.setLocation(location[0], location[1])
            latch.setPlacementStatus("PLACED")
            lockups += 1
        scan_input = flop.findITerm("SI")
        scan_input.disconnect()
        scan_input.connect(net)
        net = flop.findITerm("QN").getNet()
        if net is None:
            net = odb.dbNet_create(block, f"{flop.getName()}_scan_qn")
            flop.findITerm("QN").connect(net)
        previous = index

    # The last flop of a chain may be a data flop without a reset, so its
    # output is gated with scan_en: scan_out is then 0 outside shift and never
    # unknown after reset.
    gate = odb.dbInst_create(block, gate_master, f"scan_out_gate_{chain}")
    gate.findITerm("A").connect(net)
    gate.findITerm("B").connect(scan_enable)
    gate.findITerm("VDD").connect(power)
    gate.findITerm("VSS").connect(ground)
    net = odb.dbNet_create(block, f"scan_out_gate_{chain}_y")
    gate.findITerm("Y").connect(net)
    location = flops[order[-1]].getLocation()
    gate.setLocation(location[0], location[1])
    gate.setPlacementStatus("PLACED")

    # The RTL ties scan_out low. The tie cell is removed with its net when
    # the port was its only load.
    tie_net = scan_out[chain].getNet()
    scan_out[chain].disconnect()
    scan_out[chain].connect(net)
    if tie_net is not None and not tie_net.getBTerms():
        tie = driver(tie_net)
        if tie is not None and len(tie_net.getITerms()) == 1 and tie.getInst().getMaster().getName().startswith("TIE"):
            odb.dbInst_destroy(tie.getInst())
        if not tie_net.getITerms():
            odb.dbNet_destroy(tie_net)

odb.write_db(db, os.environ["OUTPUT"])

clock_counts = ", ".join(f"{clock} {count}" for clock, count in zip(domains, counts))
print(f"[INFO SCAN] {len(flops)} scan flops ({clock_counts}) in {chain_count} chains of {min(lengths)} to {max(lengths)}")
print(f"[INFO SCAN] {lockups} lockup latches, {len(synchronizers)} synchronizers kept whole and in order")
print(f"[INFO SCAN] scan wire length {wire_length / block.getDbUnitsPerMicron():.0f} um, stitched in {time.time() - started:.0f} s")
