#!/usr/bin/env python3
import hashlib
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_table import read_def  # noqa: E402

BUS = re.compile(r"^(\w+)\[(\d+)\]$")


def fail(message):
    sys.exit("pin_orders: " + message)


def bus_of(name):
    match = BUS.match(name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def scan_index(name):
    base, index = bus_of(name)
    return index if base in ("scan_in", "scan_out") else None


def number(value):
    return "{:,.2f}".format(value)


def pitch(steps):
    low, high = min(steps), max(steps)
    if high - low < 0.005:
        return "pitch " + number(low)
    return "pitch %s to %s" % (number(low), number(high))


# Runs of pins along an edge: bits of one bus in ascending order, or
# scan_in and scan_out bits in pairs of the same index. A run ends where
# the next pin is more than RUN_GAP away, so that pins spread along the
# edge are listed one by one.
RUN_GAP = 25.0


def runs(pins):
    result = []
    for pin in pins:
        base, index = bus_of(pin["name"])
        if result:
            run = result[-1]
            last_base, last_index = bus_of(run[-1]["name"])
            near = run[-1]["layer"] == pin["layer"] and pin["along"] - run[-1]["along"] <= RUN_GAP
            if near and index is not None and last_index is not None:
                if base == last_base and index == last_index + 1 and all(
                        bus_of(member["name"])[0] == base for member in run):
                    run.append(pin)
                    continue
                starts = bus_of(run[0]["name"])[0] == "scan_in"
                follows = (last_base == "scan_in" and base == "scan_out" and index == last_index
                           and len(run) % 2 == 1)
                leads = (last_base == "scan_out" and base == "scan_in" and index == last_index + 1
                         and len(run) % 2 == 0)
                if starts and (follows or leads):
                    run.append(pin)
                    continue
        result.append([pin])

    # a pair run ends on a scan_out, and a single pair reads better as two rows
    split = []
    for run in result:
        paired = len({bus_of(member["name"])[0] for member in run}) == 2
        tail = []
        if paired and len(run) % 2 == 1:
            run, tail = run[:-1], [[run[-1]]]
        if paired and len(run) == 2:
            split.extend([[run[0]], [run[1]]])
        else:
            split.append(run)
        split.extend(tail)
    return split


def describe(run, offset=None):
    first, last = run[0], run[-1]
    if len(run) == 1:
        name = "``%s``" % first["name"]
        position = number(first["along"])
    elif len({bus_of(member["name"])[0] for member in run}) == 2:
        low, high = bus_of(first["name"])[1], bus_of(last["name"])[1]
        name = "``scan_in[%d]`` to ``scan_in[%d]``, each followed by ``scan_out`` of the same index" % (low, high)
        inputs = [member["along"] for member in run[::2]]
        steps = [b - a for a, b in zip(inputs, inputs[1:])]
        position = "%s to %s, %s a pair" % (number(first["along"]), number(last["along"]), pitch(steps))
    else:
        name = "``%s`` to ``%s``" % (first["name"], last["name"])
        steps = [b["along"] - a["along"] for a, b in zip(run, run[1:])]
        position = "%s to %s, %s" % (number(first["along"]), number(last["along"]), pitch(steps))
    if offset is not None:
        low, high = first["along"] + offset, last["along"] + offset
        position += "; %s at the top" % (number(low) if len(run) == 1 else "%s to %s" % (number(low), number(high)))
    return name, first["layer"], first["edge"], position


def table(rows, header, widths):
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: " + " ".join(str(width) for width in widths), ""]
    for row in [header] + rows:
        lines.append("   * - " + row[0])
        lines.extend("     - " + cell for cell in row[1:])
    return lines + [""]


def neighbour_table(pins, offset=None, column=None, column_title=""):
    ordered = sorted(pins, key=lambda pin: pin["along"])
    groups = {}
    for pin in ordered:
        groups.setdefault(column(pin["name"]) if column else "", []).append(pin)
    rows = []
    for key, members in groups.items():
        for run in runs(members):
            rows.append((run[0]["along"], list(describe(run, offset)) + ([key] if column else [])))
    rows.sort(key=lambda row: row[0])
    header = ["pins", "layer", "edge", "position (um)"] + ([column_title] if column else [])
    widths = [34, 8, 8, 30, 20] if column else [40, 10, 10, 40]
    return table([row for _, row in rows], header, widths)


def assign(pins, groups, level):
    assigned = {}
    for title, member in groups:
        for pin in pins:
            if member(pin["name"]):
                if pin["name"] in assigned:
                    fail("%s pin %s is in %s and in %s" % (level, pin["name"], assigned[pin["name"]], title))
                assigned[pin["name"]] = title
    missing = [pin["name"] for pin in pins if pin["name"] not in assigned]
    if missing:
        fail("%s pins without a neighbour: %s" % (level, " ".join(missing[:10])))
    return {title: [pin for pin in pins if assigned[pin["name"]] == title] for title, _ in groups}


def supplies(design, level):
    rows = []
    for net in sorted(design["supplies"]):
        shapes = {}
        for layer, left, bottom, right, top in design["supplies"][net]:
            vertical = top - bottom > right - left
            centre = (left + right) / 2 if vertical else (bottom + top) / 2
            width = right - left if vertical else top - bottom
            span = (bottom, top) if vertical else (left, right)
            shapes.setdefault((layer, vertical), []).append((centre, width, span))
        for (layer, vertical), straps in sorted(shapes.items()):
            straps.sort()
            centres = [strap[0] for strap in straps]
            steps = [b - a for a, b in zip(centres, centres[1:])]
            spans = sorted({(strap[2][0], strap[2][1]) for strap in straps})
            rows.append([level, "``%s``" % net, layer, "vertical" if vertical else "horizontal", str(len(straps)),
                         "/".join(sorted({number(strap[1]) for strap in straps})),
                         "%s to %s%s" % (number(centres[0]), number(centres[-1]),
                                         ", " + pitch(steps) if steps else ""),
                         "; ".join("%s to %s" % (number(low), number(high)) for low, high in spans)])
    if not rows:
        fail("%s has no supply pins" % level)
    return rows


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: pin_orders.py TOP.def PARTITION.def OUT.rst")
    top_def, part_def, out_path = sys.argv[1:]
    top = read_def(top_def)
    part = read_def(part_def)

    # the partition row of the top
    partitions = re.findall(r"^\s*- (\S+) hsr_part \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N ;", top["text"], re.M)
    if len(partitions) != 4:
        fail("the top holds %d partitions in R0, not 4" % len(partitions))
    heights = {int(entry[2]) for entry in partitions}
    if len(heights) != 1:
        fail("the partitions are not placed in one row")
    row_y = heights.pop() / top["units"]
    part_width = part["die"][2] - part["die"][0]
    partition_x = sorted(int(entry[1]) / top["units"] for entry in partitions)
    channels = [b - a - part_width for a, b in zip(partition_x, partition_x[1:])]

    # neighbours of the top
    def chains(low, high):
        return lambda name: scan_index(name) is not None and low <= scan_index(name) <= high

    top_groups = [
        ("Geometry block", lambda name: name.startswith("prim_")),
        ("Register port host", lambda name: name.startswith("cfg_")),
        ("Clock and reset source", lambda name: name in ("clk", "rst_n")),
        ("Test controller", lambda name: name in ("scan_mode", "scan_en") or chains(0, 39)(name)),
        ("Shading array", lambda name: bus_of(name)[0] == "pt_in"),
        ("Compositor", lambda name: name.startswith("res_")),
        ("Memory controller", lambda name: bus_of(name)[0] == "pt_out"),
    ]
    top_tables = assign(top["pins"], top_groups, "top")

    def chain_owner(name):
        index = scan_index(name)
        if index is None:
            return "test controls"
        return "top chains" if index < 8 else "``u_part%d`` chains" % ((index - 8) // 8)

    # neighbours of the partition
    def part_owner(name):
        base = bus_of(name)[0]
        if base.startswith("bc_"):
            return "``part_bcast[p]``"
        if base.startswith("dr_"):
            return "``part_drain[p]``"
        if base == "rst_n":
            return "``part_reset[p]``"
        if base == "clk":
            return "clock tree"
        if base == "part_index":
            return "tie cells"
        return "test ports"

    part_groups = [
        ("Top logic", lambda name: bus_of(name)[0] not in ("pt_in", "pt_out")),
        ("West edge, from u_pt_west or the partition to the west", lambda name: bus_of(name)[0] == "pt_in"),
        ("East edge, to the partition to the east or u_pt_east", lambda name: bus_of(name)[0] == "pt_out"),
    ]
    part_tables = assign(part["pins"], part_groups, "partition")

    # pass-through heights through the row
    def heights_of(design, base):
        return {bus_of(pin["name"])[1]: pin["y"] for pin in design["pins"] if bus_of(pin["name"])[0] == base}

    top_in, top_out = heights_of(top, "pt_in"), heights_of(top, "pt_out")
    part_in, part_out = heights_of(part, "pt_in"), heights_of(part, "pt_out")
    misaligned = [bit for bit in sorted(top_in) if not (
        abs(top_in[bit] - top_out.get(bit, -1)) < 0.001 and abs(part_in.get(bit, -1) + row_y - top_in[bit]) < 0.001
        and abs(part_out.get(bit, -1) + row_y - top_in[bit]) < 0.001)]

    digest = {path: hashlib.sha256(open(path, "rb").read()).hexdigest()[:16] for path in (top_def, part_def)}
    lines = [
        ".. Generated by scripts/pin_orders.py from %s (SHA-256 %s) and %s (SHA-256 %s)." % (
            top_def, digest[top_def], part_def, digest[part_def]),
        "   make pin-orders rewrites this file. Do not edit it by hand.",
        "",
        "The tables are read from the final DEF of each level. Positions are pin centres in um, measured along the "
        "north edge from the west end of the die and along the west and east edges from its south edge. Every pin's "
        "coordinates are in the pin tables of the hand-off.",
        "",
    ]
    lines += ["Top pins", "~~~~~~~~", ""]
    for title, _ in top_groups:
        column = chain_owner if title == "Test controller" else None
        lines += [title, "^" * len(title), ""]
        lines += neighbour_table(top_tables[title], column=column, column_title="chains")

    lines += ["Partition pins", "~~~~~~~~~~~~~~", ""]
    offset_note = "The partitions stand in one row at y = %s um with channels of %s um between them, so a height at the top is the partition's height plus %s um." % (
        number(row_y), " and ".join(sorted({number(width) for width in channels})), number(row_y))
    for title, _ in part_groups:
        lines += [title, "^" * len(title), ""]
        if title == "Top logic":
            lines += neighbour_table(part_tables[title], column=part_owner, column_title="at the top")
        else:
            lines += neighbour_table(part_tables[title], offset=row_y)
    lines += [offset_note + " " + (
        "Every bit of ``pt_in`` and ``pt_out`` lies at one height at the top's edges and at both edges of every "
        "instance, so each bit crosses the channels straight." if not misaligned else
        "%d bits do not line up between the top's edges and the instances: %s." % (
            len(misaligned), ", ".join(str(bit) for bit in misaligned[:20]))), ""]

    lines += ["Supply pins", "~~~~~~~~~~~", ""]
    rows = supplies(part, "``hsr_part``") + supplies(top, "``hsr_top``")
    lines += table(rows, ["level", "net", "layer", "straps", "count", "width (um)", "centres (um)", "extent (um)"],
                   [10, 8, 8, 10, 7, 9, 28, 20])

    with open(out_path, "w") as out:
        out.write("\n".join(lines).rstrip("\n") + "\n")
    print("pin_orders: %d top pins and %d partition pins into %s%s" % (
        len(top["pins"]), len(part["pins"]), out_path,
        ", %d pass-through bits misaligned" % len(misaligned) if misaligned else ""))


main()
