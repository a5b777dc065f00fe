"""Port slacks from the hand-off SDC against the mode SDC, per mode and corner."""

import argparse
import math
import sys


def read_figures(path, problems):
    """Ports {name: (direction, setup, hold)} and queries {text: count} of one side."""
    ports, queries = {}, {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        problems.append(f"cannot read {path}: {error.strerror}")
        return ports, queries
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] == "port" and len(fields) == 5:
            ports[fields[1]] = tuple(fields[2:])
        elif fields[0] == "query" and len(fields) == 3:
            queries[fields[2]] = fields[1]
        else:
            problems.append(f"cannot read line {number} of {path}: {line!r}")
    if not ports:
        problems.append(f"no port figures in {path}")
    return ports, queries


def figure(text):
    """A slack in ps, None for an untimed port; ValueError for anything else."""
    if text == "none":
        return None
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(text)
    return value


def compare(mode, corner, handoff_path, signoff_path, tolerance):
    problems = []
    handoff, handoff_queries = read_figures(handoff_path, problems)
    signoff, signoff_queries = read_figures(signoff_path, problems)
    worst = {"setup": (0.0, "-"), "hold": (0.0, "-")}
    timed = 0

    for port in sorted(set(handoff) - set(signoff)):
        problems.append(f"{port} is missing on the sign-off side")
    for port in sorted(set(signoff) - set(handoff)):
        problems.append(f"{port} is missing on the hand-off side")

    for port in sorted(set(handoff) & set(signoff)):
        if handoff[port][0] != signoff[port][0]:
            problems.append(f"{port} is {handoff[port][0]} in the netlist and {signoff[port][0]} in the database")
        counted = False
        for index, check in ((1, "setup"), (2, "hold")):
            try:
                ours, theirs = figure(handoff[port][index]), figure(signoff[port][index])
            except ValueError:
                problems.append(f"{port} {check}: cannot read '{handoff[port][index]}' or '{signoff[port][index]}'")
                continue
            if ours is None and theirs is None:
                continue
            if ours is None or theirs is None:
                side = "hand-off" if theirs is None else "sign-off"
                problems.append(f"{port} {check} is timed on the {side} side only")
                continue
            counted = True
            difference = ours - theirs
            if abs(difference) > abs(worst[check][0]):
                worst[check] = (difference, port)
            if abs(difference) > tolerance:
                problems.append(f"{port} {check} differs by {difference:+.3f} ps "
                                f"(hand-off {ours:.3f}, sign-off {theirs:.3f})")
        timed += counted

    for query in sorted(set(handoff_queries) | set(signoff_queries)):
        ours, theirs = handoff_queries.get(query, "missing"), signoff_queries.get(query, "missing")
        if ours != theirs or not ours.isdigit() or ours == "0":
            problems.append(f"[{query}] finds {ours} objects in the netlist and {theirs} in the database")

    row = {
        "mode": mode, "corner": corner, "ports": len(set(handoff) | set(signoff)), "timed": timed,
        "setup": worst["setup"], "hold": worst["hold"], "queries": len(handoff_queries),
    }
    return row, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference in ps")
    parser.add_argument("--text", required=True, help="table and verdict to write")
    parser.add_argument("figures", nargs="+", help="mode, corner, hand-off TSV, sign-off TSV, repeated")
    arguments = parser.parse_args()
    if len(arguments.figures) % 4:
        parser.error("figures come in fours")

    rows, problems = [], []
    for at in range(0, len(arguments.figures), 4):
        mode, corner, handoff_path, signoff_path = arguments.figures[at:at + 4]
        row, found = compare(mode, corner, handoff_path, signoff_path, arguments.tolerance)
        rows.append(row)
        problems += [f"{mode} {corner}: {problem}" for problem in found]

    lines = [
        f"Port slacks, hand-off SDC in OpenSTA minus mode SDC as signed off, tolerance {arguments.tolerance:g} ps",
        "",
        f"{'mode':<6} {'corner':<6} {'ports':>5} {'timed':>5} {'queries':>7}  "
        f"{'setup (ps)':>10}  {'port':<20}  {'hold (ps)':>10}  {'port':<20}",
    ]
    for row in rows:
        lines.append(
            f"{row['mode']:<6} {row['corner']:<6} {row['ports']:>5} {row['timed']:>5} {row['queries']:>7}  "
            f"{row['setup'][0]:>+10.3f}  {row['setup'][1]:<20}  {row['hold'][0]:>+10.3f}  {row['hold'][1]:<20}")
    lines.append("")
    shown = problems[:40]
    lines += shown
    if len(problems) > len(shown):
        lines.append(f"... and {len(problems) - len(shown)} more")
    lines.append("HANDOFF_SDC_CHECK " + ("FAIL" if problems else "PASS"))
    text = "\n".join(lines) + "\n"
    with open(arguments.text, "a") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
