import math
import os
import re
from collections import Counter

import odb
from openroad import Design, Tech

import scan

# sizing targets of the top's own regions
ROUTED_UTILIZATION = 0.50
# growth from the synthesized area with scan to the routed one, per region. The west strip's figure is
# its placed growth (+11%) plus the tree and hold cells. The east strip holds the merge, whose lane
# selection is a crossbar of 8 FIFOs to 4 lanes: in a 14.85 um strip its cells reached 94% in the
# strip's middle and the global route overflowed there on M3 and M5 (runs/fqs_route.rst, third pass),
# so it is sized for its wires rather than its cells.
GROWTH = {"west": 0.45, "spine": -0.23, "east": 1.0}
RESERVED_SHARE = 0.03
ASPECT = 2.4
# taps every 25 um and an end cap at both ends of the short strip rows
TAP_SHARE = 0.02

# fixed widths of the plan
EDGE = 1.08
HALO = 0.54
# The column channels carry no top cells and no partition pins, so they are kept narrow and the width
# goes to the strips. At 2.592 um they held no global-route overflow on the third pass, while the east
# strip, where every output of the partitions turns north or south to the merge, held most of it, and the
# west strip was at 50.1% after repair. At 1.728 um (on top of the partitions' own 1.465 um of
# unobstructed edge) they leave the strips 2.6 um more, shared in proportion to their needs.
COLUMN_CHANNEL = 1.6
# the outline's goal, which caps the width once the height is set by the partitions
DIE_AREA_LIMIT = 120000.0
WIDEST_CHANNEL = 12.0
# rows of the spine at least: every west-east net of the crossbar and the merge runs along the spine, and
# over the partitions only M6 (which the router halves there) carries horizontal wires, so the spine is
# sized for routing rather than for its cells. The first global route on a 4.05 um spine left 1,827 of
# overflow, 1,035 of it within 10 um of the spine; 40 rows make the spine 11.88 um with its halos, under
# the 12 um limit of the plan.
SPINE_ROUTING_ROWS = 40 * 0.27
# Only the middle rows of the spine hold cells. The first detailed route on a spine filled with rows left
# 12,060 violations there, on M2 to M4 around the partition pins, so a band along each partition edge
# stays free of rows for pin access and for the wires that turn into the spine.
SPINE_CELL_ROWS = 20
# The west strip keeps a notch free of rows where the spine starts. The arbiter's bank registers and
# their logic filled 64% of the strip's area within 20 um of the spine's height, and their 472 entries
# turned into the spine there: 175 of the overflow lay at x = 10 to 20 um, y = 90 to 130 um.
WEST_NOTCH_WIDTH = 4.32
WEST_NOTCH_REACH = 8.1
# The east strip keeps one as well, where the spine's wires turn into it. The fourth pass's detailed route
# cleared the spine and the west strip, and after six iterations all of its 1,872 violations lay in the
# east strip's first 10 um, at y = 100 to 140 um, among the merge's input logic (runs/fqs_route.rst).
EAST_NOTCH_WIDTH = 6.48
EAST_NOTCH_BELOW = 8.1
EAST_NOTCH_ABOVE = 24.3

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
# partitions go on the site grid and on the M5 tracks (0.048) at once, so their pins stay on track
PARTITION_GRID = 0.432
TAP_DISTANCE = 25.0

# each unit's region, from the plan
UNIT_REGIONS = {
    "u_ingress": "west",
    "u_config": "west",
    "u_xbar_arbiter": "west",
    "u_xbar_column": "spine",
    "u_advance": "spine",
    "u_reset_sync": "spine",
    "u_merge": "east",
    "u_dispatch": "east",
}
PORT_REGIONS = {"act_": "west", "disp_": "east", "bar_": "spine", "scan_": "spine", "rst_n": "spine"}

tech = Tech()
tech.readLef(os.environ["TECH_LEF"])
for lef in os.environ["CELL_LEF_FILES"].split() + os.environ["MACRO_LEF_FILES"].split():
    tech.readLef(lef)
design = Design(tech)
design.evalTclString("source flow/common/platform.tcl")
design.readVerilog(os.environ["NETLIST"])
design.link("fqs")
block = design.getBlock()
micron = block.getDbUnitsPerMicron()


def um(value):
    return int(round(value * micron))


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def snap(value, grid):
    return round(value / grid) * grid


def area(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / micron ** 2


# scan flops first, so the regions are sized for them
replaced = scan.replace_flops(block)
lengths = scan.stitch(block, placed=False)
print(f"floorplan: {replaced} flops replaced by scan flops, {len(lengths)} chains")

partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                    key=lambda inst: int(re.search(r"(\d+)$", inst.getName()).group(1)))
if len(partitions) != 8 or any(inst.getMaster().getName() != "fqs_bank" for inst in partitions):
    raise SystemExit(f"floorplan: expected eight fqs_bank partitions, found {[p.getName() for p in partitions]}")
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]


# region of every cell, which sizes the regions
# Registers and gates take their unit's region by name. Synthesis leaves the logic between them unnamed,
# so each unnamed cell takes the region of the registers, ports and partition pins that it feeds, and
# failing those, of what feeds it. Partition pins face the spine.
def named_region(inst):
    name = inst.getName().replace("\\", "")
    # a flop behind a unit's clock gate belongs to that unit, whatever output net synthesis named it after
    clock = inst.findITerm("CLK")
    if inst.getMaster().isSequential() and clock is not None and clock.getNet() is not None:
        clock_name = clock.getNet().getName().replace("\\", "")
        for unit, region in UNIT_REGIONS.items():
            if re.search(rf"(^|\.){unit}\.", clock_name):
                return region
    for unit, region in UNIT_REGIONS.items():
        if re.search(rf"(^|\.){unit}\.", name):
            return region
    return None


def port_region(name):
    for prefix, region in PORT_REGIONS.items():
        if name.startswith(prefix):
            return region
    return None


labels = {inst.getId(): named_region(inst) for inst in cells}


def neighbour_regions(inst, downstream):
    found = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND", "CLOCK") or iterm.getNet() is None:
            continue
        if downstream != iterm.isOutputSignal():
            continue
        net = iterm.getNet()
        if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        for other in net.getITerms():
            if other.getInst().getId() == inst.getId() or other.isOutputSignal() == downstream:
                continue
            if other.getInst().getMaster().isBlock():
                found.append("spine")
            elif labels.get(other.getInst().getId()):
                found.append(labels[other.getInst().getId()])
        for port in net.getBTerms():
            region = port_region(port.getName())
            if region and (port.getIoType() == "OUTPUT") == downstream:
                found.append(region)
    return found


for downstream in (True, False):
    changed = True
    while changed:
        changed = False
        for inst in cells:
            if labels[inst.getId()]:
                continue
            found = neighbour_regions(inst, downstream)
            if found:
                labels[inst.getId()] = Counter(found).most_common(1)[0][0]
                changed = True
unplaced = [inst.getName() for inst in cells if not labels[inst.getId()]]
for inst in cells:
    labels[inst.getId()] = labels[inst.getId()] or "spine"
if unplaced:
    print(f"floorplan: {len(unplaced)} cells with no connection to a region go to the spine")

region_area = Counter()
region_count = Counter()
for inst in cells:
    region_area[labels[inst.getId()]] += area(inst)
    region_count[labels[inst.getId()]] += 1
for region in ("west", "spine", "east"):
    print(f"floorplan: {region} {region_count[region]} cells, {region_area[region]:.0f} um2 synthesized with scan")


def needed(region):
    """Row area for a region's cells at the routed utilization, with taps and end caps."""
    return region_area[region] * (1 + GROWTH[region]) / ROUTED_UTILIZATION * (1 + TAP_SHARE)


# partition and spine geometry
bank_master = partitions[0].getMaster()
partition_width = bank_master.getWidth() / micron
partition_height = bank_master.getHeight() / micron
spine_length = 4 * partition_width + 3 * COLUMN_CHANNEL + 2 * HALO
spine_rows = max(snap_up(needed("spine") / spine_length, ROW_HEIGHT), SPINE_ROUTING_ROWS)
spine = spine_rows + 2 * HALO
if spine > WIDEST_CHANNEL:
    raise SystemExit(f"floorplan: the spine needs {spine:.2f} um, over the {WIDEST_CHANNEL} um limit")

height = snap_up(2 * EDGE + 2 * partition_height + spine, 2 * ROW_HEIGHT)
strip_height = height - 2 * EDGE
west = snap_up(needed("west") / strip_height, SITE_WIDTH)
east = snap_up(needed("east") / strip_height, SITE_WIDTH)

# strips share what the area goal leaves, in proportion to their needs
fixed = 2 * EDGE + 2 * HALO + 4 * partition_width + 3 * snap_up(COLUMN_CHANNEL, PARTITION_GRID) + 2 * PARTITION_GRID
room = DIE_AREA_LIMIT / height * (1 - RESERVED_SHARE) - fixed
if west + east > room:
    scale = room / (west + east)
    print(f"floorplan: strips need {west:.2f} + {east:.2f} um, the area goal leaves {room:.2f} um")
    west = math.floor(west * scale / SITE_WIDTH) * SITE_WIDTH
    east = math.floor(east * scale / SITE_WIDTH) * SITE_WIDTH

# partitions sit on a grid from the west strip; the reserved east strip is 3% of the die width,
# so the width solves W = used + 0.03 W
first_column = snap_up(EDGE + west + HALO, PARTITION_GRID)
column_pitch = snap_up(partition_width + COLUMN_CHANNEL, PARTITION_GRID)
east_start = first_column + 3 * column_pitch + partition_width + HALO
used = east_start + east + EDGE
width = snap_up(used / (1 - RESERVED_SHARE), PARTITION_GRID)
reserved = width - used
print(f"floorplan: partition {partition_width:.3f} x {partition_height:.3f} um, spine {spine:.3f} um "
      f"({spine_rows:.2f} um of rows), west strip {west:.3f} um, east strip {east:.3f} um, "
      f"column channel {column_pitch - partition_width:.3f} um, reserved strip {reserved:.3f} um "
      f"({reserved / width:.1%})")
print(f"floorplan: die {width:.3f} x {height:.3f} um, aspect {width / height:.2f} against {ASPECT}")

design.evalTclString(
    f"initialize_floorplan -site {os.environ['SITE']}"
    f" -die_area {{0 0 {width:.3f} {height:.3f}}}"
    f" -core_area {{{EDGE} {EDGE} {width - EDGE:.3f} {height - EDGE:.3f}}}")
design.evalTclString(f"source {os.environ['PLATFORM_DIR']}/openRoad/make_tracks.tcl")

# partitions: bank k in column k >> 1 (west first) and row k & 1 (north first), the north row mirrored
# about the x axis so that both rows face their pins to the spine
south_row = EDGE
north_row = EDGE + partition_height + spine
for index, inst in enumerate(partitions):
    column, row = index >> 1, index & 1
    x = first_column + column * column_pitch
    y = north_row if row == 0 else south_row
    orientation = "MX" if row == 0 else "R0"
    inst.setOrient(orientation)
    inst.setLocation(um(x), um(y))
    inst.setPlacementStatus("FIRM")
    print(f"floorplan: {inst.getName()} at {x:.3f} {y:.3f} {orientation}")
# rows only in the top's regions: the west strip, the spine and the east strip
west_box = (EDGE, EDGE, first_column - HALO, height - EDGE)
pin_band = (spine_rows - SPINE_CELL_ROWS * ROW_HEIGHT) / 2
spine_box = (first_column - HALO, south_row + partition_height + HALO + pin_band, east_start,
             north_row - HALO - pin_band)
east_box = (east_start, EDGE, east_start + east, height - EDGE)
boxes = {"west": west_box, "spine": spine_box, "east": east_box}
# rows: the regions less the notches of the two strips
notch_x0 = west_box[2] - WEST_NOTCH_WIDTH
notch_y0 = south_row + partition_height - WEST_NOTCH_REACH
notch_y1 = north_row + WEST_NOTCH_REACH
east_notch_y0 = south_row + partition_height - EAST_NOTCH_BELOW
east_notch_y1 = north_row + EAST_NOTCH_ABOVE
row_boxes = [
    ("west", (west_box[0], west_box[1], west_box[2], notch_y0)),
    ("west", (west_box[0], notch_y0, notch_x0, notch_y1)),
    ("west", (west_box[0], notch_y1, west_box[2], west_box[3])),
    ("spine", spine_box),
    ("east", (east_box[0], east_box[1], east_box[2], east_notch_y0)),
    ("east", (east_box[0] + EAST_NOTCH_WIDTH, east_notch_y0, east_box[2], east_notch_y1)),
    ("east", (east_box[0], east_notch_y1, east_box[2], east_box[3])),
]
print(f"floorplan: no rows in x = {notch_x0:.3f} to {west_box[2]:.3f} um, y = {notch_y0:.3f} to {notch_y1:.3f} um "
      f"of the west strip, nor in x = {east_box[0]:.3f} to {east_box[0] + EAST_NOTCH_WIDTH:.3f} um, "
      f"y = {east_notch_y0:.3f} to {east_notch_y1:.3f} um of the east strip")

site = None
row_pattern = []
for row in block.getRows():
    site = row.getSite()
    row_pattern.append((row.getOrigin()[1], row.getOrient()))
    odb.dbRow_destroy(row)
row_height = site.getHeight()
site_width = site.getWidth()
core = block.getCoreArea()
row_count = 0
for y, orientation in sorted(row_pattern):
    for name, (x0, y0, x1, y1) in row_boxes:
        if y < um(y0) or y + row_height > um(y1):
            continue
        start = core.xMin() + math.ceil((um(x0) - core.xMin()) / site_width) * site_width
        sites = (um(x1) - start) // site_width
        if sites <= 0:
            continue
        odb.dbRow_create(block, f"ROW_{name}_{row_count}", site, start, y, orientation, "HORIZONTAL",
                         sites, site_width)
        row_count += 1
print(f"floorplan: {row_count} rows in the west strip, the spine and the east strip; "
      f"pin bands of {pin_band:.2f} um without rows along the spine's edges")

# the regions are recorded for the grid and the checks, without groups of cells: global_placement counted
# every fixed cell against each group's region and diverged (GPL-0305), so the rows alone keep the top's
# cells in the three regions and connectivity sorts them among the three
for name, (x0, y0, x1, y1) in boxes.items():
    region = odb.dbRegion_create(block, name)
    odb.dbBox_create(region, um(x0), um(y0), um(x1), um(y1))
    row_area = (x1 - x0) * (y1 - y0)
    print(f"floorplan: region {name} {x1 - x0:.3f} x {y1 - y0:.3f} um, planned routed utilization "
          f"{region_area[name] * (1 + GROWTH[name]) / row_area:.1%}")

# the reserved strip stays empty in this revision, since the second one cedes it
odb.dbBlockage_create(block, um(used - EDGE), um(EDGE), um(width - EDGE), um(height - EDGE))
print(f"floorplan: reserved strip from x = {used - EDGE:.3f} um to the core edge")

tap = os.environ["TAP_CELL"]
design.evalTclString(f"tapcell -distance {TAP_DISTANCE} -tapcell_master {tap} -endcap_master {tap}"
                    f" -halo_width_x {HALO} -halo_width_y {HALO}")

design.writeDb(os.environ["OUTPUT"])
