#!/usr/bin/env python3
"""Checks the specification's targets that sign-off does not measure."""
import argparse
import re
import sys
from pathlib import Path

import check_floorplan as floorplan

CELL = re.compile(r"^\s*\\?(\w+)_ASAP7_75t_(R|L|SL)\s", re.M)


class Report:
    def __init__(self):
        self.failures = 0

    def line(self, name, text, passed):
        self.failures += not passed
        print(f"  {'PASS' if passed else 'FAIL'} {name}: {text}")


def checker(level, floorplan_def, layout_def, lefs):
    args = argparse.Namespace(level=level, floorplan=floorplan_def, placed=layout_def,
                              settings=f"flow/{level}.cfg.tcl", limits=f"signoff/{level}.limits.toml", lef=lefs)
    return floorplan.Checker(args)


# UTILISATION
def utilisation(report, args):
    link = checker("afq_link", args.link_floorplan, args.link_layout, [])
    link.utilisation()
    report.line("partition", "; ".join(link.notes + link.failures), not link.failures)

    # Taps and fillers are left out, as at the floorplan
    core = floorplan.union(link.placed["rows"])
    area = sum(link.master(c["master"])["size"][0] * link.master(c["master"])["size"][1]
               for c in link.placed["components"].values()
               if not re.match(r"(TAPCELL|FILLER|DECAP)", c["master"]))
    share = area / ((core[2] - core[0]) * (core[3] - core[1]))
    report.line(f"partition utilisation in {Path(args.link_layout).name}", f"{100 * share:.2f}% (reported)", True)


# CHANNELS
def channels(report, args):
    top = checker("afq_top", args.top_floorplan, args.top_layout, [args.link_lef])
    top.partitions()
    limit = top.setting("partition_channel_max")
    report.line("top", "; ".join(top.notes + top.failures) + f" (at most {limit} um)", not top.failures)


# M7 RESERVATION
def reservation(report, args):
    text = Path(args.top_layout).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design = floorplan.read_def(args.top_layout)
    bands = sorted(b["rect"] for b in design["blockages"] if b["kind"] == "LAYER M7")
    tracks = re.search(r"^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER M7 ;", text, re.M)
    if not bands or not tracks:
        raise floorplan.CheckError(f"{args.top_layout}: no M7 bands or no vertical M7 tracks")
    start, count, step = (int(v) for v in tracks.groups())
    positions = [(start + i * step) / scale for i in range(count)]
    kept = sum(any(b[0] <= x <= b[2] for b in bands) for x in positions)
    needed = -(-count // 3)
    report.line("M7 tracks reserved at the top", f"{kept} of {count} in {len(bands)} bands, at least {needed}",
                kept >= needed)

    # Signal wires on M7 that start, end or run inside a band
    nets = floorplan.def_section(text, "NETS")
    intruders = set()
    for net, body in re.findall(r"^\s*- (\S+)(.*?);", nets, re.S | re.M):
        for x1, x2 in re.findall(r"(?:ROUTED|NEW) M7 (?:\S+ )?\( (-?\d+) -?\d+(?: -?\d+)? \)"
                                 r"(?: \( (\*|-?\d+) [^)]*\))?", body):
            low, high = sorted((int(x1) / scale, (int(x1) if x2 in ("*", "") else int(x2)) / scale))
            if any(low <= b[2] and b[0] <= high for b in bands):
                intruders.add(net)
    routed = " ROUTED " in nets
    report.line("M7 bands free of signal wires", f"{len(intruders)} nets cross them" if routed
                else "no signal routing yet", routed and not intruders)


# VT MIX
def vt_mix(report, args):
    # Physical cells of a power netlist are not counted
    for path in args.netlist:
        flavours = [vt for master, vt in CELL.findall(Path(path).read_text())
                    if not re.match(r"(FILLER|DECAP|TAPCELL)", master)]
        if not flavours:
            raise floorplan.CheckError(f"{path}: no standard cells")
        share = 100.0 * flavours.count("SL") / len(flavours)
        report.line(f"SLVT share in {path}", f"{share:.1f}% of {len(flavours)} cells (at most {args.slvt_pct}%)",
                    share <= args.slvt_pct)


# CLOCKS ACROSS THE LEVELS
def clocks(report, args):
    lines = Path(args.clocks).read_text().splitlines()
    if not lines or not lines[0].startswith("clocks "):
        raise floorplan.CheckError(f"{args.clocks}: no clock mode line")
    if lines[0] == "clocks ideal":
        report.line("clock skew and insertion across the levels", "clocks are ideal, no tree to measure", False)
        return
    levels = {}
    for line in lines[1:]:
        match = re.fullmatch(r"clock (\S+) (top|partition) registers (\d+) early_min_ps (\S+) mean_ps (\S+) "
                             r"late_max_ps (\S+)", line)
        if not match:
            raise floorplan.CheckError(f"{args.clocks}: cannot read '{line}'")
        levels.setdefault(match.group(1), {})[match.group(2)] = [float(v) for v in match.groups()[3:]]
    if "core_clk" not in levels or len(levels["core_clk"]) != 2:
        raise floorplan.CheckError(f"{args.clocks}: core_clk is not reported at both levels")
    for clock, level in sorted(levels.items()):
        insertion = max(v[2] for v in level.values())
        skew = insertion - min(v[0] for v in level.values())
        text = f"insertion {insertion:.1f} ps, skew {skew:.1f} ps"
        if len(level) == 1:
            report.line(f"{clock} clock ({', '.join(level)} only)", text, True)
            continue
        offset = level["partition"][1] - level["top"][1]
        report.line(f"{clock} clock across the levels", f"{text}, partition mean {offset:+.1f} ps from the top's "
                    f"(at most {args.level_offset_ps:g})", abs(offset) <= args.level_offset_ps)


# SRAM POWER
# Each SRAM counts at its Liberty figure, which must not fall below the specification's 3 mW.
def sram_power(report, args):
    for path in args.power:
        rows = Path(path).read_text().splitlines()
        if not rows or rows[0].split("\t")[:2] != ["instance", "cell"] or "total_w" not in rows[0].split("\t"):
            raise floorplan.CheckError(f"{path}: no instance power table")
        total = rows[0].split("\t").index("total_w")
        powers = {}
        for row in rows[1:]:
            fields = row.split("\t")
            if len(fields) <= total:
                raise floorplan.CheckError(f"{path}: cannot read '{row}'")
            if fields[1] == args.sram_cell:
                powers[fields[0]] = 1000.0 * float(fields[total])
        if not powers:
            raise floorplan.CheckError(f"{path}: no {args.sram_cell} instance")
        low = {name: mw for name, mw in powers.items() if mw < args.sram_min_mw}
        lowest = min(powers, key=powers.get)
        text = (f"{len(powers)} instances, lowest {powers[lowest]:.3f} mW ({lowest}), at least {args.sram_min_mw:g} mW"
                + (f"; below: {', '.join(sorted(low))}" if low else ""))
        report.line(f"SRAM power in {path}", text, not low)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--link-floorplan", required=True)
    parser.add_argument("--link-layout", required=True, help="latest placed or routed DEF")
    parser.add_argument("--top-floorplan", required=True)
    parser.add_argument("--top-layout", required=True)
    parser.add_argument("--link-lef", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--clocks", required=True, help="clock arrivals of the flat timing run")
    parser.add_argument("--power", action="append", required=True, help="instance power table of a sign-off run")
    parser.add_argument("--sram-cell", default="fakeram_256x64")
    parser.add_argument("--sram-min-mw", type=float, default=3.0)
    parser.add_argument("--slvt-pct", type=float, default=25.0)
    parser.add_argument("--level-offset-ps", type=float, required=True)
    args = parser.parse_args()
    report = Report()
    for check in (utilisation, channels, reservation, vt_mix, clocks, sram_power):
        try:
            check(report, args)
        except (OSError, floorplan.CheckError, KeyError, ValueError, AttributeError) as error:
            report.line(check.__name__, f"cannot check: {error}", False)
    if report.failures:
        print(f"check_targets: FAIL, {report.failures} items")
        return 1
    print("check_targets: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
