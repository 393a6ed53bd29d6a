"""Net activity of one scope of a SAIF file, as a table for the power report.

Usage: power_activity.py SAIF SCOPE OUT.tsv

SCOPE is the instance path in the file, with / between levels (for example
hsr_tb/dut/u_part0). Only the nets directly in that scope are taken, because
the layout database is flat. Names lose their escapes, so that they compare
with the router's net names.
"""

import re
import sys

TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+')


def fail(message):
    print(f"power activity: FAIL {message}")
    sys.exit(1)


def parse(text):
    stack = [[]]
    for token in TOKEN.findall(text):
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) == 1:
                fail("unbalanced ')' in the SAIF file")
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(token)
    if len(stack) != 1:
        fail("the SAIF file ends inside an open group, so it was cut short")
    if len(stack[0]) != 1 or not isinstance(stack[0][0], list) or stack[0][0][:1] != ["SAIFILE"]:
        fail("no SAIFILE group")
    return stack[0][0]


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def field(group, key):
    for item in group:
        if isinstance(item, list) and item[:1] == [key]:
            return item[1:]
    return None


def find_scope(group, path):
    if not path:
        return group
    for item in group:
        if isinstance(item, list) and item[:1] == ["INSTANCE"] and len(item) > 1 and plain(item[1]) == path[0]:
            return find_scope(item, path[1:])
    return None


def main():
    if len(sys.argv) != 4:
        fail("usage: power_activity.py SAIF SCOPE OUT.tsv")
    saif, scope, out = sys.argv[1:]
    try:
        with open(saif) as channel:
            text = channel.read()
    except OSError as error:
        fail(f"activity file {saif} cannot be read ({error.strerror})")
    if not text.strip():
        fail(f"activity file {saif} is empty")

    root = parse(text)
    duration = field(root, "DURATION")
    timescale = field(root, "TIMESCALE")
    if not duration or not timescale:
        fail("the SAIF file gives no DURATION or TIMESCALE")
    units = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
    scale = " ".join(timescale)
    match = re.fullmatch(r"(1|10|100)\s*(s|ms|us|ns|ps|fs)", scale)
    if not match:
        fail(f"unknown TIMESCALE {scale}")
    tick_ns = int(match.group(1)) * units[match.group(2)]
    duration_ns = float(duration[0]) * tick_ns
    if duration_ns <= 0:
        fail("the SAIF file has a duration of zero")

    group = find_scope(root, [part for part in scope.split("/") if part])
    if group is None:
        fail(f"scope {scope} is not in {saif}")
    nets = field(group, "NET")
    if not nets:
        fail(f"scope {scope} of {saif} holds no nets")

    rows = []
    for entry in nets:
        if not isinstance(entry, list) or not entry or isinstance(entry[0], list):
            fail(f"unparsed net entry {entry!r}")
        values = {}
        for item in entry[1:]:
            if not isinstance(item, list) or len(item) != 2:
                fail(f"unparsed value {item!r} of net {entry[0]}")
            values[item[0]] = float(item[1])
        if "TC" not in values or "T0" not in values or "T1" not in values:
            fail(f"net {entry[0]} lacks T0, T1 or TC")
        known = values["T0"] + values["T1"]
        duty = values["T1"] / known if known > 0 else 0.0
        rows.append((plain(entry[0]), int(values["TC"]), values["TC"] / duration_ns, duty,
                     values.get("TX", 0.0) * tick_ns / duration_ns))

    with open(out, "w") as channel:
        channel.write(f"# duration_ns\t{duration_ns:.3f}\n")
        channel.write("net\ttoggles\tdensity_per_ns\tduty\tx_share\n")
        for name, toggles, density, duty, x_share in rows:
            channel.write(f"{name}\t{toggles}\t{density:.6e}\t{duty:.6f}\t{x_share:.6f}\n")
    toggling = sum(1 for row in rows if row[1] > 0)
    print(f"power activity: {len(rows)} nets of {scope} over {duration_ns:.1f} ns, {toggling} toggle, written to {out}")


if __name__ == "__main__":
    main()
