#!/usr/bin/env python3
# Usage: lp_design.py COPY_DIR OUT_DIR
# Writes the design descriptions of release 3.0, the top's and the
# partition's, from those of the patched copy: source paths point into the
# copy, and the flow entries name the blocks of release 3.0.
import json
import os
import sys

copy, target = sys.argv[1:3]
blocks = {"design.json": "hsr_top_100mhz_lp", "designs/hsr_part.json": "hsr_part_100mhz_lp"}
constraints = {"design.json": "hsr_top_100mhz", "designs/hsr_part.json": "hsr_part_100mhz"}


def moved(path):
    full = os.path.join(copy, path)
    if not os.path.exists(full):
        sys.exit(f"lp_design: {full} is missing")
    return full


for source, name in (("design.json", "design.json"), ("designs/hsr_part.json", "hsr_part.json")):
    design = json.load(open(os.path.join(copy, source)))
    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    design["flow"] = {"config": f"flow/{blocks[source]}/setup.tcl",
                      "sdc": [f"constraints/{constraints[source]}.func.sdc"]}
    with open(os.path.join(target, name), "w") as channel:
        json.dump(design, channel, indent=2)
        channel.write("\n")
