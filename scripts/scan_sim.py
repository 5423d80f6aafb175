#!/usr/bin/env python3
"""Shift a random pattern through every scan chain of a netlist in Verilator."""
import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")
MARGIN = 128

# The Liberty gives the clock gate no function, so each size and flavour gets this model
CLOCK_GATE = """module {name} (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


class CheckError(Exception):
    pass


# NETLIST
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}  # name -> (direction, msb, lsb)
        self.ranges = {}
        self.instances = {}  # name -> (master, {pin bit: net})
        self.aliases = []  # (lhs bit, rhs bit)

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def expression(tokens, at, module):
    if tokens[at] == "{":
        bits, at = [], at + 1
        while tokens[at] != "}":
            part, at = expression(tokens, at, module)
            bits += part
            at += tokens[at] == ","
        return bits, at + 1
    name = tokens[at].lstrip("\\")
    if "'" in name:
        return [name] * int(name.split("'")[0]), at + 1
    if tokens[at + 1] != "[":
        return module.bits(name), at + 1
    if tokens[at + 3] == ":":
        msb, lsb = int(tokens[at + 2]), int(tokens[at + 4])
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)], at + 6
    return [f"{name}[{tokens[at + 2]}]"], at + 4


def read_netlists(paths, modules):
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        tokens = TOKEN.findall(text)
        at = 0
        while at < len(tokens):
            if tokens[at] != "module":
                raise CheckError(f"{path}: unexpected '{tokens[at]}' outside a module")
            module = modules.setdefault(tokens[at + 1], Module(tokens[at + 1]))
            at = tokens.index(";", at) + 1
            while tokens[at] != "endmodule":
                at = statement(tokens, at, module, path)
            at += 1


def statement(tokens, at, module, path):
    end = tokens.index(";", at)
    word = tokens[at]
    if word in ("input", "output", "inout", "wire"):
        at += 1
        if tokens[at] == "[":
            width = (int(tokens[at + 1]), int(tokens[at + 3]))
            at += 5
        else:
            width = None
        for name in tokens[at:end:2]:
            name = name.lstrip("\\")
            if width:
                module.ranges[name] = width
            if word != "wire":
                module.ports[name] = word
    elif word == "assign":
        equals = tokens.index("=", at)
        left, _ = expression(tokens, at + 1, module)
        right, _ = expression(tokens, equals + 1, module)
        module.aliases += zip(left, right)
    elif tokens[at + 2] == "(":
        master, name, pins = word.lstrip("\\"), tokens[at + 1].lstrip("\\"), {}
        at += 3
        while tokens[at] == ".":
            pin = tokens[at + 1]
            if tokens[at + 3] == ")":
                at += 4
            else:
                bits, at = expression(tokens, at + 3, module)
                pins[pin] = bits
                at += 1
            at += tokens[at] == ","
        module.instances[name] = (master, pins)
    else:
        raise CheckError(f"{path}: cannot read the statement at '{' '.join(tokens[at:at + 6])}'")
    return end + 1


# CHAINS
class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.loads = {}
        for module in modules.values():
            loads = self.loads[module.name] = {}
            for name, (master, pins) in module.instances.items():
                for pin, bits in pins.items():
                    if master in modules:
                        names = modules[master].bits(pin)
                        for port_bit, net in zip(names, bits):
                            loads.setdefault(net, []).append((name, port_bit))
                    else:
                        loads.setdefault(bits[0], []).append((name, pin))
            for left, right in module.aliases:
                loads.setdefault(right, []).append(("=", left))

    def pin_net(self, module, instance, pin):
        master, pins = module.instances[instance]
        if master in self.modules:
            names = self.modules[master].bits(re.sub(r"\[\d+\]$", "", pin))
            return pins[re.sub(r"\[\d+\]$", "", pin)][names.index(pin)]
        return pins[pin][0]

    def ends(self, module, net):
        # Repairs put buffers and inverters on a chain; a fork to functional logic ends nowhere
        found, nets, seen = [], [(net, 0)], set()
        while nets:
            net, parity = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("scan_out[") and module.ports.get("scan_out") == "output":
                found.append(("port", None, net, parity))
            for instance, pin in self.loads[module.name].get(net, []):
                if instance == "=":
                    nets.append((pin, parity))
                    continue
                master = module.instances[instance][0]
                if master in self.modules and pin.startswith("scan_in["):
                    found.append(("block", instance, pin, parity))
                elif re.match(r"SDFH", master) and pin == "SI":
                    found.append(("flop", instance, pin, parity))
                elif re.match(r"(BUF|HB)", master) and pin == "A":
                    nets.append((self.pin_net(module, instance, "Y"), parity))
                elif re.match(r"(INV|CKINVDC)", master) and pin == "A":
                    nets.append((self.pin_net(module, instance, "Y"), parity ^ 1))
        return found

    def walk(self, module, net, limit=10 ** 6):
        flops, parity = 0, 0
        for _ in range(limit):
            found = self.ends(module, net)
            if len(found) != 1:
                raise CheckError(f"{module.name}: after {flops} flip-flops the chain reaches "
                                 f"{len(found)} scan inputs or ports from {net}")
            kind, instance, pin, step = found[0]
            parity ^= step
            if kind == "port":
                return flops, parity, pin
            if kind == "flop":
                flops += 1
                parity ^= 1
                net = self.pin_net(module, instance, "QN")
            else:
                inner = self.modules[module.instances[instance][0]]
                count, inner_parity, out = self.walk(inner, pin)
                flops += count
                parity ^= inner_parity
                net = self.pin_net(module, instance, out)
        raise CheckError(f"{module.name}: chain from {net} does not end")

    def flop_count(self, module):
        return sum(self.flop_count(self.modules[m]) if m in self.modules else m.startswith("SDFH")
                   for m, _ in module.instances.values())


# BENCH
def write_bench(path, top, clocks, enable, cycles):
    width = len(top.bits("scan_in"))
    lines = ["`timescale 1ns/1ps", "module scan_tb;", "  logic clock = 1'b0;",
             f"  logic [{width - 1}:0] scan_in = '0;", f"  wire [{width - 1}:0] scan_out;", f"  {top.name} dut ("]
    connections = []
    for name, direction in top.ports.items():
        if name in clocks:
            connections.append(f".{name}(clock)")
        elif name == enable:
            connections.append(f".{name}(1'b1)")
        elif name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}('0)")
    lines.append("    " + ",\n    ".join(connections) + ");")
    lines += ["  always #5 clock = ~clock;", "  initial begin", f"    repeat ({cycles}) begin",
              "      @(negedge clock);", f"      for (int i = 0; i < {width}; i++) scan_in[i] = 1'($urandom);",
              '      $display("SCAN %b %b", scan_in, scan_out);', "    end", '    $display("SCAN END");',
              "    $finish;", "  end", "endmodule"]
    Path(path).write_text("\n".join(lines) + "\n")


def run(command, log, timeout):
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} timed out after {timeout} s (log {log})")
    if status:
        tail = Path(log).read_text().splitlines()[-5:]
        raise CheckError(f"{command[0]} exit {status} (log {log}):\n    " + "\n    ".join(tail))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--model", action="append", required=True, help="cell and macro models, clock gates aside")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    build = Path(args.build)
    try:
        if not shutil.which("verilator"):
            raise CheckError("verilator not found")
        modules = {}
        read_netlists(args.netlist, modules)
        if args.top not in modules:
            raise CheckError(f"no module {args.top}")
        top = modules[args.top]
        tracer = Tracer(modules)
        expected = {}
        for bit in sorted(top.bits("scan_in"), key=lambda name: int(name[8:-1])):
            flops, parity, out = tracer.walk(top, bit)
            if out != bit.replace("scan_in", "scan_out"):
                raise CheckError(f"chain {bit} ends at {out}")
            expected[bit] = (flops, parity)
        total = tracer.flop_count(top)
        chained = sum(flops for flops, _ in expected.values())
        if chained != total:
            raise CheckError(f"{total - chained} of {total} scan flip-flops are on no chain")

        build.mkdir(parents=True, exist_ok=True)
        gates = sorted({master for module in modules.values() for master, _ in module.instances.values()
                        if master.startswith("ICG")})
        (build / "clock_gates.sv").write_text("".join(CLOCK_GATE.format(name=name) for name in gates))
        cycles = max(flops for flops, _ in expected.values()) + MARGIN
        write_bench(build / "scan_tb.sv", top, args.clock, args.enable, cycles)
        sources = [*args.model, str(build / "clock_gates.sv"), *args.netlist, str(build / "scan_tb.sv")]
        run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(args.threads),
             "--top-module", "scan_tb", "--x-initial", "unique", "--x-assign", "unique",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Mdir", str(build / "obj"), *sources],
            build / "build.log", args.timeout)
        run([str(build / "obj" / "Vscan_tb"), "+verilator+rand+reset+2", "+verilator+seed+7"],
            build / "run.log", args.timeout)
        rows = [line.split()[1:] for line in open(build / "run.log") if line.startswith("SCAN ")]
        if len(rows) != cycles + 1 or rows[-1] != ["END"]:
            raise CheckError(f"run.log holds {len(rows)} of {cycles + 1} lines")
        rows = rows[:-1]
    except (OSError, CheckError, ValueError, IndexError, KeyError) as error:
        print(f"scan_sim {args.top}: FAIL, cannot check: {error}")
        return 2

    # Bit t of the input shows at the output N negative edges later, inverted by every flip-flop
    # and inverter on the way
    failures = 0
    for bit, (flops, parity) in expected.items():
        column = len(rows[0][0]) - 1 - int(re.search(r"\[(\d+)\]", bit).group(1))
        sent = [int(row[0][column]) for row in rows]
        seen = [row[1][column] for row in rows]
        matches = [(lag, flip) for lag in range(cycles - MARGIN // 2) for flip in (0, 1)
                   if all(seen[t] == str(sent[t - lag] ^ flip) for t in range(lag, cycles))]
        polarity = "inverted" if parity else "true"
        if matches == [(flops, parity)]:
            print(f"  chain {bit}: {flops} flip-flops, {polarity}, shifts through")
            continue
        failures += 1
        measured = ", ".join(f"{lag} cycles {'inverted' if flip else 'true'}" for lag, flip in matches) or "no shift"
        print(f"  FAIL chain {bit}: expected {flops} cycles {polarity}, seen {measured}")
    if failures:
        print(f"scan_sim {args.top}: FAIL, {failures} of {len(expected)} chains")
        return 1
    print(f"scan_sim {args.top}: PASS, {len(expected)} chains, {total} flip-flops, {cycles} shift cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
