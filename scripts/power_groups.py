#!/usr/bin/env python3
"""Power by instance group from the sign-off run's per-instance power.

usage: power_groups.py INSTANCES_TSV [MACRO_FIXED_MW]
"""
import csv
import sys


def group(instance, cell):
    if cell.startswith("fakeram"):
        return "macros (Liberty)"
    if cell.startswith("ICG"):
        return "clock gates"
    base = instance.rsplit("/", 1)[-1]
    if base.startswith("spare_"):
        return "spare cells (spare_*)"
    if base.startswith("clkload"):
        return "dummy loads (clkload*)"
    if base.startswith("clkbuf"):
        return "clock buffers (clkbuf*)"
    if base.startswith("delaybuf"):
        return "tree delay buffers (delaybuf*)"
    if cell.startswith(("SDF", "DFF")):
        return "flops"
    return "combinational, repair, taps, fill"


order = [
    "flops",
    "clock buffers (clkbuf*)",
    "dummy loads (clkload*)",
    "tree delay buffers (delaybuf*)",
    "clock gates",
    "spare cells (spare_*)",
    "combinational, repair, taps, fill",
    "macros (Liberty)",
]

if len(sys.argv) not in (2, 3):
    sys.exit(__doc__.strip())
fixed = float(sys.argv[2]) if len(sys.argv) == 3 else 0.0
count = {name: 0 for name in order}
power = {name: 0.0 for name in order}
with open(sys.argv[1], newline="") as table:
    rows = csv.DictReader(table, delimiter="\t")
    missing = {"instance", "cell", "total_w"} - set(rows.fieldnames or [])
    if missing:
        sys.exit(f"power_groups: {sys.argv[1]} has no column {', '.join(sorted(missing))}")
    for line, row in enumerate(rows, start=2):
        try:
            watts = float(row["total_w"])
        except (TypeError, ValueError):
            sys.exit(f"power_groups: line {line} of {sys.argv[1]} has no number in total_w")
        name = group(row["instance"], row["cell"])
        count[name] += 1
        power[name] += watts * 1e3

if sum(count.values()) == 0:
    sys.exit(f"power_groups: {sys.argv[1]} lists no instance")
cells = sum(power[name] for name in order if name != "macros (Liberty)")
print(f"{'group':32s} {'instances':>9s} {'mW':>8s}")
for name in order:
    print(f"{name:32s} {count[name]:9d} {power[name]:8.2f}")
print(f"{'standard cells':32s} {sum(count[n] for n in order[:-1]):9d} {cells:8.2f}")
if fixed:
    print(f"{'macros, fixed':32s} {'':9s} {fixed:8.2f}")
print(f"{'total':32s} {sum(count.values()):9d} {cells + power['macros (Liberty)'] + fixed:8.2f}")
