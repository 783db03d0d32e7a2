#!/usr/bin/env python3
"""Scan shift simulation of the tte gate netlist through every chain."""

import argparse
import glob
import os
import re
import subprocess
import sys
from collections import defaultdict

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;:.=#])
  | (?P<other>.)
""", re.X | re.S)

# name and cell patterns
PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
DIRECTIONS = ("input", "output", "inout")
BUFFER = re.compile(r"(BUF|HB\d)")
INVERTER = re.compile(r"(INV|CKINV)")
SCAN_FLOP = re.compile(r"SDF")
FLAVOR = re.compile(r"_ASAP7_75t_(SL|L|R)\b")


class NetlistError(Exception):
    pass


def tokens(text, source, strict=True):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment") or (kind == "other" and not strict):
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise NetlistError(f"{source}:{line}: unexpected character {match.group()!r}")
        yield kind, match.group(), match.start()


# pin directions from the cell and macro models
def model_pins(paths):
    pins = {}
    for path in paths:
        text = open(path).read()
        for block in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            direction = None
            found = {}
            for kind, value, _ in tokens(block.group(2), path, strict=False):
                if value in DIRECTIONS:
                    direction = value
                elif value in (";", ")"):
                    direction = None
                elif kind == "name" and direction and value not in ("wire", "reg", "logic", "signed"):
                    found[value] = direction
            pins[block.group(1)] = found
    return pins


class Netlist:
    def __init__(self, path, top, pins):
        self.path = path
        self.text = open(path).read()
        self.stream = list(tokens(self.text, path))
        self.at = 0
        self.pins = pins
        self.ranges = {}
        self.ports = {}
        self.instances = {}
        self.aliases = []
        self.top = top
        self.parse()

    def line(self, position=None):
        if position is None:
            position = self.stream[min(self.at, len(self.stream) - 1)][2]
        return self.text.count("\n", 0, position) + 1

    def fail(self, message):
        raise NetlistError(f"{self.path}:{self.line()}: {message}")

    def peek(self):
        return self.stream[self.at][1] if self.at < len(self.stream) else ""

    def take(self, expected=None):
        if self.at >= len(self.stream):
            self.fail("unexpected end of file")
        kind, value, _ = self.stream[self.at]
        if expected is not None and value != expected:
            self.fail(f"expected '{expected}', found '{value}'")
        self.at += 1
        return kind, value

    def identifier(self):
        kind, value = self.take()
        if kind == "escaped":
            body = value[1:]
            return body if PLAIN_NAME.match(body) else value
        if kind != "name":
            self.fail(f"expected a name, found '{value}'")
        return value

    def number(self):
        kind, value = self.take()
        if kind != "number" or not value.isdigit():
            self.fail(f"expected an index, found '{value}'")
        return int(value)

    def bits_of(self, name):
        if name not in self.ranges:
            self.fail(f"'{name}' is not declared")
        bounds = self.ranges[name]
        if bounds is None:
            return [name]
        high, low = bounds
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    # one connection (names, selects, constants, concatenations)
    def expression(self):
        if self.peek() == "{":
            self.take("{")
            bits = self.expression()
            while self.peek() == ",":
                self.take(",")
                bits += self.expression()
            self.take("}")
            return bits
        kind, value, _ = self.stream[self.at]
        if kind == "number":
            self.take()
            width = int(value.split("'")[0]) if "'" in value and value.split("'")[0] else 1
            return [f"'const:{value}"] * width
        name = self.identifier()
        if self.peek() != "[":
            return self.bits_of(name)
        self.take("[")
        high = self.number()
        low = high
        if self.peek() == ":":
            self.take(":")
            low = self.number()
        self.take("]")
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def declaration(self, keyword):
        bounds = None
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            self.take(":")
            low = self.number()
            self.take("]")
            bounds = (high, low)
        while True:
            name = self.identifier()
            self.ranges[name] = bounds
            if keyword in DIRECTIONS:
                self.ports[name] = keyword
            if self.peek() != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self, cell):
        name = self.identifier()
        if cell not in self.pins:
            self.fail(f"no cell model for {cell} (instance {name})")
        connections = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.identifier()
            if pin not in self.pins[cell]:
                self.fail(f"{cell} has no pin {pin}")
            self.take("(")
            connections[pin] = self.expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances[name] = (cell, connections)

    def parse(self):
        while self.at < len(self.stream):
            self.take("module")
            module = self.identifier()
            if module != self.top:
                self.fail(f"module {module} in a flat netlist of {self.top}")
            self.take("(")
            while self.peek() != ")":
                self.identifier()
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
            self.take(";")
            while self.peek() != "endmodule":
                keyword = self.peek()
                if keyword in DIRECTIONS or keyword == "wire":
                    self.take()
                    self.declaration(keyword)
                elif keyword == "assign":
                    self.take()
                    left = self.expression()
                    self.take("=")
                    right = self.expression()
                    self.take(";")
                    if len(left) != len(right):
                        self.fail("assignment of unequal widths")
                    self.aliases += list(zip(left, right))
                elif self.stream[self.at][0] in ("name", "escaped"):
                    self.instance(self.identifier())
                else:
                    self.fail(f"unparsed statement starting with '{keyword}'")
            self.take("endmodule")


# nets, with assigned bits merged
class Nets:
    def __init__(self, netlist):
        self.parent = {}
        for left, right in netlist.aliases:
            self.join(left, right)
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.outputs = defaultdict(list)
        for name, direction in netlist.ports.items():
            for bit in netlist.bits_of(name):
                if direction == "input":
                    self.drivers[self.find(bit)].append(f"port {bit}")
                else:
                    self.outputs[self.find(bit)].append(bit)
        for left, right in netlist.aliases:
            if right.startswith("'const"):
                self.drivers[self.find(left)].append(f"constant in an assign to {left}")
        for instance, (cell, connections) in netlist.instances.items():
            for pin, bits in connections.items():
                for bit in bits:
                    net = self.find(bit)
                    if netlist.pins[cell][pin] == "input":
                        self.loads[net].append((instance, pin))
                    elif not bit.startswith("'const"):
                        self.drivers[net].append(f"{instance}.{pin}")

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent.get(bit, bit)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("'const"):
                first, second = second, first
            self.parent[second] = first


def single_output(netlist, cell, connections):
    outputs = [bits[0] for pin, bits in connections.items() if netlist.pins[cell][pin] == "output" and len(bits) == 1]
    return outputs[0] if len(outputs) == 1 else None


# scan inputs and ports reached through repeaters, with the inversion
def reached(netlist, nets, start):
    found = []
    frontier = [(start, 0)]
    seen = {start}
    while frontier:
        net, inverted = frontier.pop()
        for port in nets.outputs.get(net, []):
            if port.startswith("scan_out["):
                found.append(("port", port, inverted))
        for instance, pin in nets.loads.get(net, []):
            cell, connections = netlist.instances[instance]
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", instance, inverted))
                continue
            if not (BUFFER.match(cell) or INVERTER.match(cell)):
                continue
            output = single_output(netlist, cell, connections)
            if output is None:
                continue
            output = nets.find(output)
            if output not in seen:
                seen.add(output)
                frontier.append((output, inverted ^ bool(INVERTER.match(cell))))
    return found


# chain tracing
def trace(netlist, nets, chain_count):
    chains = []
    problems = []
    owner = {}
    for chain in range(chain_count):
        net = nets.find(f"scan_in[{chain}]")
        last = f"scan_in[{chain}]"
        members = []
        inverted = 0
        while True:
            found = reached(netlist, nets, net)
            if not found:
                problems.append(f"chain {chain} stops after {last}: its output reaches no scan input and not scan_out[{chain}]")
                break
            if len(found) > 1:
                names = ", ".join(item[1] for item in found[:4])
                problems.append(f"chain {chain} forks after {last} into {names}")
                break
            kind, name, through = found[0]
            inverted ^= through
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    problems.append(f"chain {chain} ends on {name} instead of scan_out[{chain}]")
                    break
                drivers = nets.drivers[nets.find(name)]
                if len(drivers) != 1:
                    problems.append(f"chain {chain}: scan_out[{chain}] has {len(drivers)} drivers ({', '.join(drivers[:4])})")
                    break
                chains.append((chain, len(members), inverted))
                break
            if name in owner:
                problems.append(f"chain {chain} runs into {name}, which is already on chain {owner[name]}")
                break
            owner[name] = chain
            members.append(name)
            cell, connections = netlist.instances[name]
            outputs = [pin for pin, bits in connections.items() if netlist.pins[cell][pin] == "output" and bits]
            if len(outputs) != 1:
                problems.append(f"chain {chain}: scan flop {name} has no single connected output")
                break
            inverted ^= outputs[0].endswith("N")
            net = nets.find(connections[outputs[0]][0])
            last = name
    unchained = [name for name, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell) and name not in owner]
    if unchained:
        problems.append(f"{len(unchained)} scan flops are on no chain, e.g. {unchained[0]}")
    return chains, problems


# SDFH flops use our own one-process model, because the kit's model of gates and table
# primitives runs four times slower in Icarus.
SHIFT_FLOP = re.compile(r"SDFHx[1-4]_ASAP7_75t_")


# Only the cone of scan data, scan enables and clocks is simulated, to keep the run to minutes.
# The scan flops' functional data pins are left open, so a flop that is not in shift reads X and
# fails the compare.
def write_shift_cone(netlist, nets, path):
    driver_of = {}
    for instance, (cell, connections) in netlist.instances.items():
        for pin, bits in connections.items():
            if netlist.pins[cell][pin] == "output":
                for bit in bits:
                    driver_of[nets.find(bit)] = instance
    kept = set()
    pending = [nets.find(bit) for bit in netlist.bits_of("scan_out")]
    for instance, (cell, connections) in netlist.instances.items():
        if SCAN_FLOP.match(cell):
            kept.add(instance)
            pending += [nets.find(bits[0]) for pin, bits in connections.items() if pin in ("SI", "SE", "CLK") and bits]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        instance = driver_of.get(net)
        if instance is None or instance in kept:
            continue
        kept.add(instance)
        cell, connections = netlist.instances[instance]
        for pin, bits in connections.items():
            if netlist.pins[cell][pin] == "input":
                pending += [nets.find(bit) for bit in bits]

    def name(bit):
        if bit.startswith("'const:"):
            return bit[len("'const:"):]
        if bit in nets_of_ports:
            return bit
        return f"\\{bit} "

    nets_of_ports = set()
    lines = [f"module {netlist.top} ("]
    lines.append(",\n".join(f"    {port}" for port in netlist.ports) + ");")
    for port, direction in netlist.ports.items():
        bounds = netlist.ranges[port]
        width = f" [{bounds[0]}:{bounds[1]}]" if bounds else ""
        lines.append(f"  {direction}{width} {port};")
        nets_of_ports.update(netlist.bits_of(port))
    wires = set()
    body = []
    for instance in sorted(kept):
        cell, connections = netlist.instances[instance]
        pins = []
        for pin, bits in connections.items():
            if SCAN_FLOP.match(cell) and pin == "D":
                pins.append(f".{pin}()")
                continue
            rendered = [name(bit) for bit in bits]
            wires.update(bit for bit in bits if bit not in nets_of_ports and not bit.startswith("'const:"))
            pins.append(f".{pin}({rendered[0] if len(rendered) == 1 else '{' + ', '.join(rendered) + '}'})")
        model = "scan_shift_flop" if SHIFT_FLOP.match(cell) else FLAVOR.sub("_ASAP7_75t_R", cell)
        body.append(f"  {model} \\{instance} ({', '.join(pins)});")
    for left, right in netlist.aliases:
        wires.update(bit for bit in (left, right) if bit not in nets_of_ports and not bit.startswith("'const:"))
    lines += [f"  wire {name(wire)};" for wire in sorted(wires)]
    lines += [f"  assign {name(left)} = {name(right)};" for left, right in netlist.aliases]
    lines += body
    lines.append("endmodule")
    with open(path, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    return len(kept)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", default="tte")
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    # cell models
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog")
    cell_models = sorted(glob.glob(f"{platform}/stdcell/asap7sc7p5t_*_RVT_TT_*.v")) + [f"{platform}/stdcell/empty.v"]
    here = os.path.dirname(os.path.abspath(__file__))
    macro_models = sorted(glob.glob(os.path.join(here, "..", "rtl", "models", "*.v")))
    for path in cell_models + macro_models:
        if not os.path.isfile(path):
            sys.exit(f"FAIL scan shift: no cell model {path}")
    if len(cell_models) < 6 or not macro_models:
        sys.exit(f"FAIL scan shift: cell models missing under {platform} or rtl/models")

    # Every flavor is read as RVT, because the kit has RVT models only and the three flavors
    # share one function.
    pins = {}
    for cell, found in model_pins(cell_models).items():
        for flavor in ("R", "L", "SL"):
            pins[FLAVOR.sub(f"_ASAP7_75t_{flavor}", cell)] = found
    pins.update(model_pins(macro_models))

    # netlist and chains
    try:
        netlist = Netlist(arguments.netlist, arguments.top, pins)
    except (NetlistError, OSError) as error:
        sys.exit(f"FAIL scan shift: netlist not read: {error}")
    if netlist.ranges.get("scan_in") is None or netlist.ranges.get("scan_out") != netlist.ranges["scan_in"]:
        sys.exit("FAIL scan shift: no scan_in and scan_out buses of equal width")
    chain_count = len(netlist.bits_of("scan_in"))
    nets = Nets(netlist)
    shorted = [(net, drivers) for net, drivers in nets.drivers.items() if len(drivers) > 1]
    chains, problems = trace(netlist, nets, chain_count)
    flop_count = sum(1 for cell, _ in netlist.instances.values() if SCAN_FLOP.match(cell))
    print(f"netlist {arguments.netlist}: {len(netlist.instances)} instances, {flop_count} scan flops, {chain_count} chains")
    reported = " ".join(problems)
    shorted = [(net, drivers) for net, drivers in shorted if f"{net} has" not in reported]
    if shorted or problems:
        for chain, length, inverted in chains:
            print(f"chain {chain:2d}  {length:5d} flops  {'inverting' if inverted else 'in phase'}")
        for net, drivers in shorted[:8]:
            print(f"FAIL net {net} has {len(drivers)} drivers: {', '.join(drivers[:4])}")
        for problem in problems:
            print(f"FAIL {problem}")
        sys.exit(f"FAIL scan shift: {len(problems)} chain faults and {len(shorted)} nets with more than one driver, nothing simulated")

    # simulation copy
    os.makedirs(arguments.work, exist_ok=True)
    copy = os.path.join(arguments.work, "scan_shift_netlist.v")
    kept = write_shift_cone(netlist, nets, copy)
    print(f"simulating {kept} cells that drive scan inputs, scan enables, clocks and scan_out")

    # compile
    longest = max(length for _, length, _ in chains)
    image = os.path.join(arguments.work, "scan_shift.vvp")
    compile_command = ["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb",
                       f"-Pscan_shift_tb.CHAINS={chain_count}", f"-Pscan_shift_tb.CYCLES={2 * longest}",
                       os.path.join(here, "scan_shift_tb.sv"), copy, os.path.join(here, "scan_shift_cells.v")] + cell_models + macro_models
    result = subprocess.run(compile_command, capture_output=True, text=True)
    errors = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower()]
    if result.returncode != 0 or errors:
        print("\n".join(errors[:20] or (result.stdout + result.stderr).splitlines()[-20:]))
        sys.exit("FAIL scan shift: iverilog did not compile the netlist")

    # shift run
    plusargs = []
    for chain, length, inverted in chains:
        plusargs += [f"+length{chain}={length}", f"+inverted{chain}={int(inverted)}"]
    try:
        result = subprocess.run(["vvp", "-n", image] + plusargs, capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        sys.exit(f"FAIL scan shift: simulation ran past {arguments.timeout} s")
    output = result.stdout + result.stderr
    with open(os.path.join(arguments.work, "scan_shift.log"), "w") as channel:
        channel.write(output)

    # verdict
    reports = re.findall(r"^chain +(\d+) .*$", output, re.M)
    for line in output.splitlines():
        if line.startswith(("chain", "FAIL", "PASS")):
            print(line)
    if result.returncode != 0 or len(set(reports)) != chain_count:
        print("\n".join(output.splitlines()[-10:]))
        sys.exit(f"FAIL scan shift: simulation ended without a result for each of {chain_count} chains")
    if "\nFAIL" in "\n" + output or f"PASS scan shift" not in output:
        sys.exit("FAIL scan shift: see the chains above")


if __name__ == "__main__":
    main()
