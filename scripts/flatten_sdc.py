#!/usr/bin/env python3
import re
import sys
from pathlib import Path

LOCAL = re.compile(r"^(\s*)source \[file join \[file dirname \[info script\]\] (\S+)\]\s*$")


def expand(path, depth=0):
    if depth > 8:
        sys.exit(f"flatten_sdc: {path} sources too deep")
    lines = []
    for line in path.read_text().splitlines():
        match = LOCAL.match(line)
        if not match:
            lines.append(line)
            continue
        piece = path.parent / match.group(2)
        if not piece.is_file():
            sys.exit(f"flatten_sdc: {path} sources missing {piece}")
        lines.append(f"{match.group(1)}# from {piece.name}")
        lines += [match.group(1) + inner if inner else inner for inner in expand(piece, depth + 1)]
    return lines


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: flatten_sdc.py MODE.sdc")
    print("\n".join(expand(Path(sys.argv[1]))))
