#!/usr/bin/env python3
"""Writes the design description of a patched copy of the sources.

Usage: scripts/eco_design.py DESIGN_JSON COPY_FOLDER OUTPUT_JSON
"""
import json
import os
import sys

design_path, copy_folder, output_path = sys.argv[1:]
design = json.load(open(design_path))


def moved(path):
    copied = os.path.join(copy_folder, path)
    if not os.path.exists(copied):
        sys.exit(f"eco_design: {copied} is missing from the patched copy")
    return copied


# The RTL, the model and the bench come from the copy, and the rest of the project stays where it is.
design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
with open(output_path, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
