import os
import re

import odb
from openroad import Design, Tech

import scan

PASS_THROUGH = re.compile(r"^(BUF|INV|HB)\w*_ASAP7_75t_\w+$")


def driver_through_buffers(net):
    """The pin that drives net, looking back through buffers and inverters."""
    while net is not None:
        driver = net.getFirstOutput()
        if driver is None:
            return None
        inst = driver.getInst()
        if not PASS_THROUGH.match(inst.getMaster().getName()):
            return driver
        net = inst.findITerm("A").getNet()
    return None


def location(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def nearest_path(items, start, position):
    """Items in greedy nearest-neighbour order from start."""
    left = list(items)
    order = []
    here = start
    while left:
        step = min(left, key=lambda item: distance(here, position(item)))
        left.remove(step)
        order.append(step)
        here = position(step)
    return order


def centroid(flops):
    points = [location(inst) for inst in flops]
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def leaf_of(inst):
    net = inst.findITerm("CLK").getNet()
    if net is None:
        raise SystemExit(f"restitch: {inst.getName()} has no clock")
    return net.getName()


def current_chains(heads, flops):
    """Top flops of each chain in their present order, read from the scan inputs."""
    following = {}
    for inst in flops:
        source = driver_through_buffers(inst.findITerm("SI").getNet())
        if source is None:
            raise SystemExit(f"restitch: the scan input of {inst.getName()} has no driver")
        following[(source.getInst().getName(), source.getMTerm().getName())] = inst
    chains = []
    for head in heads:
        members = []
        step = following.get((head.getInst().getName(), head.getMTerm().getName()))
        while step is not None and len(members) <= len(flops):
            members.append(step)
            step = following.get((step.getName(), "QN"))
        chains.append(members)
    count = sum(len(members) for members in chains)
    if count != len(flops):
        raise SystemExit(f"restitch: the chains hold {count} of {len(flops)} top flops")
    return chains


def crossings(chains):
    return sum(leaf_of(a) != leaf_of(b) for members in chains for a, b in zip(members, members[1:]))


# Stitched by location before the tree, neighbouring flops often hang on different leaves, and each such hop
# took hold cells for the skew between them. Each chain now takes its share of the top's flops, west to east
# as before, in whole leaves, and walks its leaves in a short path, so that only the steps between leaves
# cross the tree.
def plan(heads, flops):
    leaves = {}
    for inst in flops:
        leaves.setdefault(leaf_of(inst), []).append(inst)
    ordered = sorted(leaves.values(), key=lambda members: centroid(members))
    flat = [inst for members in ordered for inst in sorted(members, key=location)]
    chains = []
    for chain, head in enumerate(heads):
        share = flat[len(flat) * chain // len(heads):len(flat) * (chain + 1) // len(heads)]
        groups = {}
        for inst in share:
            groups.setdefault(leaf_of(inst), []).append(inst)
        here = head.getAvgXY()[1:]
        members = []
        for group in nearest_path(groups.values(), here, centroid):
            walk = nearest_path(group, here, location)
            members += walk
            here = location(walk[-1])
        chains.append(members)
    return chains


def output_buffer(block, chain):
    """The first buffer between the chain's last flop and its scan_out port."""
    net = scan.port_net(block, f"scan_out[{chain}]")
    buffer = None
    while True:
        driver = net.getFirstOutput()
        if driver is None or not PASS_THROUGH.match(driver.getInst().getMaster().getName()):
            break
        buffer = driver.getInst()
        net = buffer.findITerm("A").getNet()
    if buffer is None:
        raise SystemExit(f"restitch: scan_out[{chain}] has no output buffer")
    return buffer


def remove_idle(block, names):
    """Buffers left driving nothing on the old scan paths, back to the flop or pin that fed them."""
    removed = 0
    names = sorted(names)
    while names:
        net = block.findNet(names.pop())
        if net is None or net.getBTerms() or any(not iterm.isOutputSignal() for iterm in net.getITerms()):
            continue
        driver = net.getFirstOutput()
        if driver is None or not PASS_THROUGH.match(driver.getInst().getMaster().getName()):
            continue
        feed = driver.getInst().findITerm("A").getNet()
        odb.dbInst_destroy(driver.getInst())
        odb.dbNet_destroy(net)
        removed += 1
        if feed is not None:
            names.append(feed.getName())
    return removed


def restitch(block, chains, heads):
    old_nets = set()
    for chain, (head, members) in enumerate(zip(heads, chains)):
        previous = head.getNet()
        for inst in members:
            scan_input = inst.findITerm("SI")
            if scan_input.getNet() is not None:
                old_nets.add(scan_input.getNet().getName())
            scan_input.disconnect()
            scan_input.connect(previous)
            previous = inst.findITerm("QN").getNet()
            if previous is None:
                previous = odb.dbNet_create(block, f"scan_net_{chain}_{scan.plain_name(inst)}")
                inst.findITerm("QN").connect(previous)

        buffer = output_buffer(block, chain)
        old_nets.add(buffer.findITerm("A").getNet().getName())
        buffer.findITerm("A").disconnect()
        buffer.findITerm("A").connect(previous)
        buffer.setLocation(*members[-1].getLocation())
        buffer.setPlacementStatus("PLACED")
    return remove_idle(block, old_nets)


tech = Tech()
design = Design(tech)
design.readDb(os.environ["INPUT"])
block = design.getBlock()

heads = scan.bank_outputs(block)
flops = [inst for inst in block.getInsts() if scan.SCAN_FLOP.match(inst.getMaster().getName())]
before = current_chains(heads, flops)
after = plan(heads, flops)
removed = restitch(block, after, heads)

# chains read back from the netlist
names = [[inst.getName() for inst in members] for members in after]
if [[inst.getName() for inst in members] for members in current_chains(heads, flops)] != names:
    raise SystemExit("restitch: the chains read back differ from the plan")

leaves = len({leaf_of(inst) for inst in flops})
lengths = [len(members) for members in after]
print(f"restitch: {len(flops)} top flops on {leaves} clock leaves, {min(lengths)} to {max(lengths)} a chain")
print(f"restitch: hops between leaves {crossings(before)} by location, {crossings(after)} by leaf")
print(f"restitch: {removed} buffers of the old scan paths removed")
design.writeDb(os.environ["OUTPUT"])
