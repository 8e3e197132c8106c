import collections
import os
import re
import sys

import odb

# Gates and flops that the release 1.1 count clear added, by function (any Vt and drive counts).
REQUIRED = {
    "NAND2": 38, "AND3": 38, "INV": 37, "OR3": 30, "BUF": 27, "OR2": 16, "OAI21": 14, "OA211": 13,
    "XNOR2": 13, "AND2": 12, "NOR2": 8, "OA21": 6, "OR5": 6, "AO21": 6, "OR4": 6, "AO32": 2, "AND4": 1,
    "XOR2": 1, "SDFH": 10,
}
MAX_DISTANCE_UM = 25.0
STEP_UM = 0.5
TIE_TYPES = ("CORE_TIELOW", "CORE_TIEHIGH")

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def function_of(master):
    found = re.match(r"([A-Z0-9]+)x[0-9p]", master.getName())
    return found.group(1) if found else master.getName()


def is_flop(master):
    return master.getName().startswith(("SDF", "DFF"))


def tie_of(iterm):
    """The tie cell that drives an input pin, or None."""
    net = iterm.getNet()
    if net is None or net.getBTerms():
        return None
    drivers = [each for each in net.getITerms() if each.getIoType() == "OUTPUT"]
    if len(drivers) != 1 or drivers[0].getInst().getMaster().getType() not in TIE_TYPES:
        return None
    return drivers[0].getInst()


def inputs_of(inst):
    return [iterm for iterm in inst.getITerms()
            if iterm.getIoType() == "INPUT" and iterm.getSigType() not in ("POWER", "GROUND")]


def farthest_point(core, centers, dbu):
    """The core point farthest from its nearest group centre, on a grid of STEP_UM with the far edges."""
    def axis(low, high):
        values = [low / dbu + STEP_UM * n for n in range(int((high - low) / dbu / STEP_UM) + 1)]
        return values + [high / dbu]
    worst = (-1.0, 0.0, 0.0)
    for x in axis(core.xMin(), core.xMax()):
        for y in axis(core.yMin(), core.yMax()):
            nearest = min(abs(x - cx) + abs(y - cy) for cx, cy in centers)
            if nearest > worst[0]:
                worst = (nearest, x, y)
    return worst


def main(path, out_path):
    if not os.path.exists(path):
        fail(f"no database {path}")
        return
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        fail(f"{path} holds no block")
        return
    dbu = block.getDbUnitsPerMicron()

    # SPARES BY GROUP
    rows = []
    members = collections.defaultdict(list)
    counts = collections.Counter()
    for inst in block.getInsts():
        name = inst.getName()
        if not name.startswith("spare_"):
            continue
        found = re.match(r"spare_([A-Za-z0-9]+)_([a-z0-9]+)_(\d+)$", name)
        if not found:
            fail(f"{name} does not follow spare_<group>_<type>_<n>")
            continue
        group = found.group(1)
        master = inst.getMaster()
        x, y = inst.getLocation()
        rows.append((group, name, master.getName(), x / dbu, y / dbu))
        box = inst.getBBox()
        members[group].append(((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu))

        if master.getType() in TIE_TYPES:
            continue
        counts[function_of(master)] += 1
        if inst.getPlacementStatus() not in ("PLACED", "LOCKED", "FIRM"):
            fail(f"{name} is not placed ({inst.getPlacementStatus()})")
        if is_flop(master):
            if inst.isDoNotTouch():
                fail(f"spare flop {name} has dont_touch, which stops the clock tree builder")
            for iterm in inputs_of(inst):
                pin = iterm.getMTerm().getName()
                if tie_of(iterm) is not None:
                    continue
                if pin == "SI":
                    fail(f"spare flop {name} is on a scan chain (SI not tied)")
                elif iterm.getSigType() == "CLOCK" or pin == "CLK":
                    fail(f"spare flop {name} has its clock pin {pin} not tied")
                else:
                    fail(f"spare flop {name} has input {pin} not tied")
        else:
            if not inst.isDoNotTouch():
                fail(f"spare gate {name} has no dont_touch")
            for iterm in inputs_of(inst):
                if tie_of(iterm) is None:
                    fail(f"spare gate {name} has input {iterm.getMTerm().getName()} not tied")

    table = ["group instance master x_um y_um"]
    table += [f"{group} {name} {master} {x:.3f} {y:.3f}" for group, name, master, x, y in sorted(rows)]
    if out_path:
        with open(out_path, "w") as out:
            out.write("\n".join(table) + "\n")
        print(f"{len(rows)} spare cells listed in {out_path}")
    else:
        print("\n".join(table))
    if not rows:
        fail("no spare cell found")
        return

    # COUNTS
    print(f"\n{'function':10s} {'spares':>6s} {'needed':>6s}")
    for function in sorted(set(counts) | set(REQUIRED)):
        needed = REQUIRED.get(function, 0)
        print(f"{function:10s} {counts[function]:6d} {needed:6d}")
        if counts[function] < needed:
            fail(f"{counts[function]} spare {function} cells, fewer than the {needed} needed")

    # DISTANCE
    centers = {group: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
               for group, points in members.items()}
    distance, x, y = farthest_point(block.getCoreArea(), list(centers.values()), dbu)
    print(f"\n{len(centers)} groups, farthest core point ({x:.1f}, {y:.1f}) um is {distance:.2f} um from a group "
          f"(Manhattan, {STEP_UM} um grid)")
    if distance > MAX_DISTANCE_UM:
        fail(f"core point ({x:.1f}, {y:.1f}) um is {distance:.2f} um from the nearest group, "
             f"more than {MAX_DISTANCE_UM} um")
    return len(centers), distance


if __name__ == "__main__":
    if len(sys.argv) not in (2, 3):
        print("SPARES FAIL: usage: openroad -python -no_splash -exit scripts/list_spares.py DATABASE [OUT]")
        sys.exit(1)
    try:
        result = main(sys.argv[1], sys.argv[2] if len(sys.argv) == 3 else None)
    except Exception as error:
        fail(f"{type(error).__name__}: {error}")
    if failures:
        print(f"SPARES FAIL: {len(failures)} failed, first: {failures[0]}")
        sys.exit(1)
    groups, distance = result
    print(f"SPARES PASS: {groups} groups, every count met, farthest core point {distance:.2f} um from a group")
    sys.exit(0)
