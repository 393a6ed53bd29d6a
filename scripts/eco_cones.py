#!/usr/bin/env python3
# Usage: eco_cones.py PATCH LIBERTY OLD.v NEW.v OLD.json NEW.json START.json EDITS.tcl REPORT.txt
#
# The JSON files are flat netlists written by Yosys (flatten -separator /),
# with cells and macros as black boxes: the two syntheses and the routed
# start database. The Verilog files are the two syntheses as written, for
# their module hierarchy.

import json
import re
import sys
from collections import Counter, defaultdict

KIT = "sky130_fd_sc_hd__"
SEQUENTIAL = re.compile(r"^(s?e?df|dl|sdl)")
BUFFER = re.compile(r"^(buf|clkbuf|dlygate|dlymetal|clkdlybuf)")
CLOCK_GATE = re.compile(r"^s?dlclkp")
TIE = "conb"
MAX_SUPPORT = 22
MAX_TAP_SUPPORT = 12


def fail(message):
    print(f"eco_cones: FAIL {message}")
    sys.exit(1)


def base(cell_type):
    if not cell_type.startswith(KIT):
        return cell_type
    return re.sub(r"_[0-9]+$", "", cell_type[len(KIT):])


def is_sequential(cell_type):
    return not cell_type.startswith(KIT) or bool(SEQUENTIAL.match(base(cell_type)))


def changed_modules(patch):
    """Modules whose file the patch touches. A file without a module of its
    own name (the package) may only gain constants."""
    changed = set()
    current = None
    for line in open(patch):
        match = re.match(r"^\+\+\+ b/rtl/(\w+)\.sv", line)
        if match:
            current = match.group(1)
            changed.add(current)
            continue
        if line.startswith("+++ ") or line.startswith("--- "):
            current = None
            continue
        if current and current.endswith("_pkg") and line[:1] in "+-" and line[1:].strip():
            if line[0] == "-" or not re.match(r"\s*localparam\b", line[1:]):
                fail(f"the patch changes {current}.sv beyond new constants: {line.strip()}")
    changed = {name for name in changed if not name.endswith("_pkg")}
    return changed


def liberty_functions(path):
    functions = {}
    cell = None
    pin = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            text = match.group(1)
            if "VPWR" in text or "VGND" in text:
                continue
            functions[(cell, pin)] = text.replace("!", "~").replace("+", "|")
    return functions


def hierarchy(verilog, top):
    text = open(verilog).read()
    modules = {}
    for match in re.finditer(r"^module (\w+)\(.*?^endmodule", text, re.S | re.M):
        modules[match.group(1)] = match.group(0)
    children = {}
    ports = {}
    for name, body in modules.items():
        children[name] = re.findall(r"^\s+(\w+) (\\?\S+) \(", body, re.M)
        ports[name] = {"input": set(), "output": set()}
        for direction, width, port in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\\?\S+)\s*;", body, re.M):
            port = port.lstrip("\\")
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                for index in range(min(high, low), max(high, low) + 1):
                    ports[name][direction].add(f"{port}[{index}]")
            else:
                ports[name][direction].add(port)
    paths = {}

    def walk(module, prefix):
        for child_type, child_name in children.get(module, []):
            if child_type in modules:
                path = prefix + child_name.lstrip("\\")
                paths[path] = child_type
                walk(child_type, path + "/")

    walk(top, "")
    return paths, ports


class Netlist:
    def __init__(self, path):
        data = json.load(open(path))
        tops = [name for name, module in data["modules"].items()
                if module.get("attributes", {}).get("top")]
        if len(tops) != 1:
            fail(f"{path}: expected one top module, found {tops}")
        module = data["modules"][tops[0]]
        self.cells = {}
        self.driver = {}
        self.outputs = []
        self.names = defaultdict(list)
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.names[bit].append(name if len(net["bits"]) == 1 else f"{name}[{index}]")
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                if port["direction"] == "input":
                    self.driver[bit] = ("port", label)
                else:
                    self.outputs.append((label, bit))
        for name, cell in module["cells"].items():
            if cell["type"].startswith("$scopeinfo"):
                continue
            directions = cell.get("port_directions", {})
            pins = {}
            for bus, bits in cell["connections"].items():
                if bus not in directions:
                    fail(f"{path}: {name} ({cell['type']}) pin {bus} has no direction")
                for index, bit in enumerate(bits):
                    pin = bus if len(bits) == 1 else f"{bus}[{index}]"
                    pins[pin] = (directions[bus], bit)
                    if directions[bus] == "output" and isinstance(bit, int):
                        self.driver[bit] = ("cell", name, pin)
            self.cells[name] = (cell["type"], pins)

    def end_points(self):
        points = {}
        for name, (cell_type, pins) in self.cells.items():
            if is_sequential(cell_type):
                for pin, (direction, bit) in pins.items():
                    if direction == "input":
                        points[(name, pin)] = bit
        for label, bit in self.outputs:
            points[("port", label)] = bit
        return points


def owner(name, paths):
    """The module instance that a flat cell name lies in, "" for the top."""
    parts = name.split("/")
    for count in range(1, len(parts)):
        path = "/".join(parts[:count])
        if path in paths:
            return path
    return ""


class Cones:
    """Leaves, cut points and structural hashes of one netlist."""

    def __init__(self, netlist, table, cut_paths, outputs):
        self.netlist = netlist
        self.table = table
        self.cut_paths = cut_paths
        self.outputs = outputs
        self.memo = {}

    def intern(self, key):
        if key not in self.table:
            self.table[key] = len(self.table)
        return self.table[key]

    def cut(self, bit):
        """Label of a bit that an unchanged module drives at its edge."""
        driver = self.netlist.driver.get(bit)
        if driver is None or driver[0] != "cell":
            return None
        path = owner(driver[1], self.cut_paths)
        if not path:
            return None
        for name in sorted(self.netlist.names.get(bit, [])):
            if name.startswith(path + "/") and name[len(path) + 1:] in self.outputs[path]:
                return name
        return None

    def leaf(self, bit):
        """The leaf that a bit is, or None for a gate output."""
        if not isinstance(bit, int):
            return ("const", bit)
        driver = self.netlist.driver.get(bit)
        if driver is None:
            return ("const", "x")
        if driver[0] == "port":
            return ("port", driver[1])
        _, name, pin = driver
        cell_type, pins = self.netlist.cells[name]
        if is_sequential(cell_type):
            return ("register", name, pin)
        if base(cell_type) == TIE:
            return ("const", "1" if pin == "HI" else "0")
        label = self.cut(bit)
        if label is not None:
            return ("cut", label)
        return None

    def through(self, bit):
        """The bit behind any buffers."""
        while isinstance(bit, int):
            driver = self.netlist.driver.get(bit)
            if driver is None or driver[0] != "cell":
                break
            cell_type, pins = self.netlist.cells[driver[1]]
            if not BUFFER.match(base(cell_type)) or self.leaf(bit) is not None:
                break
            bit = pins["A"][1]
        return bit

    def hash(self, bit):
        bit = self.through(bit)
        if bit in self.memo:
            return self.memo[bit]
        leaf = self.leaf(bit)
        if leaf is not None:
            result = self.intern(leaf)
        else:
            _, name, pin = self.netlist.driver[bit]
            cell_type, pins = self.netlist.cells[name]
            inputs = tuple((p, self.hash(b)) for p, (d, b) in sorted(pins.items()) if d == "input")
            result = self.intern(("gate", base(cell_type), pin, inputs))
        self.memo[bit] = result
        return result

    def support(self, bit, found, limit):
        seen = set()
        stack = [bit]
        while stack:
            bit = self.through(stack.pop())
            if bit in seen:
                continue
            seen.add(bit)
            leaf = self.leaf(bit)
            if leaf is not None:
                if leaf[0] != "const":
                    found.add(leaf)
                    if len(found) > limit:
                        return False
                continue
            _, name, pin = self.netlist.driver[bit]
            for p, (d, b) in self.netlist.cells[name][1].items():
                if d == "input":
                    stack.append(b)
        return True

    def truth(self, bit, variables, full, functions, memo):
        bit = self.through(bit)
        if bit in memo:
            return memo[bit]
        leaf = self.leaf(bit)
        if leaf is not None:
            if leaf[0] == "const":
                result = full if leaf[1] == "1" else 0
            else:
                result = variables[leaf]
        else:
            _, name, pin = self.netlist.driver[bit]
            cell_type, pins = self.netlist.cells[name]
            if (cell_type, pin) not in functions:
                fail(f"no Liberty function for {cell_type} pin {pin}")
            values = {p: self.truth(b, variables, full, functions, memo)
                      for p, (d, b) in pins.items() if d == "input"}
            result = eval(functions[(cell_type, pin)], {"__builtins__": {}}, values) & full
        memo[bit] = result
        return result


def truth_variables(ordered):
    """Truth tables of the leaves, as integers over all their assignments."""
    size = 1 << len(ordered)
    full = (1 << size) - 1
    variables = {}
    for index, leaf in enumerate(ordered):
        period = 1 << index
        pattern = ((1 << period) - 1) << period
        length = 2 * period
        while length < size:
            pattern |= pattern << length
            length *= 2
        variables[leaf] = pattern & full
    return variables, full


def same_function(old_cones, old_bit, new_cones, new_bit, functions):
    """True or False by exhaustive evaluation, None where the support is too wide."""
    support = set()
    if not old_cones.support(old_bit, support, MAX_SUPPORT) or not new_cones.support(new_bit, support, MAX_SUPPORT):
        return None
    variables, full = truth_variables(sorted(support))
    old_value = old_cones.truth(old_bit, variables, full, functions, {})
    new_value = new_cones.truth(new_bit, variables, full, functions, {})
    return old_value == new_value


def tcl(value):
    text = str(value)
    if re.search(r"[\s{}\\\[\]$\"]", text):
        return "{" + text + "}"
    return text


def main():
    if len(sys.argv) != 10:
        fail("usage: eco_cones.py PATCH LIBERTY OLD.v NEW.v OLD.json NEW.json START.json EDITS.tcl REPORT.txt")
    patch, liberty, old_verilog, new_verilog, old_json, new_json, start_json, edits_file, report_file = sys.argv[1:]
    changed_types = changed_modules(patch)
    functions = liberty_functions(liberty)
    old = Netlist(old_json)
    new = Netlist(new_json)
    start = Netlist(start_json)
    old_paths, old_ports = hierarchy(old_verilog, "hsr_top")
    new_paths, new_ports = hierarchy(new_verilog, "hsr_top")

    # Instances of modules that the patch leaves alone keep their registers
    # and the functions at their outputs, as long as every input that
    # enters them is unchanged too, which is checked below with the rest.
    # An instance inside a kept one belongs to it.
    kept = {path for path, kind in new_paths.items()
            if kind not in changed_types and old_paths.get(path) == kind
            and old_ports.get(kind) == new_ports.get(kind)}
    kept = {path for path in kept if not any(path.startswith(other + "/") for other in kept)}
    if "hsr_top" not in changed_types:
        fail("the top module is not among the changed modules")

    table = {}
    old_points = old.end_points()
    new_points = new.end_points()

    def entries(netlist, paths_kept):
        """Bits at the input ports of kept instances, by port name."""
        bits = {}
        for bit, names in netlist.names.items():
            for name in names:
                bits[name] = bit
        found = {}
        for path in paths_kept:
            for port in new_ports[new_paths[path]]["input"]:
                label = f"{path}/{port}"
                if label in bits:
                    found[(path, port)] = bits[label]
        return found

    while True:
        outputs = {path: new_ports[new_paths[path]]["output"] for path in kept}
        old_cones = Cones(old, table, kept, outputs)
        new_cones = Cones(new, table, kept, outputs)
        checked = {}
        for point, bit in new_points.items():
            name = point[0]
            if name != "port" and owner(name, kept):
                continue
            checked[point] = bit
        for point, bit in entries(new, kept).items():
            checked[("entry",) + point] = bit
        old_entries = entries(old, kept)

        changed = []
        widths = 0
        proved = 0
        for point, bit in sorted(checked.items()):
            if point[0] == "entry":
                key = point[1:]
                old_bit = old_entries.get(key)
            else:
                key = point
                old_bit = old_points.get(point)
                if old_bit is not None and point[0] != "port" and base(old.cells[point[0]][0]) != base(new.cells[point[0]][0]):
                    old_bit = None
            if old_bit is None:
                changed.append(point)
                continue
            if old_cones.hash(old_bit) == new_cones.hash(bit):
                continue
            verdict = same_function(old_cones, old_bit, new_cones, bit, functions)
            if verdict is None:
                widths += 1
                changed.append(point)
            elif verdict:
                proved += 1
            else:
                changed.append(point)
        broken = {point[1] for point in changed if point[0] == "entry"}
        if not broken:
            break
        print(f"eco_cones: inputs change in {sorted(broken)}, which are taken as changed")
        kept -= broken

    new_cells = sorted(name for name in new.cells if name not in old.cells)
    new_sequential = [name for name in new_cells if is_sequential(new.cells[name][0])]
    for name in new_sequential:
        if name in start.cells:
            fail(f"new register {name} is already in the start database")
    for point in changed:
        if point[0] == "port":
            fail(f"output port {point[1]} changes; the stage has no rule for port drivers")
        if point[0] not in new_cells and point[0] not in start.cells:
            fail(f"changed end point {point[0]}/{point[1]} is neither new nor in the start database")

    # nets of the old synthesis that the start database still has: leaves,
    # cut points and gate outputs of equal structure whose gate is still there
    anchors = {}
    for bit, driver in old.driver.items():
        leaf = old_cones.leaf(bit)
        if driver[0] == "port":
            anchors.setdefault(old_cones.hash(bit), ("bterm", driver[1]))
            continue
        _, name, pin = driver
        cell_type = old.cells[name][0]
        if name not in start.cells or base(start.cells[name][0]) != base(cell_type):
            if not (is_sequential(cell_type) and name in start.cells):
                continue
        if BUFFER.match(base(cell_type)) or base(cell_type) == TIE:
            continue
        anchors.setdefault(old_cones.hash(bit), ("iterm", name, pin))

    # Gate outputs of equal function count too, where both supports are
    # narrow: the copy of a changed module then taps its existing logic (the
    # merger's FIFO head, for one) in place of doubling it.
    by_support = defaultdict(list)
    for bit, driver in old.driver.items():
        if driver[0] != "cell" or old_cones.leaf(bit) is not None:
            continue
        name, pin = driver[1], driver[2]
        cell_type = old.cells[name][0]
        if BUFFER.match(base(cell_type)) or name not in start.cells or base(start.cells[name][0]) != base(cell_type):
            continue
        support = set()
        if old_cones.support(bit, support, MAX_TAP_SUPPORT) and support:
            by_support[frozenset(support)].append(bit)

    def equal_old_net(bit):
        support = set()
        if not new_cones.support(bit, support, MAX_TAP_SUPPORT) or not support:
            return None
        candidates = by_support.get(frozenset(support), [])
        if not candidates:
            return None
        ordered = sorted(support)
        variables, full = truth_variables(ordered)
        value = new_cones.truth(bit, variables, full, functions, {})
        for candidate in candidates:
            if old_cones.truth(candidate, variables, full, functions, {}) == value:
                _, name, pin = old.driver[candidate]
                return ("iterm", name, pin)
        return None

    # cones of the new synthesis down to those nets
    copied = {}
    nets = {}
    references = {}
    clocks = {}
    tapped = []

    def reference(bit):
        bit = new_cones.through(bit)
        if bit in references:
            return references[bit]
        leaf = new_cones.leaf(bit)
        key = new_cones.hash(bit)
        if leaf is not None and leaf[0] == "const":
            result = leaf
        elif leaf is not None and leaf[0] == "port":
            result = ("bterm", leaf[1])
        elif leaf is not None and leaf[0] == "register":
            name, pin = leaf[1], leaf[2]
            result = ("new_iterm", name, pin) if name in new_cells else ("iterm", name, pin)
        elif key in anchors:
            result = anchors[key]
        elif leaf is not None:
            fail(f"cut point {leaf[1]} has no net in the start database")
        elif equal_old_net(bit) is not None:
            result = equal_old_net(bit)
            tapped.append(result)
        else:
            _, name, pin = new.driver[bit]
            cell_type, pins = new.cells[name]
            net = f"eco1_net{len(nets)}"
            nets[bit] = net
            result = ("net", net)
            references[bit] = result
            copied[name] = cell_type
            for p, (direction, b) in pins.items():
                if direction == "input":
                    reference(b)
        references[bit] = result
        return result

    for point in changed:
        if point[0] == "entry":
            continue
        name, pin = point
        bit = new_points[point]
        if pin == "CLK":
            clocks[point] = clock_reference(new, new_cells, bit)
        else:
            reference(bit)
    entry_changes = [point for point in changed if point[0] == "entry"]
    if entry_changes:
        fail(f"inputs of kept instances still change: {entry_changes[:4]}")

    def ref_of(bit, point=None):
        if point in clocks:
            return clocks[point]
        if not isinstance(bit, int):
            return ("const", bit)
        bit = new_cones.through(bit)
        if bit in references:
            return references[bit]
        return reference(bit)

    lines = []
    for name in new_sequential:
        lines.append(f"register {tcl(name)} {new.cells[name][0]}")
    for name in sorted(copied):
        lines.append(f"gate {tcl('eco1/' + name)} {copied[name]}")
    for name in sorted(copied):
        for pin, (direction, bit) in sorted(new.cells[name][1].items()):
            if direction == "input":
                lines.append(f"pin {tcl('eco1/' + name)} {pin} " + " ".join(tcl(x) for x in ref_of(bit)))
            elif isinstance(bit, int) and bit in nets:
                lines.append(f"drive {tcl('eco1/' + name)} {pin} {nets[bit]}")
    for name in new_sequential:
        for pin, (direction, bit) in sorted(new.cells[name][1].items()):
            if direction == "input":
                lines.append(f"pin {tcl(name)} {pin} " + " ".join(tcl(x) for x in ref_of(bit, (name, pin))))
    for point in changed:
        name, pin = point
        if name not in new_cells:
            lines.append(f"reconnect {tcl(name)} {pin} " + " ".join(tcl(x) for x in ref_of(new_points[point], point)))
    with open(edits_file, "w") as channel:
        channel.write("# generated by scripts/eco_cones.py\n")
        channel.write("\n".join(lines) + "\n")

    kinds = Counter(base(cell_type) for cell_type in copied.values())
    taken = Counter(ref[0] for ref in references.values() if ref[0] not in ("net", "new_iterm"))
    with open(report_file, "w") as channel:
        def say(text):
            channel.write(text + "\n")
            print(f"eco_cones: {text}")
        say(f"modules changed by the patch: {', '.join(sorted(changed_types))}")
        say(f"instances kept: {', '.join(sorted(kept))}")
        say(f"cells: old synthesis {len(old.cells)}, new synthesis {len(new.cells)}, start database {len(start.cells)}")
        say(f"new cells of the new synthesis: {len(new_cells)}, of them {len(new_sequential)} registers and clock gates")
        say(f"end points compared: {len(checked)}, equal by structure {len(checked) - len(changed) - proved}, "
            f"equal by evaluation {proved}, changed {len(changed)} ({widths} too wide to evaluate)")
        say(f"gates copied: {len(copied)}, nets made: {len(nets)}, patch cells: {len(copied) + len(new_sequential)}")
        say(f"gate outputs of the start design tapped for equal function: {len(tapped)}")
        say("gates by kind: " + ", ".join(f"{k} {v}" for k, v in sorted(kinds.items())))
        say("nets of the start design taken: " + ", ".join(f"{k} {v}" for k, v in sorted(taken.items())))
        for point in changed:
            if point[0] not in new_cells:
                say(f"reconnected: {point[0]}/{point[1]}")


def clock_reference(new, new_cells, bit):
    driver = new.driver.get(bit)
    if driver is None:
        fail(f"undriven clock net (bit {bit})")
    if driver[0] == "port":
        return ("clock_root", driver[1])
    _, name, pin = driver
    cell_type = new.cells[name][0]
    if BUFFER.match(base(cell_type)):
        return clock_reference(new, new_cells, new.cells[name][1]["A"][1])
    if not CLOCK_GATE.match(base(cell_type)):
        fail(f"clock from {name} ({cell_type}) is neither a port nor a clock gate")
    if name in new_cells:
        return ("new_iterm", name, pin)
    return ("clock_gate", name, pin)


if __name__ == "__main__":
    main()
