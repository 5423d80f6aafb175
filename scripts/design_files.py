#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

LINK_WRAPPERS = ["afq_pkg.sv", "afq_sram_bank.sv", "afq_clock_gate.sv", "afq_sync.sv", "afq_reset_sync.sv"]


def from_rtl_folder(level, rtl):
    sources = sorted(rtl.glob("*.sv"))
    if level == "afq_link":
        sources = [p for p in sources if p.name.startswith("afq_link") or p.name in LINK_WRAPPERS]
    # Packages ahead of their users, afq_pkg first
    packages = [p for p in sources if p.name.endswith("_pkg.sv")]
    packages.sort(key=lambda p: (p.name != "afq_pkg.sv", p.name))
    return packages + [p for p in sources if p not in packages]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--designs", default="designs")
    parser.add_argument("--rtl", default="rtl")
    args = parser.parse_args()

    listing = Path(args.designs) / f"{args.level}.json"
    if listing.exists():
        files = [Path(f) for f in json.loads(listing.read_text())["files"]]
    else:
        files = from_rtl_folder(args.level, Path(args.rtl))

    missing = [str(f) for f in files if not f.is_file()]
    if not files or missing:
        sys.exit(f"design_files: {args.level}: no sources" if not files else f"design_files: missing {' '.join(missing)}")
    print(" ".join(str(f) for f in files))


if __name__ == "__main__":
    main()
