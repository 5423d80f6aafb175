#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

LOCAL = re.compile(r"^(\s*)source \[file join \[file dirname \[info script\]\] (\S+)\]\s*$")
ARRIVAL_HELPER = re.compile(r"^(\s*)source \S*/sdc\.tcl\s*$")
OTHER_SOURCE = re.compile(r"^\s*source\b")

# A plain stand-in for the sign-off helper's at_mean_arrival. With an ideal clock both give the bare
# clock. With a propagated clock the chip team names the reference register, which only a timing
# session of the layout can find.
STANDALONE_ARRIVAL = r"""# PORT BUDGET REFERENCE
# The port budgets count from the mean clock arrival at the registers, which is the clock edge while
# the clock is ideal. With a propagated clock, set reference_pin(CLOCK) to the clock pin of a
# register at the mean arrival before this file is read.
proc at_mean_arrival {clock} {
    if {[info exists ::reference_pin($clock)]} {
        return [list -clock $clock -reference_pin [get_pins $::reference_pin($clock)]]
    }
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        error "at_mean_arrival: $clock is propagated, so set reference_pin($clock) to a register clock pin at its mean arrival"
    }
    return [list -clock $clock]
}"""


def expand(path, standalone, depth=0):
    if depth > 8:
        sys.exit(f"flatten_sdc: {path} sources too deep")
    lines = []
    for line in path.read_text().splitlines():
        match = LOCAL.match(line)
        if match:
            piece = path.parent / match.group(2)
            if not piece.is_file():
                sys.exit(f"flatten_sdc: {path} sources missing {piece}")
            lines.append(f"{match.group(1)}# from {piece.name}")
            lines += [match.group(1) + inner if inner else inner for inner in expand(piece, standalone, depth + 1)]
            continue
        if standalone:
            helper = ARRIVAL_HELPER.match(line)
            if helper:
                lines += [helper.group(1) + inner if inner else inner for inner in STANDALONE_ARRIVAL.splitlines()]
                continue
            if OTHER_SOURCE.match(line):
                sys.exit(f"flatten_sdc: {path} sources a file outside the constraints: {line.strip()}")
        lines.append(line)
    return lines


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Inline the constraint files that an SDC sources beside it.")
    parser.add_argument("sdc", type=Path, help="the mode's SDC, such as constraints/afq_top_func.sdc")
    parser.add_argument("--standalone", action="store_true",
                        help="replace the sign-off helper by a plain definition and refuse any other source, "
                             "for an SDC read with only the hand-off views and the kit")
    options = parser.parse_args()
    print("\n".join(expand(options.sdc, options.standalone)))
