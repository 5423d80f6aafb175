#!/usr/bin/env python3
"""Fail on any instance of the withdrawn SRAM shape in Verilog netlists."""

import re
import sys
from pathlib import Path

WITHDRAWN = "fakeram_256x128"


def main():
    if len(sys.argv) < 2:
        print("usage: check_withdrawn.py NETLIST...", file=sys.stderr)
        return 2
    found = 0
    for name in sys.argv[1:]:
        path = Path(name)
        if not path.is_file():
            print(f"check_withdrawn: FAIL: {name} does not exist", file=sys.stderr)
            return 1
        text = path.read_text()
        if "module" not in text:
            print(f"check_withdrawn: FAIL: {name} holds no module", file=sys.stderr)
            return 1
        hits = re.findall(rf"^\s*\\?{WITHDRAWN}\s+(\S+)", text, re.M)
        for instance in hits:
            print(f"check_withdrawn: {name}: instance {instance} of {WITHDRAWN}")
        found += len(hits)
        macros = len(re.findall(r"^\s*\\?fakeram\w*\s+\S+", text, re.M))
        print(f"check_withdrawn: {name}: {macros} SRAM instances, {len(hits)} of the withdrawn shape")
    if found:
        print(f"check_withdrawn: FAIL: {found} instances of {WITHDRAWN}")
        return 1
    print("check_withdrawn: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
