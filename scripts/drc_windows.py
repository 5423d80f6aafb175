#!/usr/bin/env python3
"""List the DRC windows that sign-off runs drew, and how many of the die's they cover."""
import argparse
import sys
from pathlib import Path

import klayout.db as db

# Layers whose extent tells one window from another: n-well, then gate, then fin.
MARK_LAYERS = [(1, 0), (7, 0), (2, 0)]


def window_mark(path):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    if top is None:
        raise ValueError("no top cell")
    for layer, datatype in MARK_LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if not region.is_empty():
            return region.bbox().to_dtype(layout.dbu)
    box = top.dbbox()
    if box.empty():
        raise ValueError("no shapes")
    return box


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--windows", type=int, required=True, help="the die's windows, as the run notes")
    parser.add_argument("runs", nargs="+", help="NAME=FOLDER, each a run's drc folder")
    args = parser.parse_args()

    # The map's tiles split the die as evenly as the window count allows.
    width, height = args.die
    columns = max(1, round(width / 10.0))
    rows = max(1, round(height / 10.0))
    while columns * rows < args.windows:
        if width / columns >= height / rows:
            columns += 1
        else:
            rows += 1

    seen = {}
    failed = False
    for entry in args.runs:
        name, _, folder = entry.partition("=")
        files = sorted(Path(folder).glob("window*.gds"))
        if not files:
            print(f"{name}: no window GDS in {folder}")
            failed = True
            continue
        marks = set()
        for path in files:
            try:
                box = window_mark(path)
            except Exception as error:
                print(f"{name}: {path.name} unread ({error})")
                failed = True
                continue
            marks.add((round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3)))
        new = len(marks - set(seen))
        for mark in marks:
            seen.setdefault(mark, name)
        print(f"{name}: {len(files)} windows, {len(marks)} distinct, {new} new, {len(seen)} in all")

    # TILE MAP
    tiles = [["." for _ in range(columns)] for _ in range(rows)]
    for left, bottom, right, top in seen:
        column = min(columns - 1, int((left + right) / 2 / (width / columns)))
        row = min(rows - 1, int((bottom + top) / 2 / (height / rows)))
        tiles[row][column] = "#"
    print(f"map ({columns} x {rows} tiles, north up; # holds the centre of a drawn window):")
    for row in reversed(tiles):
        print("  " + "".join(row))
    share = 100.0 * len(seen) / args.windows
    print(f"covered: {len(seen)} of {args.windows} windows ({share:.1f}%)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
