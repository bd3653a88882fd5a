"""Edge pins of the second revision against the first, and the pin table of one revision.

openroad -python -exit scripts/compare_pins.py [--selftest] FIRST.odb SECOND.odb
openroad -python -exit scripts/compare_pins.py --table DATABASE OUTPUT.csv
"""
import csv
import sys

import odb

# the share of the first revision's width that the second cedes at the east edge, which the floorplan
# rounds up to the partition grid
CEDED_SHARE = 0.03
PARTITION_GRID = 0.432
EDGES = ("west", "south", "east", "north")


class Failure(Exception):
    pass


def read(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        raise Failure(f"{path} holds no design")
    return database


def edge_of(box, die):
    if box.xMin() == die.xMin():
        return "west"
    if box.xMax() == die.xMax():
        return "east"
    if box.yMin() == die.yMin():
        return "south"
    if box.yMax() == die.yMax():
        return "north"
    return None


def pins(block):
    """Every signal pin shape by edge, as (name, layer, box), west and east north first, south west first."""
    die = block.getDieArea()
    found = {edge: [] for edge in EDGES}
    for port in block.getBTerms():
        if port.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = [box for pin in port.getBPins() for box in pin.getBoxes()]
        if not shapes:
            raise Failure(f"port {port.getName()} has no pin shape")
        for box in shapes:
            edge = edge_of(box, die)
            if edge is None:
                raise Failure(f"pin {port.getName()} is not on an edge of the die")
            found[edge].append((port.getName(), box.getTechLayer().getName(),
                                (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    for edge in ("west", "east"):
        found[edge].sort(key=lambda pin: (-pin[2][1], pin[0]))
    for edge in ("south", "north"):
        found[edge].sort(key=lambda pin: (pin[2][0], pin[0]))
    return found


def reserved_width(block):
    """Width of the hard blockage at the east edge of the first revision's core."""
    core = block.getCoreArea()
    strips = [blockage.getBBox() for blockage in block.getBlockages()
              if not blockage.isSoft() and blockage.getBBox().xMax() == core.xMax()]
    if len(strips) != 1:
        raise Failure(f"the first revision has {len(strips)} blockages at the east edge of its core, not one")
    return strips[0].xMax() - strips[0].xMin()


def compare(first, second):
    """Lines of the comparison and the number of misses."""
    lines = []
    misses = 0

    def item(name, figure, passed):
        nonlocal misses
        lines.append(f"pins: {name:<28} {figure:<70} {'pass' if passed else 'FAIL'}")
        misses += 0 if passed else 1

    micron = first.getDbUnitsPerMicron()
    die_first, die_second = first.getDieArea(), second.getDieArea()
    ceded = die_first.xMax() - die_second.xMax()
    reserved = reserved_width(first)
    item("ceded width", f"{ceded / micron:.3f} um, reserved strip {reserved / micron:.3f} um, "
         f"{ceded / die_first.dx():.2%} of {die_first.dx() / micron:.3f} um",
         ceded == reserved
         and CEDED_SHARE * die_first.dx() <= ceded < CEDED_SHARE * die_first.dx() + PARTITION_GRID * micron)
    item("die west, south and north", f"x = {die_second.xMin() / micron:.3f}, y = {die_second.yMin() / micron:.3f} "
         f"to {die_second.yMax() / micron:.3f} um",
         (die_second.xMin(), die_second.yMin(), die_second.yMax())
         == (die_first.xMin(), die_first.yMin(), die_first.yMax()))

    before, after = pins(first), pins(second)
    for edge in ("west", "south", "north"):
        same = before[edge] == after[edge]
        changed = sorted(set(before[edge]) ^ set(after[edge]))
        item(f"{edge} edge", f"{len(before[edge])} pins before, {len(after[edge])} after"
             + ("" if same else f", first difference {changed[0] if changed else 'in order'}"), same)

    expected = [(name, layer, (x0 - ceded, y0, x1 - ceded, y1)) for name, layer, (x0, y0, x1, y1) in before["east"]]
    names_first = [name for name, _, _ in before["east"]]
    names_second = [name for name, _, _ in after["east"]]
    item("east order", f"{len(names_first)} pins before, {len(names_second)} after", names_first == names_second)
    moved = [pin for pin, want in zip(after["east"], expected) if pin != want]
    if len(after["east"]) != len(expected):
        moved = after["east"]
    item("east layer, size and place", f"{len(expected) - len(moved)} of {len(expected)} moved by exactly "
         f"{ceded / micron:.3f} um" + (f", first miss {moved[0]}" if moved else ""), not moved)

    def gaps(edge_pins):
        return [a[2][1] - b[2][1] for a, b in zip(edge_pins, edge_pins[1:])]
    item("east spacing", f"{len(gaps(after['east']))} gaps", gaps(before["east"]) == gaps(after["east"]))
    return lines, misses


def table(path, output):
    block = read(path).getChip().getBlock()
    micron = block.getDbUnitsPerMicron()
    found = pins(block)
    with open(output, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["edge", "order", "port", "layer", "x_min_um", "y_min_um", "x_max_um", "y_max_um"])
        for edge in EDGES:
            for order, (name, layer, box) in enumerate(found[edge]):
                writer.writerow([edge, order, name, layer] + [f"{value / micron:.3f}" for value in box])
    print(f"pins: {sum(len(found[edge]) for edge in EDGES)} pins of {path} written to {output}")
    return 0


def move_pin(block, name, dx, dy):
    port = block.findBTerm(name)
    pin = port.getBPins()[0]
    box = pin.getBoxes()[0]
    layer, shape = box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    odb.dbBPin_destroy(pin)
    pin = odb.dbBPin_create(port)
    odb.dbBox_create(pin, layer, shape[0] + dx, shape[1] + dy, shape[2] + dx, shape[3] + dy)
    pin.setPlacementStatus("FIRM")


def swap(block, first_name, second_name):
    first_box = block.findBTerm(first_name).getBPins()[0].getBoxes()[0]
    second_box = block.findBTerm(second_name).getBPins()[0].getBoxes()[0]
    offset = second_box.yMin() - first_box.yMin()
    move_pin(block, first_name, 0, offset)
    move_pin(block, second_name, 0, -offset)


def widen(block, step):
    names = [name for name, _, _ in pins(block)["east"]]
    die = block.getDieArea()
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + step, die.yMax()))
    for name in names:
        move_pin(block, name, step, 0)


def selftest(first_path, second_path):
    """Each bad copy of the second revision, made in memory, must fail the comparison."""
    first = read(first_path).getChip().getBlock()
    track = int(0.064 * first.getDbUnitsPerMicron())
    cases = {
        "one east pin moved one track south": lambda block: move_pin(block, pins(block)["east"][7][0], 0, -track),
        "two east pins swapped": lambda block: swap(block, pins(block)["east"][20][0], pins(block)["east"][21][0]),
        "one west pin moved one track north": lambda block: move_pin(block, pins(block)["west"][3][0], 0, track),
        "one south pin moved one track east": lambda block: move_pin(block, pins(block)["south"][2][0], track, 0),
        "the east edge and its pins one track further east": lambda block: widen(block, track),
    }
    passed = True
    for name, damage in cases.items():
        second = read(second_path).getChip().getBlock()
        damage(second)
        try:
            lines, misses = compare(first, second)
        except Failure as error:
            lines, misses = [f"pins: {error} FAIL"], 1
        caught = misses > 0
        passed = passed and caught
        print(f"pins: selftest, {name}: {'caught' if caught else 'NOT CAUGHT'}, {misses} misses")
        for line in lines:
            if line.endswith("FAIL"):
                print("  " + line)
    print(f"pins: selftest {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


def main(arguments):
    if arguments[:1] == ["--table"] and len(arguments) == 3:
        return table(arguments[1], arguments[2])
    if arguments[:1] == ["--selftest"] and len(arguments) == 3:
        return selftest(arguments[1], arguments[2])
    if len(arguments) != 2:
        raise Failure("give the first and the second revision's databases")
    first = read(arguments[0]).getChip().getBlock()
    second = read(arguments[1]).getChip().getBlock()
    print(f"pins: {arguments[0]} against {arguments[1]}")
    lines, misses = compare(first, second)
    print("\n".join(lines))
    print(f"pins: {'PASS' if not misses else f'FAIL, {misses} misses'}")
    return 1 if misses else 0


try:
    status = main(sys.argv[1:])
except Failure as error:
    print(f"pins: FAIL {error}")
    status = 1
except Exception as error:
    print(f"pins: FAIL {type(error).__name__}: {error}")
    status = 1
sys.exit(status)
