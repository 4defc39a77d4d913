#!/usr/bin/env python3

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_[A-Z]+$")
PASS_CELL = re.compile(r"^(BUF|HB\d|INV)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+$")
INVERTING = re.compile(r"^INV")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}


class Failure(Exception):
    pass


# TOKENS
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return [t[1:] if t.startswith("\\") else t for t in TOKEN.findall(text)]


class Stream:
    def __init__(self, items, path):
        self.items = items
        self.at = 0
        self.path = path

    def peek(self, ahead=0):
        index = self.at + ahead
        return self.items[index] if index < len(self.items) else None

    def take(self, expected=None):
        item = self.peek()
        if item is None or (expected is not None and item != expected):
            raise Failure("%s: expected %s, found %s near token %d" % (self.path, expected or "more text", item, self.at))
        self.at += 1
        return item

    def skip_to(self, stop):
        while self.take() != stop:
            pass


# NETLIST
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []  # (master, name, {pin: [bits, most significant first]})
        self.assigns = []    # (left bits, right bits)


def parse_range(stream):
    stream.take("[")
    high = int(stream.take())
    stream.take(":")
    low = int(stream.take())
    stream.take("]")
    return high, low


def constant_bits(literal):
    match = re.match(r"(\d*)'[sS]?([bBhHdDoO])(.+)$", literal)
    width = int(match.group(1) or 32)
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ]", digits):
        return ["x"] * width
    value = int(digits, base)
    return ["1" if value >> i & 1 else "0" for i in reversed(range(width))]


def bit_names(module, name, high=None, low=None):
    if high is None:
        if name not in module.ranges:
            return [name]
        high, low = module.ranges[name]
    step = -1 if high >= low else 1
    return ["%s[%d]" % (name, i) for i in range(high, low + step, step)]


def parse_expression(stream, module):
    item = stream.take()
    if item == "{":
        bits = []
        while True:
            bits += parse_expression(stream, module)
            if stream.take() == "}":
                return bits
    if "'" in item:
        return constant_bits(item)
    if stream.peek() == "[":
        stream.take("[")
        high = int(stream.take())
        if stream.peek() == ":":
            stream.take(":")
            low = int(stream.take())
            stream.take("]")
            return bit_names(module, item, high, low)
        stream.take("]")
        return ["%s[%d]" % (item, high)]
    return bit_names(module, item)


def parse_module(stream):
    stream.take("module")
    module = Module(stream.take())
    if stream.peek() == "(":
        stream.take("(")
        while stream.peek() != ")":
            item = stream.take()
            if item != ",":
                module.ports.append(item)
        stream.take(")")
    stream.take(";")

    while True:
        item = stream.peek()
        if item == "endmodule":
            stream.take()
            return module
        if item in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
            kind = stream.take()
            width = parse_range(stream) if stream.peek() == "[" else None
            while True:
                name = stream.take()
                if width is not None:
                    module.ranges[name] = width
                if kind in ("input", "output", "inout"):
                    module.directions[name] = kind
                if stream.take() == ";":
                    break
        elif item == "assign":
            stream.take()
            left = parse_expression(stream, module)
            stream.take("=")
            right = parse_expression(stream, module)
            stream.take(";")
            if len(left) != len(right):
                raise Failure("%s: assign of %d bits from %d in %s" % (stream.path, len(left), len(right), module.name))
            module.assigns.append((left, right))
        else:
            master = stream.take()
            if stream.peek() == "#":
                stream.take("#")
                depth = 0
                while True:
                    token = stream.take()
                    depth += token == "("
                    depth -= token == ")"
                    if depth == 0:
                        break
            name = stream.take()
            stream.take("(")
            pins = {}
            while stream.peek() != ")":
                if stream.peek() == ",":
                    stream.take()
                    continue
                stream.take(".")
                pin = stream.take()
                stream.take("(")
                pins[pin] = parse_expression(stream, module) if stream.peek() != ")" else []
                stream.take(")")
            stream.take(")")
            stream.take(";")
            module.instances.append((master, name, pins))


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            stream = Stream(tokens(handle.read()), path)
        while stream.peek() is not None:
            if stream.peek() == "module":
                module = parse_module(stream)
                modules[module.name] = module
            else:
                stream.take()
    return modules


# CONNECTIVITY
class Graph:
    def __init__(self, module, modules):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.join(a, b)
        self.loads = {}
        self.drivers = {}
        self.pins = {}
        for master, name, pins in module.instances:
            child = modules.get(master)
            for pin, bits in pins.items():
                if child is not None:
                    names = bit_names(child, pin)
                    if len(names) != len(bits):
                        raise Failure("%s.%s: %d bits connected to a %d-bit port" % (name, pin, len(bits), len(names)))
                    output = child.directions.get(pin) == "output"
                else:
                    names = [pin] if len(bits) == 1 else ["%s[%d]" % (pin, i) for i in reversed(range(len(bits)))]
                    output = pin in CELL_OUTPUTS
                for pin_bit, net in zip(names, bits):
                    net = self.find(net)
                    self.pins[(name, pin_bit)] = net
                    table = self.drivers if output else self.loads
                    table.setdefault(net, []).append((master, name, pin_bit))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[net] = root
        return root

    def join(self, a, b):
        root_a, root_b = self.find(a), self.find(b)
        if root_a != root_b:
            self.parent[root_a] = root_b


def trace(modules, name, chain, seen_modules=()):
    if name in seen_modules:
        raise Failure("module %s contains itself" % name)
    module = modules[name]
    graph = Graph(module, modules)
    start = graph.find("scan_in[%d]" % chain)
    end = graph.find("scan_out[%d]" % chain)
    net = start
    flops = 0
    inverts = 0
    visited = set()
    while net != end:
        terminals = []
        frontier = [(net, 0)]
        passed = set()
        while frontier:
            current, parity = frontier.pop()
            if current == end and current != net:
                terminals.append(("out", None, parity))
            for master, instance, pin in graph.loads.get(current, []):
                if SCAN_FLOP.match(master) and pin == "SI":
                    terminals.append(("flop", instance, parity))
                elif master in modules and pin == "scan_in[%d]" % chain:
                    terminals.append(("block", (master, instance), parity))
                elif PASS_CELL.match(master) and pin == "A" and instance not in passed:
                    passed.add(instance)
                    output = graph.pins.get((instance, "Y"))
                    if output is not None:
                        frontier.append((output, parity ^ bool(INVERTING.match(master))))
        if len(terminals) != 1:
            where = "%s of %s chain %d after %d flops" % (net, name, chain, flops)
            if not terminals:
                raise Failure("chain breaks at net %s: no scan input or scan_out[%d] follows" % (where, chain))
            raise Failure("chain branches at net %s: %s" % (where, ", ".join(str(t[1]) for t in terminals[:4])))
        kind, target, parity = terminals[0]
        inverts ^= parity
        if kind == "out":
            break
        if kind == "flop":
            if target in visited:
                raise Failure("%s chain %d loops back to %s" % (name, chain, target))
            visited.add(target)
            flops += 1
            inverts ^= 1
            net = graph.pins.get((target, "QN"))
            if net is None:
                raise Failure("%s has no QN connection" % target)
        else:
            master, instance = target
            inner_flops, inner_inverts, _ = trace(modules, master, chain, seen_modules + (name,))
            flops += inner_flops
            inverts ^= inner_inverts
            net = graph.pins.get((instance, "scan_out[%d]" % chain))
            if net is None:
                raise Failure("%s has no scan_out[%d] connection" % (instance, chain))
    return flops, inverts, visited


def scan_flops(module):
    return {name for master, name, _ in module.instances if SCAN_FLOP.match(master)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--out", required=True, help="one line a chain: index, flops, inverts")
    args = parser.parse_args()

    try:
        modules = read_netlists(args.netlist)
        if args.top not in modules:
            raise Failure("no module %s in %s" % (args.top, ", ".join(args.netlist)))
        lines = []
        chained = set()
        for chain in range(args.chains):
            flops, inverts, visited = trace(modules, args.top, chain)
            if flops == 0:
                raise Failure("chain %d holds no flop" % chain)
            chained |= visited
            lines.append("%d %d %d" % (chain, flops, inverts))
            print("chain %d: %d flops, %s" % (chain, flops, "inverting" if inverts else "not inverting"))
        loose = sorted(scan_flops(modules[args.top]) - chained)
        if loose:
            raise Failure("%d scan flops of %s are on no chain, first %s" % (len(loose), args.top, loose[0]))
    except (Failure, OSError) as error:
        print("scan chains: FAIL: %s" % error)
        return 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
