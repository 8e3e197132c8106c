#!/usr/bin/env python3
"""Compares the hand-off views of two releases: LEF pins and Liberty port timing.

Usage: scripts/compare_views.py OLD_VIEWS NEW_VIEWS [REPORT]

Prints, for the abstract, the pins whose shapes differ, and for each Liberty view in both folders, the port
capacitances and timing arcs with the largest change. Fails when a view is missing from either folder or has
no pin or arc to compare.
"""
import glob
import os
import re
import sys


def fail(message):
    sys.exit(f"COMPARE FAIL: {message}")


# ABSTRACT
def lef_pins(path):
    text = open(path).read()
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        shapes = re.findall(r"LAYER (\S+) ;|RECT ([-\d. ]+) ;", match.group(2))
        pins[match.group(1)] = tuple(layer or rect.strip() for layer, rect in shapes)
    size = re.search(r"^\s*SIZE (.*?) ;", text, re.M)
    return pins, size.group(1) if size else None


# LIBERTY
def liberty(path):
    """{(pin, item): value} for capacitance and every constraint or delay value of each timing arc."""
    values = {}
    pin = None
    arc = None
    table = None
    for line in open(path):
        line = line.strip()
        match = re.match(r'pin\("?([^")]+)"?\)', line)
        if match:
            pin = match.group(1)
            arc = None
            continue
        if pin is None:
            continue
        if line.startswith("capacitance"):
            values[(pin, "capacitance")] = float(line.split(":")[1].strip(" ;"))
        elif line.startswith("timing()"):
            arc = {"related": "", "type": ""}
        elif arc is not None and line.startswith("related_pin"):
            arc["related"] = line.split(":")[1].strip(' ";')
        elif arc is not None and line.startswith("timing_type"):
            arc["type"] = line.split(":")[1].strip(' ";')
        elif arc is not None and re.match(r"(rise|fall|cell_rise|cell_fall|rise_transition|fall_transition|"
                                          r"rise_constraint|fall_constraint)\(", line):
            table = line.split("(")[0]
        elif table is not None and line.startswith("values("):
            numbers = [float(n) for n in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", line[len("values("):])]
            key = (pin, f"{arc['type']} {table} ({arc['related']})")
            for index, number in enumerate(numbers):
                values[key + (index,)] = number
            table = None
    return values


def main():
    if len(sys.argv) not in (3, 4):
        fail("usage: compare_views.py OLD_VIEWS NEW_VIEWS [REPORT]")
    old_folder, new_folder = sys.argv[1:3]
    lines = []

    for folder in (old_folder, new_folder):
        if not os.path.exists(os.path.join(folder, "tmu.lef")):
            fail(f"no tmu.lef in {folder}")
    old_pins, old_size = lef_pins(os.path.join(old_folder, "tmu.lef"))
    new_pins, new_size = lef_pins(os.path.join(new_folder, "tmu.lef"))
    if not old_pins or not new_pins:
        fail("an abstract has no pin")
    changed = sorted(name for name in set(old_pins) | set(new_pins) if old_pins.get(name) != new_pins.get(name))
    lines.append(f"abstract: {len(old_pins)} and {len(new_pins)} pins, {len(changed)} differ in name or shape"
                 + (f" ({', '.join(changed[:5])})" if changed else "")
                 + f"; size {old_size} and {new_size}")

    names = sorted(os.path.basename(path) for path in glob.glob(os.path.join(old_folder, "tmu_*.lib")))
    if not names:
        fail(f"no Liberty view in {old_folder}")
    for name in names:
        new_path = os.path.join(new_folder, name)
        if not os.path.exists(new_path):
            fail(f"{name} is missing from {new_folder}")
        old = liberty(os.path.join(old_folder, name))
        new = liberty(new_path)
        if not old or not new:
            fail(f"{name} has no pin to compare")
        keys = set(old) | set(new)
        missing = [key for key in keys if key not in old or key not in new]
        differences = sorted(((abs(new[key] - old[key]), key) for key in keys if key in old and key in new),
                             reverse=True)
        arcs = {key[:2] for key in keys if key[1] != "capacitance"}
        moved = {key[:2] for change, key in differences if change > 0.5 and key[1] != "capacitance"}
        worst = differences[0] if differences else (0.0, ("-", "-"))
        lines.append(f"{name}: {len(arcs)} arcs, {len(missing)} values in one view only, {len(moved)} arcs with a "
                     f"value changed by more than 0.5; largest change {worst[0]:.2f} at {worst[1][0]} {worst[1][1]}")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if len(sys.argv) == 4:
        open(sys.argv[3], "w").write(text)


if __name__ == "__main__":
    main()
