import os
import re

from openroad import Design, Tech

# west and east edges: lanes north to south, each lane's bits together, on the horizontal M6
EDGE_LAYER = "M6"
EDGE_TRACK = (0.016, 0.064)

# south edge: barrier, clock, reset and scan on M7, over about 15 um centred on the centre channel,
# clk in the middle, so the clock rises straight through the channel to the spine
SOUTH_LAYER = "M7"
SOUTH_TRACK = (0.016, 0.064)
SOUTH_SPAN = 15.0
SOUTH_ORDER = [
    "scan_in", "bar_ack", "bar_bucket", "rst_n", "clk", "scan_en", "scan_mode",
    "bar_req", "bar_empty", "bar_next", "scan_out",
]

# east: the dispatch lanes in a band at the spine's height, next to the merge in the east strip. Spread over
# the whole edge, the dispatch registers of lanes 0 and 3 stood 100 um from the merge, whose lane selection
# drives their clock gates.
EAST_SPAN = 100.0

PIN_WIDTH = 0.032
PIN_DEPTH = 0.192
MARGIN = 1.08

tech = Tech()
design = Design(tech)
design.readDb(os.environ["INPUT"])
block = design.getBlock()
micron = block.getDbUnitsPerMicron()


def bit(name):
    match = re.match(r"^(\w+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


ports = {port.getName(): port for port in block.getBTerms() if port.getSigType() not in ("POWER", "GROUND")}


def bits_of(bus, low=None, high=None):
    names = sorted((name for name in ports if bit(name)[0] == bus), key=lambda name: bit(name)[1])
    if low is not None:
        names = [name for name in names if low <= bit(name)[1] <= high]
    if not names:
        raise SystemExit(f"pins: port {bus} is missing")
    return names


def on_track(value, track):
    offset, pitch = track
    return offset + round((value - offset) / pitch) * pitch


def place(name, layer, x, y):
    # the size is given as x and y: a pin on a horizontal layer runs in x, one on a vertical layer in y
    # (the edge pins on M6 once stood 0.032 um wide across three tracks, and the router found no access
    # point on any of them)
    horizontal = tech.getDB().getTech().findLayer(layer).getDirection() == "HORIZONTAL"
    size = (PIN_DEPTH, PIN_WIDTH) if horizontal else (PIN_WIDTH, PIN_DEPTH)
    design.evalTclString(
        f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}}"
        f" -pin_size {{{size[0]} {size[1]}}} -force_to_die_boundary")


def place_lanes(lanes, x, top, bottom):
    """Each lane gets an equal slice of the edge, north first, and spreads its pins over the slice."""
    slice_height = (top - bottom) / len(lanes)
    positions = []
    for index, names in enumerate(lanes):
        north = top - index * slice_height
        pitch = slice_height / len(names)
        for position, name in enumerate(names):
            y = on_track(north - (position + 0.5) * pitch, EDGE_TRACK)
            positions.append(y)
            place(name, EDGE_LAYER, x, y)
    if len(set(positions)) != len(positions):
        raise SystemExit("pins: two edge pins share a track")
    return len(positions)


die = block.getDieArea()
width = die.xMax() / micron
height = die.yMax() / micron
placed = set()

# west: activation lanes 0 to 7
west = [[f"act_valid[{lane}]", f"act_ready[{lane}]"] + bits_of("act_data", 64 * lane, 64 * lane + 63)
        for lane in range(8)]
count = place_lanes(west, PIN_DEPTH / 2, height - MARGIN, MARGIN)
placed.update(name for lane in west for name in lane)
print(f"pins: {count} pins of 8 activation lanes on the west edge")

# east: dispatch lanes 0 to 3, disp_live between lanes 1 and 2
east = [[f"disp_valid[{lane}]", f"disp_credit[{lane}]"] + bits_of("disp_data", 64 * lane, 64 * lane + 63)
        for lane in range(4)]
east[1].append("disp_live")
banks = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName() == "fqs_bank"}
spine_middle = (banks["u_bank1"].getBBox().yMax() + banks["u_bank0"].getBBox().yMin()) / 2 / micron
count = place_lanes(east, width - PIN_DEPTH / 2, spine_middle + EAST_SPAN / 2, spine_middle - EAST_SPAN / 2)
placed.update(name for lane in east for name in lane)
print(f"pins: {count} pins of 4 dispatch lanes on the east edge")

# south: centred on the channel between the second and third partition columns
west_of_channel = banks["u_bank3"].getBBox().xMax() / micron
east_of_channel = banks["u_bank5"].getBBox().xMin() / micron
centre = (west_of_channel + east_of_channel) / 2
south = [name for bus in SOUTH_ORDER for name in bits_of(bus)]
clock = south.index("clk")
pitch = SOUTH_SPAN / (len(south) - 1)
positions = [on_track(centre + (index - clock) * pitch, SOUTH_TRACK) for index in range(len(south))]
if min(b - a for a, b in zip(positions, positions[1:])) < 2 * SOUTH_TRACK[1] - 1e-6:
    raise SystemExit("pins: south pins closer than two tracks")
for name, x in zip(south, positions):
    place(name, SOUTH_LAYER, x, PIN_DEPTH / 2)
placed.update(south)
print(f"pins: {len(south)} pins on the south edge from {positions[0]:.3f} to {positions[-1]:.3f} um, "
      f"centre channel at {centre:.3f} um")

left_over = sorted(set(ports) - placed)
if left_over:
    raise SystemExit(f"pins: no place for {left_over}")

design.writeDb(os.environ["OUTPUT"])
