#!/usr/bin/env python3
"""Copies a SPEF file without the nets named in a list.

Usage: scripts/eco_spef.py INPUT_SPEF NET_LIST OUTPUT_SPEF
"""
import sys

source, names_path, target = sys.argv[1:]
left_out = {line.strip() for line in open(names_path) if line.strip()}

# Net names may be written with escaped brackets, in the name map or in the nets themselves.
def plain(name):
    return name.replace("\\", "")

left_out = {plain(name) for name in left_out}
names = {}
skipped = 0
kept = 0
with open(source) as spef, open(target, "w") as output:
    section = None
    skipping = False
    for line in spef:
        if line.startswith("*NAME_MAP"):
            section = "map"
        elif line.startswith("*D_NET"):
            section = "nets"
            net = line.split()[1]
            skipping = plain(names.get(net, net)) in left_out
            if skipping:
                skipped += 1
            else:
                kept += 1
        elif section == "map" and line.startswith("*") and len(line.split()) == 2:
            index, name = line.split()
            names[index] = name
        if not skipping:
            output.write(line)
        if skipping and line.startswith("*END"):
            skipping = False
if skipped == 0:
    sys.exit("eco_spef: no net of the list is in the SPEF")
print(f"eco_spef: {kept} nets kept, {skipped} left out")
