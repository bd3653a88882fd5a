"""Holds a placed database of either level to the floorplan and scan targets.

openroad -python -exit scripts/check_floorplan.py [--selftest] DATABASE
"""
import glob
import re
import sys

import odb
from openroad import Design, Tech

# the specification's targets
TARGETS = {
    "fqs": {"utilization": 0.50, "top_layer": "M7", "halo": 0.54, "flow": "flow/fqs"},
    "fqs_bank": {"utilization": 0.52, "top_layer": "M5", "halo": 0.54, "flow": "flow/fqs_bank"},
}
GROWTH = (0.08, 0.24)
RESERVED_SHARE = 0.03
SOUTH_SPAN = 15.0
SOUTH_TOLERANCE = 1.0
M4_PITCH = 0.048
LONGEST_CHAIN = 2650
PARTITION_CHAIN = 2300
TOP_CHAINS = 16
PARTITION_CHAINS = 2
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SCAN_FLOP = re.compile(r"^SDFHx\d_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
PLAIN_FLOP = re.compile(r"^DFFHQNx\d_ASAP7_75t_\w+$")
SYNCHRONIZER = re.compile(r"(^|\.)u_reset_sync\.sync_(meta|q)$")


class Check:
    def __init__(self, block):
        self.block = block
        self.micron = block.getDbUnitsPerMicron()
        self.results = []

    def um(self, value):
        return value / self.micron

    def item(self, name, passed, detail):
        self.results.append((name, passed, detail))

    def failed(self):
        return sorted({name for name, passed, _ in self.results if not passed})


def cells(block):
    return [inst for inst in block.getInsts()
            if not inst.getMaster().isBlock() and inst.getMaster().getType() != "CORE_SPACER"]


def blocks(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def area(check, boxes):
    return sum(check.um(box.xMax() - box.xMin()) * check.um(box.yMax() - box.yMin()) for box in boxes)


def overlap(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def inside(box, region):
    """A cell belongs to the region that holds its centre."""
    x = (box.xMin() + box.xMax()) // 2
    y = (box.yMin() + box.yMax()) // 2
    return region.xMin() <= x < region.xMax() and region.yMin() <= y < region.yMax()


def bit(name):
    match = re.match(r"^(\w+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


def signal_ports(block):
    return [port for port in block.getBTerms() if port.getSigType() not in ("POWER", "GROUND")]


def pin_boxes(port):
    return [box for pin in port.getBPins() for box in pin.getBoxes()]


def layer_index(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else len(LAYER_ORDER)


def check_placed(check):
    unplaced = [inst.getName() for inst in check.block.getInsts() if not inst.isPlaced()]
    check.item("placed", not unplaced, f"{len(unplaced)} instances unplaced {unplaced[:3]}")


def check_utilization_top(check):
    target = TARGETS["fqs"]["utilization"]
    low = target / (1 + GROWTH[1])
    regions = {region.getName(): region.getBoundaries()[0] for region in check.block.getRegions()}
    if set(regions) != {"west", "spine", "east"}:
        check.item("utilization", False, f"regions {sorted(regions)} in place of west, spine and east")
        return
    total_cells = 0.0
    total_area = 0.0
    for name, region in sorted(regions.items()):
        cell_area = sum(area(check, [inst.getBBox()]) for inst in cells(check.block)
                        if inside(inst.getBBox(), region))
        region_area = area(check, [region])
        share = cell_area / region_area
        total_cells += cell_area
        total_area += region_area
        check.item(f"utilization/{name}", low <= share <= target,
                   f"{share:.1%} placed ({cell_area:.0f} of {region_area:.0f} um2), "
                   f"{share * (1 + GROWTH[0]):.1%} to {share * (1 + GROWTH[1]):.1%} routed, target {target:.0%}")
    share = total_cells / total_area
    check.item("utilization/regions", low <= share <= target,
               f"{share:.1%} placed over the three regions, window {low:.1%} to {target:.0%}")
    loose = [inst.getName() for inst in cells(check.block)
             if not any(inside(inst.getBBox(), region) for region in regions.values())]
    check.item("utilization/outside", not loose, f"{len(loose)} cells outside the regions {loose[:3]}")


def check_utilization_partition(check):
    target = TARGETS["fqs_bank"]["utilization"]
    low = target / (1 + GROWTH[1])
    core = check.block.getCoreArea()
    used = sum(area(check, [inst.getBBox()]) for inst in check.block.getInsts()
               if inst.getMaster().getType() != "CORE_SPACER")
    share = used / area(check, [core])
    check.item("utilization/core", low <= share <= target,
               f"{share:.1%} placed (cells, taps and macros over the core), "
               f"{share * (1 + GROWTH[0]):.1%} to {share * (1 + GROWTH[1]):.1%} routed, target {target:.0%}")


def check_keepouts_top(check):
    die = check.block.getDieArea()
    core = check.block.getCoreArea()
    strip = odb.Rect(core.xMax() - int(RESERVED_SHARE * die.dx()), core.yMin(), die.xMax(), die.yMax())
    inside_strip = [inst.getName() for inst in cells(check.block) if overlap(inst.getBBox(), strip)]
    check.item("keepout/reserved", not inside_strip,
               f"{len(inside_strip)} cells in the east {RESERVED_SHARE:.0%} strip "
               f"(x from {check.um(strip.xMin()):.3f} um) {inside_strip[:3]}")
    covered = any(not blockage.isSoft() and blockage.getBBox().xMin() <= strip.xMin()
                  and blockage.getBBox().xMax() >= core.xMax() for blockage in check.block.getBlockages())
    check.item("keepout/blockage", covered, "a placement blockage covers the reserved strip")


def check_halos(check, level):
    halo = int(TARGETS[level]["halo"] * check.micron) - 1
    near = []
    for macro in blocks(check.block):
        box = macro.getBBox()
        grown = odb.Rect(box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
        near += [inst.getName() for inst in cells(check.block) if overlap(inst.getBBox(), grown)]
    check.item("keepout/halo", not near,
               f"{len(near)} cells within {TARGETS[level]['halo']} um of a macro {near[:3]}")


def check_pins_top(check):
    die = check.block.getDieArea()
    sides = {"west": [], "east": [], "south": [], "north": []}
    for port in signal_ports(check.block):
        boxes = pin_boxes(port)
        if not boxes:
            check.item(f"pins/{port.getName()}", False, "no pin shape")
            continue
        box = boxes[0]
        if box.xMin() <= die.xMin():
            sides["west"].append((port, box))
        elif box.xMax() >= die.xMax():
            sides["east"].append((port, box))
        elif box.yMin() <= die.yMin():
            sides["south"].append((port, box))
        else:
            sides["north"].append((port, box))
    check.item("pins/north", not sides["north"], f"{len(sides['north'])} pins on the north edge")

    expected = {"west": ("act_",), "east": ("disp_",), "south": ("bar_", "clk", "rst_n", "scan_")}
    for side, prefixes in expected.items():
        wrong = [port.getName() for port, _ in sides[side] if not port.getName().startswith(prefixes)]
        check.item(f"pins/{side}", not wrong and sides[side],
                   f"{len(sides[side])} pins, {len(wrong)} not of {'/'.join(prefixes)} {wrong[:3]}")
    for side, prefixes in expected.items():
        others = [port.getName() for other in sides if other != side for port, _ in sides[other]
                  if port.getName().startswith(prefixes)]
        if others:
            check.item(f"pins/{side}/missing", False, f"{len(others)} of its pins elsewhere {others[:3]}")

    # lanes north to south: every bit of lane i above every bit of lane i + 1
    for side, bus, lanes in (("west", "act_data", 8), ("east", "disp_data", 4)):
        middle = {}
        for port, box in sides[side]:
            name, index = bit(port.getName())
            if name == bus:
                middle.setdefault(index // 64, []).append((box.yMin() + box.yMax()) / 2)
        ordered = all(min(middle.get(lane, [0])) > max(middle.get(lane + 1, [0])) for lane in range(lanes - 1))
        check.item(f"pins/{side}/lanes", len(middle) == lanes and ordered,
                   f"{len(middle)} lanes of {bus}, north to south {'in order' if ordered else 'out of order'}")

    # south: on M7, within about 15 um centred on the channel between the second and third columns
    layers = {box.getTechLayer().getName() for _, box in sides["south"]}
    check.item("pins/south/layer", layers == {"M7"}, f"layers {sorted(layers)}")
    columns = sorted({inst.getBBox().xMin() for inst in blocks(check.block)})
    if len(columns) == 4:
        west_edge = max(inst.getBBox().xMax() for inst in blocks(check.block)
                        if inst.getBBox().xMin() == columns[1])
        centre = (west_edge + columns[2]) / 2
        xs = [(box.xMin() + box.xMax()) / 2 for _, box in sides["south"]] or [0]
        span = check.um(max(xs) - min(xs))
        offset = check.um((max(xs) + min(xs)) / 2 - centre)
        check.item("pins/south/span", span <= SOUTH_SPAN + SOUTH_TOLERANCE and abs(offset) <= SOUTH_TOLERANCE,
                   f"{span:.2f} um wide, centred {offset:+.2f} um from the centre channel")
    else:
        check.item("pins/south/span", False, f"{len(columns)} partition columns, so no centre channel")


def check_pins_partition(check):
    die = check.block.getDieArea()
    off = [port.getName() for port in signal_ports(check.block)
           if not pin_boxes(port) or pin_boxes(port)[0].yMax() < die.yMax()]
    check.item("pins/north", not off, f"{len(off)} pins off the spine-side (north) edge {off[:3]}")


def check_layers(check, level):
    top = TARGETS[level]["top_layer"]
    high = [port.getName() for port in signal_ports(check.block) for box in pin_boxes(port)
            if layer_index(box.getTechLayer().getName()) > layer_index(top)]
    check.item("layers/pins", not high, f"{len(high)} pins above {top} {high[:3]}")
    wires = 0
    for net in check.block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while decoder.next() != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer_index(layer.getName()) > layer_index(top):
                wires += 1
    check.item("layers/wires", wires == 0, f"{wires} signal wire shapes above {top}")
    settings = []
    for path in sorted(glob.glob(f"{TARGETS[level]['flow']}/*.tcl")):
        for line in open(path):
            match = re.search(r"set_routing_layers\s+-signal\s+(\w+)-(\w+)", line)
            if match:
                settings.append((path, match.group(2)))
    wrong = [f"{path} {layer}" for path, layer in settings if layer != top]
    check.item("layers/flow", settings and not wrong,
               f"{len(settings)} set_routing_layers in {TARGETS[level]['flow']}, top layer {top}, {wrong}")
    if level == "fqs":
        partition_high = set()
        for master in {inst.getMaster() for inst in blocks(check.block)}:
            for mterm in master.getMTerms():
                for mpin in mterm.getMPins():
                    for box in mpin.getGeometry():
                        if box.getTechLayer() and layer_index(box.getTechLayer().getName()) > layer_index("M5"):
                            partition_high.add(box.getTechLayer().getName())
        check.item("layers/partition", not partition_high, f"partition pins above M5: {sorted(partition_high)}")


def check_orientation_top(check):
    banks = {}
    for inst in blocks(check.block):
        match = re.match(r"^u_bank(\d)$", inst.getName())
        if match and inst.getMaster().getName() == "fqs_bank":
            banks[int(match.group(1))] = inst
    if sorted(banks) != list(range(8)):
        check.item("orientation", False, f"partitions {sorted(banks)} in place of u_bank0 to u_bank7")
        return
    wrong = []
    for index, inst in banks.items():
        column, row = index >> 1, index & 1
        expected = "MX" if row == 0 else "R0"
        box = inst.getBBox()
        west_of = [other for other, peer in banks.items() if peer.getBBox().xMax() <= box.xMin()]
        north = box.yMin() > check.block.getDieArea().yCenter()
        if inst.getOrient() != expected or len(west_of) != 2 * column or north != (row == 0):
            wrong.append(f"{inst.getName()} {inst.getOrient()}")
    check.item("orientation", not wrong,
               f"bank k in column k >> 1 and row k & 1, north row MX, south row R0; wrong {wrong}")


def check_orientation_partition(check):
    macros = sorted(blocks(check.block), key=lambda inst: inst.getBBox().xMin())
    rows = {inst.getBBox().yMin() for inst in macros}
    orientations = [inst.getOrient() for inst in macros]
    half = len(macros) // 2
    facing = orientations[:half] == ["R0"] * half and orientations[half:] == ["MY"] * (len(macros) - half)
    # the row may stand up to one M4 pitch above the core edge, to put the macro pins on the tracks
    core_bottom = check.block.getCoreArea().yMin()
    south = len(rows) == 1 and 0 <= min(rows) - core_bottom < check.micron * M4_PITCH
    check.item("orientation", bool(macros) and facing and south,
               f"{len(macros)} macros in {len(rows)} row, along the south core edge: {south}, "
               f"west half R0 and east half MY: {facing}")


def chain_links(net):
    """Scan inputs, partition scan inputs and scan_out ports that a net reaches through buffers and inverters.

    Functional loads of a scan net are passed over, so the link that goes on is found whatever else the net
    drives; a flop's last QN often feeds the logic behind an output port as well as the chain's buffer."""
    links = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for port in net.getBTerms():
            if port.getIoType() == "OUTPUT" and port.getName().startswith("scan_out["):
                links.append(("port", port.getName(), None))
        for iterm in net.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            pin = iterm.getMTerm().getName()
            if pin == "SI" and SCAN_FLOP.match(master.getName()):
                links.append(("flop", inst, inst.findITerm("QN").getNet()))
            elif master.isBlock() and pin.startswith("scan_in["):
                output = inst.findITerm(pin.replace("scan_in", "scan_out"))
                links.append(("partition", f"{inst.getName()}/{pin}", output.getNet() if output else None))
            elif BUFFER.match(master.getName()) or INVERTER.match(master.getName()):
                output = inst.getFirstOutput()
                pending.append(output.getNet() if output else None)
    return links


def trace_chain(net):
    """Flops and partition chains from a scan_in net to the scan_out port that ends the chain, or the fault."""
    flops = []
    partitions = []
    visited = set()
    while True:
        links = chain_links(net)
        if len(links) != 1:
            where = ", ".join(str(name if isinstance(name, str) else name.getName()) for _, name, _ in links)
            return flops, partitions, None, f"after {len(flops)} flops reaches {where or 'nothing'}"
        kind, name, net = links[0]
        if kind == "port":
            return flops, partitions, name, None
        key = name if kind == "partition" else name.getId()
        if key in visited:
            return flops, partitions, None, f"loops back to {name if kind == 'partition' else name.getName()}"
        visited.add(key)
        if kind == "flop":
            flops.append(name)
        else:
            partitions.append(name)
        if net is None:
            return flops, partitions, None, f"{name if kind == 'partition' else name.getName()} drives no net"


def check_chains(check, level):
    flops = [inst for inst in cells(check.block) if SCAN_FLOP.match(inst.getMaster().getName())]
    plain = [inst.getName() for inst in cells(check.block) if PLAIN_FLOP.match(inst.getMaster().getName())
             and not (level == "fqs" and SYNCHRONIZER.search(inst.getName().replace("\\", "")))]
    check.item("chains/replaced", flops and not plain, f"{len(flops)} scan flops, {len(plain)} plain flops {plain[:3]}")
    expected_chains = TOP_CHAINS if level == "fqs" else PARTITION_CHAINS
    ports = [port for port in check.block.getBTerms() if re.match(r"^scan_in\[\d+\]$", port.getName())]
    ports.sort(key=lambda port: bit(port.getName())[1])
    covered = set()
    crossed = []
    faults = []
    lengths = []
    for port in ports:
        chain = bit(port.getName())[1]
        members, partitions, end, fault = trace_chain(port.getNet())
        covered.update(inst.getId() for inst in members)
        crossed += partitions
        lengths.append(len(members) + PARTITION_CHAIN * len(partitions))
        if fault is None and end != f"scan_out[{chain}]":
            fault = f"ends at {end}"
        if fault is None and level == "fqs" and len(partitions) != 1:
            fault = f"passes {len(partitions)} partition chains"
        if fault:
            faults.append(f"chain {chain} {fault}")
    check.item("chains/count", len(ports) == expected_chains and not faults,
               f"{len(ports)} chains from scan_in[k] to scan_out[k] of {expected_chains}, "
               f"{len(faults)} broken {faults[:2]}")
    if level == "fqs":
        pins = {f"{inst.getName()}/scan_in[{chain}]" for inst in blocks(check.block)
                for chain in range(PARTITION_CHAINS)}
        once = set(crossed) == pins and len(crossed) == len(pins)
        check.item("chains/partitions", once,
                   f"{len(crossed)} partition chains crossed, {len(set(crossed))} of {len(pins)} distinct")
    missing = len(flops) - len(covered)
    check.item("chains/cover", missing == 0, f"{missing} scan flops on no chain")
    check.item("chains/length", lengths and max(lengths) <= LONGEST_CHAIN,
               f"longest {max(lengths or [0])} flops"
               f"{f' with {PARTITION_CHAIN} for each partition chain' if level == 'fqs' else ''}, "
               f"limit {LONGEST_CHAIN}")


def run(block):
    level = block.getName()
    check = Check(block)
    if level not in TARGETS:
        check.item("level", False, f"block {level} is neither fqs nor fqs_bank")
        return check
    check_placed(check)
    if level == "fqs":
        check_utilization_top(check)
        check_keepouts_top(check)
        check_pins_top(check)
        check_orientation_top(check)
    else:
        check_utilization_partition(check)
        check_pins_partition(check)
        check_orientation_partition(check)
    check_halos(check, level)
    check_chains(check, level)
    check_layers(check, level)
    return check


def report(check):
    for name, passed, detail in check.results:
        print(f"{'pass' if passed else 'MISS'} {name}: {detail}")


def selftest(block):
    """The checks must see a pin moved to the wrong side, a cell dropped into a keep-out and a cut chain."""
    die = block.getDieArea()
    top = block.getName() == "fqs"
    port = next(port for port in signal_ports(block) if pin_boxes(port))
    pin = port.getBPins()[0]
    box = pin.getBoxes()[0]
    layer = box.getTechLayer()
    odb.dbBox_destroy(box)
    if top:
        odb.dbBox_create(pin, layer, die.xCenter(), die.yMax() - box.getDY(), die.xCenter() + box.getDX(), die.yMax())
    else:
        odb.dbBox_create(pin, layer, box.xMin(), die.yMin(), box.xMax(), die.yMin() + box.getDY())
    cell = next(inst for inst in cells(block) if inst.getMaster().getType() == "CORE")
    if top:
        core = block.getCoreArea()
        cell.setLocation(core.xMax() - cell.getMaster().getWidth(), core.yMin())
        expected = {"keepout/reserved", "pins/north", "pins/west/missing"}
    else:
        macro = blocks(block)[0].getBBox()
        cell.setLocation(macro.xMax(), macro.yMin())
        expected = {"keepout/halo", "pins/north"}

    # cut chain 0 at the scan input of its middle flop
    members = trace_chain(block.findBTerm("scan_in[0]").getNet())[0]
    if not members:
        print("selftest: chain 0 holds no flop to cut")
        return False
    cut = members[len(members) // 2]
    cut.findITerm("SI").disconnect()
    expected |= {"chains/count", "chains/cover"}

    check = run(block)
    report(check)
    caught = expected & set(check.failed())
    print(f"selftest: moved {port.getName()} to a wrong edge, {cell.getName()} into a keep-out and cut SI of "
          f"{cut.getName()}, caught {sorted(caught)} of {sorted(expected)}")
    return caught == expected


def main():
    arguments = [argument for argument in sys.argv[1:] if not argument.startswith("--")]
    if len(arguments) != 1:
        raise SystemExit("usage: check_floorplan.py [--selftest] DATABASE")
    tech = Tech()
    design = Design(tech)
    try:
        design.readDb(arguments[0])
    except Exception as error:
        raise SystemExit(f"check_floorplan: cannot read {arguments[0]}: {error}")
    block = design.getBlock()
    if block is None:
        raise SystemExit(f"check_floorplan: {arguments[0]} holds no block")
    if "--selftest" in sys.argv:
        passed = selftest(block)
        print(f"selftest {'passed' if passed else 'FAILED'}")
        sys.exit(0 if passed else 1)
    try:
        check = run(block)
    except Exception as error:
        raise SystemExit(f"check_floorplan: could not finish: {error!r}")
    report(check)
    failed = check.failed()
    print(f"{len(check.results) - len([r for r in check.results if not r[1]])} passed, "
          f"{len([r for r in check.results if not r[1]])} failed")
    sys.exit(1 if failed else 0)


main()
