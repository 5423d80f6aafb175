#!/usr/bin/env python3
"""Checks a level's floorplan and placement against its flow settings."""
import argparse
import fnmatch
import glob
import os
import re
import sys
import tomllib

ORIENT_PIN_SIDE = {"N": "west", "FN": "east", "S": "east", "FS": "west"}
STEP = {"west": (-1, 0), "east": (1, 0), "south": (0, -1), "north": (0, 1)}


class CheckError(Exception):
    pass


# SETTINGS
def tcl_words(text):
    words, index = [], 0
    while index < len(text):
        char = text[index]
        if char.isspace():
            index += 1
        elif char == "{":
            depth, start = 1, index + 1
            index += 1
            while depth:
                if index >= len(text):
                    raise CheckError("unbalanced braces in settings")
                depth += {"{": 1, "}": -1}.get(text[index], 0)
                index += 1
            words.append(text[start:index - 1])
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 1
            words.append(text[start:index])
    return words


def read_settings(path):
    settings, statement = {}, ""
    for line in open(path):
        line = re.sub(r";\s*#.*$", "", line.rstrip("\n"))
        if not statement and line.lstrip().startswith("#"):
            continue
        statement += line + "\n"
        if statement.count("{") != statement.count("}"):
            continue
        words = tcl_words(statement)
        statement_text, statement = statement, ""
        braced = re.match(r"\s*set\s+\S+\s+\{", statement_text)
        arithmetic = re.fullmatch(r"\s*set\s+\S+\s+\[expr \{\s*([\d.]+)\s*([*/+-])\s*([\d.]+)\s*\}\]\s*",
                                  statement_text)
        if len(words) >= 3 and words[0] == "set" and arithmetic:
            left, operator, right = float(arithmetic.group(1)), arithmetic.group(2), float(arithmetic.group(3))
            settings[words[1]] = str({"*": left * right, "/": left / right, "+": left + right, "-": left - right}[operator])
        elif len(words) == 3 and words[0] == "set" and (braced or not re.search(r"[\[$]", words[2])):
            settings[words[1]] = words[2]
    return settings


# LEF
def read_lef(paths, masters):
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = words[1]
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = {"direction": "", "use": "SIGNAL", "rects": []}
            elif pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                masters[name]["pins"][pin]["use"] = words[1]
            elif pin and words[0] == "RECT":
                masters[name]["pins"][pin]["rects"].append(tuple(float(w) for w in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None


# DEF
def def_section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    design = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["die"] = tuple(int(v) / scale for v in die.groups())
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count_x, count_y, step_x, _ = match.groups()
        x, y = int(x) / scale, int(y) / scale
        rows.append((x, y, x + int(count_x) * int(step_x) / scale, y + 0.27))
    design["rows"] = rows
    design["tracks"] = set(re.findall(r"^TRACKS [XY] \S+ DO \d+ STEP \d+ LAYER (\S+)", text, re.M))
    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", def_section(text, "COMPONENTS"), re.S | re.M):
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        components[match.group(1)] = {
            "master": match.group(2),
            "at": (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None,
            "orient": place.group(3) if place else None,
            "source_dist": "SOURCE DIST" in match.group(3),
        }
    design["components"] = components
    pins = {}
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", def_section(text, "PINS"), re.S | re.M):
        body = match.group(3)
        use = re.search(r"\+ USE (\S+)", body)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", body)
        pins[match.group(1)] = {
            "net": match.group(2),
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None,
        }
    design["pins"] = pins
    blockages = []
    for match in re.finditer(r"^\s*- (PLACEMENT|LAYER \S+)(.*?);", def_section(text, "BLOCKAGES"), re.S | re.M):
        partial = re.search(r"\+ PARTIAL (\S+)", match.group(2))
        for rect in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match.group(2)):
            blockages.append({
                "kind": match.group(1),
                "partial": float(partial.group(1)) if partial else None,
                "rect": tuple(int(v) / scale for v in rect.groups()),
            })
    design["blockages"] = blockages
    nets = {}
    for match in re.finditer(r"^\s*- (\S+)((?:\s*\( [^)]* \))*)", def_section(text, "NETS"), re.M):
        nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
    design["nets"] = nets
    return design


def union(boxes):
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def macro_box(component, master):
    width, height = master["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


class Checker:
    def __init__(self, args):
        self.failures = []
        self.notes = []
        self.settings = read_settings(args.settings)
        with open(args.limits, "rb") as handle:
            self.limits = tomllib.load(handle)
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
        lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
        lefs += [os.path.join(platform, "fakeram_256x64.lef")] + (args.lef or [])
        self.masters = {}
        read_lef(lefs, self.masters)
        self.floorplan = read_def(args.floorplan)
        self.placed = read_def(args.placed)
        self.level = args.level

    def setting(self, name):
        if name not in self.settings:
            raise CheckError(f"setting {name} missing from the settings file")
        return self.settings[name]

    def fail(self, message):
        self.failures.append(message)

    def master(self, name):
        if name not in self.masters:
            raise CheckError(f"no LEF for {name}")
        return self.masters[name]

    # UTILISATION
    def utilisation(self):
        design = self.floorplan
        if not design["rows"]:
            raise CheckError("floorplan has no rows")
        core = union(design["rows"])
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        area = 0.0
        for component in design["components"].values():
            master = self.master(component["master"])
            if component["source_dist"] or master["class"] == "CORE" and component["master"].startswith("TAPCELL"):
                continue
            area += master["size"][0] * master["size"][1]
        target = float(self.setting("core_utilisation"))
        tolerance = float(self.setting("utilisation_tolerance"))
        value = area / core_area
        self.notes.append(f"utilisation at the floorplan {100 * value:.2f}% (target {100 * target:.0f}%)")
        if abs(value - target) > tolerance:
            self.fail(f"utilisation {100 * value:.2f}% is outside {100 * target:.0f} +- {100 * tolerance:.0f}%")
        return core

    # MACROS
    def macros(self, core):
        design = self.placed
        halo = float(self.setting("macro_halo"))
        boxes = {}
        for name, component in design["components"].items():
            master = self.master(component["master"])
            if master["class"] == "BLOCK":
                boxes[name] = (component, master, macro_box(component, master))
        if not boxes:
            self.fail("no macros found")
        stacks = tcl_words(self.settings.get("macro_stacks", ""))
        expected = {}
        for side, body in zip(stacks[0::2], stacks[1::2]):
            fields = dict(zip(tcl_words(body)[0::2], tcl_words(body)[1::2]))
            expected[fields["pattern"]] = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}[fields["orient"]]
        clearance = float(self.settings.get("pin_clearance", "2.0"))
        for name, (component, master, box) in boxes.items():
            if master["class"] != "BLOCK" or component["master"].startswith("afq_"):
                continue
            for pattern, orient in expected.items():
                if fnmatch.fnmatch(name, pattern) and component["orient"] != orient:
                    self.fail(f"{name} stands {component['orient']}, expected {orient}")
            grown = (box[0] - halo + 0.01, box[1] - halo + 0.01, box[2] + halo - 0.01, box[3] + halo - 0.01)
            if any(overlap(grown, row) for row in design["rows"]):
                self.fail(f"{name}: rows reach into its {halo} um halo")
            side = ORIENT_PIN_SIDE.get(component["orient"])
            pins_x = [r[0] for p in master["pins"].values() if p["use"] == "SIGNAL" for r in p["rects"]]
            if side is None or not pins_x or max(pins_x) > 0.1:
                self.fail(f"{name}: cannot tell its pin edge")
                continue
            step = STEP[side][0]
            edge = box[2] if step > 0 else box[0]
            strip = (edge, box[1], edge + step * clearance, box[3])
            strip = (min(strip[0], strip[2]), strip[1], max(strip[0], strip[2]), strip[3])
            if strip[0] < core[0] - 0.01 or strip[2] > core[2] + 0.01:
                self.fail(f"{name}: pins face the core edge")
            for other, (_, _, other_box) in boxes.items():
                if other != name and overlap(strip, other_box):
                    self.fail(f"{name}: pins face {other} within {clearance} um")
            keepout = [b for b in design["blockages"] if b["kind"] == "PLACEMENT" and b["partial"] is not None
                       and overlap(b["rect"], (strip[0] - halo, box[1], strip[2] + halo, box[3]))]
            if not keepout:
                self.fail(f"{name}: no partial keep-out for hold buffers on its pin side")
        self.notes.append(f"{len(boxes)} macros checked")

    # PINS
    def pins(self):
        design = self.placed
        die = design["die"]
        layer = self.setting("pin_layer")
        supply_layer = self.setting("supply_pin_layer")
        edges = tcl_words(self.setting("pin_edges"))
        rules = list(zip(edges[0::3], edges[1::3]))
        counts = {}
        for name, pin in design["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                if pin["layer"] != supply_layer:
                    self.fail(f"supply pin {name} on {pin['layer']}, not {supply_layer}")
                continue
            if pin["at"] is None:
                self.fail(f"pin {name} is not placed")
                continue
            if pin["layer"] != layer:
                self.fail(f"pin {name} on {pin['layer']}, not {layer}")
            x, y = pin["at"]
            edge = "south" if abs(y - die[1]) < 1 else "north" if abs(y - die[3]) < 1 else \
                "west" if abs(x - die[0]) < 1 else "east" if abs(x - die[2]) < 1 else "inside"
            counts[edge] = counts.get(edge, 0) + 1
            wanted = next((side for pattern, side in rules if fnmatch.fnmatchcase(name, pattern)), None)
            if edge != wanted:
                self.fail(f"pin {name} on the {edge} edge, expected {wanted}")
        self.notes.append("signal pins per edge: " + ", ".join(f"{k} {v}" for k, v in sorted(counts.items())))

    # ROUTING LAYERS
    def routing(self):
        low, high = self.setting("signal_layers").split("-")
        wanted = self.limits.get("routing", {}).get("top_layer")
        if high != wanted:
            self.fail(f"signal layers end at {high}, sign-off allows {wanted}")
        for number in range(int(low[1:]), int(high[1:]) + 1):
            if f"M{number}" not in self.placed["tracks"]:
                self.fail(f"no tracks on M{number}")
        self.notes.append(f"signal layers {low}-{high}")

    # SCAN
    def scan(self):
        design = self.placed
        components = design["components"]
        pin_net = {}
        loads = {}
        for net, terms in design["nets"].items():
            for inst, pin in terms:
                pin_net[(inst, pin)] = net
        for net, terms in design["nets"].items():
            loads[net] = terms

        def direction(inst, pin):
            if inst == "PIN":
                return "OUTPUT" if pin.startswith("scan_out") else "INPUT"
            return self.master(components[inst]["master"])["pins"].get(pin, {}).get("direction", "")

        def clock_of(inst):
            net = pin_net.get((inst, "CLK"))
            for _ in range(32):
                if net is None:
                    return None
                drivers = [(i, p) for i, p in loads[net] if i != "PIN" and direction(i, p) == "OUTPUT"]
                ports = [p for i, p in loads[net] if i == "PIN"]
                if ports and not drivers:
                    return ports[0]
                if len(drivers) != 1:
                    return None
                cell = drivers[0][0]
                net = pin_net.get((cell, "CLK"), pin_net.get((cell, "A")))
            return None

        def through_buffers(net):
            # Repairs may put buffers and inverter pairs on the chain
            reached, nets = [], [net]
            while nets:
                for inst, pin in loads.get(nets.pop(), []):
                    if inst != "PIN" and pin == "A" and re.match(r"(BUF|INV|HB)", components[inst]["master"]):
                        if (inst, "Y") in pin_net:
                            nets.append(pin_net[(inst, "Y")])
                    elif direction(inst, pin) != "OUTPUT" or inst == "PIN":
                        reached.append((inst, pin))
            return reached

        flops = {n for n, c in components.items() if c["master"].startswith("SDFH")}
        plain = [n for n, c in components.items() if re.match(r"DFF|DHL", c["master"])]
        if plain:
            self.fail(f"{len(plain)} flip-flops are not scan flip-flops, such as {plain[0]}")
        patterns = tcl_words(self.setting("synchroniser_patterns"))
        seen = set()
        chains = [dict(zip(tcl_words(c)[0::2], tcl_words(c)[1::2])) for c in tcl_words(self.setting("scan_chains"))]
        for chain in chains:
            net = design["pins"].get(chain["in"], {}).get("net")
            members = []
            while net is not None:
                reached = through_buffers(net)
                nexts = [i for i, p in reached if p == "SI"]
                if any(i == "PIN" and p == chain["out"] for i, p in reached):
                    break
                if len(nexts) != 1 or nexts[0] in seen:
                    self.fail(f"chain {chain['in']} breaks after {len(members)} flip-flops")
                    members = []
                    break
                seen.add(nexts[0])
                members.append(nexts[0])
                net = pin_net.get((nexts[0], "QN"))
            if not members:
                self.fail(f"chain {chain['in']} -> {chain['out']} is missing")
                continue
            clocks = {clock_of(m) for m in members}
            if clocks != {chain["clock"]}:
                self.fail(f"chain {chain['in']} has clocks {sorted(map(str, clocks))}, expected {chain['clock']}")
            if any(fnmatch.fnmatch(members[-1], p) for p in patterns):
                self.fail(f"chain {chain['in']} ends on synchroniser {members[-1]}")
            self.notes.append(f"chain {chain['in']} -> {chain['out']}: {len(members)} flip-flops, {chain['clock']}")
        if seen != flops:
            self.fail(f"{len(flops - seen)} scan flip-flops are on no chain")

        enable = design["pins"].get(self.setting("scan_enable"), {}).get("net")
        fanout = int(self.setting("scan_enable_fanout"))
        enable_loads = [(i, p) for n, terms in loads.items() for i, p in terms if p == "SE"]
        widest = max((sum(1 for _, p in terms if p == "SE") for terms in loads.values()), default=0)
        direct = sum(1 for _, p in loads.get(enable, []) if p == "SE")
        if widest > fanout or (len(enable_loads) > fanout and direct):
            self.fail(f"scan enable is no buffer tree: a net drives {widest} enables, the port {direct}")
        self.notes.append(f"scan enable: {len(enable_loads)} loads, at most {widest} a net, none on the port"
                          if not direct else f"scan enable: port drives {direct} enables")

    # M7 RESERVATION
    def reservation(self):
        if "partition_pattern" not in self.settings and "m7_reserved_share" not in self.settings:
            return
        share = float(self.setting("m7_reserved_share"))
        die = self.placed["die"]
        bands = sorted(b["rect"] for b in self.placed["blockages"] if b["kind"] == "LAYER M7")
        if len(bands) < 2:
            self.fail("no M7 reservation bands")
            return
        widths = {round(b[2] - b[0], 3) for b in bands}
        gaps = {round(b2[0] - b1[0], 2) for b1, b2 in zip(bands, bands[1:])}
        total = sum(b[2] - b[0] for b in bands) / (die[2] - die[0])
        if len(widths) != 1 or len(gaps) != 1:
            self.fail(f"M7 bands are uneven: widths {sorted(widths)}, pitches {sorted(gaps)}")
        if any(b[1] > die[1] + 0.01 or b[3] < die[3] - 0.01 for b in bands):
            self.fail("an M7 band does not span the die")
        if abs(total - share) > 0.02:
            self.fail(f"M7 bands take {100 * total:.1f}% of the tracks, not {100 * share:.1f}%")
        self.notes.append(f"M7 reservation {100 * total:.1f}% in {len(bands)} bands")

    # TOP OUTLINE AND PARTITIONS
    def outline(self):
        die = self.placed["die"]
        width, height = die[2] - die[0], die[3] - die[1]
        aspect = float(self.setting("die_aspect"))
        if abs(width - aspect * height) > 0.01:
            self.fail(f"die {width:.3f} x {height:.3f} um is not {aspect:g}:1")
        self.notes.append(f"die {width:.3f} x {height:.3f} um")

    def partitions(self):
        components = self.placed["components"]
        pattern = self.setting("partition_pattern")
        names = sorted((n for n in components if fnmatch.fnmatchcase(n, pattern)),
                       key=lambda n: int(re.sub(r"\D", "", n) or 0))
        if not names:
            self.fail(f"no partitions match {pattern}")
            return {}
        boxes = {n: macro_box(components[n], self.master(components[n]["master"])) for n in names}
        core = union(self.placed["rows"]) if self.placed["rows"] else self.placed["die"]
        pitch = float(self.setting("partition_channel_max"))
        bottoms = {round(b[1], 3) for b in boxes.values()}
        if len(bottoms) != 1:
            self.fail(f"partitions stand at several heights: {sorted(bottoms)}")
        lowest = min(b[1] for b in boxes.values())
        others = [n for n, c in components.items() if n not in boxes and c["at"] is not None
                  and self.master(c["master"])["class"] == "BLOCK" and c["at"][1] < lowest]
        if lowest - core[1] > float(self.settings.get("supply_pitch", "10.8")) or others:
            self.fail(f"partitions are not on the south edge (bottom at {lowest:.2f} um)")
        for left, right in zip(names, names[1:]):
            channel = boxes[right][0] - boxes[left][2]
            if channel <= 0:
                self.fail(f"{right} is not right of {left}: partitions out of link order or overlapping")
            elif channel > pitch + 0.001:
                self.fail(f"channel between {left} and {right} is {channel:.3f} um, over {pitch} um")
        channels = [boxes[r][0] - boxes[l][2] for l, r in zip(names, names[1:])]
        self.notes.append(f"{len(names)} partitions in a row, channels " + ", ".join(f"{c:.2f}" for c in channels) + " um")
        return boxes

    # TOP PINS
    def top_pins(self, boxes):
        die = self.placed["die"]
        span = float(self.setting("centre_pin_span"))
        middle = (die[0] + die[2]) / 2
        lanes = {}
        for name, pin in self.placed["pins"].items():
            if pin["use"] in ("POWER", "GROUND") or pin["at"] is None:
                continue
            x, y = pin["at"]
            south, north = abs(y - die[1]) < 1, abs(y - die[3]) < 1
            link = re.match(r"link(\d+)_", name)
            fabric = re.match(r"fab_[a-z]+(\d+)_", name)
            if link or fabric:
                owner = f"u_link{(link or fabric).group(1)}"
                if owner not in boxes:
                    self.fail(f"pin {name} belongs to no partition")
                    continue
                box = boxes[owner]
                if link and not south or fabric and not north:
                    self.fail(f"pin {name} is on the wrong edge")
                if not box[0] - 0.001 <= x <= box[2] + 0.001:
                    self.fail(f"pin {name} at x {x:.3f} is not over {owner}")
                if link:
                    lanes.setdefault(int(link.group(1)), []).append(x)
            elif name.startswith("axil_") or name.endswith("clk"):
                if not north or abs(x - middle) > span / 2 + 0.001:
                    self.fail(f"pin {name} is not in the middle of the north edge")
        order = sorted(lanes)
        for low, high in zip(order, order[1:]):
            if max(lanes[low]) >= min(lanes[high]):
                self.fail(f"link pins of lanes {low} and {high} are out of lane order")
        self.notes.append(f"link pins of lanes {', '.join(map(str, order))} in order under their partitions")

    # MACRO PAIRS
    def macro_pairs(self):
        components = self.placed["components"]
        gap = float(self.setting("pair_channel"))
        for pattern in tcl_words(self.setting("macro_pairs")):
            names = [n for n in components if fnmatch.fnmatchcase(n, pattern)]
            if len(names) != 2:
                self.fail(f"{pattern} matches {len(names)} macros, not a pair")
                continue
            boxes = {n: macro_box(components[n], self.master(components[n]["master"])) for n in names}
            left, right = sorted(names, key=lambda n: boxes[n][0])
            sides = (ORIENT_PIN_SIDE.get(components[left]["orient"]), ORIENT_PIN_SIDE.get(components[right]["orient"]))
            if sides != ("east", "west"):
                self.fail(f"pair {left} {right} stands {components[left]['orient']} {components[right]['orient']}:"
                          " pins do not face the shared channel")
            if abs(boxes[left][1] - boxes[right][1]) > 0.001:
                self.fail(f"pair {left} {right} is not level")
            channel = boxes[right][0] - boxes[left][2]
            if abs(channel - gap) > 0.01:
                self.fail(f"pair {left} {right} has a channel of {channel:.3f} um, not {gap}")
        self.notes.append(f"{len(tcl_words(self.setting('macro_pairs')))} macro pairs checked")

    def run(self):
        core = self.utilisation()
        self.macros(core)
        self.pins()
        self.routing()
        self.scan()
        self.reservation()
        if "partition_pattern" in self.settings:
            self.outline()
            boxes = self.partitions()
            self.top_pins(boxes)
            self.macro_pairs()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF after the scan swap, before placement")
    parser.add_argument("--placed", required=True, help="placed DEF")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef", action="append", help="further LEF files, such as a partition's abstract")
    args = parser.parse_args()
    try:
        checker = Checker(args)
        checker.run()
    except (OSError, CheckError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"check_floorplan {args.level}: FAIL, cannot check: {error}")
        return 2
    for note in checker.notes:
        print(f"  {note}")
    for failure in checker.failures[:40]:
        print(f"  FAIL {failure}")
    if checker.failures:
        print(f"check_floorplan {args.level}: FAIL, {len(checker.failures)} problems")
        return 1
    print(f"check_floorplan {args.level}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
