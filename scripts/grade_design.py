#!/usr/bin/env python3
# Usage: grade_design.py COPY_DIR OUT_DIR
# Writes the grade copy's design descriptions, the top's and the
# partition's, with their source paths pointing into the copy so that they
# can be read from the project's root.
import json
import os
import sys

copy, target = sys.argv[1:3]


def moved(path):
    full = os.path.join(copy, path)
    if not os.path.exists(full):
        sys.exit(f"grade_design: {full} is missing")
    return full


for source, name in (("design.json", "design.json"), ("designs/hsr_part.json", "hsr_part.json")):
    design = json.load(open(os.path.join(copy, source)))
    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    with open(os.path.join(target, name), "w") as channel:
        json.dump(design, channel, indent=2)
        channel.write("\n")
