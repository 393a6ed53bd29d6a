#!/usr/bin/env python3
# Usage: compact_design.py LP_DIR COPY_DIR OUT_DIR
# Writes the design descriptions of release 4.0 from those of release 3.0:
# the sources are release 3.0's, copied to COPY_DIR, and the flow entries
# name the blocks of release 4.0.
import json
import os
import sys

lp, copy, target = sys.argv[1:4]
blocks = {"design.json": "hsr_top_100mhz_compact", "hsr_part.json": "hsr_part_100mhz_compact"}
source_root = os.path.join(lp, "src")


def moved(path):
    relative = os.path.relpath(path, source_root)
    if relative.startswith(".."):
        sys.exit(f"compact_design: {path} does not lie in {source_root}")
    full = os.path.join(copy, relative)
    if not os.path.exists(full):
        sys.exit(f"compact_design: {full} is missing")
    return full


for name, block in blocks.items():
    design = json.load(open(os.path.join(lp, name)))
    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    if "flow" not in design or "config" not in design["flow"]:
        sys.exit(f"compact_design: {name} of release 3.0 has no flow entry")
    design["flow"]["config"] = f"flow/{block}/setup.tcl"
    with open(os.path.join(target, name), "w") as channel:
        json.dump(design, channel, indent=2)
        channel.write("\n")
