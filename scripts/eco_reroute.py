#!/usr/bin/env python3
"""Fails when the ECO's routing stage routed more than 2% of the block's nets again.

Usage: scripts/eco_reroute.py PATCH_REPORT ROUTE_REPORT

PATCH_REPORT is the patch stage's eco_patch.txt, whose nets_total counts the signal nets of release 1.0's
database; ROUTE_REPORT is the routing stage's eco_route.txt, whose nets_routed counts every net that the stage
routed: the patch's, and the held nets released for pin access or for a marker. A missing report or figure
fails.
"""
import sys


def figure(path, name):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"ECO REROUTE FAIL: {error}")
    values = [line.split()[1] for line in lines if line.split()[:1] == [name] and len(line.split()) == 2]
    if len(values) != 1 or not values[0].isdigit():
        sys.exit(f"ECO REROUTE FAIL: {path} has no single whole {name}")
    return int(values[0])


if len(sys.argv) != 3:
    sys.exit(__doc__)
total = figure(sys.argv[1], "nets_total")
routed = figure(sys.argv[2], "nets_routed")
if total == 0:
    sys.exit("ECO REROUTE FAIL: nets_total is 0")
share = 100.0 * routed / total
if routed > 0.02 * total:
    sys.exit(f"ECO REROUTE FAIL: {routed} of {total} nets routed again ({share:.2f}%), above 2%")
print(f"ECO REROUTE PASS: {routed} of {total} nets routed again ({share:.2f}%, at most 2%)")
