#!/usr/bin/env python3

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
DIRECTIONS = ("input", "output", "inout")
KEYWORDS = {"wire", "reg", "logic", "signed", "unsigned", "tri", "supply0", "supply1"}
SCAN_FLOP = re.compile(r"^SDFH")
OTHER_FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
AND2 = re.compile(r"^AND2x")


class NetlistError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)


def tokenize(text):
    return TOKEN.findall(strip_comments(text))


def module_blocks(tokens):
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "primitive":
            position = tokens.index("endprimitive", position) + 1
        elif token == "module":
            end = tokens.index("endmodule", position)
            yield tokens[position + 1], tokens[position + 2:end]
            position = end + 1
        else:
            position += 1


def output_pins(model_files):
    outputs = {}
    for path in model_files:
        with open(path) as handle:
            tokens = tokenize(handle.read())
        for name, body in module_blocks(tokens):
            pins = set()
            direction = None
            depth = 0
            for token in body:
                if token == "[":
                    depth += 1
                elif token == "]":
                    depth -= 1
                elif depth:
                    continue
                elif token in DIRECTIONS:
                    direction = token
                elif token in (";", ")"):
                    direction = None
                elif direction == "output" and re.match(r"[A-Za-z_\\]", token) and token not in KEYWORDS:
                    pins.add(token)
            outputs[name] = pins
    return outputs


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            tokens = tokenize(handle.read())
        modules = list(module_blocks(tokens))
        if not modules:
            raise NetlistError(f"{path}: no module")
        if len(modules) > 1:
            names = ", ".join(name for name, _ in modules)
            raise NetlistError(f"{path}: more than one module ({names}); a flat netlist is needed")
        self.top, body = modules[0]
        self.widths = {}
        self.ports = {}
        self.parent = {}
        self.instances = {}
        self.parse(body)

    # nets and aliases
    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[net] = root
        return root

    def alias(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("const"):
                first, second = second, first
            self.parent[second] = first

    def bits(self, tokens):
        # most significant bit first
        if not tokens:
            return []
        if tokens[0] == "{":
            inner = tokens[1:-1]
            parts, depth, start = [], 0, 0
            for index, token in enumerate(inner):
                if token in "{[":
                    depth += 1
                elif token in "}]":
                    depth -= 1
                elif token == "," and depth == 0:
                    parts.append(inner[start:index])
                    start = index + 1
            parts.append(inner[start:])
            return [bit for part in parts for bit in self.bits(part)]
        first = tokens[0]
        if "'" in first:
            width, value = first.split("'")
            value = value.lstrip("sS")
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
            digits = value[1:].replace("_", "")
            if re.search(r"[xXzZ?]", digits):
                raise NetlistError(f"unknown constant {first}")
            number = int(digits, base)
            size = int(width) if width else 32
            return [f"const{(number >> k) & 1}" for k in reversed(range(size))]
        if first.isdigit():
            return [f"const{(int(first) >> k) & 1}" for k in reversed(range(32))]
        if len(tokens) == 1:
            if first in self.widths:
                msb, lsb = self.widths[first]
                step = -1 if msb >= lsb else 1
                return [f"{first}[{k}]" for k in range(msb, lsb + step, step)]
            return [first]
        if tokens[1] == "[" and tokens[-1] == "]":
            select = tokens[2:-1]
            if len(select) == 1:
                return [f"{first}[{select[0]}]"]
            if len(select) == 3 and select[1] == ":":
                msb, lsb = int(select[0]), int(select[2])
                step = -1 if msb >= lsb else 1
                return [f"{first}[{k}]" for k in range(msb, lsb + step, step)]
        raise NetlistError("unreadable expression: " + " ".join(tokens))

    def parse(self, body):
        statements, current, depth = [], [], 0
        for token in body:
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
            if token == ";" and depth == 0:
                statements.append(current)
                current = []
            else:
                current.append(token)
        if depth != 0:
            raise NetlistError("unbalanced parentheses")
        for statement in statements:
            if not statement:
                continue
            head = statement[0]
            if head == "(":
                continue
            if head in DIRECTIONS or head in KEYWORDS:
                self.declare(statement)
            elif head == "assign":
                equals = statement.index("=")
                left, right = self.bits(statement[1:equals]), self.bits(statement[equals + 1:])
                if len(left) != len(right):
                    right = right[-len(left):] if len(right) > len(left) else ["const0"] * (len(left) - len(right)) + right
                for target, source in zip(left, right):
                    self.alias(target, source)
            else:
                self.instance(statement)

    def declare(self, statement):
        direction = statement[0] if statement[0] in DIRECTIONS else None
        rest = [token for token in statement[1:] if token not in KEYWORDS]
        width = None
        if rest and rest[0] == "[":
            close = rest.index("]")
            msb, lsb = int(rest[1]), int(rest[3])
            width = (msb, lsb)
            rest = rest[close + 1:]
        for name in rest:
            if name == ",":
                continue
            if width:
                self.widths[name] = width
            if direction:
                self.ports[name] = direction

    def instance(self, statement):
        cell = statement[0]
        position = 1
        if statement[position] == "#":
            depth = 0
            while True:
                position += 1
                if statement[position] == "(":
                    depth += 1
                elif statement[position] == ")":
                    depth -= 1
                    if depth == 0:
                        break
            position += 1
        name = statement[position]
        if statement[position + 1] != "(" or statement[-1] != ")":
            raise NetlistError("unreadable statement: " + " ".join(statement[:8]))
        connections = {}
        inner = statement[position + 2:-1]
        index = 0
        while index < len(inner):
            if inner[index] == ",":
                index += 1
                continue
            if inner[index] != ".":
                raise NetlistError(f"instance {name}: connections must be by name")
            pin = inner[index + 1]
            depth, end = 0, index + 2
            while True:
                if inner[end] == "(":
                    depth += 1
                elif inner[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            bits = self.bits(inner[index + 3:end])
            if len(bits) == 1:
                connections[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            index = end + 1
        self.instances[name] = (cell, connections)

    def drivers(self, outputs):
        driver = {}
        for port, direction in self.ports.items():
            if direction == "input":
                for bit in self.bits([port]):
                    driver.setdefault(self.find(bit), []).append(("port", bit))
        for name, (cell, connections) in self.instances.items():
            if cell not in outputs:
                raise NetlistError(f"no model for cell {cell} of {name}")
            for pin, net in connections.items():
                if pin.split("[")[0] in outputs[cell]:
                    driver.setdefault(self.find(net), []).append((name, pin))
        return driver


def is_scan_enable(netlist, driver, net):
    # scan_en through its buffer tree, inverters in pairs
    seen, inverters = set(), 0
    while net not in seen:
        seen.add(net)
        sources = driver.get(net, [])
        if len(sources) != 1:
            return False
        name, pin = sources[0]
        if name == "port":
            return pin == "scan_en" and inverters % 2 == 0
        cell, connections = netlist.instances[name]
        if INVERTER.match(cell):
            inverters += 1
        elif not BUFFER.match(cell):
            return False
        if "A" not in connections:
            return False
        net = netlist.find(connections["A"])
    return False


def trace(netlist, driver, chain):
    # walk back from scan_out through buffers, inverters and scan flops to scan_in
    net = netlist.find(f"scan_out[{chain}]")
    flops, inverters, seen = [], 0, set()
    while True:
        if net in seen:
            raise NetlistError(f"chain {chain}: loop at net {net}")
        seen.add(net)
        if net.startswith("const"):
            raise NetlistError(f"chain {chain}: tied to {net[-1]} after {len(flops)} flops from scan_out")
        sources = driver.get(net, [])
        if len(sources) != 1:
            raise NetlistError(f"chain {chain}: net {net} has {len(sources)} drivers")
        name, pin = sources[0]
        if name == "port":
            if pin != f"scan_in[{chain}]":
                raise NetlistError(f"chain {chain}: reaches input {pin} instead of scan_in[{chain}]")
            break
        cell, connections = netlist.instances[name]
        if SCAN_FLOP.match(cell) and pin == "QN":
            flops.append(name)
            net = connections.get("SI")
        elif BUFFER.match(cell):
            net = connections.get("A")
        elif INVERTER.match(cell):
            inverters += 1
            net = connections.get("A")
        elif AND2.match(cell) and pin == "Y" and any(
                is_scan_enable(netlist, driver, netlist.find(connections.get(gate, ""))) for gate in ("A", "B")):
            # scan_out gated by scan_en, which is high in shift
            other = "A" if is_scan_enable(netlist, driver, netlist.find(connections.get("B", ""))) else "B"
            net = connections.get(other)
        else:
            raise NetlistError(f"chain {chain}: broken at {cell} {name} (pin {pin}) after {len(flops)} flops from scan_out")
        if net is None:
            raise NetlistError(f"chain {chain}: {name} has its scan input open")
        net = netlist.find(net)
    flops.reverse()
    return flops, inverters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("models", nargs="+", help="Verilog models of every cell and macro")
    parser.add_argument("--chains", type=int, default=12)
    parser.add_argument("--package", required=True, help="SystemVerilog package to write")
    parser.add_argument("--list", help="chain members to write, one flop a line")
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist)
        driver = netlist.drivers(output_pins(arguments.models))
        chains = [trace(netlist, driver, chain) for chain in range(arguments.chains)]
    except (NetlistError, OSError, ValueError, IndexError) as error:
        print(f"SCAN FAIL: {error}")
        return 1

    scan_flops = {name for name, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell)}
    other_flops = {name for name, (cell, _) in netlist.instances.items()
                   if OTHER_FLOP.match(cell) and not SCAN_FLOP.match(cell) and not cell.startswith("ICG")}
    stitched = [flop for flops, _ in chains for flop in flops]
    problems = []
    if len(stitched) != len(set(stitched)):
        problems.append("a flop sits on two chains")
    loose = sorted(scan_flops - set(stitched))
    if loose:
        problems.append(f"{len(loose)} scan flops on no chain, first {loose[0]}")

    print(f"{'chain':>5} {'length':>7} {'inverters':>9} {'polarity':>9}  first flop .. last flop")
    for chain, (flops, inverters) in enumerate(chains):
        if not flops:
            problems.append(f"chain {chain} holds no flop")
            continue
        polarity = "inverted" if (len(flops) + inverters) % 2 else "true"
        print(f"{chain:>5} {len(flops):>7} {inverters:>9} {polarity:>9}  {flops[0]} .. {flops[-1]}")
    print(f"{len(stitched)} of {len(scan_flops)} scan flops on chains, {len(other_flops)} flops without scan")
    for problem in problems:
        print(f"SCAN FAIL: {problem}")
    if problems:
        return 1

    lengths = ", ".join(str(len(flops)) for flops, _ in chains)
    inverts = ", ".join(str((len(flops) + inverters) % 2) for flops, inverters in chains)
    with open(arguments.package, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        handle.write("package scan_chains;\n")
        handle.write(f"    localparam int CHAINS = {arguments.chains};\n")
        handle.write(f"    localparam int LENGTH [0:{arguments.chains - 1}] = '{{{lengths}}};\n")
        handle.write(f"    localparam bit INVERT [0:{arguments.chains - 1}] = '{{{inverts}}};\n")
        handle.write("endpackage\n")
    if arguments.list:
        with open(arguments.list, "w") as handle:
            for chain, (flops, _) in enumerate(chains):
                for flop in flops:
                    handle.write(f"{chain} {flop}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
