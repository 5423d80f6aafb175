#!/usr/bin/env python3
"""Splits the static drop at the worst node of a sign-off grid analysis by layer."""
import argparse
import heapq
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

# Sheet resistance of each metal in ohm a square and of each cut in ohm, as the sign-off
# analysis sets them on the technology
OHMS = {"M1": 1.268, "V1": 17.2, "M2": 0.832, "V2": 17.2, "M3": 0.654, "V3": 17.2, "M4": 0.487,
        "V4": 11.8, "M5": 0.463, "V5": 11.8, "M6": 0.38, "V6": 8.2, "M7": 0.401, "V7": 8.2,
        "M8": 0.401, "V8": 6.3, "M9": 0.401}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

# Rail and pin widths below the top's straps, in um
PLAIN_WIDTHS = {"M1": 0.018, "M2": 0.018, "M3": 0.072, "M4": 0.072, "M5": 0.12, "M6": 0.288}


class SplitError(Exception):
    pass


def read_straps(def_path, net):
    """Strap widths by layer and centre line, and via cut counts by layer pair and place."""
    text = Path(def_path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    cuts = {}
    for name, rows, cols in re.findall(r"^\s*- (\S+) \+ VIARULE .*?\+ ROWCOL (\d+) (\d+)", text, re.M):
        cuts[name] = int(rows) * int(cols)
    section = re.search(rf"^\s*- {net} .*?;\s*$", re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text,
                                                             re.M | re.S).group(0), re.M | re.S)
    if not section:
        raise SplitError(f"{def_path}: no special net {net}")
    straps = defaultdict(list)
    vias = {}
    for layer, width, points, via in re.findall(
            r"(?:ROUTED|NEW) (M\d) (\d+)(?: \+ SHAPE \w+)? ((?:\( [-\d*]+ [-\d*]+ \) ?)+)(\S+)?", section.group(0)):
        coords = re.findall(r"\( ([-\d*]+) ([-\d*]+) \)", points)
        if via and via in cuts:
            x, y = (int(v) / scale for v in coords[0])
            bottom = int(re.match(r"via(\d)", via).group(1))
            vias[(f"M{bottom}", round(x, 3), round(y, 3))] = cuts[via]
            continue
        if len(coords) != 2 or int(width) == 0:
            continue
        (x1, y1), (x2, y2) = coords
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        x1, y1, x2, y2 = (int(v) / scale for v in (x1, y1, x2, y2))
        straps[layer].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), int(width) / scale))
    return straps, vias


class Straps:
    """The strap that holds both nodes of an edge, with its width and rows of grid nodes."""

    def __init__(self, straps):
        self.buckets = defaultdict(list)
        for layer, shapes in straps.items():
            for shape in shapes:
                x1, y1, x2, y2, width = shape
                upright = x1 == x2
                centre = x1 if upright else y1
                for key in range(math.floor(centre - width / 2), math.floor(centre + width / 2) + 1):
                    self.buckets[(layer, upright, key)].append(shape)
        self.rows = {}

    def find(self, layer, a, b):
        for upright in (True, False):
            cross = a[0] if upright else a[1]
            for shape in self.buckets.get((layer, upright, math.floor(cross)), []):
                x1, y1, x2, y2, width = shape
                half = width / 2 + 1e-3
                box = (x1 - half, y1 - 1e-3, x2 + half, y2 + 1e-3) if upright else \
                    (x1 - 1e-3, y1 - half, x2 + 1e-3, y2 + half)
                if all(box[0] <= p[0] <= box[2] and box[1] <= p[1] <= box[3] for p in (a, b)):
                    return shape, upright
        return None, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir-dir", required=True, help="ir folder of a sign-off run")
    parser.add_argument("--net", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF that the run read")
    parser.add_argument("--config", required=True, help="sign-off configuration with [power] sources")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--pad-um", type=float, default=3.4, help="side of each source square")
    parser.add_argument("--path", action="store_true", help="list every edge of the worst path")
    parser.add_argument("--instance", help="split at this instance instead of the worst one")
    args = parser.parse_args()

    straps, vias = read_straps(args.def_path, args.net)
    if not straps or not vias:
        raise SplitError(f"{args.def_path}: no straps or vias of {args.net}")
    points = tomllib.loads(Path(args.config).read_text())["power"]["sources"][args.net]

    # Edges of the solved grid with their currents
    edges = []
    adjacent = defaultdict(list)
    lines = Path(args.ir_dir, f"{args.net}.current.csv").read_text().splitlines()
    if not lines or not lines[0].startswith("Node0 Layer"):
        raise SplitError("no current table")
    for line in lines[1:]:
        fields = line.split(",")
        if len(fields) != 7:
            raise SplitError(f"cannot read '{line}'")
        a = (fields[0], float(fields[1]), float(fields[2]))
        b = (fields[3], float(fields[4]), float(fields[5]))
        index = len(edges)
        edges.append((a, b, float(fields[6])))
        adjacent[a].append(index)
        adjacent[b].append(index)

    # Parallel edges of one via array share its cuts
    via_groups = defaultdict(int)
    for a, b, _ in edges:
        if a[0] != b[0]:
            lower = min(a[0], b[0], key=LAYERS.index)
            via_groups[(lower, round(a[1]), round(a[2]))] += 1

    # A wide strap is solved as rows of nodes across its width, each carrying its share.
    found = Straps(straps)
    across = defaultdict(set)
    placed = []
    for a, b, _ in edges:
        shape, upright = found.find(a[0], a[1:], b[1:]) if a[0] == b[0] else (None, None)
        placed.append((shape, upright))
        if shape:
            for node in (a, b):
                along = round(node[2] if upright else node[1], 3)
                across[(shape, along)].add(round(node[1] if upright else node[2], 3))
    cut_index = {(layer, round(x), round(y)): count for (layer, x, y), count in vias.items()}
    resistances = []
    for (a, b, _), (shape, upright) in zip(edges, placed):
        if a[0] == b[0]:
            if shape:
                # Rows at the edge's own place along the strap; a cross edge takes the strap's width
                along = round(a[2] if upright else a[1], 3)
                rows = len(across[(shape, along)])
                lengthwise = abs(a[1] - b[1]) < 1e-6 if upright else abs(a[2] - b[2]) < 1e-6
                width = shape[4] / rows if lengthwise else shape[4]
            elif a[0] in PLAIN_WIDTHS:
                width = PLAIN_WIDTHS[a[0]]
            else:
                raise SplitError(f"no strap holds the {a[0]} edge at {a[1:]}")
            resistances.append((OHMS[a[0]] * math.dist(a[1:], b[1:]) / width, a[0]))
            continue
        lower, upper = sorted((a[0], b[0]), key=LAYERS.index)
        ohms = OHMS[f"V{lower[1:]}"]
        count = None
        for dx in (0, -1, 1):
            for dy in (0, -1, 1):
                count = count or cut_index.get((lower, round(a[1]) + dx, round(a[2]) + dy))
        if count:
            ohms *= via_groups[(lower, round(a[1]), round(a[2]))] / count
        resistances.append((ohms, f"{lower}-{upper}"))

    # The drop at a node is the least sum of |I| R over the paths from a source: the path that
    # follows the current reaches it exactly, and any other path sums more.
    half = args.pad_um / 2
    sources = [node for node in adjacent if node[0] == points[0][0] and any(
        abs(node[1] - x) <= half and abs(node[2] - y) <= half for _, x, y in points)]
    if not sources:
        raise SplitError("no grid node lies under a source point")
    drop = {node: 0.0 for node in sources}
    previous = {}
    queue = [(0.0, node) for node in sources]
    heapq.heapify(queue)
    done = set()
    while queue:
        distance, node = heapq.heappop(queue)
        if node in done:
            continue
        done.add(node)
        for index in adjacent[node]:
            a, b, current = edges[index]
            other = b if a == node else a
            ohms, _ = resistances[index]
            candidate = distance + current * ohms
            if candidate < drop.get(other, math.inf):
                drop[other] = candidate
                previous[other] = index
                heapq.heappush(queue, (candidate, other))

    # Worst instance of the analysis, and the grid node at its reported place
    worst = None
    for line in Path(args.ir_dir, f"{args.net}.voltage.csv").read_text().splitlines()[1:]:
        name, terminal, layer, x, y, volts = line.split(",")
        loss = args.supply - float(volts) if args.net != "VSS" else float(volts)
        if args.instance and name != args.instance:
            continue
        if worst is None or loss > worst[0]:
            worst = (loss, name, float(x), float(y))
    if worst is None:
        raise SplitError(f"no instance {args.instance} in the voltage table")
    loss, name, x, y = worst
    near = min((node for node in drop if node[0] in ("M6", "M5", "M1")),
               key=lambda node: math.dist(node[1:], (x, y)) + LAYERS.index(node[0]) * 1e-3)
    deepest = max(drop, key=drop.get)

    for title, node in (("reported worst", near), ("deepest node", deepest)):
        terms = defaultdict(float)
        step = node
        while step in previous:
            a, b, current = edges[previous[step]]
            ohms, kind = resistances[previous[step]]
            terms[kind] += current * ohms
            if args.path:
                print(f"    {a[0]} ({a[1]:.3f}, {a[2]:.3f}) {b[0]} ({b[1]:.3f}, {b[2]:.3f}) "
                      f"{1000 * current:.3f} mA {ohms:.4f} ohm {1e6 * current * ohms:.0f} uV")
            step = a if b == step else b
        print(f"{args.net} {title}: {node[0]} ({node[1]:.3f}, {node[2]:.3f}), path sum "
              f"{1000 * drop[node]:.2f} mV ({100 * drop[node] / args.supply:.2f}%)")
        order = ["M9", "M8-M9", "M8", "M7-M8", "M7", "M6-M7", "M6", "M5-M6", "M5"]
        for kind in order + sorted(set(terms) - set(order)):
            if kind in terms:
                print(f"  {kind:6s} {1000 * terms[kind]:7.2f} mV  {100 * terms[kind] / drop[node]:5.1f}%")
    print(f"{args.net} analysis: worst {1000 * loss:.2f} mV ({100 * loss / args.supply:.2f}%) at {name} ({x}, {y})")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, SplitError, KeyError, ValueError) as error:
        print(f"ir_split: FAIL, {error}")
        sys.exit(1)
