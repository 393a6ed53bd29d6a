#!/usr/bin/env python3
"""Count the nets on the over-capacity gcell edges of a window by the
register that roots each net's buffer chain.

Usage: congestion_roots.py CONGESTION_RPT NETLIST X0 Y0 X1 Y1 [COUNT]

CONGESTION_RPT is the router's congestion report of a route stage, NETLIST
the same stage's Verilog. An edge counts when the centre of its box lies in
the window (um). Each net listed on it is followed back through the repair
buffers (cells named load_slew*) to the cell that drives the chain, and
counted under that cell's name with bit indices folded, such as
u_sequencer/stage_hi[]. The report's header gives the edges and net entries
in the window; the COUNT largest groups follow (default 25). The script
stops with an error on a report line or netlist statement that it cannot
read, or when the window holds no edge.
"""
import collections
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}


def fail(message):
    sys.exit(f"congestion_roots: {message}")


def read_report(path):
    edges = []
    edge = None
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("violation type:"):
                edge = {}
                edges.append(edge)
            elif edge is None:
                fail(f"{path}:{number}: line before the first violation: {text}")
            elif text.startswith("srcs:"):
                edge["nets"] = [name[4:].replace("\\", "") for name in text.split()[1:] if name.startswith("net:")]
            elif text.startswith("comment:"):
                match = re.search(r"congestion:(\d+)", text)
                if not match:
                    fail(f"{path}:{number}: no congestion figure: {text}")
                edge["over"] = int(match.group(1))
            elif text.startswith("bbox"):
                values = re.findall(r"-?[\d.]+", text)
                if len(values) < 4:
                    fail(f"{path}:{number}: no box: {text}")
                edge["box"] = tuple(float(value) for value in values[:4])
            else:
                fail(f"{path}:{number}: unread line: {text}")
    for edge in edges:
        if "box" not in edge or "nets" not in edge:
            fail(f"{path}: a violation without its box or nets")
    return edges


def read_netlist(path):
    with open(path) as channel:
        text = channel.read()
    driver = {}
    buffer_input = {}
    statements = 0
    for match in re.finditer(r"\n\s*(\S+)\s+(\\?\S+)\s*\((.*?)\);", text, re.S):
        cell, inst, body = match.group(1), match.group(2).replace("\\", ""), match.group(3)
        if cell in {"module", "input", "output", "wire", "assign"}:
            continue
        statements += 1
        for pin in re.finditer(r"\.(\w+)\(\s*(\\?[^\s()]+)\s*\)", body):
            name, net = pin.group(1), pin.group(2).replace("\\", "")
            if name in OUTPUT_PINS:
                driver[net] = inst
            elif inst.startswith("load_slew") and name == "A":
                buffer_input[inst] = net
    if statements == 0:
        fail(f"{path}: no cell instance read")
    return driver, buffer_input


def root(net, driver, buffer_input):
    seen = set()
    while net in driver and driver[net].startswith("load_slew") and net not in seen:
        seen.add(net)
        inst = driver[net]
        if inst not in buffer_input:
            fail(f"repair buffer {inst} has no input net")
        net = buffer_input[inst]
    return driver.get(net, net)


def group(name):
    name = re.sub(r"\$.*", "", name)
    name = re.sub(r"\.data\[\d+\]", ".data", name)
    name = re.sub(r"\[\d+\]", "[]", name)
    if "/" not in name:
        name = re.sub(r"\d+", "N", name)
    return name


def main():
    if len(sys.argv) not in (7, 8):
        fail("usage: congestion_roots.py CONGESTION_RPT NETLIST X0 Y0 X1 Y1 [COUNT]")
    report, netlist = sys.argv[1], sys.argv[2]
    x0, y0, x1, y1 = (float(value) for value in sys.argv[3:7])
    count = int(sys.argv[7]) if len(sys.argv) == 8 else 25
    edges = read_report(report)
    driver, buffer_input = read_netlist(netlist)
    groups = collections.Counter()
    inside = 0
    entries = 0
    for edge in edges:
        box = edge["box"]
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        if not (x0 <= x <= x1 and y0 <= y <= y1):
            continue
        inside += 1
        for net in edge["nets"]:
            entries += 1
            groups[group(root(net, driver, buffer_input))] += 1
    if inside == 0:
        fail(f"no edge over capacity in the window {x0} {y0} {x1} {y1}")
    print(f"congestion_roots: {inside} edges over capacity in the window, {entries} net entries")
    for name, number in groups.most_common(count):
        print(f"{number:7d}  {name}")


if __name__ == "__main__":
    main()
