#!/usr/bin/env python3
"""Excerpts of the worst paths from the sign-off command's timing reports.

Usage: worst_paths.py TIMING_FOLDER RUN_NAME > runs/RUN_paths.txt
"""
import re
import sys

# Each excerpt: title, mode, corners, report kinds.
EXCERPTS = [
    ("worst setup path, func at SS", "func", ["SS"], ["setup"]),
    ("worst hold path, func at FF", "func", ["FF"], ["hold"]),
    ("worst path of the shift mode, any corner", "shift", ["SS", "TT", "FF"], ["setup", "hold"]),
    ("worst scan shift path (to a scan input), shift mode, any corner", "shift", ["SS", "TT", "FF"], ["setup", "hold"]),
]
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", re.MULTILINE)
ARC = re.compile(r"^\s*(?:\d+\s+)?(?:\d+\.\d+\s+)?\d+\.\d+\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([v^])\s+(\S+)(?:\s+\((\S+)\))?\s*$")
# Setup paths show only arcs of at least this delay, apart from the first and the last.
MAIN_ARC_NS = 0.020


def paths(text, source):
    blocks = text.split("Startpoint: ")[1:]
    if not blocks:
        sys.exit(f"worst_paths: no path in {source}")
    for block in blocks:
        slack = SLACK.search(block)
        if not slack:
            sys.exit(f"worst_paths: a path in {source} has no slack line")
        yield float(slack.group(1)), "Startpoint: " + block


def arcs_of(lines):
    arcs = []
    for line in lines:
        match = ARC.match(line)
        if match:
            delay, time, edge, pin, cell = match.groups()
            arcs.append((float(delay), float(time), edge, pin, cell or ""))
    return arcs


def excerpt(block):
    lines = block.splitlines()
    split = next((index for index, line in enumerate(lines) if line.strip().endswith("data arrival time")), None)
    if split is None:
        sys.exit("worst_paths: a path has no data arrival time")
    launch_arcs, capture_arcs = arcs_of(lines[:split]), arcs_of(lines[split + 1:])
    clock_pins = [index for index, arc in enumerate(launch_arcs) if arc[3].endswith("/CLK")]
    data = launch_arcs[clock_pins[-1] + 1:] if clock_pins else launch_arcs
    if not data:
        sys.exit("worst_paths: a path has no data arcs that could be read")
    out = [line for line in lines if re.match(r"^(Startpoint|Endpoint|Path Group|Path Type):", line)]
    if clock_pins:
        out.append(f"  launch clock at {launch_arcs[clock_pins[-1]][3]}: {launch_arcs[clock_pins[-1]][1] * 1000:.1f}")
    # Hold paths are short, so every arc of theirs is kept.
    floor = 0.0 if "Path Type: min" in block else MAIN_ARC_NS
    main = [arc for index, arc in enumerate(data) if index in (0, len(data) - 1) or abs(arc[0]) >= floor]
    out.append(f"  {'delay':>8} {'time':>8}  data path, pin (cell)")
    for delay, time, edge, pin, cell in main:
        out.append(f"  {delay * 1000:8.1f} {time * 1000:8.1f} {edge} {pin} {('(' + cell + ')') if cell else ''}".rstrip())
    if len(main) < len(data):
        out.append(f"  ({len(data) - len(main)} data arcs under {floor * 1000:.0f} ps left out)")
    if capture_arcs:
        out.append(f"  capture clock at {capture_arcs[-1][3]}: {capture_arcs[-1][1] * 1000:.1f}")
    for line in lines[split + 1:]:
        match = re.match(r"^\s+(-?\d+\.\d+)\s+-?\d+\.\d+\s+(library (setup|hold) time|clock uncertainty|max_delay|min_delay)\s*$", line)
        if match:
            out.append(f"  {match.group(2)}: {float(match.group(1)) * 1000:.1f}")
    out.append("  (times in ps)")
    return out


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    folder, run = sys.argv[1], sys.argv[2]
    print(f"Worst paths of {run}, written by scripts/worst_paths.py from the sign-off timing reports.")
    for title, mode, corners, kinds in EXCERPTS:
        worst = None
        for corner in corners:
            for kind in kinds:
                source = f"{folder}/{mode}/{corner}/{kind}.rpt"
                try:
                    text = open(source).read()
                except OSError as error:
                    sys.exit(f"worst_paths: {error}")
                for slack, block in paths(text, source):
                    if "scan input" in title and not re.search(r"/SI \(", block):
                        continue
                    if worst is None or slack < worst[0]:
                        worst = (slack, block, corner, kind)
        if worst is None:
            sys.exit(f"worst_paths: no path for '{title}'")
        slack, block, corner, kind = worst
        print()
        print(f"{title}: {kind} at {corner}, slack {slack * 1000:.1f} ps")
        print("\n".join(excerpt(block)))


if __name__ == "__main__":
    main()
