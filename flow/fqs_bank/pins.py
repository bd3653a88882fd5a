import os
import re

from openroad import Design, Tech

# west to east along the spine edge: entries from the crossbar column, controls and clock in the
# middle, status and entries toward the merge
GROUPS = [
    ["in_valid", "in_entry", "in_credit"],
    ["cfg_shift", "clear_start", "rst_n", "scan_en", "scan_in"],
    ["clk"],
    ["scan_out", "adv_valid", "adv_bucket"],
    ["stat_clearing", "stat_inflight", "stat_busy", "stat_held", "stat_current", "stat_far_due",
     "stat_empty", "stat_next"],
    ["out_credit", "out_valid", "out_entry"],
]
LAYER = "M5"
PIN_PITCH = 0.336
GROUP_GAP = 2.016
PIN_WIDTH = 0.024
PIN_DEPTH = 0.192
M5_PITCH = 0.048

# The M5 supply straps of the grid (VSS then VDD, 0.12 um wide, 0.072 apart, every 2.7 um from 0.3 um
# into the core) reach the north edge, so no pin may stand on them or within 0.1 um of them.
STRAP_PITCH = 2.7
STRAP_OFFSET = 0.3 - 0.06
STRAP_PAIR = 0.312
STRAP_CLEARANCE = 0.1

tech = Tech()
design = Design(tech)
design.readDb(os.environ["INPUT"])
block = design.getBlock()
micron = block.getDbUnitsPerMicron()


def bit_order(name):
    match = re.match(r"^(\w+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


ports = {port.getName(): port for port in block.getBTerms() if port.getSigType() not in ("POWER", "GROUND")}
placed = set()
sequence = []
for group in GROUPS:
    members = []
    for bus in group:
        bits = sorted((name for name in ports if bit_order(name)[0] == bus), key=lambda name: bit_order(name)[1])
        if not bits:
            raise SystemExit(f"pins: port {bus} is missing")
        members += bits
    sequence.append(members)
    placed.update(members)
left_over = sorted(set(ports) - placed)
if left_over:
    raise SystemExit(f"pins: no place for {left_over}")

die = block.getDieArea()
width = die.xMax() / micron
top = die.yMax() / micron
first_strap = block.getCoreArea().xMin() / micron + STRAP_OFFSET


def clear_of_straps(x):
    reach = STRAP_CLEARANCE + PIN_WIDTH / 2
    start = first_strap + round((x - first_strap) / STRAP_PITCH) * STRAP_PITCH
    return all(not (strap - reach < x < strap + STRAP_PAIR + reach)
               for strap in (start - STRAP_PITCH, start, start + STRAP_PITCH))


def step(x, direction):
    x += direction * PIN_PITCH
    while not clear_of_straps(x):
        x += direction * M5_PITCH
    return x


# the clock sits at the middle of the edge, the groups west and east of it
middle = round(width / 2 / PIN_PITCH) * PIN_PITCH + 0.012
while not clear_of_straps(middle):
    middle += M5_PITCH
clock = GROUPS.index(["clk"])
positions = {"clk": middle}
x = middle
for members in reversed(sequence[:clock]):
    x -= GROUP_GAP - PIN_PITCH
    for name in reversed(members):
        x = step(x, -1)
        positions[name] = x
x = middle
for members in sequence[clock + 1:]:
    x += GROUP_GAP - PIN_PITCH
    for name in members:
        x = step(x, 1)
        positions[name] = x
if min(positions.values()) < 1.0 or max(positions.values()) > width - 1.0:
    raise SystemExit(f"pins: {len(positions)} pins do not fit the {width:.1f} um edge")
for name, x in positions.items():
    design.evalTclString(
        f"place_pin -pin_name {{{name}}} -layer {LAYER} -location {{{x:.3f} {top - PIN_DEPTH / 2:.3f}}}"
        f" -pin_size {{{PIN_WIDTH} {PIN_DEPTH}}} -force_to_die_boundary")
span = max(positions.values()) - min(positions.values())
total = len(positions)
print(f"pins: {total} pins on the north edge over {span:.1f} um")

design.writeDb(os.environ["OUTPUT"])
