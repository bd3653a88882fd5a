import math
import os
import re

from openroad import Design, Tech

# The registers of the units that the plan puts at one spot start there and are held through global
# placement, so the logic between them is placed around them. global_place.tcl releases them.
DENSITY = 0.5
SITE_WIDTH = 0.054
WEST_HEIGHT = 40.0
# The arbiter's bank registers start over most of the west strip's height, so that their entries reach
# the spine over the partitions on M6 as well as along the strip; held in the 40 um band, they and their
# logic filled 64% of the strip there and the global route overflowed where the entries turned into the
# spine (runs/fqs_route.rst, fourth pass).
ARBITER_HEIGHT = 120.0
# The merge's FIFOs start in a band of the east strip at the spine's height. Spread over the strip's
# whole height, its lane selection logic spanned 200 um and missed the dispatch gates by 456 ps; in a
# band of 90 um its cells reached 94% and the global route overflowed there.
EAST_HEIGHT = 140.0
# and at a lower density than the other units' registers, over about the strip's width: at DENSITY its 411
# scan registers beside the spine's end took 54% of the strip's first 6 um there, and the logic, buffers
# and the tree's cells brought that spot to 88% after the tree, where the detailed route stalled
# (runs/fqs_route.rst, fifth pass).
EAST_DENSITY = 0.25

tech = Tech()
design = Design(tech)
design.readDb(os.environ["INPUT"])
block = design.getBlock()
micron = block.getDbUnitsPerMicron()


def um(value):
    return int(round(value * micron))


def box_of(name):
    region = block.findRegion(name)
    if region is None:
        raise SystemExit(f"seed: region {name} is missing")
    box = region.getBoundaries()[0]
    return (box.xMin() / micron, box.yMin() / micron, box.xMax() / micron, box.yMax() / micron)


def place(insts, box, anchor, density=DENSITY):
    """Spread the registers over the rows of box, centred on anchor, at density.

    A row's cells stay on that row: seeded at the span's full width, the merge's registers in the rows
    beside the east notch were held in the notch through global placement and then legalized in a pile
    beside it (runs/fqs_route.rst, fifth pass)."""
    x0, y0, x1, y1 = box
    rows = sorted((row for row in block.getRows()
                   if um(x0) <= row.getBBox().xMin() + 1 and row.getBBox().xMax() <= um(x1) + 1
                   and um(y0) <= row.getBBox().yMin() and row.getBBox().yMax() <= um(y1)),
                  key=lambda row: row.getBBox().yMin())
    if not rows or not insts:
        raise SystemExit(f"seed: {len(insts)} cells for {len(rows)} rows")
    total = sum(inst.getMaster().getWidth() for inst in insts) / micron
    span = min(total / (len(rows) * density), x1 - x0)
    left = min(max(anchor - span / 2, x0), x1 - span)
    # Cell i goes to row i mod rows and column i div rows, as the units' cells are in order, so that a
    # column holds consecutive cells; a row that a notch shortens keeps its columns, closer together.
    per_row = max(1, math.ceil(len(insts) / len(rows)))
    for index, inst in enumerate(insts):
        row = rows[index % len(rows)]
        start = max(left, row.getBBox().xMin() / micron)
        end = min(left + span, row.getBBox().xMax() / micron)
        if end <= start:
            raise SystemExit(f"seed: row {row.getName()} misses the span {left:.1f} to {left + span:.1f} um")
        x = start + (index // len(rows)) * (end - start) / per_row
        inst.setLocation(um(round(x / SITE_WIDTH) * SITE_WIDTH), row.getBBox().yMin())
        inst.setOrient(row.getOrient())
        inst.setPlacementStatus("FIRM")
    return left, left + span


def pin_x(inst, prefix):
    xs = [iterm.getBBox().xCenter() / micron for iterm in inst.getITerms()
          if iterm.getMTerm().getName().startswith(prefix)]
    if not xs:
        raise SystemExit(f"seed: {inst.getName()} has no {prefix} pins")
    return sum(xs) / len(xs)


partitions = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName() == "fqs_bank"}
spine = box_of("spine")
west = box_of("west")
east = box_of("east")
spine_middle = (spine[1] + spine[3]) / 2

# advance controller and reset stages at the centre channel, configuration and the crossbar arbiter in the
# west strip at the height of the spine
channel = (partitions["u_bank3"].getBBox().xMax() + partitions["u_bank5"].getBBox().xMin()) / 2 / micron
west_middle = (west[0], spine_middle - WEST_HEIGHT / 2, west[2], spine_middle + WEST_HEIGHT / 2)
seeds = {
    "u_advance": (spine, channel),
    "u_reset_sync": (spine, channel),
    "u_config": (west_middle, (west[0] + west[2]) / 2),
    "u_xbar_arbiter": ((west[0], spine_middle - ARBITER_HEIGHT / 2, west[2], spine_middle + ARBITER_HEIGHT / 2),
                       (west[0] + west[2]) / 2),
    "u_merge": ((east[0], spine_middle - EAST_HEIGHT / 2, east[2], spine_middle + EAST_HEIGHT / 2),
                (east[0] + east[2]) / 2, EAST_DENSITY),
}
# Each column's registers start over its partitions' input pins. Left free, the merge FIFOs settled
# along the spine next to the partitions' output pins, and filled it.
for column in range(4):
    seeds[f"g_column[{column}].u_xbar_column"] = (spine, pin_x(partitions[f"u_bank{2 * column}"], "in_"))

cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.getMaster().getType() == "CORE"]


# A flop behind a unit's clock gate belongs to that unit. Synthesis names a flop after one of the nets
# on its output, so the arbiter's bank registers carry the name of the column port that they drive.
def gate_clock(inst):
    clock = inst.findITerm("CLK")
    if clock is None or clock.getNet() is None:
        return None
    return clock.getNet().getName().replace("\\", "")


def member_of(inst, pattern):
    name = inst.getName().replace("\\", "")
    clock = gate_clock(inst)
    gated = [unit for unit in seeds if re.search(rf"(^|\.){re.escape(unit)}\.", clock or "")]
    if gated and inst.getMaster().isSequential():
        return bool(pattern.search(clock))
    return bool(pattern.search(name))


for unit, (box, anchor, *density) in seeds.items():
    pattern = re.compile(rf"(^|\.){re.escape(unit)}\.")
    # the reset stage's copies for the partitions are left to the placer, which puts each near its
    # partition's pin; only the synchronizer and its first stage start at the channel
    members = [inst for inst in cells if member_of(inst, pattern) and "unit_rst_n" not in inst.getName()]
    left, right = place(members, box, anchor, *density)
    print(f"seed: {len(members)} cells of {unit} from x = {left:.1f} to {right:.1f} um")

design.writeDb(os.environ["OUTPUT"])
