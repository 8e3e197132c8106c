#!/usr/bin/env python3
import csv
import math
import os
import re
import sys

# LIMITS
CLOCK_MEAN_LIMIT_PS = 200.0     # mean clk arrival at the registers, SS
CLOCK_LEVEL_LIMIT = 9           # tree cells, clock gates included, from the clk pin to any register
GROUP_DISTANCE_LIMIT_PS = 15.0  # worst group mean from the mean of the clock's registers, SS
HOLD_CELL_LIMIT = 1850          # hold cells added after the tree, at global route and in the ECO stage
OVERFLOW_LIMIT = 0              # gcells with global route overflow
FULL_GCELL_LIMIT = 100          # gcells at 100% or more
HOT_GCELL_LIMIT = 1300          # gcells above HOT_PERCENT
HOT_PERCENT = 90.0

CLOCKS = ("clk", "cfg_clk")
HOLD_DATABASES = ("9_cts", "10_groute", "11_droute", "11_eco", "13_final")
HOLD_CLASSES = ("port_input", "load_input_row", "bank_input", "operand", "scan_link", "other")
CONGESTION_HEADER = ["x0", "y0", "x1", "y1", "value (%)"]
USAGE = "usage: check_targets.py TARGET_REPORTS BACKEND_REPORTS [PENDING]"
# A missed target stands open, and does not fail the check, while the pending list names it in a row whose key
# has no colon (the sign-off command's own rows have one). A row whose target passes fails the check.
PENDING = "tb/pending"

NUMBER = r"-?\d+(?:\.\d+)?"
KEY_VALUE = re.compile(rf"^(\S+) ({NUMBER})$")
CLOCK_KEYS = [
    re.compile(r"^(?P<clock>\w+)/(?P<field>registers|mean_ps|max_level|groups|worst_group_distance_ps|dummy_loads)$"),
    re.compile(r"^(?P<clock>\w+)/level/(?P<level>\d+)/(?P<field>cells|mean_ps|step_ps|registers|registers_mean_ps"
               r"|macros|macros_mean_ps)$"),
    re.compile(r"^(?P<clock>\w+)/group/(?P<name>.+)/(?P<field>registers|mean_ps|min_ps|max_ps|offset_ps)$"),
    re.compile(r"^(?P<clock>\w+)/merged/(?P<name>.+)/(?P<field>gates|registers|mean_ps|min_ps|max_ps|offset_ps)$"),
    re.compile(r"^loop/(?P<field>launch_ps|capture_ps|skew_ps|slack_ps)$"),
]
HOLD_KEYS = re.compile(r"^hold/(cells|chains|class/(" + "|".join(HOLD_CLASSES) + "))$")
GROUTE_LINE = re.compile(rf"^(route|repair) (\w+) ({NUMBER})$")
GROUTE_GCELLS = re.compile(r"^route gcells (\d+) above_90_pct (\d+) full (\d+)$")


class InputError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")


def read_key_values(path, patterns):
    values = {}
    for number, line in enumerate(read_lines(path), 1):
        match = KEY_VALUE.match(line)
        if not match or not any(pattern.match(match.group(1)) for pattern in patterns):
            raise InputError(f"{path}:{number}: unparsed line: {line!r}")
        if match.group(1) in values:
            raise InputError(f"{path}:{number}: {match.group(1)} given twice")
        values[match.group(1)] = float(match.group(2))
    return values


def need(values, key, path):
    if key not in values:
        raise InputError(f"{path}: no {key}")
    return values[key]


# CLOCK REPORT
def read_clock(path):
    values = read_key_values(path, CLOCK_KEYS)
    clocks = {}
    for clock in CLOCKS:
        figures = {field: need(values, f"{clock}/{field}", path)
                   for field in ("registers", "mean_ps", "max_level", "groups", "worst_group_distance_ps")}
        groups = {}
        for key, value in values.items():
            match = CLOCK_KEYS[2].match(key)
            if match and match.group("clock") == clock:
                groups.setdefault(match.group("name"), {})[match.group("field")] = value
        for name, group in groups.items():
            for field in ("registers", "mean_ps", "min_ps", "max_ps", "offset_ps"):
                need(group, field, f"{path}: group {name} of {clock}")
        if not groups:
            raise InputError(f"{path}: no clock groups for {clock}")
        if len(groups) != figures["groups"]:
            raise InputError(f"{path}: {clock} has {len(groups)} groups, the report counts {figures['groups']:.0f}")
        if sum(group["registers"] for group in groups.values()) != figures["registers"]:
            raise InputError(f"{path}: the groups of {clock} do not add up to its {figures['registers']:.0f} registers")
        worst = max(groups, key=lambda name: abs(groups[name]["offset_ps"]))
        if abs(abs(groups[worst]["offset_ps"]) - figures["worst_group_distance_ps"]) > 0.1:
            raise InputError(f"{path}: worst_group_distance_ps of {clock} is not its worst group's offset")
        if not any(key.startswith(f"{clock}/level/") for key in values):
            raise InputError(f"{path}: no tree levels for {clock}")
        figures["worst_group"] = worst
        clocks[clock] = figures
    loop = {field: need(values, f"loop/{field}", path) for field in ("launch_ps", "capture_ps", "skew_ps", "slack_ps")}
    return clocks, loop


# HOLD CELLS
def read_hold(folder):
    counts = {}
    for database in HOLD_DATABASES:
        path = os.path.join(folder, f"hold_{database}.txt")
        values = read_key_values(path, [HOLD_KEYS])
        cells = need(values, "hold/cells", path)
        classes = {name: need(values, f"hold/class/{name}", path) for name in HOLD_CLASSES}
        if sum(classes.values()) != cells:
            raise InputError(f"{path}: the classes add up to {sum(classes.values()):.0f}, not {cells:.0f} hold cells")
        counts[database] = (int(cells), {name: int(value) for name, value in classes.items()})
    return counts


# GLOBAL ROUTE
def read_groute(folder):
    path = os.path.join(folder, "groute.txt")
    figures = {}
    gcells = None
    for number, line in enumerate(read_lines(path), 1):
        match = GROUTE_GCELLS.match(line)
        if match:
            gcells = tuple(int(value) for value in match.groups())
            continue
        match = GROUTE_LINE.match(line)
        if not match:
            raise InputError(f"{path}:{number}: unparsed line: {line!r}")
        figures[f"{match.group(1)} {match.group(2)}"] = float(match.group(3))
    if gcells is None:
        raise InputError(f"{path}: no congestion map figures (route gcells ...)")
    overflow = {stage: need(figures, f"{stage} overflow_gcells", path) for stage in ("route", "repair")}

    # The map holds one row per gcell with its usage in percent. Its gcell count and full gcells must agree
    # with groute.txt, which the same stage wrote from it.
    path = os.path.join(folder, "congestion.csv")
    rows = read_lines(path)
    if not rows or next(csv.reader(rows[:1])) != CONGESTION_HEADER:
        raise InputError(f"{path}: the header is not {','.join(CONGESTION_HEADER)}")
    usages = []
    for number, row in enumerate(csv.reader(rows[1:]), 2):
        try:
            if len(row) != 5 or not math.isfinite(float(row[4])):
                raise ValueError
            usages.append(float(row[4]))
        except ValueError:
            raise InputError(f"{path}:{number}: unparsed line: {rows[number - 1]!r}")
    if len(usages) != gcells[0]:
        raise InputError(f"{path}: {len(usages)} gcells, groute.txt counts {gcells[0]}")
    full = sum(1 for usage in usages if usage >= 100.0)
    if full != gcells[2]:
        raise InputError(f"{path}: {full} gcells at 100%, groute.txt counts {gcells[2]}")
    # The stage counts overflow in the router's congestion report and takes a missing report for none, so the
    # map's gcells above 100% are counted as well.
    return {
        "overflow": max(overflow["route"], overflow["repair"], sum(1 for usage in usages if usage > 100.0)),
        "full": full,
        "hot": sum(1 for usage in usages if usage > HOT_PERCENT),
        "gcells": len(usages),
    }


def read_pending(path):
    pending = {}
    for number, line in enumerate(read_lines(path), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key = line.split()[0]
        if ":" in key or key == "*":
            continue
        if len(line.split(None, 1)) < 2:
            raise InputError(f"{path}:{number}: a pending row needs a reason: {line!r}")
        pending[key] = line.split(None, 1)[1].strip()
    return pending


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(USAGE)
    targets_folder, backend_folder = sys.argv[1:3]
    pending_path = sys.argv[3] if len(sys.argv) == 4 else PENDING
    errors = []

    def source(reader, *arguments):
        try:
            return reader(*arguments)
        except InputError as error:
            errors.append(str(error))
            return None

    clock = source(read_clock, os.path.join(targets_folder, "clock.txt"))
    hold = source(read_hold, targets_folder)
    groute = source(read_groute, backend_folder)
    pending = source(read_pending, pending_path) if os.path.exists(pending_path) else {}
    if pending is None:
        pending = {}
    measured = dict.fromkeys(["clk_mean_arrival_ps", "clk_levels"] + [f"{name}_group_distance_ps" for name in CLOCKS]
                             + ["hold_cells", "hold_cells_elsewhere", "gr_overflow_gcells", "gr_full_gcells",
                                "gr_hot_gcells"])

    # FIGURES
    if clock:
        clocks, loop = clock
        for name, figures in clocks.items():
            print(f"{name}: registers {figures['registers']:.0f}, mean {figures['mean_ps']:.1f} ps, levels at most "
                  f"{figures['max_level']:.0f}, groups {figures['groups']:.0f}, worst group "
                  f"{figures['worst_group']} at {figures['worst_group_distance_ps']:.1f} ps from the mean")
            measured[f"{name}_group_distance_ps"] = figures["worst_group_distance_ps"]
        print(f"accumulator loop: launch {loop['launch_ps']:.1f} ps, capture {loop['capture_ps']:.1f} ps, "
              f"skew {loop['skew_ps']:.1f} ps, slack {loop['slack_ps']:.1f} ps")
        measured["clk_mean_arrival_ps"] = clocks["clk"]["mean_ps"]
        measured["clk_levels"] = clocks["clk"]["max_level"]
    if hold:
        added = {
            "clock tree": hold["9_cts"][0],
            "global route": hold["10_groute"][0] - hold["9_cts"][0],
            "ECO stage": hold["11_eco"][0] - hold["11_droute"][0],
        }
        print("hold cells added: " + ", ".join(f"{stage} {count}" for stage, count in added.items()))
        print(f"hold cells in the final database: {hold['13_final'][0]}; "
              + ", ".join(f"{name} {count}" for name, count in hold["13_final"][1].items()))
        measured["hold_cells"] = sum(added.values())
        # Detailed route and the stages after the ECO add no hold cells. Should they ever, the total would miss them.
        measured["hold_cells_elsewhere"] = (hold["11_droute"][0] - hold["10_groute"][0]) + \
            (hold["13_final"][0] - hold["11_eco"][0])
    if groute:
        print(f"global route: {groute['gcells']} gcells, {groute['full']} at 100% or more, "
              f"{groute['hot']} above {HOT_PERCENT:g}%")
        measured["gr_overflow_gcells"] = groute["overflow"]
        measured["gr_full_gcells"] = groute["full"]
        measured["gr_hot_gcells"] = groute["hot"]
    for error in errors:
        print(f"error: {error}")
    print()

    # TARGETS
    limits = {
        "clk_mean_arrival_ps": CLOCK_MEAN_LIMIT_PS,
        "clk_levels": CLOCK_LEVEL_LIMIT,
        "hold_cells": HOLD_CELL_LIMIT,
        "hold_cells_elsewhere": 0,
        "gr_overflow_gcells": OVERFLOW_LIMIT,
        "gr_full_gcells": FULL_GCELL_LIMIT,
        "gr_hot_gcells": HOT_GCELL_LIMIT,
    }
    limits.update({f"{name}_group_distance_ps": GROUP_DISTANCE_LIMIT_PS for name in CLOCKS})
    failed = []
    open_items = []
    print(f"{'target':28s} {'limit':>8s} {'measured':>9s}  result")
    for name, value in measured.items():
        passed = value is not None and value <= limits[name]
        result = "pass"
        if not passed and value is not None and name in pending:
            open_items.append(name)
            result = "open (pending)"
        elif not passed:
            failed.append(name)
            result = "FAIL"
        elif name in pending:
            failed.append(name)
            result = "FAIL (passes, but a pending row names it)"
        shape = "{:.1f}" if name.endswith("_ps") else "{:.0f}"
        shown = "missing" if value is None else shape.format(value)
        print(f"{name:28s} {shape.format(limits[name]):>8s} {shown:>9s}  {result}")
    for name in pending:
        if name not in measured:
            failed.append(name)
            print(f"pending row {name} names no target")
    if failed or errors:
        print("TARGETS FAIL: " + " ".join(failed + (["unreadable input"] if errors else [])))
        sys.exit(1)
    if open_items:
        print("TARGETS OPEN: " + " ".join(open_items))
        return
    print("TARGETS PASS")


if __name__ == "__main__":
    main()
