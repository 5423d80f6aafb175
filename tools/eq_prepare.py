#!/usr/bin/env python3
import argparse
import re
import shutil
import sys
from pathlib import Path

LOOSE_KINDS = {"x", "undriven", "full_case", "parallel_case"}


def drop_output_ports(text, top, ports):
    """Turn the named outputs of the top module into plain wires."""
    header = re.search(rf"module\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"eq_prepare: module {top} not found in the netlist")
    names = [n.strip() for n in header.group(1).split(",")]
    kept = [n for n in names if n not in ports]
    if len(names) - len(kept) != len(ports):
        sys.exit(f"eq_prepare: ports {' '.join(ports)} not all in the header of {top}")
    text = text[: header.start(1)] + ", ".join(kept) + text[header.end(1):]
    for port in ports:
        text, count = re.subn(rf"\boutput\b(\s*(?:\[[^\]]*\])?\s*){re.escape(port)}\s*;", rf"wire\1{port};", text, count=1)
        if count != 1:
            sys.exit(f"eq_prepare: no output declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="real working folder of the check")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--hints", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--scan-enable")
    parser.add_argument("--scan-outputs", nargs="*", default=[])
    parser.add_argument("--wall", type=int, required=True)
    parser.add_argument("--threads", type=int, required=True)
    args = parser.parse_args()

    work = Path(args.dir)
    inputs = work / "in"
    findings = inputs / "ref.findings"
    if not (inputs / "ref.v").is_file() or not findings.is_file():
        sys.exit("eq_prepare: the reference is missing")

    netlist = Path(args.netlist).read_text()
    if args.scan_outputs:
        netlist = drop_output_ports(netlist, args.top, args.scan_outputs)
    (inputs / "net.v").write_text(netlist)
    if (inputs / "hints").exists():
        shutil.rmtree(inputs / "hints")
    shutil.copytree(args.hints, inputs / "hints")

    # An x of the reference may take any value only where the RTL leaves values open.
    kinds = {line.split()[0] for line in findings.read_text().splitlines() if line.strip()}
    loose = sorted(kinds & LOOSE_KINDS)
    golden_x = "dont_care" if loose else "free"

    quoted = lambda items: "[" + ", ".join(f"'{item}'" for item in items) + "]"
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.lib)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
        "hints: ['in/hints']",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    # glitches and crossings between clocks are left to the sign-off's own checks
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if args.scan_enable:
        lines.append(f"constants: {{{args.scan_enable}: 0}}")
    (work / "job.yaml").write_text("\n".join(lines) + "\n")
    print(f"eq_prepare: golden_x {golden_x}" + (f" ({' '.join(loose)} in the findings)" if loose else "")
          + (f", scan held off, {' '.join(args.scan_outputs)} removed" if args.scan_outputs else ""))


if __name__ == "__main__":
    main()
