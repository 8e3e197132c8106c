#!/usr/bin/env python3
"""Computes a functional ECO patch from two synthesized netlists.

Usage: scripts/eco_patch.py OLD_JSON NEW_JSON LIBERTY_LIST PATCH_JSON

OLD_JSON and NEW_JSON are Yosys JSON dumps of the released and the changed synthesis. LIBERTY_LIST names the
Liberty files whose function strings simulate the cells.

Rules of the patch:
- A register keeps its name without the suffix that Yosys gives its flop type ($_SDFFE_PP0P_ and the like).
- A register has changed when it is new or when the logic in front of its D or clock pin differs. Logic is
  compared as structure first, from the register outputs, ports, clock-gate outputs and macro outputs that
  bound it, and, where the structure differs, by 4,096 random patterns on those bounds. A register that every
  pattern leaves equal keeps its logic; sign-off's equivalence check then proves the whole netlist.
- Only registers may change. A clock gate, macro pin or output port whose logic changed stops the patch.
- The patch is the fan-in cone of each changed register's D pin in the changed synthesis, up to those bounds,
  with the gates renamed. Gates of the released logic that the patch leaves without a load are swept by the
  stage that applies it.
"""
import gzip
import hashlib
import json
import random
import re
import sys

SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
FOOTPRINT = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PATTERN_WORDS = 4096


def base_name(name):
    return SUFFIX.sub("", name)


def kind_of(cell_type):
    if cell_type.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "register"
    if cell_type.startswith("ICG"):
        return "gate"
    if cell_type.startswith("fake"):
        return "macro"
    return "logic"


class Netlist:
    def __init__(self, path):
        module = json.load(open(path))["modules"]["tmu"]
        self.cells = module["cells"]
        self.driver = {}
        self.ports = {}
        for name, port in module["ports"].items():
            width = len(port["bits"])
            for index, bit in enumerate(port["bits"]):
                label = name if width == 1 else f"{name}[{index}]"
                self.ports[label] = (port["direction"], bit)
                if port["direction"] == "input":
                    self.driver[bit] = ("port", label, None)
        self.registers = {}
        self.gates = {}
        for name, cell in self.cells.items():
            kind = kind_of(cell["type"])
            if kind == "register":
                self.registers[base_name(name)] = name
            elif kind == "gate":
                self.gates[name] = name
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] != "output":
                    continue
                for index, bit in enumerate(bits):
                    self.driver[bit] = ("cell", name, pin if len(bits) == 1 else f"{pin}[{index}]")
        self.signatures = {}

    def bound(self, bit):
        """The bounding point that drives a bit, or None when a logic gate drives it."""
        if isinstance(bit, str):
            return f"const:{bit}"
        source = self.driver.get(bit)
        if source is None:
            return "undriven"
        if source[0] == "port":
            return f"port:{source[1]}"
        cell = self.cells[source[1]]
        kind = kind_of(cell["type"])
        if kind == "logic":
            return None
        name = base_name(source[1]) if kind == "register" else source[1]
        return f"{kind}:{name}:{source[2]}"

    def signature(self, bit):
        # Depth-first without recursion, since cones can be deep.
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.signatures:
                stack.pop()
                continue
            label = self.bound(top)
            if label is not None:
                self.signatures[top] = label
                stack.pop()
                continue
            _, name, pin = self.driver[top]
            cell = self.cells[name]
            missing = [b for p, bits in cell["connections"].items() if cell["port_directions"][p] == "input"
                       for b in bits if b not in self.signatures]
            if missing:
                stack.extend(missing)
                continue
            inputs = sorted((p, tuple(self.signatures[b] for b in bits))
                            for p, bits in cell["connections"].items() if cell["port_directions"][p] == "input")
            text = repr((FOOTPRINT.sub("", cell["type"]), pin, inputs))
            self.signatures[top] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.signatures[bit]

    def cone(self, bit, cells):
        """Adds the logic gates in front of a bit to cells, in no particular order."""
        stack = [bit]
        while stack:
            top = stack.pop()
            if self.bound(top) is not None:
                continue
            name = self.driver[top][1]
            if name in cells:
                continue
            cells.add(name)
            cell = self.cells[name]
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "input":
                    stack.extend(bits)

    def sinks(self):
        """Every point whose logic must match: register and gate inputs, macro inputs and output ports."""
        points = {}
        for name, cell in self.cells.items():
            kind = kind_of(cell["type"])
            if kind == "logic":
                continue
            owner = base_name(name) if kind == "register" else name
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] != "input":
                    continue
                for index, bit in enumerate(bits):
                    points[(kind, owner, pin if len(bits) == 1 else f"{pin}[{index}]")] = bit
        for label, (direction, bit) in self.ports.items():
            if direction == "output":
                points[("port", label, "")] = bit
        return points


# CELL FUNCTIONS
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text):
            start = match.end()
            end = text.find("\n  cell (", start)
            body = text[start:end if end > 0 else len(text)]
            for pin_match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\bfunction\s*:\s*\"([^\"]*)\"",
                                         body, re.S):
                if "pin (" in pin_match.group(2) or "pin(" in pin_match.group(2):
                    continue
                functions[(match.group(1), pin_match.group(1))] = pin_match.group(3)
    return functions


def evaluator(expression):
    """Liberty function to a Python expression on integers that hold one pattern per bit."""
    python = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    python = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", python)
    python = python.replace("v['1']", "-1").replace("v['0']", "0")
    return compile(python.strip(), expression, "eval")


class Simulator:
    def __init__(self, netlist, functions, bound_values):
        self.netlist = netlist
        self.functions = functions
        self.bound_values = bound_values
        self.values = {}
        self.compiled = {}

    def value(self, bit):
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            label = self.netlist.bound(top)
            if label is not None:
                self.values[top] = self.bound_values(label)
                stack.pop()
                continue
            _, name, pin = self.netlist.driver[top]
            cell = self.netlist.cells[name]
            inputs = {p: bits[0] for p, bits in cell["connections"].items()
                      if cell["port_directions"][p] == "input"}
            missing = [b for b in inputs.values() if b not in self.values]
            if missing:
                stack.extend(missing)
                continue
            key = (cell["type"], pin)
            if key not in self.functions:
                sys.exit(f"eco_patch: no Liberty function for {cell['type']} pin {pin}")
            if key not in self.compiled:
                self.compiled[key] = evaluator(self.functions[key])
            variables = {p: self.values[b] for p, b in inputs.items()}
            self.values[top] = eval(self.compiled[key], {}, {"v": variables}) & MASK
            stack.pop()
        return self.values[bit]


MASK = (1 << PATTERN_WORDS) - 1


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: eco_patch.py OLD_JSON NEW_JSON LIBERTY_LIST PATCH_JSON")
    old = Netlist(sys.argv[1])
    new = Netlist(sys.argv[2])
    liberty = open(sys.argv[3]).read().split()
    old_points = old.sinks()
    new_points = new.sinks()

    # STRUCTURE
    changed = {}
    for point, bit in sorted(new_points.items(), key=str):
        if point not in old_points:
            changed[point] = "new"
        elif new.signature(bit) != old.signature(old_points[point]):
            changed[point] = "structure"
    removed = sorted(point for point in old_points if point not in new_points)
    structural = len(changed)

    # RANDOM PATTERNS
    # Bounds of the same name get the same patterns in both netlists.
    seed = random.Random(20261220)
    patterns = {}

    def bound_values(label):
        if label.startswith("const:"):
            return MASK if label == "const:1" else 0
        if label not in patterns:
            patterns[label] = seed.getrandbits(PATTERN_WORDS)
        return patterns[label]

    functions = read_functions(liberty)
    old_simulator = Simulator(old, functions, bound_values)
    new_simulator = Simulator(new, functions, bound_values)
    for point, reason in list(changed.items()):
        if reason != "structure":
            continue
        if new_simulator.value(new_points[point]) == old_simulator.value(old_points[point]):
            del changed[point]

    unsupported = [point for point in changed if point[0] != "register"]
    unsupported += [point for point in removed if point[0] != "register"]
    if unsupported:
        sys.exit(f"eco_patch: only registers may change, and these do: {unsupported[:10]}")

    # CONES
    registers = sorted({point[1] for point in changed})
    cone = set()
    targets = []
    for register in registers:
        name = new.registers[register]
        cell = new.cells[name]
        new.cone(cell["connections"]["D"][0], cone)
        is_new = register not in old.registers
        targets.append({
            "register": register,
            "new": is_new,
            "name": name if is_new else old.registers[register],
            "type": cell["type"],
            "pins": {pin: bits[0] for pin, bits in cell["connections"].items()},
        })
        if is_new:
            new.cone(cell["connections"]["CLK"][0], cone)

    def reference(bit):
        label = new.bound(bit)
        return label if label is not None else f"net:{bit}"

    cells = []
    for index, name in enumerate(sorted(cone)):
        cell = new.cells[name]
        cells.append({
            "name": f"eco_{index}",
            "synthesis_name": name,
            "type": cell["type"],
            "pins": {pin: reference(bits[0]) for pin, bits in cell["connections"].items()},
        })
    for target in targets:
        target["pins"] = {pin: reference(bit) for pin, bit in target["pins"].items()}

    patch = {
        "points_compared": len(new_points),
        "points_structure_differs": structural,
        "registers_changed": [t["register"] for t in targets if not t["new"]],
        "registers_added": [t["register"] for t in targets if t["new"]],
        "registers_removed": sorted({point[1] for point in removed}),
        "targets": targets,
        "cells": cells,
    }
    with open(sys.argv[4], "w") as output:
        json.dump(patch, output, indent=1)
    print(f"eco_patch: {len(new_points)} points compared, {structural} differ in structure, "
          f"{len(changed)} by patterns; registers changed {len(patch['registers_changed'])}, "
          f"added {len(patch['registers_added'])}, removed {len(patch['registers_removed'])}; "
          f"{len(cells)} gates in the patch")


if __name__ == "__main__":
    main()
