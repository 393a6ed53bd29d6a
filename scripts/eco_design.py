#!/usr/bin/env python3
# Usage: eco_design.py PATCHED_DESIGN.json COPY_DIR OUT.json
# Writes the patched copy's design description with its source paths
# pointing into the copy, so that it can be read from the project's root,
# and the layout of release 1.1 as its flow.
import json
import os
import sys

source, copy, target = sys.argv[1:4]
design = json.load(open(source))


def moved(path):
    full = os.path.join(copy, path)
    if not os.path.exists(full):
        sys.exit(f"eco_design: {full} is missing")
    return full


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
design["flow"]["config"] = "flow/hsr_top_eco1/setup.tcl"
with open(target, "w") as channel:
    json.dump(design, channel, indent=2)
    channel.write("\n")
