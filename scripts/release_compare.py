#!/usr/bin/env python3
"""Print an RST table of one level's sign-off figures in two runs, from their report.json files."""
import argparse
import json
import sys

# figure, label, unit, scale. The keys are those that both report.json and runs/signoff.csv hold,
# so that a release whose reports are gone can be compared from its committed record.
FIGURES = [
    ("setup_slack_ns", "Setup slack, worst (SS)", "ps", 1000.0),
    ("hold_slack_ns", "Hold slack, worst (FF)", "ps", 1000.0),
    ("power_mw", "Power at TT", "mW", 1.0),
    ("ir_drop_pct", "Static drop, worse rail", "%", 1.0),
    ("synth_cells", "Synthesized cells", "", 1.0),
    ("cell_area_um2", "Cell area", "um2", 1.0),
    ("utilisation_pct", "Utilization, routed", "%", 1.0),
    ("wire_length_um", "Wire length", "um", 1.0),
    ("timed_endpoints", "Timed endpoints", "", 1.0),
    ("bench_cycles", "Bench cycles, first run", "", 1.0),
]


def load(path, level):
    """A report.json, or the rows of one level in a signoff.csv."""
    if path.endswith(".csv"):
        figures = {}
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            sys.exit(f"release_compare: {path}: {error}")
        if not lines or lines[0] != "name,figure,value":
            sys.exit(f"release_compare: {path} is not a sign-off record")
        for number, line in enumerate(lines[1:], 2):
            fields = line.split(",")
            if len(fields) != 3:
                sys.exit(f"release_compare: {path} line {number} unread: {line}")
            if fields[0] == level:
                try:
                    figures[fields[1]] = float(fields[2])
                except ValueError:
                    sys.exit(f"release_compare: {path} line {number} unread: {line}")
        if not figures:
            sys.exit(f"release_compare: {path} holds no row of {level}")
        return {"top": level, "verdict": "(record)", "figures": figures}
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"release_compare: {path}: {error}")
    if "figures" not in report or "verdict" not in report:
        sys.exit(f"release_compare: {path} holds no figures or verdict")
    return report


def show(key, value, unit, scale):
    if value is None:
        return "n/a"
    value *= scale
    if "slack" in key:
        return f"{value:+.1f}"
    if unit == "ps":
        return f"{value:.1f}"
    if unit in ("mW", "%"):
        return f"{value:.2f}"
    return f"{value:,.0f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="NAME=report.json")
    parser.add_argument("--after", required=True, help="NAME=report.json")
    parser.add_argument("--level", required=True, help="the level whose rows a signoff.csv gives")
    parser.add_argument("--set", action="append", default=[],
                        help="before|after:FIGURE=VALUE, a figure that the file lacks, from a record")
    args = parser.parse_args()

    before_name, _, before_path = args.before.partition("=")
    after_name, _, after_path = args.after.partition("=")
    before = load(before_path, args.level)
    after = load(after_path, args.level)
    for entry in args.set:
        side, _, assignment = entry.partition(":")
        key, _, value = assignment.partition("=")
        if side not in ("before", "after") or not key or not value:
            sys.exit(f"release_compare: --set {entry} unread")
        try:
            (before if side == "before" else after)["figures"][key] = float(value)
        except ValueError:
            sys.exit(f"release_compare: --set {entry} unread")
    if before.get("top") != after.get("top"):
        sys.exit(f"release_compare: the reports are of {before.get('top')} and {after.get('top')}")

    rows = [("Figure", before_name, after_name, "Change")]
    rows.append(("Verdict", before["verdict"], after["verdict"], ""))
    for key, label, unit, scale in FIGURES:
        old = before["figures"].get(key)
        new = after["figures"].get(key)
        if old is None and new is None:
            continue
        change = ""
        if old is not None and new is not None:
            delta = (new - old) * scale
            if unit == "ps":
                change = f"{delta:+.1f}"
            elif unit in ("mW", "%"):
                change = f"{delta:+.2f}"
            else:
                change = f"{delta:+,.0f}"
        label = f"{label} ({unit})" if unit else label
        rows.append((label, show(key, old, unit, scale), show(key, new, unit, scale), change))

    widths = [max(len(row[column]) for row in rows) for column in range(4)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip())
    print(rule)
    for row in rows[1:]:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
