"""Table of the port figures of the flat layout against the timing models."""

import argparse
import csv
import sys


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
            key = (row["mode"], row["port"], row["check"])
            try:
                row["arrival"] = float(row["arrival_ps"])
                row["required"] = float(row["required_ps"])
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
    ports = sorted({key[:2] for key in flat} | {key[:2] for key in model})
    if not ports:
        problems.append("no figures at all")

    # Rows
    # Inputs compare slack, since the flat path ends at a register and the
    # model's at the block's pin. Outputs compare the arrival at the port.
    rows = []
    for mode, port in ports:
        for check in ("setup", "hold"):
            key = (mode, port, check)
            if key not in flat or key not in model:
                side = "flat" if key not in flat else "model"
                problems.append(f"{mode} {port} {check}: missing on the {side} side")
                continue
            flat_row = flat[key]
            output = flat_row["endpoint"] == port
            note = []
            if output:
                figure = "arrival"
                flat_value = flat_row["arrival"]
                model_value = model[key]["arrival"]
                if check == "hold":
                    late = flat.get((mode, port, "hold_late"))
                    if late is None:
                        problems.append(f"{mode} {port}: no late arrival on the flat side")
                        continue
                    figure = "arrival (late)"
                    flat_value = late["arrival"]
                    note.append(f"early arrival {flat_row['arrival']:.1f}, "
                                f"{model_value - flat_row['arrival']:+.1f} ps in the model")
            else:
                figure = "slack"
                flat_value = flat_row["slack"]
                model_value = model[key]["slack"]
            if flat_row["sram"] == "1":
                note.insert(0, "estimate (SRAM typical view)")
            difference = model_value - flat_value
            within = abs(difference) <= arguments.tolerance
            if not within:
                problems.append(f"{mode} {port} {check}: the model differs by {difference:.2f} ps")
            rows.append({
                "mode": mode, "port": port, "check": check, "figure": figure,
                "flat_ps": f"{flat_value:.2f}", "model_ps": f"{model_value:.2f}",
                "difference_ps": f"{difference:.2f}", "result": "ok" if within else "FAIL",
                "note": "; ".join(note),
            })

    # Table
    columns = ["mode", "port", "check", "figure", "flat_ps", "model_ps", "difference_ps", "result", "note"]
    with open(arguments.csv, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=columns)
        writer.writeheader()
        writer.writerows(rows)
    widths = {column: max([len(column)] + [len(row[column]) for row in rows]) for column in columns}
    lines = [f"{arguments.label}, tolerance {arguments.tolerance:g} ps", ""]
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
    print("\n".join(lines))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
