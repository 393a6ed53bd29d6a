#!/usr/bin/env python3
# Usage: power_table.py OUT.tsv [--releases=OLD,NEW] LEVEL:OLD_POWER_DIR:OLD_REPORT:NEW_POWER_DIR:NEW_REPORT ...
# Power of each level against an earlier release (2.2 unless named): sign-off's figures from each
# run's report.json (the top's own logic as power_mw - macro_power_mw) and
# the flow's report on the final layouts by class.
import json
import os
import sys


def fail(message):
    sys.exit(f"power table: {message}")


def signoff(path):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    figures = json.load(open(path)).get("figures", {})
    for name in ("power_mw", "macro_power_mw", "workload_ns"):
        if name not in figures:
            fail(f"{path} has no {name}")
    return figures["power_mw"] - figures["macro_power_mw"], figures["workload_ns"]


def classes(folder):
    path = os.path.join(folder, "power.tsv")
    if not os.path.exists(path):
        fail(f"{path} is missing")
    table = {}
    for number, line in enumerate(open(path)):
        fields = line.rstrip("\n").split("\t")
        if number == 0:
            if fields[:6] != ["class", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw"]:
                fail(f"{path} has no class table")
            continue
        if fields[0] in ("physical", "macro"):
            continue
        table[fields[0]] = (int(fields[1]), float(fields[5]))
    if not table:
        fail(f"{path} holds no class")
    return table


out = sys.argv[1]
entries = sys.argv[2:]
names = ("2.2", "3.0")
if entries and entries[0].startswith("--releases="):
    names = tuple(entries[0].split("=", 1)[1].split(","))
    entries = entries[1:]
rows = ["level\tfigure\trelease_%s_mw\trelease_%s_mw\tchange_mw\tchange_pct" % names]
for entry in entries:
    parts = entry.split(":")
    if len(parts) != 5:
        fail(f"argument '{entry}' is not LEVEL:OLD_DIR:OLD_REPORT:NEW_DIR:NEW_REPORT")
    level, old_dir, old_report, new_dir, new_report = parts
    old_figure, old_ns = signoff(old_report)
    new_figure, new_ns = signoff(new_report)
    pairs = [("sign-off, logic power", old_figure, new_figure)]
    old_classes = classes(old_dir)
    new_classes = classes(new_dir)
    if set(old_classes) != set(new_classes):
        fail(f"{level}: the class lists of {old_dir} and {new_dir} differ")
    for name in old_classes:
        pairs.append((f"flow report, {name}", old_classes[name][1], new_classes[name][1]))
    pairs.append(("flow report, total", sum(v[1] for v in old_classes.values()),
                  sum(v[1] for v in new_classes.values())))
    for figure, old, new in pairs:
        change = new - old
        percent = 100.0 * change / old if old else 0.0
        rows.append(f"{level}\t{figure}\t{old:.3f}\t{new:.3f}\t{change:+.3f}\t{percent:+.1f}")
    rows.append(f"{level}\tworkload_ns\t{old_ns:.1f}\t{new_ns:.1f}\t\t")
with open(out, "w") as channel:
    channel.write("\n".join(rows) + "\n")
print("\n".join(rows))
