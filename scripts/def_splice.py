#!/usr/bin/env python3
# Usage: def_splice.py EDIT.def ROUTED.def ROUTE_NETS NETS_TSV PINS_TSV LAYERS OUT.def REPORT
# Splices the wiring of the changed nets from the scratch routing into the
# edited DEF. New and rerouted nets take their routing whole, and a net left
# without a load stays without wires. A net that kept its wires gets only
# the new shapes that reach its new pins: the router also draws again on
# met3 the parts of such a net that lie above it, and those copies are left
# out. Every added shape must lie on LAYERS (comma separated). Every added shape must lie on LAYERS (comma separated).
import heapq
import re
import sys

edit_path, routed_path, route_list, nets_tsv, pins_tsv, allowed, out_path, report_path = sys.argv[1:9]
allowed = set(allowed.split(","))

# half widths and via cuts of sky130's routing layers, in DEF units
HALF_WIDTH = {"li1": 85, "met1": 70, "met2": 70, "met3": 150, "met4": 150, "met5": 800}
VIA_LAYERS = {"L1M1_PR": ("li1", "mcon", "met1"), "M1M2_PR": ("met1", "via", "met2"),
              "M2M3_PR": ("met2", "via2", "met3"), "M3M4_PR": ("met3", "via3", "met4"),
              "M4M5_PR": ("met4", "via4", "met5")}


def fail(message):
    print(f"FAIL def splice: {message}")
    sys.exit(1)


def read(path):
    with open(path) as handle:
        return handle.read()


def nets_section(text):
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail("no NETS section")
    return start, end


def split_nets(text):
    start, end = nets_section(text)
    body = text[start:end]
    entries = {}
    for match in re.finditer(r"\n    - (\S+) (.*?) ;(?=\n)", body, re.S):
        entries[match.group(1)] = match
    return entries


def via_layers(name):
    for prefix, layers in VIA_LAYERS.items():
        if name == prefix or name.startswith(prefix + "_"):
            return layers
    fail(f"via {name} is not one of the kit's routing vias")


point = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(-?\d+)?\s*\)"


def elements(routing):
    # one element a line: a layer, points, and a via or a patch
    items = []
    for line in routing.split("\n"):
        line = line.strip()
        if not line:
            continue
        line = re.sub(r"^(\+ ROUTED|NEW)\s+", "", line)
        match = re.fullmatch(r"(\w+)\s+((?:" + point + r"\s*)+)(.*)", line)
        if not match:
            fail(f"unread wiring: {line}")
        layer, points_text, tail = match.group(1), match.group(2), match.group(match.lastindex).strip()
        points = []
        last = None
        for x, y, ext in re.findall(point, points_text):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            points.append((x, y, int(ext) if ext else None))
            last = (x, y)
        items.append((line, layer, points, tail))
    return items


def shapes(item):
    line, layer, points, tail = item
    found = []
    if len(points) == 2:
        half = HALF_WIDTH.get(layer)
        if half is None:
            fail(f"wire on {layer}: {line}")
        (x1, y1, e1), (x2, y2, e2) = points
        e1 = half if e1 is None else e1
        e2 = half if e2 is None else e2
        if y1 == y2:
            low, high = sorted([(x1, e1), (x2, e2)])
            found.append((layer, low[0] - low[1], y1 - half, high[0] + high[1], y1 + half))
        elif x1 == x2:
            low, high = sorted([(y1, e1), (y2, e2)])
            found.append((layer, x1 - half, low[0] - low[1], x1 + half, high[0] + high[1]))
        else:
            fail(f"diagonal wire: {line}")
    elif len(points) != 1:
        fail(f"wire of {len(points)} points: {line}")
    x, y = points[-1][0], points[-1][1]
    if tail.startswith("RECT"):
        numbers = [int(value) for value in re.findall(r"-?\d+", tail)]
        if len(numbers) != 4:
            fail(f"unread patch: {line}")
        found.append((layer, x + numbers[0], y + numbers[1], x + numbers[2], y + numbers[3]))
    elif tail:
        found.append(("via", tail, x, y))
    return found


def spans(low, high, intervals):
    reach = low
    for start, stop in sorted(intervals):
        if start > reach:
            break
        reach = max(reach, stop)
    return reach >= high


# a shape is covered where the old shapes on its layer that span its width
# (or height) reach along its whole length
def covered(shape, old):
    if shape[0] == "via":
        return shape in old
    layer, x1, y1, x2, y2 = shape
    across_x = [(other[1], other[3]) for other in old if other[0] == layer and other[2] <= y1 and other[4] >= y2]
    across_y = [(other[2], other[4]) for other in old if other[0] == layer and other[1] <= x1 and other[3] >= x2]
    return spans(x1, x2, across_x) or spans(y1, y2, across_y)


def touches(first, second):
    if first[0] == "via" and second[0] == "via":
        return first[2:] == second[2:] and bool(set(via_layers(first[1])) & set(via_layers(second[1])))
    if first[0] == "via":
        first, second = second, first
    if second[0] == "via":
        low, cut, high = via_layers(second[1])
        return first[0] in (low, high) and first[1] <= second[2] <= first[3] and first[2] <= second[3] <= first[4]
    return first[0] == second[0] and first[1] <= second[3] and second[1] <= first[3] and first[2] <= second[4] and second[2] <= first[4]


def branch(items, old_shapes, pin_boxes, name):
    groups = []
    for item in items:
        merged = [item]
        rest = []
        for group in groups:
            if any(touches(a, b) for member in group for a in shapes(member) for b in shapes(item)):
                merged.extend(group)
            else:
                rest.append(group)
        groups = rest + [merged]
    def reaches_pin(group, box):
        for member in group:
            for shape in shapes(member):
                if shape[0] == "via" and via_layers(shape[1])[0] in ("li1", "met1") and \
                        box[0] <= shape[2] <= box[2] and box[1] <= shape[3] <= box[3]:
                    return True
                if shape[0] == "met1" and shape[1] <= box[2] and box[0] <= shape[3] and shape[2] <= box[3] and box[1] <= shape[4]:
                    return True
        return False
    def reaches_old(group):
        return any(touches(a, b) for member in group for a in shapes(member) for b in old_shapes)

    def length(item):
        points = item[2]
        return abs(points[0][0] - points[-1][0]) + abs(points[0][1] - points[-1][1])

    # the shortest run of added elements from each new pin to the old wiring,
    # with the patches that sit on it
    kept = []
    for box in pin_boxes:
        found = [group for group in groups if reaches_pin(group, box)]
        if len(found) != 1:
            fail(f"net {name}: {len(found)} groups of added wire reach the new pin at {box}")
        group = found[0]
        # the contact on an li1 pin, or the via or wire on a met1 pin
        starts = [item for item in group if reaches_pin([item], box) and
                  any(shape[0] == "via" and via_layers(shape[1])[0] == "li1" for shape in shapes(item))]
        if not starts:
            starts = [item for item in group if reaches_pin([item], box)]
        cost = {id(item): length(item) for item in starts}
        previous = {}
        queue = [(cost[id(item)], index, item) for index, item in enumerate(starts)]
        heapq.heapify(queue)
        end = None
        done = set()
        while queue:
            distance, _, item = heapq.heappop(queue)
            if id(item) in done:
                continue
            done.add(id(item))
            if reaches_old([item]):
                end = item
                break
            for other in group:
                if id(other) in done or not any(touches(a, b) for a in shapes(item) for b in shapes(other)):
                    continue
                step = distance + length(other)
                if step < cost.get(id(other), float("inf")):
                    cost[id(other)] = step
                    previous[id(other)] = item
                    heapq.heappush(queue, (step, len(cost) + len(done), other))
        if end is None:
            fail(f"net {name}: the added wire from the new pin at {box} does not reach the old wiring")
        path = [end]
        while id(path[-1]) in previous:
            path.append(previous[id(path[-1])])
        for item in group:
            if item[3].startswith("RECT") and any(touches(a, b) for a in shapes(item) for member in path for b in shapes(member)):
                path.append(item)
        kept.append([item for item in path if all(item is not other for group_kept in kept for other in group_kept)])
    return [member for group in kept for member in group]


def layers_of(item):
    names = set()
    for shape in shapes(item):
        if shape[0] == "via":
            names.update(via_layers(shape[1])[1:])
        else:
            names.add(shape[0])
    return names


edit = read(edit_path)
routed = read(routed_path)
with open(route_list) as handle:
    route_nets = [line.strip() for line in handle if line.strip()]
changes = {}
with open(nets_tsv) as handle:
    for line in handle.read().splitlines()[1:]:
        fields = line.split("\t")
        changes[fields[0]] = fields[1]
unloaded = sorted(name for name, change in changes.items() if change == "unloaded")
if sorted(set(changes) - set(unloaded)) != sorted(route_nets):
    fail("the net list and the route list differ")

pin_boxes = {}
with open(pins_tsv) as handle:
    for line in handle.read().splitlines()[1:]:
        fields = line.split("\t")
        pin_boxes.setdefault(fields[0], []).append(tuple(int(value) for value in fields[3:7]))

edit_nets = split_nets(edit)
routed_nets = split_nets(routed)
for name in unloaded:
    if name not in edit_nets or "+ ROUTED" in edit_nets[name].group(2):
        fail(f"net {name} has no load but keeps wires")
replacements = {}
rows = []
for name in route_nets:
    if name not in edit_nets or name not in routed_nets:
        fail(f"net {name} is missing from a DEF")
    old_entry = edit_nets[name].group(2)
    new_entry = routed_nets[name].group(2)
    old_head, _, old_routing = old_entry.partition("+ ROUTED")
    new_head, _, new_routing = new_entry.partition("+ ROUTED")
    if " ".join(old_head.split()) != " ".join(new_head.split()):
        fail(f"net {name} has other connections in the routed DEF")
    if not new_routing:
        fail(f"net {name} was not routed")
    new_items = elements("+ ROUTED" + new_routing)
    old_items = elements("+ ROUTED" + old_routing) if old_routing else []
    if changes[name] == "branch":
        if not old_items:
            fail(f"net {name} keeps its wires but has none")
        old_shapes = [shape for item in old_items for shape in shapes(item)]
        new_shapes = [shape for item in new_items for shape in shapes(item)]
        added = [item for item in new_items if not all(covered(shape, old_shapes) for shape in shapes(item))]
        redrawn = len(added)
        added = branch(added, old_shapes, pin_boxes.get(name, []), name)
        if redrawn > len(added):
            print(f"note: {redrawn - len(added)} elements that the scratch routing drew again for {name} are left out")
        routing = old_routing.rstrip() + "".join("\n      NEW " + item[0] for item in added)
        kept = len(old_items)
    else:
        if old_items:
            fail(f"net {name} is {changes[name]} but has wires in the edited DEF")
        added = new_items
        routing = new_routing.rstrip()
        kept = 0
    layers = set()
    for item in added:
        layers |= layers_of(item)
    outside = layers - allowed
    if outside:
        fail(f"net {name} gains shapes on {', '.join(sorted(outside))}")
    replacements[name] = old_head.rstrip() + "\n      + ROUTED " + routing.strip()
    rows.append((name, changes[name], kept, len(added), ",".join(sorted(layers))))

# the routed DEF may define vias that the edited one lacks
edit_vias = set(re.findall(r"\n    - (\S+)", edit[edit.find("\nVIAS "):edit.find("\nEND VIAS")])) if "\nVIAS " in edit else set()
routed_vias = set(re.findall(r"\n    - (\S+)", routed[routed.find("\nVIAS "):routed.find("\nEND VIAS")])) if "\nVIAS " in routed else set()
if routed_vias - edit_vias:
    fail(f"the routing defines vias of its own: {', '.join(sorted(routed_vias - edit_vias))}")

pieces = []
position = 0
start, end = nets_section(edit)
for name, match in sorted(((name, edit_nets[name]) for name in replacements), key=lambda pair: pair[1].start()):
    pieces.append(edit[position:start + match.start(2)])
    pieces.append(replacements[name])
    position = start + match.end(2)
pieces.append(edit[position:])
with open(out_path, "w") as handle:
    handle.write("".join(pieces))

with open(report_path, "w") as handle:
    handle.write("net\tchange\told_elements\tadded_elements\tadded_layers\n")
    for row in rows:
        handle.write("\t".join(str(value) for value in row) + "\n")
print(f"def splice: {len(rows)} nets, {sum(row[3] for row in rows)} elements added on "
      f"{', '.join(sorted(set(','.join(row[4] for row in rows).split(',')) - {''}))}")
