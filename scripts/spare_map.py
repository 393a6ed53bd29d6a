#!/usr/bin/env python3
# Usage: spare_map.py FINAL.def SPARES.tsv LIMIT_UM OUT.png LEF...
#
# A map of the spare islands of one level: blocks in grey, standard cells in
# dark grey, spare cells in red, and around each island's centre the line of
# wire-length distance LIMIT_UM (a diamond, since distance is taken along x
# plus along y) in yellow. SPARES.tsv is the spare table that
# scripts/spare_check.tcl writes.
import re
import struct
import sys
import zlib

if len(sys.argv) < 6:
    sys.exit("usage: spare_map.py FINAL.def SPARES.tsv LIMIT_UM OUT.png LEF...")
def_file, table_file, limit, target = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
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
            match = re.match(r"\s*- (\S+) (\S+) .*(?:PLACED|FIXED|LOCKED|FIRM) \( (-?\d+) (-?\d+) \)", line)
            if match:
                name, master, x, y = match.groups()
                cells[name] = (master, int(x) / scale, int(y) / scale)
    if die is None:
        sys.exit(f"spare_map: {path} has no DIEAREA")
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


die, cells = components(def_file)
sizes = lef_sizes(lefs)
islands = {}
for line in open(table_file):
    if line.startswith("#") or line.startswith("island\t"):
        continue
    fields = line.rstrip("\n").split("\t")
    if len(fields) != 9:
        sys.exit(f"spare_map: a row of {table_file} has {len(fields)} fields, not 9")
    island, name = fields[0], fields[1]
    if name not in cells:
        sys.exit(f"spare_map: {name} of the spare table is not in {def_file}")
    master, x, y = cells[name]
    width, tall = sizes.get(master, (1.0, 2.72))
    box = islands.setdefault(island, [x, y, x + width, y + tall])
    box[:] = [min(box[0], x), min(box[1], y), max(box[2], x + width), max(box[3], y + tall)]
if not islands:
    sys.exit(f"spare_map: {table_file} lists no island")

scale = WIDTH / (die[2] - die[0])
height = int((die[3] - die[1]) * scale) + 1
pixels = bytearray([20, 20, 20] * WIDTH * height)


def put(column, row, color):
    if 0 <= column < WIDTH and 0 <= row < height:
        index = 3 * (row * WIDTH + column)
        pixels[index:index + 3] = bytes(color)


def fill(x0, y0, x1, y1, color):
    left = max(0, int((x0 - die[0]) * scale))
    right = min(WIDTH - 1, int((x1 - die[0]) * scale))
    top = max(0, height - 1 - int((y1 - die[1]) * scale))
    bottom = min(height - 1, height - 1 - int((y0 - die[1]) * scale))
    for row in range(top, bottom + 1):
        for column in range(left, right + 1):
            put(column, row, color)


for name, (master, x, y) in cells.items():
    width, tall = sizes.get(master, (1.0, 2.72))
    if width > 50:
        fill(x, y, x + width, y + tall, (110, 110, 110))
for name, (master, x, y) in cells.items():
    width, tall = sizes.get(master, (1.0, 2.72))
    if width <= 50 and not name.startswith("spare_") and not re.search(r"tapvpwrvgnd|fill|decap", master):
        fill(x, y, x + width, y + tall, (70, 70, 70))
for name, (master, x, y) in cells.items():
    width, tall = sizes.get(master, (1.0, 2.72))
    if name.startswith("spare_"):
        fill(x, y, x + width, y + tall, (255, 60, 60))

# the distance line of each island, drawn a point at a time
for x0, y0, x1, y1 in islands.values():
    cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
    steps = int(4 * limit * scale) + 4
    for step in range(steps):
        t = 4.0 * step / steps
        side, f = int(t), t - int(t)
        dx, dy = [(1 - f, f), (-f, 1 - f), (-(1 - f), -f), (f, -(1 - f))][side]
        px, py = cx + dx * limit, cy + dy * limit
        put(int((px - die[0]) * scale), height - 1 - int((py - die[1]) * scale), (240, 220, 40))

raw = b"".join(b"\x00" + bytes(pixels[3 * row * WIDTH:3 * (row + 1) * WIDTH]) for row in range(height))
chunks = []
for kind, data in ((b"IHDR", struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0)), (b"IDAT", zlib.compress(raw, 9)),
                   (b"IEND", b"")):
    chunks.append(struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))
with open(target, "wb") as channel:
    channel.write(b"\x89PNG\r\n\x1a\n" + b"".join(chunks))
print(f"spare_map: {len(islands)} islands, distance line at {limit:g} um, {WIDTH} x {height} pixels")
