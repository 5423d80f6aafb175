#!/usr/bin/env python3
"""Print an RST table of one level's sign-off figures in two runs, from their report.json files."""
import argparse
import json
import sys

# figure, label, unit, scale
FIGURES = [
    ("setup_slack_func_SS_ns", "Setup slack, func, SS", "ps", 1000.0),
    ("hold_slack_func_FF_ns", "Hold slack, func, FF", "ps", 1000.0),
    ("hold_slack_func_SS_ns", "Hold slack, func, SS", "ps", 1000.0),
    ("setup_slack_shift_SS_ns", "Setup slack, shift, SS", "ps", 1000.0),
    ("power_mw", "Power at TT", "mW", 1.0),
    ("macro_power_mw", "of it in SRAMs and partitions", "mW", 1.0),
    ("ir_drop_pct", "Static drop, worse rail", "%", 1.0),
    ("synth_cells", "Synthesized cells", "", 1.0),
    ("registers", "Registers", "", 1.0),
    ("placed_cells", "Placed cells", "", 1.0),
    ("cell_area_um2", "Cell area", "um2", 1.0),
    ("utilisation_pct", "Utilization, routed", "%", 1.0),
    ("wire_length_um", "Wire length", "um", 1.0),
    ("clock_latency_ns", "Clock insertion, SS", "ps", 1000.0),
    ("clock_skew_ns", "Clock skew, SS", "ps", 1000.0),
    ("mutants_percent", "Mutants caught", "%", 1.0),
    ("control_mutants_percent", "Control mutants caught", "%", 1.0),
    ("drc_violations", "DRC markers judged", "", 1.0),
]


def load(path):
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
    args = parser.parse_args()

    before_name, _, before_path = args.before.partition("=")
    after_name, _, after_path = args.after.partition("=")
    before = load(before_path)
    after = load(after_path)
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
            change = f"{delta:+,.1f}" if unit else f"{delta:+,.0f}"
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
