#!/usr/bin/env python3
# Hand-off LEF with pin haddr[2] moved 1 um up its edge
import re
import sys

source, target = sys.argv[1:]
lines = open(source).read().split("\n")
pin = None
moved = 0
for index, line in enumerate(lines):
    name = re.match(r"\s*PIN (\S+)\s*$", line)
    if name:
        pin = name.group(1)
    rect = re.match(r"(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;\s*)$", line)
    if pin == "haddr[2]" and rect and not moved:
        lead, x0, y0, x1, y1, tail = rect.groups()
        lines[index] = f"{lead}{x0} {float(y0) + 1:g} {x1} {float(y1) + 1:g}{tail}"
        moved += 1
if moved != 1:
    sys.exit(f"abstract_pin_moved: no RECT of pin haddr[2] in {source}")
open(target, "w").write("\n".join(lines))
