#!/usr/bin/env python3
"""Writes the pin order of a block from its DEF: one row a pin, by edge and position."""
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: pin_table.py BLOCK.def OUT.csv")

text = open(sys.argv[1]).read()
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
if not units:
    sys.exit("pin_table: no units in " + sys.argv[1])
units = int(units.group(1))
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
if not die:
    sys.exit("pin_table: no DIEAREA in " + sys.argv[1])
x0, y0, x1, y1 = (int(value) for value in die.groups())

section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
if not section:
    sys.exit("pin_table: no PINS section in " + sys.argv[1])

rows = []
for entry in re.split(r"\n\s*- ", section.group(1))[1:]:
    name = entry.split()[0]
    use = re.search(r"\+ USE (\w+)", entry)
    if use and use.group(1) in ("POWER", "GROUND"):
        continue
    layer = re.search(r"\+ LAYER (\w+)", entry)
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
    if not layer or not place:
        sys.exit("pin_table: pin %s has no layer or place" % name)
    x, y = int(place.group(1)), int(place.group(2))
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    edge = min(distances, key=distances.get)
    along = y if edge in ("west", "east") else x
    rows.append((edge, along, name, layer.group(1), x, y))

if not rows:
    sys.exit("pin_table: no signal pins in " + sys.argv[1])

order = {"north": 0, "east": 1, "south": 2, "west": 3}
rows.sort(key=lambda row: (order[row[0]], row[1]))
with open(sys.argv[2], "w") as out:
    out.write("edge,pin,layer,x_um,y_um\n")
    for edge, along, name, layer, x, y in rows:
        out.write("%s,%s,%s,%.3f,%.3f\n" % (edge, name, layer, x / units, y / units))
print("pin_table: %d pins of %s" % (len(rows), sys.argv[1]))
