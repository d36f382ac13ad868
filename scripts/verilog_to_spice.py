#!/usr/bin/env python3
"""Structural Verilog to SPICE for LVS"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=\#])
""", re.VERBOSE | re.DOTALL)

DIRECTIONS = ("input", "output", "inout")


class ConversionError(Exception):
    pass


def tokenize(text, source):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ConversionError(f"{source}:{line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            tokens.append(("name", value[1:]))
        elif kind not in ("space", "comment"):
            tokens.append((kind, value))
        position = match.end()
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.instances = []
        self.assigns = []

    # Port bits in declaration order, each bus from its left index to its right
    def port_bits(self):
        bits = []
        for port in self.ports:
            bits.extend(expand_name(port, self.ranges))
        return bits


def expand_name(name, ranges):
    if name not in ranges:
        return [name]
    left, right = ranges[name]
    step = -1 if left > right else 1
    return [f"{name}[{index}]" for index in range(left, right + step, step)]


class Parser:
    def __init__(self, tokens, source):
        self.tokens = tokens
        self.position = 0
        self.source = source

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "")

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end" or (expected is not None and token[1] != expected):
            raise ConversionError(f"{self.source}: expected {expected or 'a token'}, found {token[1]!r}")
        self.position += 1
        return token[1]

    def modules(self):
        found = []
        while self.peek()[0] != "end":
            word = self.take()
            if word != "module":
                raise ConversionError(f"{self.source}: expected module, found {word!r}")
            found.append(self.module())
        return found

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                word = self.take()
                if word in DIRECTIONS:
                    continue
                if word != ",":
                    module.ports.append(word)
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in DIRECTIONS or word in ("wire", "supply0", "supply1", "tri"):
                self.declaration(module)
            elif word == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right))
            else:
                self.instance(module, word)

    def bit_range(self):
        self.take("[")
        left = int(self.take())
        self.take(":")
        right = int(self.take())
        self.take("]")
        return left, right

    def declaration(self, module):
        span = self.bit_range() if self.peek()[1] == "[" else None
        while True:
            name = self.take()
            if span is not None:
                module.ranges[name] = span
            if self.take() == ";":
                return

    def instance(self, module, master):
        if self.peek()[1] == "#":
            raise ConversionError(f"{self.source}: parameters on an instance of {master} are not supported")
        name = self.take()
        self.take("(")
        pins = []
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take(",")
                continue
            if self.peek()[1] != ".":
                raise ConversionError(f"{self.source}: {name} connects by position, which is not supported")
            self.take(".")
            pin = self.take()
            self.take("(")
            connection = None if self.peek()[1] == ")" else self.expression()
            self.take(")")
            pins.append((pin, connection))
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))

    # An expression as a tree: ('name', n), ('bit', n, i), ('part', n, l, r),
    # ('concat', [...]) or ('constant', text)
    def expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            parts = [self.expression()]
            while self.peek()[1] == ",":
                self.take(",")
                parts.append(self.expression())
            self.take("}")
            return ("concat", parts)
        if kind == "number":
            return ("constant", self.take())
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            left = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                right = int(self.take())
                self.take("]")
                return ("part", name, left, right)
            self.take("]")
            return ("bit", name, left)
        return ("name", name)


def bits_of(expression, ranges, where):
    kind = expression[0]
    if kind == "name":
        return expand_name(expression[1], ranges)
    if kind == "bit":
        return [f"{expression[1]}[{expression[2]}]"]
    if kind == "part":
        _, name, left, right = expression
        step = -1 if left > right else 1
        return [f"{name}[{index}]" for index in range(left, right + step, step)]
    if kind == "concat":
        return [bit for part in expression[1] for bit in bits_of(part, ranges, where)]
    raise ConversionError(f"{where}: constant {expression[1]} has no net; use a tie cell")


# Subcircuits of the cell netlists, each with its pins and its text.
# The SRAM netlists share their leaf cells, so a second copy is dropped,
# and one that differs from the first is an error.
def read_subcircuits(paths):
    pins = {}
    bodies = {}
    for path in paths:
        name = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if words and words[0].upper() == ".SUBCKT":
                name = words[1]
                body = [line]
            elif name is not None:
                body.append(line)
                if words and words[0].upper() == ".ENDS":
                    if name in bodies and bodies[name] != body:
                        raise ConversionError(f"{path}: {name} differs from the one read before")
                    bodies[name] = body
                    name = None
            elif words and not line.startswith("*"):
                raise ConversionError(f"{path}: a line outside any subcircuit: {line.strip()[:40]}")
    for name, body in bodies.items():
        header = []
        for line in body:
            if line is body[0] or line.startswith("+"):
                header.extend(line.lstrip("+").split())
            else:
                break
        pins[name] = [word for word in header[2:] if "=" not in word]
    return pins, bodies


# Group a cell's pins by bus name, each bus from its highest bit down
def pin_groups(pins):
    groups = {}
    for index, pin in enumerate(pins):
        match = re.fullmatch(r"(.+?)[<\[](\d+)[>\]]", pin)
        base, bit = (match.group(1), int(match.group(2))) if match else (pin, None)
        groups.setdefault(base, []).append((bit, index))
    return {base: [index for _, index in sorted(members, key=lambda item: -1 if item[0] is None else -item[0])]
            for base, members in groups.items()}


class Nets:
    def __init__(self):
        self.parent = {}

    def find(self, net):
        self.parent.setdefault(net, net)
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def join(self, first, second, ports):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # Keep a port's name on the joined net
        if second in ports and first not in ports:
            first, second = second, first
        self.parent[second] = first


def spice_name(name):
    return re.sub(r"\s", "_", name)


def convert(module, known, skip, mutations, log):
    where = f"module {module.name}"
    ports = set(module.port_bits())
    nets = Nets()
    for left, right in module.assigns:
        left_bits = bits_of(left, module.ranges, where)
        right_bits = bits_of(right, module.ranges, where)
        if len(left_bits) != len(right_bits):
            raise ConversionError(f"{where}: assign of {len(right_bits)} bits to {len(left_bits)}")
        for first, second in zip(left_bits, right_bits):
            nets.join(first, second, ports)

    lines = [f".SUBCKT {spice_name(module.name)} " + " ".join(spice_name(bit) for bit in module.port_bits())]
    floating = 0
    skipped = 0
    dropped = []
    swapped = []
    for master, name, connections in module.instances:
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in skip):
            skipped += 1
            continue
        if master not in known:
            raise ConversionError(f"{where}: {name} is a {master}, which no netlist defines")
        if master in mutations["drop"]:
            mutations["drop"].remove(master)
            dropped.append(f"{name} ({master})")
            continue
        order = known[master]
        groups = pin_groups(order)
        nodes = [None] * len(order)
        for pin, expression in connections:
            if pin not in groups:
                raise ConversionError(f"{where}: {name} connects {pin}, which {master} does not have")
            slots = groups[pin]
            if expression is None:
                continue
            bits = bits_of(expression, module.ranges, f"{where}, {name}.{pin}")
            if len(bits) != len(slots):
                raise ConversionError(f"{where}: {name}.{pin} has {len(bits)} bits, {master} has {len(slots)}")
            for slot, bit in zip(slots, bits):
                nodes[slot] = nets.find(bit)
        for first, second in mutations["swap"].pop(master, []):
            one, other = order.index(first), order.index(second)
            if nodes[one] == nodes[other]:
                raise ConversionError(f"{where}: {name}.{first} and {name}.{second} share a net, so a swap changes nothing")
            nodes[one], nodes[other] = nodes[other], nodes[one]
            swapped.append(f"{name}.{first} and {name}.{second} ({master})")
        for slot, node in enumerate(nodes):
            if node is None:
                floating += 1
                nodes[slot] = f"floating_{floating}"
        lines.append(f"X{spice_name(name)} " + " ".join(spice_name(node) for node in nodes) + f" {spice_name(master)}")
    lines.append(f".ENDS {spice_name(module.name)}")
    log(f"verilog_to_spice: {module.name}: {len(module.instances) - len(dropped) - skipped} instances, "
        f"{skipped} left out, {len(module.assigns)} assigns, {floating} unconnected pins")
    for name in dropped:
        log(f"verilog_to_spice: {module.name}: dropped {name}")
    for text in swapped:
        log(f"verilog_to_spice: {module.name}: swapped {text}")
    return lines, dropped, swapped


# Damage for the self-tests, each on the first instance of a cell
def parse_mutations(drops, swaps):
    mutations = {"drop": list(drops), "swap": {}}
    for text in swaps:
        master, first, second = text.split(":")
        mutations["swap"].setdefault(master, []).append((first, second))
    return mutations


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--verilog", nargs="+", required=True, help="netlists, the top and every module below it")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cdl", nargs="*", default=[], help="cell netlists, copied in once each")
    parser.add_argument("--output", required=True)
    parser.add_argument("--skip", action="append", default=[], help="leave out every instance of cells matching this")
    parser.add_argument("--drop", action="append", default=[], help="leave out the first instance of this cell")
    parser.add_argument("--swap", action="append", default=[], help="CELL:PIN:PIN, swap two nets of its first instance")
    args = parser.parse_args()

    # Read the cell netlists and the Verilog modules
    known, cells = read_subcircuits(args.cdl)
    modules = {}
    for path in args.verilog:
        for module in Parser(tokenize(Path(path).read_text(), path), path).modules():
            modules[module.name] = module
    if args.top not in modules:
        raise ConversionError(f"no module {args.top} in {', '.join(args.verilog)}")
    for module in modules.values():
        known[module.name] = module.port_bits()

    # Write each module below the top first, then the top
    order = []

    def visit(name):
        if name in order or name not in modules:
            return
        for master, _, _ in modules[name].instances:
            visit(master)
        order.append(name)

    visit(args.top)
    mutations = parse_mutations(args.drop, args.swap)
    lines = [f"* {args.top} for LVS, written by verilog_to_spice.py from {', '.join(args.verilog)}"]
    lines += [f"* cells from {path}" for path in args.cdl]
    for body in cells.values():
        lines += body
    dropped = []
    swapped = []
    for name in order:
        body, gone, crossed = convert(modules[name], known, args.skip, mutations, print)
        lines += [""] + body
        dropped += gone
        swapped += crossed
    if mutations["drop"] or mutations["swap"]:
        raise ConversionError(f"no instance to damage of {', '.join(mutations['drop'] + list(mutations['swap']))}")
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text("\n".join(lines) + "\n.END\n")
    print(f"verilog_to_spice: wrote {args.output}")


if __name__ == "__main__":
    try:
        main()
    except (ConversionError, OSError, ValueError) as error:
        print(f"verilog_to_spice: error: {error}", file=sys.stderr)
        sys.exit(1)
