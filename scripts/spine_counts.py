import argparse
import bisect
import os
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

import odb
from openroad import Design, Tech

HORIZONTAL = ("M2", "M4", "M6")
SUPPLY = ("POWER", "GROUND")
KINDS = ("lane", "select", "entry", "output", "merge", "status", "broadcast", "credit", "west", "clock", "scan",
         "other")
REPEATER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
LANE_REGISTER = re.compile(r"u_xbar_column\.spine_(entry|grant)\\?\[")
CONES = (
    ("select", re.compile(r"u_xbar_column\.(g_bank\\?\[\d\\?\]\.entry_q|in_valid)")),
    ("merge", re.compile(r"(^|\s)(u_merge|g_dispatch)")),
    ("status", re.compile(r"(^|\s)u_advance|(^|[\s.])next_(pair|half|lowest)_q")),
    ("west", re.compile(r"(^|\s)(g_lane|u_xbar_arbiter|u_config)")),
)
STATUS_REGISTER = re.compile(r"(^|\.)next_(pair|half|lowest)_q")
BROADCAST_PINS = {"adv_valid", "adv_bucket", "cfg_shift", "clear_start", "rst_n"}
EDGE_BAND = 5.0
GRT_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "fqs", "grt_layers.tcl")
# The router halves M6 over the partitions, whose M5 obstruction makes it a transition layer. This comes
# on top of the global route script's own adjustments.
PARTITION_M6_SHARE = 0.5


def fail(message):
    sys.stdout.flush()
    sys.stderr.write(f"spine_counts: {message}\n")
    sys.exit(1)


def readable(path, what):
    if not os.path.isfile(path):
        fail(f"{what} {path} does not exist")
    if not os.access(path, os.R_OK):
        fail(f"{what} {path} is not readable")


def base_name(name):
    return re.sub(r"\\?\[\d+\\?\]$", "", name)


def table(title, header, rows):
    print()
    print(title)
    text = [[str(cell) for cell in header]] + [[format_cell(cell) for cell in row] for row in rows]
    widths = [max(len(row[i]) for row in text) for i in range(len(header))]
    for number, row in enumerate(text):
        print("  " + "  ".join(cell.ljust(widths[i]) if i == 0 else cell.rjust(widths[i])
                               for i, cell in enumerate(row)))
        if number == 0:
            print("  " + "  ".join("-" * width for width in widths))


def format_cell(cell):
    if isinstance(cell, float):
        return f"{cell:.2f}"
    if isinstance(cell, int):
        return f"{cell:,}"
    return str(cell)


class Floorplan:
    def __init__(self, block):
        self.block = block
        self.micron = block.getDbUnitsPerMicron()
        self.die = block.getDieArea()
        self.partitions = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
        if not self.partitions:
            fail("the database holds no partition instance")
        self.partition_boxes = [inst.getBBox() for inst in self.partitions]
        boxes = self.partition_boxes
        column_edges = sorted({(box.xMin(), box.xMax()) for box in boxes})
        row_edges = sorted({(box.yMin(), box.yMax()) for box in boxes})
        if len(row_edges) != 2:
            fail(f"expected two partition rows, found {len(row_edges)}")
        self.columns = column_edges
        self.south = row_edges[0]
        self.north = row_edges[1]
        self.spine = (self.south[1], self.north[0])

        # x bins: strips, partition columns and the channels between them
        self.bins = [("west strip", self.die.xMin(), self.columns[0][0])]
        for index, (low, high) in enumerate(self.columns):
            if index:
                self.bins.append((f"channel {index - 1}-{index}", self.columns[index - 1][1], low))
            self.bins.append((f"column {index}", low, high))
        self.bins.append(("east strip", self.columns[-1][1], self.die.xMax()))

        self.cuts = []
        for index, (low, high) in enumerate(self.columns):
            if index:
                gap_low = self.columns[index - 1][1]
                self.cuts.append((f"channel {index - 1}-{index}", (gap_low + low) // 2))
            self.cuts.append((f"column {index}", (low + high) // 2))
        self.cuts.sort(key=lambda cut: cut[1])

        edge = int(EDGE_BAND * self.micron)
        self.bands = [
            ("north", self.north[0] + edge, self.die.yMax() + 1),
            ("north edge", self.north[0], self.north[0] + edge),
            ("spine", self.spine[0], self.spine[1]),
            ("south edge", self.south[1] - edge, self.south[1]),
            ("south", self.die.yMin(), self.south[1] - edge),
        ]

        # spine stretch of each column, the channels shared out between neighbours
        region = block.findRegion("spine")
        if region is not None and region.getBoundaries():
            boundary = region.getBoundaries()[0]
            spine_x = (boundary.xMin(), boundary.xMax())
            self.spine_rows = (boundary.yMin(), boundary.yMax())
        else:
            spine_x = (self.columns[0][0], self.columns[-1][1])
            self.spine_rows = self.spine
        self.stretches = []
        for index, (low, high) in enumerate(self.columns):
            start = spine_x[0] if index == 0 else (self.columns[index - 1][1] + low) // 2
            end = spine_x[1] if index == len(self.columns) - 1 else (high + self.columns[index + 1][0]) // 2
            self.stretches.append((f"column {index}", start, end))

    def um(self, value):
        return value / self.micron

    def x_bin(self, x):
        for name, low, high in self.bins:
            if low <= x < high:
                return name
        return self.bins[-1][0] if x >= self.bins[-1][1] else self.bins[0][0]

    def y_band(self, y):
        for name, low, high in self.bands:
            if low <= y < high:
                return name
        return "north" if y >= self.north[0] else "south"


def pin_points(net):
    points = []
    for iterm in net.getITerms():
        found, x, y = iterm.getAvgXY()
        if not found:
            box = iterm.getInst().getBBox()
            x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
        points.append((x, y))
    for bterm in net.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                points.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
    return points


def cone(block, pattern):
    """Nets in the combinational fan-in of the registers whose names match."""
    nets = set()
    pending = []
    for inst in block.getInsts():
        if not inst.getMaster().isSequential():
            continue
        # unnamed registers are known by their data and clock nets
        inputs = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()
                  if iterm.getNet() is not None}
        label = " ".join([inst.getName()] + [inputs[pin].getName() for pin in ("D", "CLK") if pin in inputs])
        if pattern.search(label) and "D" in inputs:
            pending.append(inputs["D"])
    while pending:
        net = pending.pop()
        if net.getId() in nets or net.getSigType() in SUPPLY:
            continue
        nets.add(net.getId())
        for iterm in net.getITerms():
            master = iterm.getInst().getMaster()
            if iterm.getMTerm().getIoType() != "OUTPUT" or master.isBlock() or master.isSequential():
                continue
            pending += [other.getNet() for other in iterm.getInst().getITerms()
                        if other.getMTerm().getIoType() == "INPUT" and other.getNet() is not None]
    return nets


def classify(block):
    """Kind of every signal net, from the repeater tree it belongs to."""
    parent = {}

    def find(key):
        while parent.setdefault(key, key) != key:
            parent[key] = parent[parent[key]]
            key = parent[key]
        return key

    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not REPEATER.match(master.getName()):
            continue
        nets = [iterm.getNet() for iterm in inst.getITerms()
                if iterm.getNet() is not None and iterm.getNet().getSigType() not in SUPPLY]
        if len(nets) == 2:
            parent[find(nets[0].getId())] = find(nets[1].getId())

    pins = defaultdict(set)
    drivers = defaultdict(set)
    clock = set()
    for net in block.getNets():
        if net.getSigType() in SUPPLY:
            continue
        group = find(net.getId())
        if net.getSigType() == "CLOCK":
            clock.add(group)
        for iterm in net.getITerms():
            mterm = iterm.getMTerm()
            inst = iterm.getInst()
            if mterm.getSigType() == "CLOCK":
                clock.add(group)
            if inst.getMaster().isBlock():
                pins[group].add(base_name(mterm.getName()))
            elif mterm.getIoType() == "OUTPUT" and not REPEATER.match(inst.getMaster().getName()):
                drivers[group].add(inst.getName())
        for bterm in net.getBTerms():
            pins[group].add("port " + base_name(bterm.getName()))

    # the logic cone in front of each unit's registers, wherever the placer put it
    cones = {kind: cone(block, pattern) for kind, pattern in CONES}

    kinds = {}
    for net in block.getNets():
        if net.getSigType() in SUPPLY:
            continue
        group = find(net.getId())
        names = pins[group]
        if group in clock:
            kind = "clock"
        elif names & {"out_valid", "out_entry"}:
            kind = "output"
        elif any(name.startswith("stat_") for name in names):
            kind = "status"
        elif names & {"in_valid", "in_entry"}:
            kind = "entry"
        elif names & BROADCAST_PINS:
            kind = "broadcast"
        elif names & {"in_credit", "out_credit"}:
            kind = "credit"
        elif any(name.startswith(("scan_", "port scan_")) for name in names):
            kind = "scan"
        elif any(LANE_REGISTER.search(name) for name in drivers[group]):
            kind = "lane"
        elif any(STATUS_REGISTER.search(name) for name in drivers[group]):
            kind = "status"
        else:
            kind = next((kind for kind, _ in CONES if net.getId() in cones[kind]), "other")
        kinds[net.getId()] = kind
    return kinds


def crossing_nets(floorplan, kinds):
    counts = {name: Counter() for name, _ in floorplan.cuts}
    for net in floorplan.block.getNets():
        if net.getSigType() in SUPPLY:
            continue
        xs = [x for x, _ in pin_points(net)]
        if len(xs) < 2:
            continue
        low, high = min(xs), max(xs)
        for name, x in floorplan.cuts:
            if low < x < high:
                counts[name][kinds[net.getId()]] += 1
    return counts


def supply_shapes(block):
    """Supply wires, supply via pads and routing obstructions of the top, by layer."""
    shapes = defaultdict(list)
    for net in block.getNets():
        if net.getSigType() not in SUPPLY:
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia():
                    shapes[wire.getTechLayer().getName()].append(
                        (wire.xMin(), wire.yMin(), wire.xMax(), wire.yMax()))
                    continue
                via = wire.getBlockVia() or wire.getTechVia()
                x, y = wire.getViaXY()
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getType() == "ROUTING":
                        shapes[layer.getName()].append(
                            (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        shapes[box.getTechLayer().getName()].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes


class Tracks:
    def __init__(self, block, shapes):
        self.tech = block.getTech()
        self.grids = {}
        self.shapes = shapes
        for name in HORIZONTAL:
            layer = self.tech.findLayer(name)
            grid = block.findTrackGrid(layer)
            if grid is None:
                fail(f"no track grid on {name}")
            self.grids[name] = sorted(set(grid.getGridY()))

    def count(self, name, y_low, y_high, x_low, x_high):
        """Tracks in [y_low, y_high) and those of them free of supply shapes over [x_low, x_high]."""
        tracks = self.grids[name]
        first = bisect.bisect_left(tracks, y_low)
        last = bisect.bisect_left(tracks, y_high)
        layer = self.tech.findLayer(name)
        keep_out = layer.getSpacing() + layer.getWidth() // 2
        blocked = set()
        for shape_x_low, shape_y_low, shape_x_high, shape_y_high in self.shapes.get(name, ()):
            if shape_x_high < x_low or shape_x_low > x_high:
                continue
            start = bisect.bisect_right(tracks, shape_y_low - keep_out, first, last)
            end = bisect.bisect_left(tracks, shape_y_high + keep_out, first, last)
            blocked.update(range(start, end))
        return last - first, last - first - len(blocked)


def adjustments():
    if not os.path.isfile(GRT_SCRIPT):
        fail(f"cannot find the global route script {GRT_SCRIPT}")
    result = {}
    pattern = re.compile(r"^\s*set_global_routing_layer_adjustment\s+M(\d)(?:-M(\d))?\s+([\d.]+)")
    with open(GRT_SCRIPT) as script:
        for line in script:
            match = pattern.match(line)
            if match:
                low = int(match.group(1))
                high = int(match.group(2) or low)
                for number in range(low, high + 1):
                    result[f"M{number}"] = float(match.group(3))
    missing = [name for name in HORIZONTAL if name not in result]
    if missing:
        fail(f"{GRT_SCRIPT} sets no adjustment for {missing}")
    return result


def guide_crossings(floorplan):
    """Nets whose guides run through each cut, by layer and band."""
    gcell = floorplan.block.getGCellGrid()
    step = 0
    if gcell is not None and len(gcell.getGridX()) > 1:
        step = gcell.getGridX()[1] - gcell.getGridX()[0]
    counts = {name: Counter() for name, _ in floorplan.cuts}
    guided = 0
    for net in floorplan.block.getNets():
        rows = defaultdict(list)
        for guide in net.getGuides():
            layer = guide.getLayer().getName()
            if layer in HORIZONTAL:
                box = guide.getBox()
                rows[(layer, box.yMin(), box.yMax())].append((box.xMin(), box.xMax()))
        if not rows:
            continue
        guided += 1
        seen = set()
        for (layer, y_low, y_high), spans in rows.items():
            merged = []
            for low, high in sorted(spans):
                if merged and low <= merged[-1][1]:
                    merged[-1][1] = max(merged[-1][1], high)
                else:
                    merged.append([low, high])
            band = floorplan.y_band((y_low + y_high) // 2)
            for name, x in floorplan.cuts:
                if any(low < x - step and high > x + step for low, high in merged):
                    seen.add((name, layer, band))
        for name, layer, band in seen:
            counts[name][(layer, band)] += 1
    return counts if guided else None


def wire_crossings(floorplan):
    """Nets whose routed wires run through each cut, by layer and band."""
    counts = {name: Counter() for name, _ in floorplan.cuts}
    routed = 0
    for net in floorplan.block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        routed += 1
        seen = set()
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape
                if box.isVia() or shape.layer.getName() not in HORIZONTAL:
                    continue
                band = floorplan.y_band((box.yMin() + box.yMax()) // 2)
                for name, x in floorplan.cuts:
                    if box.xMin() < x < box.xMax():
                        seen.add((name, shape.layer.getName(), band))
        for name, layer, band in seen:
            counts[name][(layer, band)] += 1
    return counts if routed else None


def gcell_data(floorplan):
    grid = floorplan.block.getGCellGrid()
    if grid is None:
        return None
    xs = list(grid.getGridX())
    ys = list(grid.getGridY())
    if len(xs) < 2 or len(ys) < 2:
        return None
    tech = floorplan.block.getTech()
    layers = [layer for layer in tech.getLayers() if layer.getType() == "ROUTING"
              and layer.getRoutingLevel() >= 2 and layer.getRoutingLevel() <= 7]
    data = {}
    for layer in layers:
        capacity = [[grid.getCapacity(layer, i, j) for i in range(len(xs))] for j in range(len(ys))]
        usage = [[grid.getUsage(layer, i, j) for i in range(len(xs))] for j in range(len(ys))]
        data[layer.getName()] = (capacity, usage)
    if not any(sum(map(sum, capacity)) for capacity, _ in data.values()):
        return None
    return xs, ys, data


def obstructed(floorplan, layer, x, y):
    """Partitions obstruct M1 to M5 over their whole area."""
    if layer not in ("M2", "M3", "M4", "M5"):
        return False
    return any(box.xMin() <= x < box.xMax() and box.yMin() <= y < box.yMax()
               for box in floorplan.partition_boxes)


def parse_markers(path, what):
    readable(path, what)
    markers = []
    current = None
    bbox = re.compile(r"^bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$")
    comment = re.compile(r"overflow:(\d+)")
    with open(path, errors="replace") as report:
        for number, line in enumerate(report, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("violation type:"):
                if current is not None and "box" not in current:
                    fail(f"{path}:{number}: the violation before this line has no bbox")
                current = {"type": text.split(":", 1)[1].strip(), "overflow": 0}
                markers.append(current)
            elif current is None:
                fail(f"{path}:{number}: line outside a violation: {text[:60]}")
            elif text.startswith("srcs:"):
                continue
            elif text.startswith("comment:"):
                match = comment.search(text)
                if match:
                    current["overflow"] = int(match.group(1))
            elif bbox.match(text):
                match = bbox.match(text)
                current["box"] = tuple(float(match.group(i)) for i in range(1, 5))
                current["layer"] = match.group(5)
            else:
                fail(f"{path}:{number}: unparsed line: {text[:60]}")
    if not markers:
        fail(f"{path} holds no violation")
    if "box" not in markers[-1]:
        fail(f"{path}: the last violation has no bbox")
    return markers


def marker_tables(floorplan, markers, title, weight):
    micron = floorplan.micron
    by_place = Counter()
    by_layer = Counter()
    by_type = Counter()
    layers = Counter()
    types = Counter()
    for marker in markers:
        x_low, y_low, x_high, y_high = marker["box"]
        x = int((x_low + x_high) / 2 * micron)
        y = int((y_low + y_high) / 2 * micron)
        amount = weight(marker)
        column = floorplan.x_bin(x)
        band = floorplan.y_band(y)
        by_place[(band, column)] += amount
        by_layer[(marker["layer"], column)] += amount
        by_type[(marker["type"], band)] += amount
        layers[marker["layer"]] += amount
        types[marker["type"]] += amount
    columns = [name for name, _, _ in floorplan.bins]
    bands = [name for name, _, _ in floorplan.bands]
    total = sum(layers.values())
    table(f"{title} by band and column (total {total:,})", ["band"] + columns + ["total"],
          [[band] + [by_place[(band, column)] for column in columns]
           + [sum(by_place[(band, column)] for column in columns)] for band in bands])
    table(f"{title} by layer and column", ["layer"] + columns + ["total"],
          [[layer] + [by_layer[(layer, column)] for column in columns] + [layers[layer]]
           for layer in sorted(layers)])
    table(f"{title} by type and band", ["type"] + bands + ["total"],
          [[kind] + [by_type[(kind, band)] for band in bands] + [types[kind]]
           for kind, _ in types.most_common()])


def report_cuts(floorplan, counts, tracks, adjust, guides, wires, gcells):
    used_kinds = [kind for kind in KINDS if any(counts[name][kind] for name, _ in floorplan.cuts)]
    table("nets with pins on both sides of each cut", ["cut", "x um"] + used_kinds + ["total"],
          [[name, f"{floorplan.um(x):.1f}"] + [counts[name][kind] for kind in used_kinds]
           + [sum(counts[name].values())] for name, x in floorplan.cuts])

    spine = floorplan.spine
    rows = []
    summary = []
    left_by_cut = {}
    for name, x in floorplan.cuts:
        row = [name]
        free = {}
        for layer in HORIZONTAL:
            total, clear = tracks.count(layer, spine[0], spine[1], x, x)
            free[("spine", layer)] = clear
            row.append(f"{clear}/{total}")
        for label, (low, high) in (("north", floorplan.north), ("south", floorplan.south)):
            total, clear = tracks.count("M6", low, high, x, x)
            free[(label, "M6")] = clear
            row.append(f"{clear}/{total}")
        available = sum(free.values())
        left = (sum(free[("spine", layer)] * (1 - adjust[layer]) for layer in HORIZONTAL)
                + sum(free[(label, "M6")] * (1 - adjust["M6"]) * PARTITION_M6_SHARE
                      for label in ("north", "south")))
        left_by_cut[name] = {("spine", layer): free[("spine", layer)] * (1 - adjust[layer]) for layer in HORIZONTAL}
        left_by_cut[name][("rows", "M6")] = sum(free[(label, "M6")] for label in ("north", "south")) \
            * (1 - adjust["M6"]) * PARTITION_M6_SHARE
        nets = sum(counts[name].values())
        row += [available, int(left)]
        rows.append(row)
        summary.append([name, nets, free[("spine", "M2")] + free[("spine", "M4")] + free[("spine", "M6")],
                        free[("north", "M6")] + free[("south", "M6")], available, int(left),
                        f"{nets / left:.2f}" if left else "-"])
    table("horizontal tracks through each cut, free of supply shapes / all "
          f"(spine y {floorplan.um(spine[0]):.2f} to {floorplan.um(spine[1]):.2f} um)",
          ["cut", "spine M2", "spine M4", "spine M6", "north M6", "south M6", "free", "left"], rows)
    print(f"  left: free tracks less the global route adjustments (M2 {adjust['M2']:.2f}, "
          f"M4 {adjust['M4']:.2f}, M6 {adjust['M6']:.2f}) and, over the partitions, the router's halving of M6")
    table("crossing nets against tracks", ["cut", "nets", "spine", "rows M6", "free", "left", "nets/left"],
          summary)

    stretch_free = []
    for name, low, high in floorplan.stretches:
        row = [name]
        for layer in HORIZONTAL:
            total, clear = tracks.count(layer, spine[0], spine[1], low, high)
            row.append(f"{clear}/{total}")
        stretch_free.append(row)
    table("spine tracks free of supply shapes over the whole stretch of each column", ["column"]
          + [f"spine {layer}" for layer in HORIZONTAL], stretch_free)

    bands = ("north", "north edge", "spine", "south edge", "south")
    for title, data in (("nets with global route guides through each cut", guides),
                        ("nets with detailed route wires through each cut", wires)):
        if data is None:
            continue
        header = ["cut"] + [f"{layer} {band}" for layer in HORIZONTAL for band in bands
                            if any(data[name][(layer, band)] for name, _ in floorplan.cuts)]
        keys = [tuple(label.split(" ", 1)) for label in header[1:]]
        table(title, header + ["total"],
              [[name] + [data[name][key] for key in keys] + [sum(data[name].values())]
               for name, _ in floorplan.cuts])
        summary = []
        for name, _ in floorplan.cuts:
            row = [name]
            for layer in HORIZONTAL:
                through = data[name][(layer, "spine")]
                row.append(f"{through}/{left_by_cut[name][('spine', layer)]:.0f}")
            through = sum(data[name][("M6", band)] for band in bands if band != "spine")
            row.append(f"{through}/{left_by_cut[name][('rows', 'M6')]:.0f}")
            summary.append(row)
        table(f"{title.split(' with ')[1].split(' through')[0]} against tracks left, nets/tracks",
              ["cut", "spine M2", "spine M4", "spine M6", "rows M6"], summary)

    if gcells is None:
        return
    xs, ys, data = gcells
    table("global route GCell usage / capacity at each cut (usage counts the router's blockages)",
          ["cut"] + [f"{layer} {band}" for layer in HORIZONTAL for band in ("spine", "rows")],
          [[name] + [gcell_share(floorplan, xs, ys, data, layer, band, x)
                     for layer in HORIZONTAL for band in ("spine", "rows")]
           for name, x in floorplan.cuts])


def gcell_share(floorplan, xs, ys, data, layer, band, x):
    capacity, usage = data[layer]
    column = max(bisect.bisect_right(xs, x) - 1, 0)
    if band == "spine":
        spans = [floorplan.spine]
    else:
        spans = [floorplan.north, floorplan.south]
    total_capacity = 0
    total_usage = 0
    for low, high in spans:
        for row, y in enumerate(ys):
            if low <= y and y < high:
                total_capacity += capacity[row][column]
                total_usage += usage[row][column]
    if not total_capacity:
        return "-"
    return f"{total_usage:.0f}/{total_capacity:.0f} {total_usage / total_capacity:.0%}"


def report_spine(floorplan):
    block = floorplan.block
    micron = floorplan.micron
    reach = int(1.0 * micron)
    spine_low, spine_high = floorplan.spine_rows

    row_boxes = []
    for row in block.getRows():
        box = row.getBBox()
        if box.yMin() >= spine_low and box.yMax() <= spine_high:
            row_boxes.append(box)

    rows = []
    for index, (name, low, high) in enumerate(floorplan.stretches):
        column_low, column_high = floorplan.columns[index]
        partition_pins = 0
        spans = []
        for inst in floorplan.partitions:
            box = inst.getBBox()
            if box.xMin() != column_low:
                continue
            xs = []
            for iterm in inst.getITerms():
                if iterm.getNet() is None or iterm.getNet().getSigType() in SUPPLY:
                    continue
                found, x, y = iterm.getAvgXY()
                if found and floorplan.spine[0] - reach <= y <= floorplan.spine[1] + reach:
                    xs.append(x)
            partition_pins += len(xs)
            if xs:
                spans.append(floorplan.um(max(xs) - min(xs)))
        edge = 2 * floorplan.um(column_high - column_low)

        cells = 0
        cell_area = 0.0
        cell_pins = 0
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.isBlock():
                continue
            box = inst.getBBox()
            x = (box.xMin() + box.xMax()) // 2
            y = (box.yMin() + box.yMax()) // 2
            if not (low <= x < high and spine_low <= y < spine_high):
                continue
            cells += 1
            cell_area += floorplan.um(box.xMax() - box.xMin()) * floorplan.um(box.yMax() - box.yMin())
            cell_pins += sum(1 for iterm in inst.getITerms()
                             if iterm.getNet() is not None and iterm.getNet().getSigType() not in SUPPLY)
        row_area = sum(floorplan.um(max(0, min(box.xMax(), high) - max(box.xMin(), low)))
                       * floorplan.um(box.yMax() - box.yMin()) for box in row_boxes)
        length = floorplan.um(high - low)
        rows.append([name, f"{floorplan.um(low):.1f}-{floorplan.um(high):.1f}", partition_pins,
                     f"{partition_pins / edge:.2f}", "/".join(f"{span:.0f}" for span in spans),
                     cell_pins, f"{cell_pins / length:.1f}", cells,
                     f"{cell_area / row_area:.0%}" if row_area else "-"])
    table(f"spine by column (rows y {floorplan.um(spine_low):.2f} to {floorplan.um(spine_high):.2f} um)",
          ["column", "x um", "partition pins", "per um edge", "pin span um", "cell pins", "per um",
           "cells", "density"], rows)


def report_gcells(floorplan, gcells):
    xs, ys, data = gcells
    step_x = xs[1] - xs[0]
    step_y = ys[1] - ys[0]
    overflow = Counter()
    full = Counter()
    layers = sorted(data)
    for layer in layers:
        capacity, usage = data[layer]
        for row, y in enumerate(ys):
            band = floorplan.y_band(y + step_y // 2)
            for column, x in enumerate(xs):
                cap = capacity[row][column]
                use = usage[row][column]
                if cap <= 0:
                    continue
                centre_x = x + step_x // 2
                if use > cap:
                    overflow[(layer, band, floorplan.x_bin(centre_x))] += use - cap
                if use >= cap and not obstructed(floorplan, layer, centre_x, y + step_y // 2):
                    full[(layer, band, floorplan.x_bin(centre_x))] += 1
    columns = [name for name, _, _ in floorplan.bins]
    bands = [name for name, _, _ in floorplan.bands]
    total = sum(overflow.values())
    table(f"global route overflow from the database's GCells (total {total:,.0f})",
          ["layer band"] + columns,
          [[f"{layer} {band}"] + [int(overflow[(layer, band, column)]) for column in columns]
           for layer in layers for band in bands
           if any(overflow[(layer, band, column)] for column in columns)] or [["none"] + [""] * len(columns)])
    table("GCells at or over capacity where the layer is not under a partition obstruction",
          ["layer band"] + columns,
          [[f"{layer} {band}"] + [full[(layer, band, column)] for column in columns]
           for layer in layers for band in bands if layer in HORIZONTAL
           and any(full[(layer, band, column)] for column in columns)])


# picture

FONT = {
    "0": "01110100011001110101110011000101110", "1": "00100011000010000100001000010001110",
    "2": "01110100010000100010001000100011111", "3": "11110000010000101110000010000111110",
    "4": "00010001100101010010111110001000010", "5": "11111100001111000001000011000101110",
    "6": "00110010001000011110100011000101110", "7": "11111000010001000100010000100001000",
    "8": "01110100011000101110100011000101110", "9": "01110100011000101111000010001001100",
    "%": "11000110010001000100010000100110011", " ": "0" * 35,
    "M": "10001110111010110101100011000110001", "A": "01110100011000111111100011000110001",
    "C": "01110100011000010000100001000101110", "D": "11100100101000110001100011001011100",
    "E": "11111100001000011110100001000011111", "G": "01110100011000010111100011000101111",
    "L": "10000100001000010000100001000011111", "R": "11110100011000111110101001001010001",
    "S": "01111100001000001110000010000111110", "U": "10001100011000110001100011000101110",
    "T": "11111001000010000100001000010000100", "O": "01110100011000110001100011000101110",
    "P": "11110100011000111110100001000010000", "I": "01110001000010000100001000010001110",
    "N": "10001110011010110011100011000110001", "V": "10001100011000110001100010101000100",
    "-": "00000000000000011111000000000000000", "/": "00001000010001000100010001000010000",
}
HEAT_FLOOR = 0.4
LAYER_COLOURS = {
    "M1": (150, 150, 150), "M2": (0, 200, 255), "M3": (0, 220, 0), "M4": (255, 140, 0),
    "M5": (200, 80, 255), "M6": (255, 255, 0), "M7": (255, 40, 40),
}


def draw_text(image, x, y, text, colour, scale=2):
    for character in text.upper():
        glyph = FONT.get(character, FONT[" "])
        for index, bit in enumerate(glyph):
            if bit == "1":
                row, column = divmod(index, 5)
                image[y + row * scale:y + (row + 1) * scale, x + column * scale:x + (column + 1) * scale] = colour
        x += 6 * scale
    return x


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, payload):
        return (struct.pack(">I", len(payload)) + kind + payload
                + struct.pack(">I", zlib.crc32(kind + payload) & 0xFFFFFFFF))

    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n")
        output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        output.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        output.write(chunk(b"IEND", b""))


def picture(floorplan, gcells, markers, path):
    import numpy

    width = 1200
    die_width = floorplan.die.xMax() - floorplan.die.xMin()
    die_height = floorplan.die.yMax() - floorplan.die.yMin()
    scale = width / die_width
    height = int(die_height * scale) + 1
    legend = 40
    image = numpy.zeros((height + legend, width, 3), dtype=numpy.uint8)

    def pixel_x(x):
        return min(width - 1, max(0, int((x - floorplan.die.xMin()) * scale)))

    def pixel_y(y):
        return min(height - 1, max(0, height - 1 - int((y - floorplan.die.yMin()) * scale)))

    # heat: horizontal GCell usage where the layer is open, else cell density
    heat = numpy.zeros((height, width))
    heat_label = "CELL DENSITY"
    if gcells is not None:
        xs, ys, data = gcells
        heat_label = "GCELL USAGE H"
        columns = numpy.clip(numpy.searchsorted(numpy.array(xs), floorplan.die.xMin()
                                                + (numpy.arange(width) + 0.5) / scale, "right") - 1,
                             0, len(xs) - 1)
        rows = numpy.clip(numpy.searchsorted(numpy.array(ys), floorplan.die.yMin()
                                             + (height - 1 - numpy.arange(height) + 0.5) / scale, "right") - 1,
                          0, len(ys) - 1)
        open_capacity = numpy.zeros((len(ys), len(xs)))
        open_usage = numpy.zeros((len(ys), len(xs)))
        covered = numpy.zeros((len(ys), len(xs)), dtype=bool)
        grid_x = numpy.array(xs)
        grid_y = numpy.array(ys)
        for box in floorplan.partition_boxes:
            inside_x = (grid_x >= box.xMin()) & (grid_x < box.xMax())
            inside_y = (grid_y >= box.yMin()) & (grid_y < box.yMax())
            covered |= numpy.outer(inside_y, inside_x)
        for layer in HORIZONTAL:
            capacity = numpy.array(data[layer][0])
            usage = numpy.array(data[layer][1])
            if layer != "M6":
                capacity = numpy.where(covered, 0, capacity)
                usage = numpy.where(covered, 0, usage)
            open_capacity += capacity
            open_usage += usage
        share = numpy.where(open_capacity > 0, open_usage / numpy.maximum(open_capacity, 1), 0)
        heat = share[numpy.ix_(rows, columns)]
    else:
        for inst in floorplan.block.getInsts():
            if inst.getMaster().isBlock():
                continue
            box = inst.getBBox()
            left, right = pixel_x(box.xMin()), pixel_x(box.xMax())
            top, bottom = pixel_y(box.yMax()), pixel_y(box.yMin())
            heat[top:bottom + 1, left:right + 1] += 1
        heat = numpy.minimum(heat / max(heat.max(), 1) * 2, 1.0)
    level = (numpy.clip((heat - HEAT_FLOOR) / (1 - HEAT_FLOOR), 0, 1) * 200).astype(numpy.uint8)
    image[:height, :, 0] = level
    image[:height, :, 1] = level
    image[:height, :, 2] = level
    if gcells is not None:
        over = heat > 1.0
        image[:height][over] = (255, 0, 255)

    # partitions and spine
    outline = (80, 140, 255)
    for box in floorplan.partition_boxes:
        left, right = pixel_x(box.xMin()), pixel_x(box.xMax())
        top, bottom = pixel_y(box.yMax()), pixel_y(box.yMin())
        image[top, left:right + 1] = outline
        image[bottom, left:right + 1] = outline
        image[top:bottom + 1, left] = outline
        image[top:bottom + 1, right] = outline
    for y in floorplan.spine:
        image[pixel_y(y), ::4] = (0, 255, 160)

    # violations
    for marker in markers or ():
        x_low, y_low, x_high, y_high = marker["box"]
        x = pixel_x((x_low + x_high) / 2 * floorplan.micron)
        y = pixel_y((y_low + y_high) / 2 * floorplan.micron)
        colour = LAYER_COLOURS.get(marker["layer"], (255, 255, 255))
        image[max(0, y - 1):y + 1, max(0, x - 1):x + 1] = colour

    # legend
    x = 8
    y = height + 12
    bar = numpy.linspace(0, 200, 100).astype(numpy.uint8)
    x = draw_text(image, x, y, f"{heat_label} {HEAT_FLOOR:.0%}", (255, 255, 255)) + 6
    image[y:y + 14, x:x + 100] = bar[None, :, None]
    x = draw_text(image, x + 106, y, "100%", (255, 255, 255)) + 20
    if gcells is not None:
        image[y:y + 14, x:x + 14] = (255, 0, 255)
        x = draw_text(image, x + 18, y, "OVER", (255, 255, 255)) + 20
    if markers:
        x = draw_text(image, x, y, "DRC", (255, 255, 255)) + 10
        for layer in sorted({marker["layer"] for marker in markers}):
            x = draw_text(image, x, y, layer, LAYER_COLOURS.get(layer, (255, 255, 255))) + 12
    write_png(path, image)
    print(f"\npicture: {path} ({width} x {height + legend} px)")


def main():
    parser = argparse.ArgumentParser(prog="spine_counts.py")
    parser.add_argument("database")
    parser.add_argument("--drc")
    parser.add_argument("--congestion")
    parser.add_argument("--picture")
    arguments = parser.parse_args()

    readable(arguments.database, "database")
    drc = parse_markers(arguments.drc, "router violation report") if arguments.drc else None
    congestion = parse_markers(arguments.congestion, "congestion report") if arguments.congestion else None
    if arguments.picture and not os.path.isdir(os.path.dirname(os.path.abspath(arguments.picture))):
        fail(f"no folder for the picture {arguments.picture}")

    tech = Tech()
    design = Design(tech)
    try:
        design.readDb(arguments.database)
    except Exception as error:
        fail(f"cannot read {arguments.database}: {error}")
    block = design.getBlock()
    if block is None:
        fail(f"{arguments.database} holds no block")

    floorplan = Floorplan(block)
    print(f"database: {arguments.database}")
    print(f"die {floorplan.um(floorplan.die.xMax()):.3f} x {floorplan.um(floorplan.die.yMax()):.3f} um, "
          f"{len(floorplan.partitions)} partitions in {len(floorplan.columns)} columns, spine y "
          f"{floorplan.um(floorplan.spine[0]):.3f} to {floorplan.um(floorplan.spine[1]):.3f} um")

    kinds = classify(block)
    counts = crossing_nets(floorplan, kinds)
    tracks = Tracks(block, supply_shapes(block))
    guides = guide_crossings(floorplan)
    wires = wire_crossings(floorplan)
    gcells = gcell_data(floorplan)
    print(f"global route guides: {'present' if guides else 'none'}, detailed route wires: "
          f"{'present' if wires else 'none'}, GCell data: {'present' if gcells else 'none'}")
    report_cuts(floorplan, counts, tracks, adjustments(), guides, wires, gcells)
    report_spine(floorplan)
    if gcells is not None:
        report_gcells(floorplan, gcells)
    if congestion is not None:
        marker_tables(floorplan, congestion, f"congestion report {arguments.congestion}, overflow",
                      lambda marker: marker["overflow"])
    if drc is not None:
        marker_tables(floorplan, drc, f"router violations {arguments.drc}", lambda marker: 1)
    if arguments.picture:
        picture(floorplan, gcells, drc, arguments.picture)


main()
