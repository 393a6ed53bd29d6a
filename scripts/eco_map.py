#!/usr/bin/env python3
# Usage: eco_map.py ROUTED.def CONGESTION.rpt START.def OUT.png LEF...
#
# A map of the ECO'd top: macros in grey, start cells in light grey, the
# cells that the ECO added in blue, and the gcells that the ECO's global
# route reported full or over capacity in red, brighter with more overflow.
import re
import struct
import sys
import zlib

routed_def, congestion_file, start_def, target = sys.argv[1:5]
lefs = sys.argv[5:]
WIDTH = 1600


def components(path):
    cells = {}
    scale = 1000.0
    die = None
    inside = False
    for line in open(path):
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            scale = float(match.group(1))
        match = re.match(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
        if match:
            die = [int(value) / scale for value in match.groups()]
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = re.match(r"\s*- (\S+) (\S+) .*(?:PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                name, master, x, y = match.groups()
                cells[name] = (master, int(x) / scale, int(y) / scale)
    if die is None:
        sys.exit(f"eco_map: {path} has no DIEAREA")
    return die, cells


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            match = re.match(r"MACRO (\S+)", line)
            if match:
                macro = match.group(1)
            match = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
            if match and macro:
                sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


die, cells = components(routed_def)
_, start = components(start_def)
sizes = lef_sizes(lefs)
scale = WIDTH / (die[2] - die[0])
height = int((die[3] - die[1]) * scale) + 1
pixels = bytearray([20, 20, 20] * WIDTH * height)


def fill(x0, y0, x1, y1, color):
    left = max(0, int((x0 - die[0]) * scale))
    right = min(WIDTH - 1, int((x1 - die[0]) * scale))
    top = max(0, height - 1 - int((y1 - die[1]) * scale))
    bottom = min(height - 1, height - 1 - int((y0 - die[1]) * scale))
    for row in range(top, bottom + 1):
        for column in range(left, right + 1):
            index = 3 * (row * WIDTH + column)
            pixels[index:index + 3] = bytes(color)


added = 0
for name, (master, x, y) in cells.items():
    width, tall = sizes.get(master, (1.0, 2.72))
    if width > 50:
        fill(x, y, x + width, y + tall, (110, 110, 110))
for name, (master, x, y) in cells.items():
    width, tall = sizes.get(master, (1.0, 2.72))
    if width <= 50 and name in start and not master.endswith(("tapvpwrvgnd_1",)) and "fill" not in master:
        fill(x, y, x + width, y + tall, (70, 70, 70))
for name, (master, x, y) in cells.items():
    width, tall = sizes.get(master, (1.0, 2.72))
    if name not in start and "fill" not in master and "decap" not in master and "tap" not in master:
        fill(x, y, x + width, y + tall, (60, 140, 255))
        added += 1

reported = 0
text = open(congestion_file).read()
for capacity, usage, x0, y0, x1, y1 in re.findall(
        r"capacity:(\d+) usage:(\d+) congestion:[\d.]+\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text):
    over = int(usage) - int(capacity)
    red = 255 if over > 0 else 200
    margin = 3.0 / scale
    fill(float(x0) - margin, float(y0) - margin, float(x1) + margin, float(y1) + margin, (red, 40, 40))
    reported += 1

raw = b"".join(b"\x00" + bytes(pixels[3 * row * WIDTH:3 * (row + 1) * WIDTH]) for row in range(height))
chunks = []
for kind, data in ((b"IHDR", struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0)), (b"IDAT", zlib.compress(raw, 9)),
                   (b"IEND", b"")):
    chunks.append(struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))
with open(target, "wb") as channel:
    channel.write(b"\x89PNG\r\n\x1a\n" + b"".join(chunks))
print(f"eco_map: {added} added cells, {reported} gcells of the congestion report, {WIDTH} x {height} pixels")
