#!/usr/bin/env python3
import re
import sys

EDGE_ORDER = {"north": 0, "east": 1, "south": 2, "west": 3}


def fail(message):
    sys.exit("pin_table: " + message)


def read_def(path):
    """Die, signal pins and supply shapes of a DEF, in um."""
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail("no units in " + path)
    units = int(units.group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        fail("no DIEAREA in " + path)
    x0, y0, x1, y1 = (int(value) / units for value in die.groups())
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    if not section:
        fail("no PINS section in " + path)

    pins = []
    supplies = {}
    for entry in re.split(r"\n\s*- ", section.group(1))[1:]:
        name = entry.split()[0].replace("\\", "")
        use = re.search(r"\+ USE (\w+)", entry)
        ports = []
        for port in re.split(r"\+ PORT\b", entry)[1:] or [entry]:
            shapes = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not shapes or not place:
                fail("pin %s of %s has no layer or place" % (name, path))
            if place.group(3) != "N":
                fail("pin %s of %s is placed %s, which is not read" % (name, path, place.group(3)))
            origin_x, origin_y = int(place.group(1)), int(place.group(2))
            for layer, left, bottom, right, top in shapes:
                ports.append((layer, (origin_x + int(left)) / units, (origin_y + int(bottom)) / units,
                              (origin_x + int(right)) / units, (origin_y + int(top)) / units))
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies[name] = ports
            continue
        if len(ports) != 1:
            fail("signal pin %s of %s has %d shapes, not one" % (name, path, len(ports)))
        layer, left, bottom, right, top = ports[0]
        x, y = (left + right) / 2, (bottom + top) / 2
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        edge = min(distances, key=distances.get)
        along = y if edge in ("west", "east") else x
        pins.append({"name": name, "layer": layer, "x": x, "y": y, "edge": edge, "along": along})

    if not pins:
        fail("no signal pins in " + path)
    pins.sort(key=lambda pin: (EDGE_ORDER[pin["edge"]], pin["along"]))
    return {"text": text, "units": units, "die": (x0, y0, x1, y1), "pins": pins, "supplies": supplies}


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: pin_table.py BLOCK.def OUT.csv")
    design = read_def(sys.argv[1])
    with open(sys.argv[2], "w") as out:
        out.write("edge,pin,layer,x_um,y_um\n")
        for pin in design["pins"]:
            out.write("%s,%s,%s,%.3f,%.3f\n" % (pin["edge"], pin["name"], pin["layer"], pin["x"], pin["y"]))
    print("pin_table: %d pins of %s" % (len(design["pins"]), sys.argv[1]))
