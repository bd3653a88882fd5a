"""Cells of the second revision's top against the first revision's, and its partitions against theirs.

openroad -python -exit scripts/count_changes.py [--selftest] FIRST.odb SECOND.odb
"""
import sys

import odb

# the specification's share of the top's own cells that the second revision may add or move
LIMIT = 0.40


class Failure(Exception):
    pass


def read(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        raise Failure(f"{path} holds no design")
    return database.getChip().getBlock()


def carries_signal(master):
    return any(mterm.getSigType() not in ("POWER", "GROUND") for mterm in master.getMTerms())


def cells(block):
    """The top's own cells, as the netlist holds them (no fill or taps), and the partitions."""
    own, partitions = {}, {}
    for inst in block.getInsts():
        master = inst.getMaster()
        record = (master.getName(), tuple(inst.getLocation()), inst.getOrient(), inst.getPlacementStatus())
        if master.isBlock():
            partitions[inst.getName()] = record
        elif carries_signal(master):
            own[inst.getName()] = record
    return own, partitions


def count(first, second):
    lines = []
    misses = 0
    before, partitions_before = cells(first)
    after, partitions_after = cells(second)
    if not before:
        raise Failure("the first revision has no cells of its own")

    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    kept = set(before) & set(after)
    moved = sorted(name for name in kept if before[name][1:3] != after[name][1:3])
    resized = sorted(name for name in kept if before[name][0] != after[name][0])
    resized_in_place = [name for name in resized if name not in set(moved)]
    changed = len(added) + len(moved) + len(removed)
    share = changed / len(before)
    lines.append(f"changes: {len(before)} cells of the top's own in the first revision, {len(after)} in the second")
    lines.append(f"changes: added {len(added)}, removed {len(removed)}, moved {len(moved)}, "
                 f"resized {len(resized)} ({len(resized_in_place)} of them in place)")
    for label, names in (("added", added), ("removed", removed), ("moved", moved), ("resized", resized)):
        if names:
            lines.append(f"changes: {label}, first of them: {', '.join(names[:5])}")
    passed = share <= LIMIT
    misses += 0 if passed else 1
    lines.append(f"changes: added, moved or removed {changed} of {len(before)} ({share:.1%}), "
                 f"limit {LIMIT:.0%} {'pass' if passed else 'FAIL'}")

    # partitions are reused as they are: same view, place and orientation
    differ = sorted(name for name in set(partitions_before) | set(partitions_after)
                    if partitions_before.get(name) != partitions_after.get(name))
    passed = not differ and len(partitions_before) == 8
    misses += 0 if passed else 1
    lines.append(f"changes: {len(partitions_before)} partitions before, {len(partitions_after)} after, "
                 f"{len(differ)} changed {differ[:3]} {'pass' if passed else 'FAIL'}")
    return lines, misses


def shift_cells(block, share):
    step = int(0.054 * block.getDbUnitsPerMicron())
    own = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and carries_signal(inst.getMaster())]
    for inst in own[:int(len(own) * share) + 1]:
        x, y = inst.getLocation()
        inst.setLocation(x + step, y)


def shift_partition(block):
    inst = [inst for inst in block.getInsts() if inst.getMaster().isBlock()][0]
    x, y = inst.getLocation()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x + int(0.432 * block.getDbUnitsPerMicron()), y)


def selftest(first_path, second_path):
    """Each bad copy of the second revision, made in memory, must fail the count."""
    first = read(first_path)
    cases = {
        "41% of the cells moved one site east": lambda block: shift_cells(block, 0.41),
        "one partition moved one grid step east": shift_partition,
    }
    passed = True
    for name, damage in cases.items():
        second = read(second_path)
        damage(second)
        lines, misses = count(first, second)
        caught = misses > 0
        passed = passed and caught
        print(f"changes: selftest, {name}: {'caught' if caught else 'NOT CAUGHT'}, {misses} misses")
        for line in lines:
            if line.endswith("FAIL"):
                print("  " + line)
    print(f"changes: selftest {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


def main(arguments):
    if arguments[:1] == ["--selftest"] and len(arguments) == 3:
        return selftest(arguments[1], arguments[2])
    if len(arguments) != 2:
        raise Failure("give the first and the second revision's databases")
    print(f"changes: {arguments[0]} against {arguments[1]}")
    lines, misses = count(read(arguments[0]), read(arguments[1]))
    print("\n".join(lines))
    print(f"changes: {'PASS' if not misses else f'FAIL, {misses} misses'}")
    return 1 if misses else 0


try:
    status = main(sys.argv[1:])
except Failure as error:
    print(f"changes: FAIL {error}")
    status = 1
except Exception as error:
    print(f"changes: FAIL {type(error).__name__}: {error}")
    status = 1
sys.exit(status)
