#!/usr/bin/env python3
# Usage: eco_box_nets.py nets|clock-wires ROUTED.def BOXES.txt OUT.txt
# Boxes are given one "x0 y0 x1 y1" in DEF units a line. nets lists the
# nets other than clocks whose li1 or met1 wires, or vias down to them, run
# through a box, one name a line as the DEF spells it, and the boxes of
# clock wires there in OUT.clock. clock-wires lists the boxes of the li1
# and met1 wires and vias of clock nets that touch a box.
import re
import sys
from collections import defaultdict

mode, source, box_file, target = sys.argv[1:5]
if mode not in ("nets", "clock-wires"):
    sys.exit(f"eco_box_nets: unknown mode {mode}")
boxes = [tuple(float(value) for value in line.split()) for line in open(box_file) if line.strip()]
grid = 20000.0
buckets = defaultdict(list)
for box in boxes:
    for gx in range(int(box[0] // grid), int(box[2] // grid) + 1):
        for gy in range(int(box[1] // grid), int(box[3] // grid) + 1):
            buckets[(gx, gy)].append(box)


def hits(ax, ay, bx, by):
    low_x, high_x = min(ax, bx), max(ax, bx)
    low_y, high_y = min(ay, by), max(ay, by)
    for gx in range(int(low_x // grid), int(high_x // grid) + 1):
        for gy in range(int(low_y // grid), int(high_y // grid) + 1):
            for box in buckets.get((gx, gy), []):
                if low_x <= box[2] and high_x >= box[0] and low_y <= box[3] and high_y >= box[1]:
                    return True
    return False


found = []
clock_nets = []
wires = []
net = None
in_nets = False
hit = False
clock = False
for line in open(source):
    if line.startswith("NETS "):
        in_nets = True
        continue
    if line.startswith("END NETS"):
        break
    if not in_nets:
        continue
    match = re.match(r"^\s*- (\S+)", line)
    if match:
        if hit:
            (clock_nets if clock else found).append(net)
        net = match.group(1)
        hit = False
        clock = False
    if "+ USE CLOCK" in line:
        clock = True
    match = re.match(r"^\s+(?:\+ ROUTED|NEW) (\S+) (.*)", line)
    if not match or net is None:
        continue
    layer, rest = match.groups()
    points = []
    last = [None, None]
    for px, py in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", rest):
        x = last[0] if px == "*" else float(px)
        y = last[1] if py == "*" else float(py)
        last = [x, y]
        points.append((x, y))
    if not points:
        continue
    segments = []
    if layer in ("li1", "met1"):
        segments = list(zip(points, points[1:])) or [(points[0], points[0])]
    if re.search(r"\b(L1M1|M1M2)\w*", rest):
        segments.append((points[-1], points[-1]))
    for (ax, ay), (bx, by) in segments:
        if hits(ax, ay, bx, by):
            hit = True
            wires.append((min(ax, bx), min(ay, by), max(ax, bx), max(ay, by), clock))
if hit:
    (clock_nets if clock else found).append(net)

with open(target, "w") as channel:
    if mode == "nets":
        channel.write("".join(f"{name}\n" for name in found))
        print(f"eco_box_nets: {len(found)} nets with li1 or met1 wires over the boxes")
        with open(target + ".clock", "w") as clock_channel:
            for x0, y0, x1, y1, is_clock in wires:
                if is_clock:
                    clock_channel.write(f"{x0 - 400:.0f} {y0 - 400:.0f} {x1 + 400:.0f} {y1 + 400:.0f}\n")
        print(f"eco_box_nets: {len(clock_nets)} clock nets with li1 or met1 wires over the boxes")
    else:
        margin = 400.0
        for x0, y0, x1, y1, is_clock in wires:
            if is_clock:
                channel.write(f"{x0 - margin:.0f} {y0 - margin:.0f} {x1 + margin:.0f} {y1 + margin:.0f}\n")
        print(f"eco_box_nets: {len(clock_nets)} clock nets with li1 or met1 wires in the boxes")
