#!/usr/bin/env python3
# Usage: power_bench.py LEVEL NETLIST DESIGN_JSON OUT_DIR
# Writes OUT_DIR/files.f, the sources of the locked bench with a stage
# netlist in place of its RTL. LEVEL part puts the partition's netlist at
# dut.u_part0 and leaves the other three partitions as RTL; LEVEL top puts
# the top's netlist at dut, with every partition as RTL.
import json
import os
import re
import sys

level, netlist, design_file, out = sys.argv[1:5]
if level not in ("part", "top"):
    sys.exit(f"power_bench: level {level} is neither part nor top")
for path in (netlist, design_file):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        sys.exit(f"power_bench: {path} is missing or empty")

design = json.load(open(design_file))
rtl = design["files"]
bench = design["bench"]["files"]
top_rtl = [path for path in rtl if os.path.basename(path) == "hsr_top.sv"]
if len(top_rtl) != 1:
    sys.exit(f"power_bench: {design_file} names {len(top_rtl)} files hsr_top.sv")
os.makedirs(out, exist_ok=True)

with open(netlist) as channel:
    text = channel.read()
modules = re.findall(r"^\s*module\s+(\S+)\s*\(", text, re.M)
expected = "hsr_part" if level == "part" else "hsr_top"
if modules != [expected]:
    sys.exit(f"power_bench: {netlist} holds modules {modules}, not {expected} alone")

if level == "part":
    # the netlist's module is renamed so that it can sit beside the RTL
    # partition, and only u_part0 of the top is pointed at it
    renamed = os.path.join(out, "hsr_part_layout.v")
    with open(renamed, "w") as channel:
        channel.write(re.sub(r"^(\s*module\s+)hsr_part\b", r"\1hsr_part_layout", text, count=1, flags=re.M))
    with open(top_rtl[0]) as channel:
        top_text = channel.read()
    top_text, count = re.subn(r"\bhsr_part(\s+u_part0\s*\()", r"hsr_part_layout\1", top_text)
    if count != 1:
        sys.exit(f"power_bench: {top_rtl[0]} has {count} instances u_part0 of hsr_part")
    top_copy = os.path.join(out, "hsr_top.sv")
    with open(top_copy, "w") as channel:
        channel.write(top_text)
    files = [top_copy if path == top_rtl[0] else path for path in rtl] + [renamed]
else:
    files = [path for path in rtl if path != top_rtl[0]] + [os.path.abspath(netlist)]

with open(os.path.join(out, "files.f"), "w") as channel:
    for path in files + bench:
        channel.write(os.path.abspath(path) + "\n")
