#!/usr/bin/env python3
import argparse
import re
import sys

NETS = ("VDD", "VSS")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        sys.exit(f"bump_sources: {path} has no DIEAREA")
    width, height = (int(die.group(3)) - int(die.group(1))) / units, (int(die.group(4)) - int(die.group(2))) / units
    start = text.find("SPECIALNETS")
    end = text.find("END SPECIALNETS")
    if start < 0 or end < 0:
        sys.exit(f"bump_sources: {path} has no SPECIALNETS")
    straps = {net: set() for net in NETS}
    for block in re.split(r"\n\s*- ", text[start:end])[1:]:
        net = block.split()[0]
        if net not in straps:
            continue
        for match in re.finditer(r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", block):
            if match.group(4) in ("*", match.group(2)):
                straps[net].add(int(match.group(2)) / units)
    for net in NETS:
        if not straps[net]:
            sys.exit(f"bump_sources: {path} has no vertical M9 strap of {net}")
    return width, height, {net: sorted(xs) for net, xs in straps.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--pitch", type=float, default=43.2, help="bump pitch in both axes, um")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad size, um")
    parser.add_argument("--points", type=int, default=5, help="source points along the strap under a pad")
    args = parser.parse_args()

    width, height, straps = read_def(args.def_file)
    columns = int(width // args.pitch)
    rows = int(height // args.pitch)
    # The columns are centred on the die and then moved onto the nearest strap pair, so that a bump
    # of either rail has its own strap under it.
    x0 = (width - (columns - 1) * args.pitch) / 2
    pairs = [(vss + min(straps["VDD"], key=lambda vdd: abs(vdd - vss))) / 2 for vss in straps["VSS"]]
    x0 = min(pairs, key=lambda centre: abs(centre - x0))
    y0 = (height - (rows - 1) * args.pitch) / 2
    step = (args.pad - 4.0) / (args.points - 1)
    sources = {net: [] for net in NETS}
    for row in range(rows):
        for column in range(columns):
            net = NETS[(row + column) % 2]
            x = x0 + column * args.pitch
            strap = min(straps[net], key=lambda centre: abs(centre - x))
            if abs(strap - x) > args.pad / 2:
                sys.exit(f"bump_sources: no {net} strap under the bump at ({x:.2f}, {y0 + row * args.pitch:.2f})")
            y = y0 + row * args.pitch
            for point in range(args.points):
                sources[net].append((strap, y - (args.pad - 4.0) / 2 + point * step))

    print(f"# Written by scripts/bump_sources.py from the routed top's DEF. Bumps of {args.pad:g} um")
    print(f"# on a {args.pitch:g} um grid, VDD and VSS alternating along both axes, centred on the die")
    print(f"# over the M9 strap pairs. Each feeds {args.points} points along its own rail's strap.")
    print("[power]")
    for net in NETS:
        print(f"sources.{net} = [")
        points = sources[net]
        for index in range(0, len(points), args.points):
            group = points[index:index + args.points]
            print("  " + " ".join(f'["M9", {x:.2f}, {y:.2f}],' for x, y in group))
        print("]")


if __name__ == "__main__":
    main()
