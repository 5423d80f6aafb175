#!/usr/bin/env python3
import argparse
import hashlib
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("files", nargs="*")
    parser.add_argument("--text", action="append", default=[], help="settings that count as inputs")
    args = parser.parse_args()

    digest = hashlib.sha256()
    for text in args.text:
        digest.update(b"text\0" + text.encode() + b"\0")
    for name in args.files:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp: missing input {name}")
        digest.update(b"file\0" + name.encode() + b"\0")
        digest.update(hashlib.sha256(path.read_bytes()).digest())

    stamp = Path(args.stamp)
    line = digest.hexdigest() + "\n"
    if stamp.exists() and stamp.read_text() == line:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(line)
    print(f"stamp: {stamp} changed")


if __name__ == "__main__":
    main()
