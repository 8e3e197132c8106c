"""Hold a placed database and the flow settings to the floorplan and scan targets.

Run inside OpenROAD's Python: openroad -python -exit scripts/check_floorplan.py [--global] DATABASE
With --global the database is from global placement, whose cells are not legal yet, so the halos are
checked on the rows only.
"""
import glob
import re
import sys

import odb

ASPECT = 1.6
UTILIZATION = (0.44, 0.60)      # 46% at the floorplan, up to the placement density once repaired
HALO_UM = (2.16, 1.08)          # beside and above or below each macro
MAX_CHAIN = 630                 # about 600 flops
TOP_SIGNAL_LAYER = 7
CHAIN_CLOCKS = ["clk"] * 15 + ["cfg_clk"]

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def bus_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def bit_of(name):
    found = re.search(r"\[(\d+)\]$", name)
    return int(found.group(1)) if found else 0


def index_of(inst):
    numbers = re.findall(r"\d+", inst.getName())
    return int(numbers[-1]) if numbers else -1


def overlap(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def through_buffers(net):
    """The nets that a net reaches through buffers and inverters only, itself included."""
    found = [net]
    for current in found:
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and re.match(r"(BUF|INV|HB)", inst.getMaster().getName()):
                output = inst.findITerm("Y").getNet()
                if output is not None and output not in found:
                    found.append(output)
    return found


def driver_source(net):
    """Follow a net back through buffers, inverters and clock gates to ("port", name) or ("cell", inst)."""
    while net is not None:
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return ("port", bterm.getName())
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return ("", None)
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"(BUF|INV|HB)", master):
            net = inst.findITerm("A").getNet()
        else:
            return ("cell", inst)
    return ("", None)


def main(path, legal):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()
    width = core.dx() / dbu
    height = core.dy() / dbu
    middle = (die.xMin() + die.xMax()) / 2

    # OUTLINE AND UTILIZATION
    if abs(width / height - ASPECT) > 0.02 * ASPECT:
        fail(f"core is {width:.2f} x {height:.2f} um, aspect {width / height:.3f} instead of {ASPECT}")
    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().isBlock()]
    cells = [inst for inst in insts if not inst.getMaster().isBlock()]
    # Fill cells of a finished database carry no function and are left out of the utilization.
    placed = [inst for inst in insts if inst.getMaster().getType() != "CORE_SPACER"]
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in placed) / dbu / dbu
    utilization = area / (width * height)
    print(f"core {width:.2f} x {height:.2f} um, utilization {100 * utilization:.1f}%")
    if not UTILIZATION[0] <= utilization <= UTILIZATION[1]:
        fail(f"utilization {100 * utilization:.1f}% outside {100 * UTILIZATION[0]:.0f} to {100 * UTILIZATION[1]:.0f}%")

    # MACROS
    tiles = sorted((inst for inst in macros if inst.getMaster().getName() == "fakeram7_128x64"), key=index_of)
    accumulators = sorted((inst for inst in macros if inst.getMaster().getName() == "fakeregfile_128x64"), key=index_of)
    if [index_of(inst) for inst in tiles] != list(range(8)) or [index_of(inst) for inst in accumulators] != [0, 1]:
        fail(f"expected tile banks 0 to 7 and accumulator banks 0 and 1, found {len(tiles)} and {len(accumulators)}")
        tiles, accumulators = [], []
    for inst in macros:
        box = inst.getBBox()
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            fail(f"macro {inst.getName()} is not fixed")
        if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
            fail(f"macro {inst.getName()} lies outside the core")
        for other in macros:
            if other.getName() < inst.getName() and overlap(box, other.getBBox()):
                fail(f"macros {inst.getName()} and {other.getName()} overlap")
    for inst in tiles:
        centre = (inst.getBBox().xMin() + inst.getBBox().xMax()) / 2
        if (centre < middle) != (index_of(inst) % 2 == 0):
            fail(f"tile bank {index_of(inst)} is in the wrong half")
    # Pins are on the macro's west edge in R0, so in each pair the western bank is MY and the pin edges face.
    for low, high in [(0, 2), (4, 6), (1, 3), (5, 7)]:
        if not tiles:
            break
        west, east = tiles[low], tiles[high]
        if west.getOrient() != "MY" or east.getOrient() != "R0":
            fail(f"banks {low} and {high} are {west.getOrient()} and {east.getOrient()}, expected MY and R0")
        elif west.getBBox().xMax() >= east.getBBox().xMin():
            fail(f"bank {low} is not west of bank {high}")
    if accumulators:
        expected = [("R0", True), ("MY", False)]
        for inst, (orient, west) in zip(accumulators, expected):
            centre = (inst.getBBox().xMin() + inst.getBBox().xMax()) / 2
            if inst.getOrient() != orient or (centre < middle) != west:
                fail(f"accumulator bank {index_of(inst)} is {inst.getOrient()} on the wrong side or facing away from its columns")

    # HALOS
    # No row, and in a legal placement no cell, enters a macro's halo.
    halo_x, halo_y = (int(value * dbu) for value in HALO_UM)
    rows = list(block.getRows())
    for macro in macros:
        box = macro.getBBox()
        keep_out = odb.Rect(box.xMin() - halo_x + 1, box.yMin() - halo_y + 1, box.xMax() + halo_x - 1, box.yMax() + halo_y - 1)
        for row in rows:
            if overlap(row.getBBox(), keep_out):
                fail(f"row {row.getName()} enters the halo of {macro.getName()}")
                break
        if not legal:
            continue
        for inst in cells:
            if inst.getPlacementStatus() == "NONE":
                continue
            if overlap(inst.getBBox(), keep_out):
                fail(f"cell {inst.getName()} lies in the halo of {macro.getName()}")
                break
    for inst in cells:
        if inst.getPlacementStatus() in ("NONE", "UNPLACED"):
            fail(f"cell {inst.getName()} is not placed")
            break

    # PIN SIDES
    south = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        pins = list(bterm.getBPins())
        if not pins:
            fail(f"port {name} has no pin")
            continue
        box = pins[0].getBBox()
        layers = {shape.getTechLayer().getRoutingLevel() for shape in pins[0].getBoxes()}
        if max(layers) > TOP_SIGNAL_LAYER:
            fail(f"port {name} is above M{TOP_SIGNAL_LAYER}")
        if box.yMin() <= die.yMin():
            side = "south"
        elif box.yMax() >= die.yMax():
            side = "north"
        elif box.xMin() <= die.xMin():
            side = "west"
        else:
            side = "east"
        bus = bus_name(name)
        if bus in ("ld_data", "st_data"):
            expected = "south"
            chunk = bit_of(name) // 64
            if (box.xMin() < middle) != (chunk % 2 == 0):
                fail(f"{name} (chunk {chunk}) is in the wrong half of the south edge")
        elif bus.startswith(("ld_", "st_")):
            expected = "south"
            if abs(box.xMin() - middle) > 0.1 * die.dx():
                fail(f"{name} is not in the middle of the south edge")
        elif bus.startswith(("op_", "cmp_", "scan_")):
            expected = "west"
        elif bus.startswith("reg_") or bus in ("cfg_clk", "cfg_rst_n"):
            expected = "east"
        elif bus in ("clk", "rst_n"):
            expected = "north"
            if abs(box.xMin() - middle) > 0.05 * die.dx():
                fail(f"{name} is not at the middle of the north edge")
        else:
            fail(f"port {name} belongs to no pin group")
            continue
        if side != expected:
            fail(f"port {name} is on the {side} edge, expected {expected}")
        if side == "south":
            south.append((box.xMin(), name))
    # A byte of ld_data and the same byte of st_data are 16 neighbouring pins on the south edge.
    order = {name: position for position, (_, name) in enumerate(sorted(south))}
    for byte in range(64):
        positions = [order.get(f"{bus}[{8 * byte + bit}]", -100) for bus in ("ld_data", "st_data") for bit in range(8)]
        if max(positions) - min(positions) != 15:
            fail(f"byte {byte} of ld_data and st_data is not side by side")
            break

    # SCAN CHAINS
    # Spare flops have their clock and scan pins tied and stay off the chains.
    flops = {inst.getName() for inst in cells
             if inst.getMaster().getName().startswith("SDFH") and not inst.getName().startswith("spare_")}
    plain = [inst.getName() for inst in cells if re.match(r"(DFF|DHL|DLL|SDFL)", inst.getMaster().getName())]
    if plain:
        fail(f"{len(plain)} flops have no scan input, such as {plain[0]}")
    chained = set()
    for chain, clock in enumerate(CHAIN_CLOCKS):
        port = block.findBTerm(f"scan_in[{chain}]")
        net = port.getNet() if port else None
        length = 0
        previous = None
        while net is not None:
            reached = through_buffers(net)
            following = [iterm for each in reached for iterm in each.getITerms() if iterm.getMTerm().getName() == "SI"]
            if len(following) != 1:
                break
            inst = following[0].getInst()
            if inst.getName() in chained:
                fail(f"chain {chain} loops at {inst.getName()}")
                break
            chained.add(inst.getName())
            kind, source = driver_source(inst.findITerm("CLK").getNet())
            if (kind, source) != ("port", clock):
                fail(f"chain {chain} holds {inst.getName()}, which is not clocked by {clock}")
            length += 1
            previous = inst
            net = inst.findITerm("QN").getNet()
        out = block.findBTerm(f"scan_out[{chain}]")
        ends = [each.getName() for each in through_buffers(net)] if net is not None else []
        if previous is None or out is None or out.getNet() is None or out.getNet().getName() not in ends:
            fail(f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
            continue
        if length > MAX_CHAIN:
            fail(f"chain {chain} holds {length} flops, more than {MAX_CHAIN}")
        kind, source = driver_source(previous.findITerm("D").getNet())
        if (kind == "port" and source in ("rst_n", "cfg_rst_n")) or \
           (kind == "cell" and source.getMaster().getName().startswith("SDFH") and
                driver_source(source.findITerm("CLK").getNet()) != ("port", clock)):
            fail(f"chain {chain} ends on the synchronizer first stage {previous.getName()}")
        print(f"chain {chain:2d} on {clock}: {length} flops")
    missing = flops - chained
    if missing:
        fail(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")

    # ROUTING LAYERS
    for script in sorted(glob.glob("flow/*.tcl")):
        for line in open(script):
            if "set_routing_layers" not in line:
                continue
            for layer in re.findall(r"-(?:signal|clock)\s+M\d+-M(\d+)", line):
                if int(layer) > TOP_SIGNAL_LAYER:
                    fail(f"{script} routes signals up to M{layer}")

    print(f"{len(failures)} failed" if failures else "floorplan check passed")
    return 1 if failures else 0


if __name__ == "__main__":
    arguments = sys.argv[1:]
    legal = "--global" not in arguments
    arguments = [argument for argument in arguments if argument != "--global"]
    if len(arguments) != 1:
        print("usage: openroad -python -exit scripts/check_floorplan.py [--global] DATABASE")
        sys.exit(2)
    sys.exit(main(arguments[0], legal))
