#!/usr/bin/env python3
"""Delete exactly one line of an RTL copy, as a bad case for the four-state check."""

import pathlib
import re
import sys


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: rtl_edit.py CASE RTL_DIR")
    case, rtl = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
    settings = {}
    for line in case.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            key, _, value = line.partition(" ")
            settings[key] = value
    if "file" not in settings or "delete" not in settings:
        raise SystemExit(f"rtl_edit: {case} needs 'file NAME' and 'delete REGEX' lines")

    path = rtl / settings["file"]
    if not path.is_file():
        raise SystemExit(f"rtl_edit: no {path}")
    pattern = re.compile(settings["delete"])
    lines = path.read_text().splitlines(keepends=True)
    hits = [number for number, line in enumerate(lines) if pattern.search(line)]
    if len(hits) != 1:
        raise SystemExit(f"rtl_edit: '{settings['delete']}' matches {len(hits)} lines of {path}, not one")
    print(f"rtl_edit: deleted {path.name}:{hits[0] + 1}: {lines[hits[0]].strip()}")
    del lines[hits[0]]
    path.write_text("".join(lines))


if __name__ == "__main__":
    sys.exit(main())
