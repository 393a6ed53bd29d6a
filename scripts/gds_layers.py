#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METAL_ECO = "mcon,met1,via,met2,via2,met3"


class CheckError(Exception):
    pass


def layer_names(path):
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot read the layer properties {path}: {error}")
    names = {}
    for entry in tree.iter("properties"):
        source = entry.findtext("source", "")
        name = entry.findtext("name", "")
        found = re.match(r"(\d+)/(\d+)@", source)
        if found and name:
            key = (int(found.group(1)), int(found.group(2)))
            names.setdefault(key, name.split(" - ")[0].strip())
    if not names:
        raise CheckError(f"no layer names in {path}")
    return names


def read_stream(path, top_name):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise CheckError(f"cannot read {path}: {error}")
    if not layout.has_cell(top_name):
        raise CheckError(f"{path} has no cell {top_name}")
    top = layout.cell(top_name)

    # an undefined cell would compare as empty in both streams
    ghosts = [layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_ghost_cell()]
    if ghosts:
        raise CheckError(f"{path} refers to {len(ghosts)} cells that it does not define, such as {ghosts[0]}")
    others = [cell.name for cell in layout.top_cells() if cell.name != top_name]
    if others:
        print(f"note: {path} has other top cells, which are not compared: {', '.join(others[:5])}")
    return layout, top


def placements(layout, top):
    counts = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if counts[index]:
            for instance in layout.cell(index).each_inst():
                counts[instance.cell_index] += counts[index] * instance.size()
    return counts


def shape_counts(layout, counts, layer):
    shapes = labels = 0
    for index, times in counts.items():
        own = layout.cell(index).shapes(layer)
        if own.is_empty():
            continue
        texts = sum(1 for _ in own.each(db.Shapes.STexts))
        shapes += times * (own.size() - texts)
        labels += times * texts
    return shapes, labels


# labels carry no mask geometry and are compared by string and position
def label_set(top, layer):
    shapes = top.begin_shapes_rec(layer)
    shapes.shape_flags = db.Shapes.STexts
    texts = db.Texts(shapes)
    return collections.Counter((text.string, text.x, text.y) for text in texts.each())


def xor_area(old_top, old_layer, new_top, new_layer, store):
    old = db.Region(old_top.begin_shapes_rec(old_layer), store)
    new = db.Region(new_top.begin_shapes_rec(new_layer), store)
    difference = old ^ new
    if difference.is_empty():
        return 0

    # The area of a deep region counts pieces that overlap across the
    # hierarchy more than once, so take the area of a flat, merged copy.
    flat = db.Region()
    flat.insert(difference)
    return flat.area()


def compare(arguments):
    allowed = {name.strip() for name in arguments.allow.split(",") if name.strip()}
    names = layer_names(arguments.layers)
    masks = {name.split(".")[0] for name in names.values()}
    unknown = sorted(allowed - masks)
    if unknown:
        raise CheckError(f"the allowed list names layers that the kit does not have: {', '.join(unknown)}")

    start = time.time()
    old_layout, old_top = read_stream(arguments.old, arguments.top)
    new_layout, new_top = read_stream(arguments.new, arguments.top)
    if abs(old_layout.dbu - new_layout.dbu) > 1e-12:
        raise CheckError(f"the database units differ ({old_layout.dbu} and {new_layout.dbu} um)")
    dbu = old_layout.dbu

    keys = set()
    for layout in (old_layout, new_layout):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    old_counts = placements(old_layout, old_top)
    new_counts = placements(new_layout, new_top)
    store = db.DeepShapeStore()
    store.threads = max(1, min(4, arguments.threads))

    # Every purpose of a layer (pin, label and markers as well as drawing)
    # counts as that layer, so a met1 pin or label may change in a metal ECO.
    # A datatype that the kit does not name is never allowed.
    rows = []
    for layer, datatype in sorted(keys):
        name = names.get((layer, datatype), f"{layer}/{datatype}")
        mask = name.split(".")[0]
        old_layer = old_layout.layer(layer, datatype)
        new_layer = new_layout.layer(layer, datatype)
        old_shapes, old_labels = shape_counts(old_layout, old_counts, old_layer)
        new_shapes, new_labels = shape_counts(new_layout, new_counts, new_layer)
        area = xor_area(old_top, old_layer, new_top, new_layer, store)
        old_set = label_set(old_top, old_layer)
        new_set = label_set(new_top, new_layer)
        label_changes = sum((old_set - new_set).values()) + sum((new_set - old_set).values())
        rows.append({
            "layer": name, "gds": f"{layer}/{datatype}", "mask": mask,
            "old_shapes": old_shapes, "new_shapes": new_shapes,
            "old_labels": old_labels, "new_labels": new_labels,
            "xor_um2": area * dbu * dbu, "label_changes": label_changes,
            "changed": area > 0 or label_changes > 0, "allowed": mask in allowed,
        })
    return rows, time.time() - start


def write_report(path, rows):
    columns = ["layer", "gds", "mask", "old_shapes", "new_shapes", "old_labels", "new_labels",
               "xor_um2", "label_changes", "changed", "allowed"]
    folder = os.path.dirname(path)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\t".join(columns) + "\n")
        for row in rows:
            cells = []
            for column in columns:
                value = row[column]
                if isinstance(value, bool):
                    value = "yes" if value else "no"
                elif isinstance(value, float):
                    value = f"{value:.6f}"
                cells.append(str(value))
            handle.write("\t".join(cells) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS streams layer by layer.")
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("top")
    parser.add_argument("report")
    parser.add_argument("--allow", default=METAL_ECO, help=f"layers that may differ (default {METAL_ECO})")
    parser.add_argument("--threads", type=int, default=4, help="threads of the deep XOR, at most 4")
    parser.add_argument("--layers", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "sky130A", "libs.tech", "klayout", "tech", "sky130A.lyp"),
                        help="the kit's KLayout layer properties, for the layer names")
    try:
        arguments = parser.parse_args()
    except SystemExit as stop:
        sys.exit(1 if stop.code else 0)

    try:
        rows, seconds = compare(arguments)
        write_report(arguments.report, rows)
    except CheckError as error:
        print(f"FAIL gds layers: {error}")
        sys.exit(1)
    except Exception as error:
        print(f"FAIL gds layers: the comparison stopped: {type(error).__name__}: {error}")
        sys.exit(1)

    changed = [row for row in rows if row["changed"]]
    for row in changed:
        verdict = "allowed" if row["allowed"] else "not allowed"
        labels = row["label_changes"]
        print(f"changed {row['layer']} {row['gds']}: XOR {row['xor_um2']:.6f} um2, "
              f"{labels} label{'' if labels == 1 else 's'} ({verdict})")
    print(f"gds layers: {len(rows)} layers compared in {seconds:.0f} s, report in {arguments.report}")

    refused = [row for row in changed if not row["allowed"]]
    for row in refused:
        print(f"FAIL gds layers: {row['layer']} {row['gds']} differs")
    if refused:
        sys.exit(1)
    masks = list(dict.fromkeys(row["mask"] for row in changed))
    print(f"PASS gds layers: changed masks {', '.join(masks)}" if masks else "PASS gds layers: no layer changed")


if __name__ == "__main__":
    main()
