#!/usr/bin/env python3
# Usage: eco2_map.py OLD.def NEW.def NETS.tsv USED.tsv OUT.png LEF...
#
# The metal ECO of release 2.2 around the nets that it touched: above, the
# box of the added shapes and the used spares plus MARGIN um, below, a detail
# of the used spares. Used spares are orange, the other spares of their
# islands pale orange, and cells that take a spare's output are outlined in
# orange. The old wiring of the touched nets is grey, the added met1 blue,
# met2 red, met3 green, and added vias are black squares.
import re
import struct
import sys
import zlib

if len(sys.argv) < 7:
    sys.exit("usage: eco2_map.py OLD.def NEW.def NETS.tsv USED.tsv OUT.png LEF...")
old_file, new_file, nets_file, used_file, target = sys.argv[1:6]
lefs = sys.argv[6:]
WIDTH = 1600
MARGIN = 30.0
ZOOM_MARGIN = 8.0
HALF_WIDTH = {"li1": 0.085, "met1": 0.07, "met2": 0.07, "met3": 0.15, "met4": 0.15}
VIA_SIDE = 0.26
CHANGES = ("new", "rerouted", "branch", "unloaded")

BACKGROUND = (255, 255, 255)
MACRO = (200, 200, 200)
CELL = (90, 90, 90)
SPARE_USED = (245, 130, 0)
SPARE_OTHER = (255, 214, 160)
OLD_WIRE = (150, 150, 150)
OLD_VIA = (110, 110, 110)
NEW_VIA = (0, 0, 0)
ZOOM_FRAME = (60, 60, 60)
LAYERS = ["li1", "met1", "met2", "met3", "met4"]
LAYER_COLOR = {"li1": (120, 70, 0), "met1": (40, 90, 235), "met2": (215, 30, 40), "met3": (20, 150, 50),
               "met4": (140, 60, 190)}


def fail(message):
    sys.exit(f"eco2_map: {message}")


def table(path, fields):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    if not lines or lines[0].split("\t") != fields:
        fail(f"{path} does not start with the header {' '.join(fields)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        row = line.split("\t")
        if len(row) != len(fields):
            fail(f"{path} line {number} has {len(row)} fields, not {len(fields)}")
        rows.append(row)
    if not rows:
        fail(f"{path} has no rows")
    return rows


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


# DEF reading

def read_def(path, wanted):
    scale = 1000.0
    cells = {}
    statements = {}
    section = None
    pending = None
    for line in open(path):
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            scale = float(match.group(1))
        if re.match(r"(COMPONENTS|NETS) \d+", line):
            section = line.split()[0]
            continue
        if re.match(r"END (COMPONENTS|NETS)", line):
            section = None
            continue
        if section == "COMPONENTS":
            match = re.match(r"\s*- (\S+) (\S+) .*(?:PLACED|FIXED|LOCKED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                name, master, x, y, orient = match.groups()
                cells[name] = (master, int(x) / scale, int(y) / scale, orient in ("E", "W", "FE", "FW"))
        elif section == "NETS":
            if line.lstrip().startswith("- "):
                pending = [line] if line.split()[1] in wanted else None
            elif pending is not None:
                pending.append(line)
            if pending and line.rstrip().endswith(";"):
                text = " ".join(pending)
                statements[text.split()[1]] = text
                pending = None
    if not cells:
        fail(f"{path} has no placed components")
    return scale, cells, {name: wiring(name, text, scale, path) for name, text in statements.items()}


# one wire, via or patch per element, in DEF units as written
def wiring(net, text, scale, path):
    shapes = set()
    routed = text.split("+ ROUTED", 1)
    if len(routed) == 1:
        return shapes
    body = routed[1].rstrip().rstrip(";")
    if re.search(r"\+ [A-Z]", body):
        fail(f"{path} net {net}: a statement other than ROUTED follows the wiring")
    for element in re.split(r"\bNEW\b", body):
        tokens = element.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            fail(f"{path} net {net}: an empty wiring element")
        layer, rest = tokens[0], tokens[1:]
        points = []
        previous = None
        while rest[:1] == ["("] and ")" in rest:
            close = rest.index(")")
            values = rest[1:close]
            # an extension value would change the wire's end, and the router
            # writes none, so refuse it rather than draw the wire wrong
            if len(values) != 2 or (previous is None and "*" in values):
                fail(f"{path} net {net}: cannot read the point ( {' '.join(values)} )")
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            previous = (x, y)
            points.append(previous)
            rest = rest[close + 1:]
        if layer not in HALF_WIDTH or not points or len(points) > 2:
            fail(f"{path} net {net}: cannot read the element '{element.strip()}'")
        if len(points) == 2 and not rest:
            (x0, y0), (x1, y1) = sorted(points)
            shapes.add(("wire", layer, x0, y0, x1, y1))
        elif len(points) == 1 and rest[:2] == ["RECT", "("] and len(rest) == 7 and rest[6] == ")":
            dx0, dy0, dx1, dy1 = (int(value) for value in rest[2:6])
            x, y = points[0]
            shapes.add(("rect", layer, x + dx0, y + dy0, x + dx1, y + dy1))
        elif len(rest) == 1 and re.match(r"[A-Za-z]\w*$", rest[0]):
            x, y = points[-1]
            shapes.add(("via", rest[0], x, y, x, y))
        else:
            fail(f"{path} net {net}: cannot read the element '{element.strip()}'")
    return shapes


# touched nets and used cells
net_rows = table(nets_file, ["net", "change", "layers_before"])
changes = {}
for net, change, _ in net_rows:
    if change not in CHANGES:
        fail(f"{nets_file}: net {net} has the change '{change}'")
    changes[net] = change
used_rows = table(used_file, ["instance", "cell", "pin", "net", "was"])

old_scale, _, old_wiring = read_def(old_file, changes)
scale, cells, new_wiring = read_def(new_file, changes)
if old_scale != scale:
    fail(f"{old_file} and {new_file} have different units")
sizes = lef_sizes(lefs)
if not sizes:
    fail("no MACRO SIZE was read from the LEF files")

for net, change in changes.items():
    if net not in new_wiring:
        fail(f"net {net} ({change}) is not in {new_file}")
    if change != "unloaded" and not new_wiring[net]:
        fail(f"net {net} ({change}) has no wiring in {new_file}")
    if change == "new" and old_wiring.get(net):
        fail(f"net {net} is new but has wiring in {old_file}")
    if change != "new" and not old_wiring.get(net):
        fail(f"net {net} ({change}) has no wiring in {old_file}")

used = {}
for instance, cell, pin, net, was in used_rows:
    if instance not in cells:
        fail(f"{instance} of {used_file} is not in {new_file}")
    if cells[instance][0] != cell:
        fail(f"{instance} is {cells[instance][0]} in {new_file}, not {cell}")
    if net not in changes:
        fail(f"net {net} of {used_file} is not in {nets_file}")
    used[instance] = cell
for name, (master, *_) in cells.items():
    if master not in sizes:
        fail(f"no LEF gives the size of {master} ({name})")
spare_used = {name for name in used if name.startswith("spare_")}
if not spare_used:
    fail(f"{used_file} names no spare cell")
for name in spare_used:
    if not re.match(r"spare_[^_]+_", name):
        fail(f"{name} is not named spare_<island>_<kind>_<n>")
islands = {name.split("_")[1] for name in spare_used}
spare_other = {name for name in cells if name not in spare_used
               and any(name.startswith(f"spare_{island}_") for island in islands)}
receivers = set(used) - spare_used

# added shapes and the windows
added = {net: new_wiring[net] - old_wiring.get(net, set()) for net in changes}
removed = sum(len(old_wiring.get(net, set()) - new_wiring[net]) for net in changes)
if not any(added.values()):
    fail("the touched nets have no added shapes")


def extent(shape):
    kind, layer, x0, y0, x1, y1 = shape
    x0, y0, x1, y1 = (value / scale for value in (x0, y0, x1, y1))
    if kind == "wire":
        half = HALF_WIDTH[layer]
        return x0 - half, min(y0, y1) - half, x1 + half, max(y0, y1) + half
    if kind == "via":
        return x0 - VIA_SIDE / 2, y0 - VIA_SIDE / 2, x0 + VIA_SIDE / 2, y0 + VIA_SIDE / 2
    return min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)


def cell_box(name):
    master, x, y, turned = cells[name]
    width, tall = sizes[master][::-1] if turned else sizes[master]
    return x, y, x + width, y + tall


def around(boxes, margin):
    return (min(box[0] for box in boxes) - margin, min(box[1] for box in boxes) - margin,
            max(box[2] for box in boxes) + margin, max(box[3] for box in boxes) + margin)


window = around([extent(shape) for shapes in added.values() for shape in shapes]
                + [cell_box(name) for name in spare_used], MARGIN)
zoom = around([cell_box(name) for name in spare_used], ZOOM_MARGIN)


class Panel:
    def __init__(self, window, thinnest):
        self.window = window
        self.pixel = WIDTH / (window[2] - window[0])
        self.height = int((window[3] - window[1]) * self.pixel) + 1
        self.thinnest = thinnest
        self.pixels = bytearray(bytes(BACKGROUND) * WIDTH * self.height)

    def span(self, x0, y0, x1, y1):
        left = max(0, int((x0 - self.window[0]) * self.pixel))
        right = min(WIDTH - 1, int((x1 - self.window[0]) * self.pixel))
        top = max(0, self.height - 1 - int((y1 - self.window[1]) * self.pixel))
        bottom = min(self.height - 1, self.height - 1 - int((y0 - self.window[1]) * self.pixel))
        return left, right, top, bottom

    def paint(self, left, right, top, bottom, color):
        line = bytes(color) * (right - left + 1)
        for row in range(top, bottom + 1):
            index = 3 * (row * WIDTH + left)
            self.pixels[index:index + len(line)] = line

    def inside(self, box):
        x0, y0, x1, y1 = self.window
        return box[2] > x0 and box[0] < x1 and box[3] > y0 and box[1] < y1

    def fill(self, box, color):
        if not self.inside(box):
            return False
        self.paint(*self.span(*box), color)
        return True

    def outline(self, box, color, thickness=1):
        if not self.inside(box):
            return False
        left, right, top, bottom = self.span(*box)
        step = thickness - 1
        self.paint(left, right, top, min(bottom, top + step), color)
        self.paint(left, right, max(top, bottom - step), bottom, color)
        self.paint(left, min(right, left + step), top, bottom, color)
        self.paint(max(left, right - step), right, top, bottom, color)
        return True

    # widen thin wires and vias to a few pixels, so that they show at the
    # scale of the overview
    def shape(self, shape, color, thinnest):
        box = extent(shape)
        if not self.inside(box):
            return False
        left, right, top, bottom = self.span(*box)
        grow = max(0, thinnest - (right - left + 1)) // 2
        left, right = max(0, left - grow), min(WIDTH - 1, right + grow)
        grow = max(0, thinnest - (bottom - top + 1)) // 2
        top, bottom = max(0, top - grow), min(self.height - 1, bottom + grow)
        self.paint(left, right, top, bottom, color)
        return True

    def draw(self):
        counts = {"macros": 0, "cells": 0, "spares used": 0, "spares other": 0, "receivers": 0, "old shapes": 0}
        for name, (master, *_) in cells.items():
            box = cell_box(name)
            if not self.inside(box):
                continue
            if box[2] - box[0] > 50:
                counts["macros"] += self.fill(box, MACRO)
            elif name in spare_used:
                self.fill(box, SPARE_USED)
                counts["spares used"] += self.outline(box, CELL)
            elif name in spare_other:
                self.fill(box, SPARE_OTHER)
                counts["spares other"] += self.outline(box, CELL)
            elif not re.search(r"tapvpwrvgnd|fill|decap", master):
                counts["cells"] += self.outline(box, CELL)
        for name in receivers:
            counts["receivers"] += self.outline(cell_box(name), SPARE_USED, 3)

        for net in changes:
            for shape in sorted(old_wiring.get(net, ()), key=lambda shape: shape[0] == "via"):
                color = OLD_VIA if shape[0] == "via" else OLD_WIRE
                counts["old shapes"] += self.shape(shape, color, self.thinnest)

        everything = [shape for shapes in added.values() for shape in shapes]
        for shape in sorted(everything, key=lambda shape: (shape[0] == "via", LAYERS.index(shape[1])
                                                           if shape[0] != "via" else 0)):
            key = "vias" if shape[0] == "via" else shape[1]
            color = NEW_VIA if shape[0] == "via" else LAYER_COLOR[shape[1]]
            counts[key] = counts.get(key, 0) + self.shape(shape, color, self.thinnest + 1)
        return counts


overview = Panel(window, 2)
detail = Panel(zoom, 1)
overview_counts = overview.draw()
detail_counts = detail.draw()
overview.outline(zoom, ZOOM_FRAME, 2)

# the two panels one above the other, with a grey band between them
band = bytes(ZOOM_FRAME) * WIDTH * 6
image = bytes(overview.pixels) + band + bytes(detail.pixels)
height = overview.height + 6 + detail.height
raw = b"".join(b"\x00" + image[3 * row * WIDTH:3 * (row + 1) * WIDTH] for row in range(height))
# the PNG names its generator and inputs in a text chunk
source = f"Source\0generated by scripts/eco2_map.py (make eco2-map) from {old_file}, {new_file}, {nets_file}, {used_file}"
chunks = []
for kind, data in ((b"IHDR", struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0)), (b"tEXt", source.encode("latin-1")),
                   (b"IDAT", zlib.compress(raw, 9)), (b"IEND", b"")):
    chunks.append(struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))
with open(target, "wb") as channel:
    channel.write(b"\x89PNG\r\n\x1a\n" + b"".join(chunks))

print(f"eco2_map: {len(changes)} touched nets, {sum(len(shapes) for shapes in added.values())} shapes added, "
      f"{removed} old shapes not kept, {WIDTH} x {height} pixels")
for title, panel, counts in (("overview", overview, overview_counts), ("detail", detail, detail_counts)):
    x0, y0, x1, y1 = panel.window
    print(f"eco2_map: {title} ({x0:.2f} {y0:.2f}) ({x1:.2f} {y1:.2f}) um, {x1 - x0:.2f} x {y1 - y0:.2f} um, "
          f"{panel.pixel:.2f} pixels per um, " + ", ".join(f"{count} {name}" for name, count in counts.items()))
