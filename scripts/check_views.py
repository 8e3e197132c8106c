"""Hold the hand-off views against the final database they were written from.

Run inside OpenROAD's Python, from the project's root:
  openroad -python -exit scripts/check_views.py timing PROCESS DATABASE VIEWS [LIBERTY [EARLY_LIBERTY]]
  openroad -python -exit scripts/check_views.py layout DATABASE VIEWS [LEF] [NETLIST]
Figures are printed and added to VIEWS/check.txt.

Seen to fail on copies of run 9's views, each on its one fault: ld_data[5] moved 0.096 um east in the LEF,
ld_data[0]'s setup for a rising input raised by 3 ps in the SS Liberty, st_data[0]'s rising clock-to-output at
5.76 fF raised by 5 ps in the SS early Liberty, the SS early Liberty left out, and the SI nets of the 1000th
and 5000th scan flops swapped in the netlist (against both the sign-off netlist and the database).
"""
import hashlib
import os
import re
import sys
import tempfile

import odb
from openroad import Design, Tech

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
TECH_LEF = f"{PLATFORM}/lef/asap7_tech_1x_201209.lef"
ARC_PS = 1.0                    # setup and hold, Liberty against the path
TABLE_PS = 1.5                  # clock-to-output between the table's loads, which the Liberty interpolates
SECOND_LOAD_FF = 20.0           # a load of a typical top-level net, besides the SDC's
PIN_UM = 0.001                  # one database unit
SETUP_HOLD_PORTS = ["ld_data[0]", "ld_data[511]", "ld_valid", "op_code[0]", "scan_in[0]", "reg_wdata[0]"]
OUTPUT_PORTS = ["st_data[0]", "st_data[511]", "cmp_valid", "op_ready", "reg_rdata[0]"]
SUPPLY_LAYER = "M9"

failures = []
lines = []


def say(text):
    lines.append(text)
    print(text)


def fail(message):
    failures.append(message)
    say("FAIL " + message)


def missing(paths):
    absent = [path for path in paths if not os.path.isfile(path)]
    for path in absent:
        fail(f"no {path}")
    return absent


def finish(views, title):
    say(f"{title}: {len(failures)} failed" if failures else f"{title}: passed")
    with open(os.path.join(views, "check.txt"), "a") as report:
        report.write("\n".join(lines) + "\n\n")
    return 1 if failures else 0


# LIBERTY
def read_liberty(path):
    """{"area", "cell_leakage_power", "pins": {pin: {"kind", "direction", ..., "arcs": {(related, type): tables}}}}"""
    cell = {"pins": {}}
    pin = arc = table = None
    index = []
    for line in open(path):
        found = re.match(r'\s*(pin|pg_pin)\("([^"]+)"\)', line)
        if found:
            pin = cell["pins"].setdefault(found.group(2), {"kind": found.group(1), "arcs": {}})
            arc = None
            continue
        if re.match(r"\s*bus\(", line):
            pin = None
            continue
        found = re.match(r"\s*(area|cell_leakage_power)\s*:\s*([-\d.eE+]+)", line)
        if found:
            cell[found.group(1)] = float(found.group(2))
        if pin is None:
            continue
        found = re.match(r"\s*(direction|capacitance|max_transition|max_capacitance|pg_type)\s*:\s*([^;\s]+)", line)
        if found and arc is None:
            pin[found.group(1)] = found.group(2)
        if re.match(r"\s*timing\(\)", line):
            arc = {"related": "", "type": ""}
        found = re.match(r'\s*related_pin\s*:\s*"([^"]+)"', line)
        if found and arc is not None:
            arc["related"] = found.group(1)
        found = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
        if found and arc is not None:
            arc["type"] = found.group(1)
            pin["arcs"][(arc["related"], arc["type"])] = arc
        found = re.match(r"\s*(\w+)\((?:scalar|\w+)\)\s*\{", line)
        if found and arc is not None:
            table = found.group(1)
            index = []
        found = re.match(r'\s*index_1\("([^"]+)"\)', line)
        if found:
            index = [float(value) for value in found.group(1).split(",")]
        found = re.match(r'\s*values\("([^"]+)"\)', line)
        if found and arc is not None:
            arc[table] = (index, [float(value) for value in found.group(1).split(",")])
    return cell


def interpolate(table, load):
    index, values = table
    if len(values) == 1:
        return values[0]
    i = 0
    while i < len(index) - 2 and load > index[i + 1]:
        i += 1
    return values[i] + (values[i + 1] - values[i]) * (load - index[i]) / (index[i + 1] - index[i])


# TIMING
def tie_driven(net):
    """Whether a net is driven by a tie cell, directly or through buffers."""
    while net is not None:
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return False
        master = drivers[0].getInst().getMaster().getName()
        if master.startswith("TIE"):
            return True
        if not master.startswith("BUF"):
            return False
        net = drivers[0].getInst().findITerm("A").getNet()
    return False


def check_timing(process, database, views, liberty, early_liberty):
    sdc_view = [f"{views}/tmu_func.sdc"] if process == "TT" else []
    if missing([database, liberty, early_liberty, f"{views}/tmu_{process}.spef"] + sdc_view):
        return finish(views, f"{process} timing view")
    tech = Tech()
    design = Design(tech)

    # evalTclString drops a Tcl error, so each command is caught here and its message raised again.
    def tcl(command):
        result = design.evalTclString(f"if {{[catch {{{command}}} result]}} {{set result \"TCLERROR $result\"}} "
                                      f"else {{set result}}")
        if result.startswith("TCLERROR"):
            raise RuntimeError(f"{command}: {result[9:]}")
        return result

    tcl(f"set platform {PLATFORM}")
    tcl("read_lef $platform/lef/asap7_tech_1x_201209.lef")
    for vt in ("L", "R", "SL"):
        tcl(f"read_lef $platform/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef")
    tcl("read_lef $platform/lef/fakeram7_128x64.lef")
    tcl("read_lef $platform/lef/fakeregfile_128x64.lef")
    tcl("suppress_message STA 1212")
    for vt in ("LVT", "RVT", "SLVT"):
        for group in ("AO_%_@_nldm_211120.lib.gz", "INVBUF_%_@_nldm_220122.lib.gz", "OA_%_@_nldm_211120.lib.gz",
                      "SEQ_%_@_nldm_220123.lib", "SIMPLE_%_@_nldm_211120.lib.gz"):
            tcl(f"read_liberty $platform/lib/NLDM/asap7sc7p5t_{group.replace('%', vt).replace('@', process)}")
    tcl("read_liberty $platform/lib/NLDM/fakeram7_128x64.lib")
    tcl("read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib")
    tcl(f"read_db {database}")
    tcl(f"read_spef {views}/tmu_{process}.spef")
    # The typical corner reads the functional SDC view, so that the view is timed too.
    if process == "TT":
        sdc = f"{views}/tmu_func.sdc"
        tcl(f"read_sdc {sdc}")
    else:
        sdc = "constraints/tmu_func.sdc"
        tcl("set ::clock_tree_built 1")
        tcl("set ::hand_off_views 1")
        tcl(f"source {sdc}")

    tcl("suppress_message STA 1010")

    def report(arguments):
        """The path's lines as (delay, time, edge, description) in ps, from the start of its data path on."""
        with tempfile.NamedTemporaryFile("r", suffix=".rpt", dir=views) as handle:
            tcl(f"report_checks {arguments} -format full_clock_expanded -digits 3 > {handle.name}")
            text = handle.read()
        path = []
        for line in text.splitlines():
            found = re.match(r"\s*(-?[\d.]+)?\s+(-?[\d.]+)\s([\^v ])\s(.+)$", line)
            if found:
                delay, time, edge, description = found.groups()
                path.append((float(delay or 0), float(time), edge, description.strip()))
        if not any(description == "data arrival time" for _, _, _, description in path):
            raise RuntimeError(f"report_checks {arguments} found no path")
        return path

    def check_path(path, port):
        """(data delay from the input pin, capture clock latency, check margin, clock reconvergence credit)

        The clock pin of the capture path must take no delay of its own, as it would from a driving cell."""
        arrival = next(time for _, time, _, text in path if text == "data arrival time")
        start = next(time for _, time, _, text in path if text == f"{port} (in)")
        after = [line for line in path[[text for _, _, _, text in path].index("data arrival time") + 1:]]
        edge = next(time for _, time, _, text in after if re.match(r"clock \S+ \((rise|fall) edge\)", text))
        pins = [time for _, time, mark, _ in after if mark in ("^", "v")]
        margin = next(-delay if "setup" in text else delay for delay, _, _, text in after
                      if re.match(r"library (setup|hold) time", text))
        credit = next((delay for delay, _, _, text in after if text == "clock reconvergence pessimism"), 0.0)
        drive = next(delay for delay, _, _, text in after if text.endswith(" (in)"))
        if drive:
            fail(f"{process}: the clock pin's own delay is {drive:.2f} ps, from a driving cell")
        return arrival - start, pins[-1] - edge, margin, credit

    def clock_to_output(path):
        arrival = next(time for _, time, _, text in path if text == "data arrival time")
        edge = next(time for _, time, _, text in path if re.match(r"clock \S+ \((rise|fall) edge\)", text))
        return arrival - edge

    cell = read_liberty(liberty)
    pins = cell["pins"]
    early_cell = read_liberty(early_liberty)
    early_pins = early_cell["pins"]
    say(f"{process}: {liberty} and {early_liberty} against report_checks on {database} with "
        f"{views}/tmu_{process}.spef and {sdc} (no port drivers); tolerance {ARC_PS} ps, {TABLE_PS} ps between "
        f"a table's loads")

    # Contents
    for key in ("area", "cell_leakage_power"):
        if key not in cell:
            fail(f"{process}: no {key}")
    for supply, kind in (("VDD", "primary_power"), ("VSS", "primary_ground")):
        if pins.get(supply, {}).get("pg_type") != kind:
            fail(f"{process}: {supply} is no {kind} pg_pin")
    counts = {"setup": 0, "hold": 0, "clock-to-output": 0, "clock tree": 0, "unused": 0, "tied": 0}
    constant = set(re.findall(r"set_case_analysis \d+ \[get_ports (\w+)\]", open("constraints/tmu_func.sdc").read()))
    clocks = set(tcl("lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }").split())
    block = design.getBlock()
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = pins.get(name)
        if pin is None or pin["kind"] != "pin":
            fail(f"{process}: no pin {name}")
            continue
        direction = bterm.getIoType().lower()
        if pin.get("direction") != direction:
            fail(f"{process}: {name} is {pin.get('direction')}, the layout's pin {direction}")
        if "capacitance" not in pin:
            fail(f"{process}: {name} has no capacitance")
        types = {kind for _, kind in pin["arcs"]}
        net = bterm.getNet()
        if direction == "input" and not types and name not in constant and name not in clocks:
            if net is None or not net.getITerms():
                counts["unused"] += 1
            else:
                fail(f"{process}: input {name} has no setup or hold arc")
            continue
        if direction == "output" and not types:
            if tie_driven(net):
                counts["tied"] += 1
            else:
                fail(f"{process}: output {name} has no clock-to-output arc")
            continue
        limit = "max_transition" if direction == "input" else "max_capacitance"
        if limit not in pin and name not in constant:
            fail(f"{process}: {name} has no {limit}")
        counts["setup"] += "setup_rising" in types
        counts["hold"] += "hold_rising" in types
        counts["clock-to-output"] += "rising_edge" in types
        counts["clock tree"] += "max_clock_tree_path" in types
    say(f"{process}: pins with setup {counts['setup']}, hold {counts['hold']}, clock-to-output "
        f"{counts['clock-to-output']}, clock insertion {counts['clock tree']}; unused inputs {counts['unused']}, "
        f"tied outputs {counts['tied']}, held by case analysis {sorted(constant)}; area {cell.get('area', 0):.1f} um2, "
        f"leakage {cell.get('cell_leakage_power', 0) * 1e-6:.3f} uW")

    # Early view
    # OpenSTA pairs a min library with its max one by cell, pin and arc, so the early view must have the late
    # view's pins, arcs, tables and constraints, and differ in its clock-to-output values only.
    def outline(pins_of):
        return {name: ({key: value for key, value in pin.items() if key != "arcs"},
                       {(related, kind): {table: values[0] if kind.endswith("_edge") and table.startswith("cell_")
                                          else values
                                          for table, values in tables.items() if table not in ("related", "type")}
                        for (related, kind), tables in pin["arcs"].items()})
                for name, pin in pins_of.items()}

    late_outline = outline(pins)
    early_outline = outline(early_pins)
    differ = sorted(name for name in set(late_outline) | set(early_outline)
                    if late_outline.get(name) != early_outline.get(name))
    for name in differ[:5]:
        fail(f"{process}: {name} differs between {liberty} and {early_liberty} in more than clock-to-output")
    for key in ("area", "cell_leakage_power"):
        if cell.get(key) != early_cell.get(key):
            fail(f"{process}: the early view's {key} is {early_cell.get(key)}, the late view's {cell.get(key)}")
    say(f"{process}: early view against the late view: {len(differ)} of {len(late_outline)} pins differ in more than "
        f"clock-to-output")

    # Pin capacitance
    # The path report gives an input pin the wire and pins inside the block, without the SDC's load. The
    # Liberty has the larger of the rising and falling input's.
    for port in SETUP_HOLD_PORTS:
        found = []
        for transition in ("rise", "fall"):
            with tempfile.NamedTemporaryFile("r", suffix=".rpt", dir=views) as handle:
                tcl(f"report_checks -{transition}_from [get_ports {{{port}}}] -fields capacitance -digits 4 "
                    f"> {handle.name}")
                found += re.findall(r"^\s*([\d.]+)\s+[-\d.]+\s+[-\d.]+ [\^v] " + re.escape(port) + r" \(in\)",
                                    handle.read(), re.M)
        if len(found) != 2 or "capacitance" not in pins.get(port, {}):
            fail(f"{process}: no capacitance for {port}")
            continue
        modelled = float(pins[port]["capacitance"])
        timed = max(float(value) for value in found)
        say(f"{port} capacitance {modelled:.4f} fF, {timed:.4f} fF on the path")
        if abs(modelled - timed) > 0.001:
            fail(f"{process}: {port} capacitance {modelled:.4f} fF against {timed:.4f} fF")

    # Setup and hold
    say(f"{'arc':42s} {'Liberty':>9s} {'path':>9s} {'diff':>6s}")

    def compare(label, modelled, timed, tolerance=ARC_PS):
        difference = modelled - timed
        say(f"{label:42s} {modelled:9.2f} {timed:9.2f} {difference:6.2f}")
        if abs(difference) > tolerance:
            fail(f"{process}: {label} differs by {difference:.2f} ps")

    for port in SETUP_HOLD_PORTS:
        arcs = pins.get(port, {}).get("arcs", {})
        for (related, kind), arc in arcs.items():
            check = {"setup_rising": "max", "hold_rising": "min"}.get(kind)
            if check is None:
                continue
            for transition in ("rise", "fall"):
                arguments = f"-{transition}_from [get_ports {{{port}}}] -rise_to [get_clocks {related}]"
                data, latency, margin, credit = check_path(report(f"{arguments} -path_delay {check}"), port)
                timed = (data - latency + margin) if check == "max" else (latency - data + margin)
                compare(f"{port} {kind} {transition} ({related})", arc[f"{transition}_constraint"][1][0], timed)
                if credit:
                    say(f"{'':42s} clock reconvergence credit {credit:.2f} ps, not in the Liberty")
        if not any(kind in ("setup_rising", "hold_rising") for _, kind in arcs):
            fail(f"{process}: {port} has no setup or hold arc")

    # Clock to output
    # The late view against the latest arrival, the early view against the earliest.
    for port in OUTPUT_PORTS:
        arcs = pins.get(port, {}).get("arcs", {})
        edges = [(related, arc) for (related, kind), arc in arcs.items() if kind == "rising_edge"]
        early_arc = early_pins.get(port, {}).get("arcs", {}).get((edges[0][0], "rising_edge")) if edges else None
        if not edges or early_arc is None:
            fail(f"{process}: {port} has no clock-to-output arc in both views")
            continue
        related, arc = edges[0]
        sdc_load = float(tcl(f"sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports {{{port}}}] max]"))
        for load in (sdc_load, SECOND_LOAD_FF):
            tcl(f"set_load {load} [get_ports {{{port}}}]")
            for transition in ("rise", "fall"):
                arguments = f"-rise_from [get_clocks {related}] -{transition}_to [get_ports {{{port}}}]"
                timed = clock_to_output(report(arguments + " -path_delay max"))
                modelled = interpolate(arc[f"cell_{transition}"], load)
                compare(f"{port} {transition} at {load:g} fF ({related})", modelled, timed, TABLE_PS)
                timed = clock_to_output(report(arguments + " -path_delay min"))
                modelled = interpolate(early_arc[f"cell_{transition}"], load)
                compare(f"{port} {transition} at {load:g} fF early", modelled, timed, TABLE_PS)
        tcl(f"set_load {sdc_load} [get_ports {{{port}}}]")
    pin_counts = []
    for path, name in ((liberty, f"tmu_{process}"), (early_liberty, f"tmu_{process}_early")):
        tcl(f"read_liberty {path}")
        pin_counts.append(int(tcl(f"llength [get_lib_pins -quiet {name}/tmu/*]")))
        say(f"{process}: OpenSTA reads {path} as {name}/tmu with {pin_counts[-1]} pins")
    if not pin_counts[0] or pin_counts[0] != pin_counts[1]:
        fail(f"{process}: OpenSTA reads {pin_counts[0]} pins in the late view, {pin_counts[1]} in the early view")
    return finish(views, f"{process} timing view")


# LAYOUT
def boxes_of(pins):
    found = []
    for pin in pins:
        for box in (pin.getGeometry() if hasattr(pin, "getGeometry") else pin.getBoxes()):
            found.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return sorted(found)


def same_boxes(first, second, tolerance):
    return len(first) == len(second) and all(
        a[0] == b[0] and all(abs(x - y) <= tolerance for x, y in zip(a[1:], b[1:])) for a, b in zip(first, second))


def read_pin_order(path):
    """[(edge, first pin, last pin, from um, to um, layer)] from the document's tables."""
    rows = []
    edge = None
    cells = []
    for line in open(path):
        found = re.match(r"(South|West|East|North) edge", line)
        if found:
            edge = found.group(1).lower()
        found = re.match(r"\s+[*\s] - (.+)$", line)
        if found and edge:
            cells.append(found.group(1).strip())
            if len(cells) == 4:
                if cells[0] != "pins":
                    names = cells[0].split(" to ")
                    rows.append((edge, names[0], names[-1], float(cells[1]), float(cells[2]), cells[3]))
                cells = []
    return rows


def plain(name):
    return name.lstrip("\\").replace("\\", "").strip()


def read_netlist(path):
    """(ports, wires, {instance: (cell, {pin: net})}), names without Verilog or database escapes."""
    text = open(path).read()
    ports = re.findall(r"^\s*(?:input|output|inout)\s+(?:\[[^\]]+\]\s*)?(\S+)\s*;", text, re.M)
    wires = re.findall(r"^\s*wire\s+(?:\[[^\]]+\]\s*)?(\S+)\s*;", text, re.M)
    instances = {}
    for cell, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", text, re.M | re.S):
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*((?:\\\S+|[^()\s])*)\s*\)", body):
            connections[pin] = plain(net)
        instances[plain(name)] = (cell, connections)
    return [plain(port) for port in ports], [plain(wire) for wire in wires], instances


def scan_pins(instances):
    return {name: (pins.get("SI"), pins.get("SE")) for name, (cell, pins) in instances.items() if "SI" in pins}


def check_layout(database, views, lef, netlist):
    if missing([database, lef, netlist, os.path.splitext(database)[0] + ".v",
                os.path.join(os.path.dirname(database), "scan_chains.txt"),
                os.path.join(os.path.dirname(netlist), "scan_chains.txt")]):
        return finish(views, "layout views")
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    micron = block.getDbUnitsPerMicron()
    tolerance = round(PIN_UM * micron)

    # Abstract
    abstract = odb.dbDatabase.create()
    odb.read_lef(abstract, TECH_LEF)
    odb.read_lef(abstract, lef)
    master = abstract.findMaster(block.getName())
    if master is None:
        fail(f"{lef} has no macro {block.getName()}")
        return finish(views, "layout views")
    say(f"abstract {lef} against {database}; pins within {PIN_UM} um")
    size = (master.getWidth(), master.getHeight())
    say(f"outline {size[0] / micron:.3f} x {size[1] / micron:.3f} um, die {die.dx() / micron:.3f} x "
        f"{die.dy() / micron:.3f} um")
    if size != (die.dx(), die.dy()) or (die.xMin(), die.yMin()) != (0, 0) or master.getOrigin() != [0, 0]:
        fail("the abstract's outline is not the die")
    checked = moved = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        mterm = master.findMTerm(name)
        if mterm is None:
            fail(f"pin {name} is missing from the abstract")
            continue
        if mterm.getIoType() != bterm.getIoType() or mterm.getSigType() != bterm.getSigType():
            fail(f"pin {name} is {mterm.getIoType()} {mterm.getSigType()} in the abstract, "
                 f"{bterm.getIoType()} {bterm.getSigType()} in the layout")
        layout_boxes = boxes_of(bterm.getBPins())
        if not same_boxes(boxes_of(mterm.getMPins()), layout_boxes, tolerance):
            moved += 1
            fail(f"pin {name} is at {boxes_of(mterm.getMPins())[:2]} in the abstract, {layout_boxes[:2]} in the layout")
        checked += 1
    extra = {mterm.getName() for mterm in master.getMTerms()} - {bterm.getName() for bterm in block.getBTerms()}
    for name in sorted(extra):
        fail(f"pin {name} is in the abstract only")
    supplies = [box for name in ("VDD", "VSS") if master.findMTerm(name)
                for box in boxes_of(master.findMTerm(name).getMPins())]
    say(f"pins: {checked} compared, {moved} moved; supply straps {len(supplies)} on "
        f"{sorted({box[0] for box in supplies})}")
    if not supplies or any(box[0] != SUPPLY_LAYER for box in supplies):
        fail(f"the supply pins are not all on {SUPPLY_LAYER}")

    # Pin order document
    rows = read_pin_order("doc/pin_order.rst")
    for edge, first, last, start, end, layer in rows:
        for name, place in ((first, start), (last, end)):
            mterm = master.findMTerm(name)
            if mterm is None:
                fail(f"pin order: {name} is not in the abstract")
                continue
            box = boxes_of(mterm.getMPins())[0]
            centre = ((box[1] + box[3]) / 2 / micron, (box[2] + box[4]) / 2 / micron)
            along = centre[0] if edge in ("south", "north") else centre[1]
            touching = {"south": box[2] == 0, "north": box[4] == die.dy(),
                        "west": box[1] == 0, "east": box[3] == die.dx()}[edge]
            if not touching or box[0] != layer or abs(along - place) > PIN_UM:
                fail(f"pin order: {name} is at {along:.3f} um on {box[0]}, the document has {place:.3f} um "
                     f"on {layer} at the {edge} edge")
    say(f"pin order: {len(rows)} runs of doc/pin_order.rst, first and last pin of each")

    # Blockages
    used = {box[0] for bterm in block.getBTerms() for box in boxes_of(bterm.getBPins())}
    for net in block.getNets():
        for swire in net.getSWires():
            used.update(box.getTechLayer().getName() for box in swire.getWires() if not box.isVia())
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        step = decoder.next()
        while step != odb.dbWireDecoder.END_DECODE:
            if step in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                        odb.dbWireDecoder.VWIRE):
                used.add(decoder.getLayer().getName())
            step = decoder.next()
    used = {name for name in used if abstract.getTech().findLayer(name).getType() == "ROUTING"}
    blocked = {}
    for box in master.getObstructions():
        blocked.setdefault(box.getTechLayer().getName(), []).append(box)
    say(f"blockages on {sorted(blocked)}; routing layers in the layout {sorted(used)}")
    for name in sorted(used - set(blocked)):
        fail(f"{name} carries wires in the layout and has no blockage in the abstract")
    layer = abstract.getTech().findLayer(SUPPLY_LAYER)
    close = []
    for box in blocked.get(SUPPLY_LAYER, []):
        for _, x0, y0, x1, y1 in supplies:
            spacing = layer.getSpacing(min(x1 - x0, y1 - y0), max(x1 - x0, y1 - y0))
            if box.xMin() < x1 + spacing and x0 - spacing < box.xMax() and \
               box.yMin() < y1 + spacing and y0 - spacing < box.yMax():
                close.append((box.xMin() / micron, box.xMax() / micron, x0 / micron, spacing / micron))
    say(f"{SUPPLY_LAYER} blockages {len(blocked.get(SUPPLY_LAYER, []))}, {len(close)} of them within a spacing "
        f"of a supply strap")
    for x0, x1, strap, spacing in close[:3]:
        fail(f"the {SUPPLY_LAYER} blockage from x {x0:.3f} to {x1:.3f} um comes within {spacing:.3f} um "
             f"of the supply strap at x {strap:.3f} um")

    # Parasitics
    digests = {}
    for process in ("SS", "TT", "FF"):
        path = f"{views}/tmu_{process}.spef"
        if missing([path]):
            continue
        digest = hashlib.sha256()
        with open(path, "rb") as spef:
            for line in spef:
                if not line.startswith(b"*DATE"):
                    digest.update(line)
        digests[process] = digest.hexdigest()
    say(f"SPEF: {len(set(digests.values()))} distinct extraction(s) among {sorted(digests)}, the header's date aside")

    # Netlist
    signoff_netlist = os.path.splitext(database)[0] + ".v"
    ports, wires, instances = read_netlist(netlist)
    signoff_ports, signoff_wires, signoff_instances = read_netlist(signoff_netlist)
    say(f"netlist {netlist}: {len(instances)} cells, {len(wires)} nets, {len(ports)} ports; "
        f"{signoff_netlist}: {len(signoff_instances)} cells, {len(signoff_wires)} nets, {len(signoff_ports)} ports")
    if sorted(ports) != sorted(signoff_ports):
        fail("the netlist's ports are not the sign-off netlist's")
    if len(wires) != len(signoff_wires):
        fail(f"the netlist has {len(wires)} nets, the sign-off netlist {len(signoff_wires)}")
    if {name: cell for name, (cell, _) in instances.items()} != \
       {name: cell for name, (cell, _) in signoff_instances.items()}:
        fail("the netlist's cells are not the sign-off netlist's")
    scan = scan_pins(instances)
    signoff_scan = scan_pins(signoff_instances)
    differ = sorted(name for name in set(scan) | set(signoff_scan) if scan.get(name) != signoff_scan.get(name))
    say(f"scan flops {len(scan)}, {len(differ)} with another scan input or enable than in the sign-off netlist")
    for name in differ[:5]:
        fail(f"scan flop {name}: {scan.get(name)} against {signoff_scan.get(name)} in the sign-off netlist")

    # Netlist against the database
    physical = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
    logical = [inst for inst in block.getInsts() if inst.getMaster().getType() not in physical]
    say(f"database: {len(logical)} cells without taps and fill")
    if len(logical) != len(instances):
        fail(f"the database has {len(logical)} cells, the netlist {len(instances)}")
    wrong = 0
    for inst in logical:
        name = plain(inst.getName())
        si = inst.findITerm("SI")
        if si is None:
            continue
        net = si.getNet()
        if name not in scan or scan[name][0] != (plain(net.getName()) if net else None):
            wrong += 1
            if wrong <= 5:
                fail(f"scan flop {name} has {net.getName() if net else 'nothing'} on SI in the database, "
                     f"{scan.get(name, (None,))[0]} in the netlist")
    if wrong > 5:
        fail(f"{wrong} scan flops differ between the database and the netlist")

    # Scan chain list
    chains_path = os.path.join(os.path.dirname(database), "scan_chains.txt")
    copy_path = os.path.join(os.path.dirname(netlist), "scan_chains.txt")
    chains = [line.split() for line in open(copy_path) if line.strip()]
    if open(copy_path).read() != open(chains_path).read():
        fail(f"{copy_path} is not {chains_path}")
    length = sum(int(chain[2]) for chain in chains)
    ends = [plain(name) for chain in chains for name in chain[3:5]]
    # Spare scan flops (spare_*) stay off the chains until an ECO takes one (doc/eco.rst).
    spares = [name for name in scan if name.startswith("spare_")]
    say(f"scan chains {len(chains)}, {length} flops on them; {len(scan)} scan flops in the netlist, "
        f"{len(spares)} of them spares off the chains")
    if length != len(scan) - len(spares):
        fail(f"the chains hold {length} flops, the netlist has {len(scan) - len(spares)} scan flops besides "
             f"{len(spares)} spares")
    for name in ends:
        if name.startswith("spare_"):
            fail(f"chain end {name} is a spare flop")
    for name in ends:
        if name not in scan:
            fail(f"chain end {name} is no scan flop of the netlist")
    return finish(views, "layout views")


def main(arguments):
    if arguments[:1] == ["timing"] and len(arguments) in (4, 5, 6):
        process, database, views = arguments[1:4]
        liberty = arguments[4] if len(arguments) > 4 else f"{views}/tmu_{process}.lib"
        early_liberty = arguments[5] if len(arguments) > 5 else f"{views}/tmu_{process}_early.lib"
        check, title = (lambda: check_timing(process, database, views, liberty, early_liberty)), \
            f"{process} timing view"
    elif arguments[:1] == ["layout"] and len(arguments) in (3, 4, 5):
        database, views = arguments[1:3]
        lef = arguments[3] if len(arguments) > 3 else f"{views}/tmu.lef"
        netlist = arguments[4] if len(arguments) > 4 else f"{views}/tmu.v"
        check, title = (lambda: check_layout(database, views, lef, netlist)), "layout views"
    else:
        print(__doc__)
        return 2
    try:
        return check()
    except Exception as error:
        fail(f"the check stopped: {type(error).__name__}: {error}")
        return finish(views, title)


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
