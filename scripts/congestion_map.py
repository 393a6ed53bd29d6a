#!/usr/bin/env python3
"""Picture of a layout's global-route overflow.

Usage: congestion_map.py LAYOUT.def CONGESTION.rpt WIDTH OUT.png [MASTER:W,H ...]

Draws the die, the placed blocks of the given masters (sizes in um) and
each gcell edge over the adjusted capacity from the router's congestion
report: yellow one track over, orange two or three, red four or more. It
fails on a report line that it cannot read.
"""
import re
import struct
import sys
import zlib


def fail(message):
    sys.exit("congestion_map: " + message)


if len(sys.argv) < 5:
    fail("usage: congestion_map.py LAYOUT.def CONGESTION.rpt WIDTH OUT.png [MASTER:W,H ...]")
def_path, report, width, out_path = sys.argv[1:5]
width = int(width)
sizes = {}
for entry in sys.argv[5:]:
    master, size = entry.split(":")
    sizes[master] = tuple(float(value) for value in size.split(","))

text = open(def_path).read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
if not units or not die:
    fail("no UNITS or rectangular DIEAREA in " + def_path)
scale = float(units.group(1))
x0, y0, x1, y1 = (int(value) / scale for value in die.groups())
blocks = []
for master, x, y in re.findall(r"^\s*- \S+ (\S+) \+ (?:FIXED|PLACED)[^(]*\( (-?\d+) (-?\d+) \)", text, re.M):
    if master in sizes:
        blocks.append((master, int(x) / scale, int(y) / scale))

edges = []
kind = comment = None
for line in open(report):
    line = line.rstrip("\n")
    if line.startswith("violation type:"):
        kind = line.split(":", 1)[1].strip()
    elif not line.strip() or line.strip().startswith("srcs:"):
        continue
    elif line.strip().startswith("comment:"):
        found = re.search(r"capacity:(\d+) usage:(\d+) congestion:(\d+)", line)
        if not found:
            fail("unread comment line: " + line)
        comment = int(found.group(3))
    elif line.strip().startswith("bbox"):
        found = re.search(r"\(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", line)
        if not found or kind is None or comment is None:
            fail("unread bbox line: " + line)
        edges.append((comment, tuple(float(value) for value in found.groups())))
        kind = comment = None
    else:
        fail("unread line: " + line)

height = int(round(width * (y1 - y0) / (x1 - x0)))
pixels = [[(255, 255, 255)] * width for _ in range(height)]


def fill(box, color):
    left = max(0, int((box[0] - x0) / (x1 - x0) * width))
    right = min(width - 1, int((box[2] - x0) / (x1 - x0) * width))
    top = max(0, int((y1 - box[3]) / (y1 - y0) * height))
    bottom = min(height - 1, int((y1 - box[1]) / (y1 - y0) * height))
    for row in range(top, bottom + 1):
        for column in range(left, right + 1):
            pixels[row][column] = color


colors = {"hsr_part": (190, 215, 240)}
for master, x, y in blocks:
    w, h = sizes[master]
    fill((x, y, x + w, y + h), colors.get(master, (200, 200, 200)))
for over, box in sorted(edges):
    color = (230, 200, 0) if over == 1 else (240, 130, 0) if over <= 3 else (210, 0, 0)
    fill(box, color)
for column in range(width):
    pixels[0][column] = pixels[height - 1][column] = (0, 0, 0)
for row in range(height):
    pixels[row][0] = pixels[row][width - 1] = (0, 0, 0)

raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)
chunks = [b"\x89PNG\r\n\x1a\n"]
for name, data in ((b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)),
                   (b"IDAT", zlib.compress(raw, 9)), (b"IEND", b"")):
    chunks.append(struct.pack(">I", len(data)) + name + data + struct.pack(">I", zlib.crc32(name + data) & 0xFFFFFFFF))
with open(out_path, "wb") as out:
    out.write(b"".join(chunks))
counts = [sum(1 for over, _ in edges if test(over)) for test in (lambda o: o == 1, lambda o: 2 <= o <= 3, lambda o: o >= 4)]
print("congestion_map: %d edges over (%d by one track, %d by two or three, %d by four or more), written to %s" % (
    len(edges), counts[0], counts[1], counts[2], out_path))
