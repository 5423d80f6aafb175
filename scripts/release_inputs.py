#!/usr/bin/env python3
"""Compare the inputs that a sign-off run read with the files of a checkout.

Each sign-off run lists, under "inputs" in its report.json, every file that it read with its
SHA-256. This script hashes the same paths under a checkout (with its build folder) and prints one
line per file. It exits 0 only if every listed file exists there and hashes the same; a report with
no inputs, a missing file or a different hash fails it.

A GDS file carries the dates on which it and its cells were written, so a rebuild never hashes the
same. With --dated-root naming the folder that the run read (holding the file with the recorded
hash), a GDS file that differs is compared once more with every BGNLIB and BGNSTR date cleared in
both, and passes as "same but for its dates" only if those copies are equal.

    scripts/release_inputs.py --root CHECKOUT [--dated-root RUN_CHECKOUT] REPORT.json [...]
"""
import argparse
import hashlib
import json
import os
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def undated_sha256(path):
    """SHA-256 of a GDS stream with the dates of BGNLIB and BGNSTR records set to zero."""
    with open(path, "rb") as handle:
        data = bytearray(handle.read())
    offset = 0
    while offset + 4 <= len(data):
        length = int.from_bytes(data[offset:offset + 2], "big")
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad GDS record at byte {offset}")
        if data[offset + 2] in (0x01, 0x05):
            data[offset + 4:offset + length] = bytes(length - 4)
        if data[offset + 2] == 0x04:
            break
        offset += length
    else:
        raise ValueError(f"{path}: no ENDLIB record")
    return hashlib.sha256(bytes(data)).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--root", required=True, help="checkout whose files are compared")
    parser.add_argument("--dated-root", help="checkout that the run read, for GDS dates")
    parser.add_argument("reports", nargs="+", help="report.json of each run")
    args = parser.parse_args()

    failed = 0
    for report_path in args.reports:
        with open(report_path) as handle:
            report = json.load(handle)
        inputs = report.get("inputs")
        if not isinstance(inputs, dict) or not inputs:
            print(f"FAIL {report_path}: no inputs listed")
            failed += 1
            continue
        name = report.get("name", "?")
        same = 0
        for path, recorded in sorted(inputs.items()):
            local = os.path.join(args.root, path)
            if not os.path.isfile(local):
                print(f"FAIL {name} {path}: missing")
                failed += 1
            elif sha256(local) != recorded:
                original = os.path.join(args.dated_root, path) if args.dated_root else None
                if (path.endswith(".gds") and original and os.path.isfile(original)
                        and sha256(original) == recorded
                        and undated_sha256(local) == undated_sha256(original)):
                    print(f"same but for its dates: {name} {path}")
                    same += 1
                else:
                    print(f"FAIL {name} {path}: {sha256(local)[:16]} against {recorded[:16]}")
                    failed += 1
            else:
                same += 1
        print(f"{name}: {same} of {len(inputs)} inputs hash the same (verdict {report.get('verdict')}, "
              f"release {report.get('release')})")
    print("release inputs: " + ("PASS" if not failed else f"FAIL, {failed} differences"))
    return 0 if not failed else 1


if __name__ == "__main__":
    sys.exit(main())
