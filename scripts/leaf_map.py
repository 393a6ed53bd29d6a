#!/usr/bin/env python3
# Usage: leaf_map.py LEVEL FINAL.def WIDTH OUT.png LEF...
import re
import struct
import sys
import zlib

if len(sys.argv) < 6:
    sys.exit("usage: leaf_map.py LEVEL FINAL.def WIDTH OUT.png LEF...")
level, def_file, width, target = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
lefs = sys.argv[5:]
CLOCK = "clk"

BACKGROUND = (255, 255, 255)
DIE = (40, 40, 40)
MACRO = (200, 200, 200)
GATE = (0, 0, 0)
SINK = (90, 90, 90)
# fanout classes by register sinks per leaf
CLASSES = [("1-4", 4, "blue", (40, 90, 235)), ("5-8", 8, "green", (20, 150, 50)),
           ("9-12", 12, "yellow", (230, 190, 0)), ("13-16", 16, "orange", (245, 120, 0)),
           (">16", None, "red", (215, 30, 40))]


def fail(message):
    sys.exit(f"leaf_map: {message}")


def fanout_class(count):
    for index, (_, bound, _, _) in enumerate(CLASSES):
        if bound is None or count <= bound:
            return index


# LEF macros and pins

def read_lefs(paths):
    macros = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"{path}: {error.strerror}")
        macro = pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": None, "block": False, "pins": {}}
                macros[words[1]] = macro
                pin = None
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                macro["block"] = words[1] == "BLOCK"
            elif words[0] == "PIN":
                pin = {"direction": "INPUT", "clock": False, "box": None}
                macro["pins"][words[1]] = pin
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in macro["pins"]:
                pin = None
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["clock"] = words[1] == "CLOCK"
            elif pin is not None and words[0] == "RECT":
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                box = pin["box"] or (x0, y0, x1, y1)
                pin["box"] = (min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1))
    if not macros:
        fail("no MACRO was read from the LEF files")
    return macros


# DEF reading

def read_def(path):
    scale = 1000.0
    die = None
    cells = {}
    ports = {}
    nets = {}
    section = None
    port = None
    net = None
    header = True
    finished = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            scale = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(value) / scale for value in re.findall(r"-?\d+", line)]
            die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif words[0] in ("COMPONENTS", "PINS", "NETS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1:
            section = None
            finished = finished or words[1] == "DESIGN"
        elif section == "COMPONENTS":
            match = re.match(r"\s*- (\S+) (\S+) .*(?:PLACED|FIXED|LOCKED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                name, master, x, y, orient = match.groups()
                cells[name] = (master, int(x) / scale, int(y) / scale, orient)
        elif section == "PINS":
            if words[0] == "-":
                port = {"net": words[words.index("NET") + 1] if "NET" in words else None, "box": None, "at": None}
                ports[words[1]] = port
            match = re.search(r"LAYER \S+ .*\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and port is not None:
                port["box"] = [int(value) / scale for value in match.groups()]
            match = re.search(r"(?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", line)
            if match and port is not None:
                port["at"] = (int(match.group(1)) / scale, int(match.group(2)) / scale)
        elif section == "NETS":
            if words[0] == "-":
                net = {"pins": [], "clock": False}
                nets[words[1]] = net
                header = True
                line = line.split("- ", 1)[1].split(None, 1)[1] if len(words) > 2 else ""
            if net is None:
                continue
            if header:
                text = line.split("+", 1)[0].split(";", 1)[0]
                net["pins"] += re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)
                header = "+" not in line and ";" not in line
            if "USE CLOCK" in line:
                net["clock"] = True
    if not finished:
        fail(f"{path} does not end with END DESIGN")
    if die is None:
        fail(f"{path} has no DIEAREA")
    if not cells:
        fail(f"{path} has no placed components")
    return die, cells, ports, {name: net["pins"] for name, net in nets.items() if net["clock"]}


macros = read_lefs(lefs)
die, cells, ports, clock_nets = read_def(def_file)
if not clock_nets:
    fail(f"{def_file} has no net with USE CLOCK")


def placed(x, y, orient, size, point):
    w, h = size
    px, py = point
    if orient == "N":
        return x + px, y + py
    if orient == "S":
        return x + w - px, y + h - py
    if orient == "FN":
        return x + w - px, y + py
    if orient == "FS":
        return x + px, y + h - py
    fail(f"orientation {orient} is not handled")


def cell_box(name):
    master, x, y, orient = cells[name]
    w, h = macros[master]["size"]
    return x, y, x + w, y + h


# position, direction and kind of one net terminal
def terminal(instance, pin):
    if instance == "PIN":
        if pin not in ports or ports[pin]["at"] is None:
            fail(f"port {pin} is not placed in {def_file}")
        port = ports[pin]
        x, y = port["at"]
        if port["box"]:
            x += (port["box"][0] + port["box"][2]) / 2
            y += (port["box"][1] + port["box"][3]) / 2
        return (x, y), "port"
    if instance not in cells:
        fail(f"{instance} of a clock net is not a placed component of {def_file}")
    master, x, y, orient = cells[instance]
    if master not in macros:
        fail(f"no LEF gives the cell {master} ({instance})")
    shape = macros[master]["pins"].get(pin)
    if shape is None or shape["box"] is None:
        fail(f"no LEF gives the pin {pin} of {master} ({instance})")
    box = shape["box"]
    point = placed(x, y, orient, macros[master]["size"], ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    if shape["direction"] == "OUTPUT":
        return point, "output"
    return point, "clock" if shape["clock"] else "input"


# walk the tree of clk from its port
drivers = {}
for net, pins in clock_nets.items():
    for instance, pin in pins:
        if instance == "PIN":
            if pin == CLOCK:
                drivers.setdefault(net, []).append(instance)
        elif terminal(instance, pin)[1] == "output":
            drivers.setdefault(net, []).append(instance)
outputs = {}
for net, names in drivers.items():
    if len(names) > 1:
        fail(f"clock net {net} has {len(names)} drivers")
    outputs.setdefault(names[0], []).append(net)
roots = outputs.get("PIN", [])
if len(roots) != 1:
    fail(f"{def_file} has no clock net on the port {CLOCK}")

tree = set()
gates = set()
leaves = {}
diodes = 0
others = 0
macro_sinks = 0
pending = list(roots)
visited = set()
while pending:
    net = pending.pop()
    if net in visited:
        continue
    visited.add(net)
    driver = drivers[net][0]
    sinks = []
    for instance, pin in clock_nets[net]:
        if instance == driver:
            continue
        if instance == "PIN":
            others += 1
            continue
        point, kind = terminal(instance, pin)
        if instance in outputs:
            tree.add(instance)
            if kind == "clock":
                gates.add(instance)
            pending += outputs[instance]
        elif kind == "clock":
            sinks.append(point)
        elif macros[cells[instance][0]]["block"]:
            sinks.append(point)
            macro_sinks += 1
        elif "diode" in cells[instance][0]:
            diodes += 1
        else:
            others += 1
    if sinks:
        pins = [terminal(instance, pin)[0] for instance, pin in clock_nets[net]]
        xs, ys = [x for x, _ in pins], [y for _, y in pins]
        span = max(xs) - min(xs) + max(ys) - min(ys)
        leaves[net] = {"driver": driver, "sinks": sinks, "span": span}

if not leaves:
    fail(f"no cell of the tree of {CLOCK} in {def_file} drives a register clock pin")
for net, leaf in leaves.items():
    if leaf["driver"] == "PIN":
        fail(f"the port {CLOCK} drives register clock pins of {def_file} without a buffer")
    pin = next(pin for instance, pin in clock_nets[net] if instance == leaf["driver"])
    leaf["at"] = terminal(leaf["driver"], pin)[0]
    leaf["class"] = fanout_class(len(leaf["sinks"]))

# picture
scale = width / (die[2] - die[0])
height = int((die[3] - die[1]) * scale) + 1
pixels = bytearray(bytes(BACKGROUND) * width * height)


def pixel(x, y):
    return int((x - die[0]) * scale), height - 1 - int((y - die[1]) * scale)


def put(column, row, color):
    if 0 <= column < width and 0 <= row < height:
        index = 3 * (row * width + column)
        pixels[index:index + 3] = bytes(color)


def fill(left, top, right, bottom, color):
    left, right = max(0, left), min(width - 1, right)
    top, bottom = max(0, top), min(height - 1, bottom)
    if left > right or top > bottom:
        return
    line = bytes(color) * (right - left + 1)
    for row in range(top, bottom + 1):
        index = 3 * (row * width + left)
        pixels[index:index + len(line)] = line


def line(start, end, color):
    (c0, r0), (c1, r1) = start, end
    steps = max(abs(c1 - c0), abs(r1 - r0), 1)
    for step in range(steps + 1):
        put(c0 + round((c1 - c0) * step / steps), r0 + round((r1 - r0) * step / steps), color)


def pale(color):
    return tuple((value + 2 * 255) // 3 for value in color)


for name, (master, *_) in cells.items():
    if master in macros and macros[master]["block"]:
        x0, y0, x1, y1 = cell_box(name)
        (left, bottom), (right, top) = pixel(x0, y0), pixel(x1, y1)
        fill(left, top, right, bottom, MACRO)

# wires under the dots
for leaf in sorted(leaves.values(), key=lambda leaf: leaf["class"]):
    for sink in leaf["sinks"]:
        line(pixel(*leaf["at"]), pixel(*sink), pale(CLASSES[leaf["class"]][3]))
for leaf in leaves.values():
    for sink in leaf["sinks"]:
        put(*pixel(*sink), SINK)
for name in gates:
    master, x, y, _ = cells[name]
    column, row = pixel(x + macros[master]["size"][0] / 2, y + macros[master]["size"][1] / 2)
    fill(column - 3, row - 3, column + 3, row + 3, GATE)
for leaf in sorted(leaves.values(), key=lambda leaf: leaf["class"]):
    column, row = pixel(*leaf["at"])
    color = CLASSES[leaf["class"]][3]
    for dr in range(-3, 4):
        for dc in range(-3, 4):
            if dr * dr + dc * dc <= 10:
                put(column + dc, row + dr, color)

fill(0, 0, width - 1, 1, DIE)
fill(0, height - 2, width - 1, height - 1, DIE)
fill(0, 0, 1, height - 1, DIE)
fill(width - 2, 0, width - 1, height - 1, DIE)

raw = b"".join(b"\x00" + bytes(pixels[3 * row * width:3 * (row + 1) * width]) for row in range(height))
source = f"Source\0generated by scripts/leaf_map.py (make lp-leaf-maps) from {def_file}"
chunks = []
for kind, data in ((b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)), (b"tEXt", source.encode("latin-1")),
                   (b"IDAT", zlib.compress(raw, 9)), (b"IEND", b"")):
    chunks.append(struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))
with open(target, "wb") as channel:
    channel.write(b"\x89PNG\r\n\x1a\n" + b"".join(chunks))

# summary
counts = [len(leaf["sinks"]) for leaf in leaves.values()]
spans = [leaf["span"] for leaf in leaves.values()]
histogram = [sum(1 for leaf in leaves.values() if leaf["class"] == index) for index in range(len(CLASSES))]
gate_leaves = sum(1 for leaf in leaves.values() if leaf["driver"] in gates)
rows = [("leaves", f"{len(leaves)}"), ("leaves that are clock gates", f"{gate_leaves}"),
        ("sinks", f"{sum(counts)}"), ("sinks on macro pins", f"{macro_sinks}"),
        ("sinks per leaf, mean", f"{sum(counts) / len(counts):.2f}"), ("sinks per leaf, max", f"{max(counts)}")]
rows += [(f"leaves with {label} sinks", f"{number}") for (label, *_), number in zip(CLASSES, histogram)]
rows += [("leaf span, mean (um)", f"{sum(spans) / len(spans):.1f}"), ("leaf span, max (um)", f"{max(spans):.1f}")]
print(f"{level}: {def_file}")
print(f"{level}: {len(visited)} nets and {len(tree)} cells in the tree of {CLOCK}, {len(gates)} clock gates, "
      f"{diodes} antenna diodes and {others} other loads (ports, logic) on its nets, "
      f"{len(clock_nets) - len(visited)} clock nets outside it")
for name, value in rows:
    print(f"  {name:<30}{value:>8}")
print(f"{level}: {target}, {width} x {height} pixels")
print("key: " + ", ".join(f"{label} sinks {colour}" for label, _, colour, _ in CLASSES)
      + ", clock gates black squares, macros grey, register clock pins grey points")
