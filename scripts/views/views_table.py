"""Table of the port figures of the flat layout against the early and late timing models."""

import argparse
import csv
import sys

CHECKS = ("setup", "hold")


def read_figures(paths, side, problems):
    figures = {}
    for path in paths:
        try:
            with open(path, newline="") as handle:
                rows = list(csv.DictReader(handle, delimiter="\t"))
        except OSError as error:
            problems.append(f"cannot read {path}: {error}")
            continue
        if not rows:
            problems.append(f"{path} holds no figures")
        for row in rows:
            if row.get("side") != side:
                problems.append(f"{path}: a row of side {row.get('side')!r}, not {side}")
                continue
            key = (row["mode"], row["corner"], row["port"], row["check"])
            if row["check"] == "clock" or row["slack_ps"] == "none":
                figures[key] = row
                continue
            try:
                row["arrival"] = float(row["arrival_ps"])
                row["slack"] = float(row["slack_ps"])
            except (TypeError, ValueError):
                problems.append(f"{side} {' '.join(key)}: no figure ({row.get('slack_ps')})")
                continue
            figures[key] = row
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", nargs="+", required=True)
    parser.add_argument("--model", nargs="+", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--text", required=True)
    arguments = parser.parse_args()

    problems = []
    flat = read_figures(arguments.flat, "flat", problems)
    model = read_figures(arguments.model, "model", problems)
    views = {key[:2] for key in flat} | {key[:2] for key in model}
    if not views:
        problems.append("no figures at all")

    # Rows
    # Inputs compare slack, since the flat path ends at a register and the
    # model's at the block's pin. Outputs compare the arrival at the port:
    # setup on the late model, hold on the early one.
    rows = []
    summary = []
    corner_order = {"ss": 0, "ff": 1}
    for view in sorted(views, key=lambda view: (view[0], corner_order.get(view[1], 2), view[1])):
        mode, corner = view
        ports = sorted({key[2] for key in list(flat) + list(model) if key[:2] == view})
        worst = {check: None for check in CHECKS}
        compared = untimed = clocks = 0
        for port in ports:
            if (mode, corner, port, "clock") in flat or (mode, corner, port, "clock") in model:
                if (mode, corner, port, "clock") not in flat or (mode, corner, port, "clock") not in model:
                    problems.append(f"{mode} {corner} {port}: a clock on one side only")
                    continue
                clocks += 1
                rows.append({"mode": mode, "corner": corner, "port": port, "check": "-", "figure": "clock",
                             "result": "clock", "note": "the clock of the other ports' figures"})
                continue
            timed = 0
            for check in CHECKS:
                key = (mode, corner, port, check)
                row = {"mode": mode, "corner": corner, "port": port, "check": check}
                if key not in flat or key not in model:
                    side = "flat" if key not in flat else "model"
                    problems.append(f"{mode} {corner} {port} {check}: missing on the {side} side")
                    continue
                flat_row, model_row = flat[key], model[key]
                flat_timed = flat_row["slack_ps"] != "none"
                model_timed = model_row["slack_ps"] != "none"
                if not flat_timed and not model_timed:
                    rows.append(dict(row, figure="-", result="untimed", note="no path on either side"))
                    continue
                if flat_timed != model_timed:
                    side = "flat" if flat_timed else "model"
                    problems.append(f"{mode} {corner} {port} {check}: timed on the {side} side only")
                    rows.append(dict(row, figure="-", result="FAIL", note=f"timed on the {side} side only"))
                    continue
                timed += 1
                output = flat_row["direction"] == "output"
                figure = "slack" if not output else ("late arrival" if check == "setup" else "early arrival")
                value = "slack" if not output else "arrival"
                difference = model_row[value] - flat_row[value]
                within = abs(difference) <= arguments.tolerance
                if not within:
                    problems.append(f"{mode} {corner} {port} {check}: the model differs by {difference:.2f} ps")
                if worst[check] is None or abs(difference) > abs(worst[check][0]):
                    worst[check] = (difference, port)
                rows.append(dict(row, figure=figure, flat_ps=f"{flat_row[value]:.2f}",
                                 model_ps=f"{model_row[value]:.2f}", difference_ps=f"{difference:.2f}",
                                 result="ok" if within else "FAIL",
                                 note="estimate (SRAM typical view)" if flat_row["sram"] == "1" else ""))
            if timed:
                compared += 1
            else:
                untimed += 1
        summary.append((mode, corner, worst, compared, untimed, clocks))

    # Table
    columns = ["mode", "corner", "port", "check", "figure", "flat_ps", "model_ps", "difference_ps", "result", "note"]
    for row in rows:
        for column in columns:
            row.setdefault(column, "")
    with open(arguments.csv, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=columns)
        writer.writeheader()
        writer.writerows(rows)

    lines = [f"{arguments.label}, tolerance {arguments.tolerance:g} ps", ""]
    lines.append("Worst difference, model minus flat (hold on the early model, setup on the late one)")
    lines.append("")
    heads = ["mode", "corner", "hold_ps", "hold_port", "setup_ps", "setup_port", "ports_compared", "ports_untimed", "clocks"]
    table = []
    for mode, corner, worst, compared, untimed, clocks in summary:
        cells = [mode, corner]
        for check in ("hold", "setup"):
            cells += [f"{worst[check][0]:+.2f}", worst[check][1]] if worst[check] else ["none", "-"]
        table.append(cells + [str(compared), str(untimed), str(clocks)])
    widths = [max([len(head)] + [len(cells[index]) for cells in table]) for index, head in enumerate(heads)]
    lines.append("  ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip())
    lines.append("  ".join("-" * width for width in widths))
    for cells in table:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip())
    lines.append("")

    widths = {column: max([len(column)] + [len(row[column]) for row in rows]) for column in columns}
    lines.append("  ".join(column.ljust(widths[column]) for column in columns).rstrip())
    lines.append("  ".join("-" * widths[column] for column in columns))
    for row in rows:
        lines.append("  ".join(row[column].ljust(widths[column]) for column in columns).rstrip())
    lines.append("")
    for problem in problems:
        lines.append(f"ERROR: {problem}")
    verdict = "VIEWS_COMPARE FAIL" if problems else "VIEWS_COMPARE PASS"
    lines.append(verdict)
    with open(arguments.text, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:6 + len(table)]))
    for problem in problems[:40]:
        print(f"ERROR: {problem}")
    if len(problems) > 40:
        print(f"... {len(problems) - 40} more errors in {arguments.text}")
    print(verdict)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
