#!/usr/bin/env python3
import re
import sys

LIMIT_PERCENT = 32.0
CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(L|R|SL|SRAM))\s+\S+\s*\(", re.MULTILINE)
# Physical-only cells carry no function and are not counted.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: vt_share.py NETLIST")
    text = open(sys.argv[1]).read()

    counts = {}
    for master, flavour in CELL.findall(text):
        if PHYSICAL.match(master):
            continue
        counts[flavour] = counts.get(flavour, 0) + 1

    total = sum(counts.values())
    if total == 0:
        sys.exit("vt_share: no ASAP7 standard cell found in " + sys.argv[1])

    share = 100.0 * counts.get("SL", 0) / total
    for flavour in ("L", "R", "SL", "SRAM"):
        print(f"{flavour:5s} {counts.get(flavour, 0):7d}")
    print(f"FIGURE slvt_share_pct {share:.2f}")
    if share > LIMIT_PERCENT:
        sys.exit(f"vt_share: FAIL, SLVT is {share:.2f}% of {total} cells, limit {LIMIT_PERCENT}%")
    print(f"vt_share: PASS, SLVT is {share:.2f}% of {total} cells")


if __name__ == "__main__":
    main()
