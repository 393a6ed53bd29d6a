import re
import sys

LINE = re.compile(r"^TRACE (\d+)((?: u_part\d [01x] [01x] \S+ \S+ \S+ \S+ \S+){4}) PORTS (.+)$")


def read(path):
    edges = []
    verdict = None
    with open(path) as log:
        for text in log:
            text = text.rstrip("\n")
            if text.startswith("TRACE "):
                match = LINE.match(text)
                if not match:
                    sys.exit(f"ERROR: unparsed trace line in {path}: {text[:120]}")
                fields = match.group(2).split()
                parts = {fields[index]: fields[index + 1:index + 8] for index in range(0, len(fields), 8)}
                edges.append((int(match.group(1)), parts, match.group(3)))
            elif text in ("BENCH PASS", "BENCH FAIL") or text.startswith("BENCH FAIL"):
                verdict = text
    if not edges:
        sys.exit(f"ERROR: no trace lines in {path}")
    return edges, verdict


def main():
    run, design_log, mutant_log = sys.argv[1:4]
    design, design_verdict = read(design_log)
    mutant, mutant_verdict = read(mutant_log)
    if design_verdict != "BENCH PASS":
        sys.exit(f"ERROR: {run}: the bench does not pass on the design ({design_verdict})")
    if len(design) != len(mutant):
        print(f"{run}: {len(design)} edges on the design and {len(mutant)} on the mutant")

    # fields of a partition: reset_n eval_valid eval_pass pass_index old_covered win pixel_write
    names = ["reset_n", "eval_valid", "eval_pass", "pass_index", "old_covered", "win", "pixel_write"]
    first = {}
    counts = {}
    eval_pass_cycles = []
    phases = {}
    low_edges = {}
    released = set()
    for (edge, design_parts, design_ports), (_, mutant_parts, mutant_ports) in zip(design, mutant):
        for part, values in design_parts.items():
            if values[0] == "1":
                released.add(part)
                low_edges[part] = 0
            elif values[0] == "0":
                low_edges[part] = low_edges.get(part, 0) + 1
            if values[2] != mutant_parts[part][2]:
                if low_edges.get(part, 0) == 0 and values[0] != "1":
                    phase = "power-up before the reset"
                elif part not in released:
                    phase = f"power-up, reset edge {low_edges[part]}"
                elif values[0] == "1":
                    phase = "out of reset"
                else:
                    phase = f"reset edge {low_edges[part]}"
                if "1" in (values[1], mutant_parts[part][1]):
                    phase += " with eval_valid set"
                phases[phase] = phases.get(phase, 0) + 1
            for name, value, other in zip(names, values, mutant_parts[part]):
                if value != other:
                    counts[name] = counts.get(name, 0) + 1
                    first.setdefault(name, (edge, part, value, other))
            if values[2] != mutant_parts[part][2]:
                eval_pass_cycles.append((edge, part, values[0], values[1], values[2], mutant_parts[part][2]))
        if design_ports != mutant_ports:
            counts["ports"] = counts.get("ports", 0) + 1
            first.setdefault("ports", (edge, "top", design_ports, mutant_ports))

    print(f"{run}: {min(len(design), len(mutant))} edges, bench {design_verdict} on the design, {mutant_verdict} on the mutant")
    for name in names + ["ports"]:
        if name in counts:
            edge, part, value, other = first[name]
            verb = "differ" if name == "ports" else "differs"
            print(f"  {name} {verb} at {counts[name]} edges, first at edge {edge} in {part}: {value[:60]} against {other[:60]}")
        else:
            print(f"  {name} equal at every edge")
    for phase, count in sorted(phases.items()):
        print(f"  eval_pass differs at {count} edges of {phase}")
    for edge, part, reset_n, eval_valid, value, other in eval_pass_cycles[:6]:
        print(f"  edge {edge} {part}: reset_n {reset_n}, eval_valid {eval_valid}, eval_pass {value} on the design, {other} on the mutant")
    ports_equal = "ports" not in counts and len(design) == len(mutant) and design_verdict == mutant_verdict
    print(f"{run}: ports {'equal' if ports_equal else 'differ'}")
    return 0 if ports_equal else 1


if __name__ == "__main__":
    sys.exit(main())
