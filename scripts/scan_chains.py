#!/usr/bin/env python3

import argparse
import itertools
import re
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_[A-Z]+$")
PASS_CELL = re.compile(r"^(BUF|HB\d|INV)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+$")
INVERTING = re.compile(r"^INV")
CLOCK_GATE = re.compile(r"^ICGx[A-Za-z0-9]*_ASAP7_75t_[A-Z]+$")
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
        self.inputs = {}
        self.outputs = {}
        for port, direction in module.directions.items():
            table = self.inputs if direction == "input" else self.outputs
            for bit in bit_names(module, port):
                table.setdefault(self.find(bit), bit)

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


class Segment:
    def __init__(self):
        self.flops = 0
        self.inverts = 0
        self.visited = set()
        self.clocks = {}  # (port, inverted): [flops, first flop]
        self.last = None  # ("flop" or "block", instance) before scan_out

    def add_clock(self, clock, flops, first):
        entry = self.clocks.setdefault(clock, [0, first])
        entry[0] += flops


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.graphs = {}
        self.segments = {}
        self.sources = {}

    def graph(self, name):
        if name not in self.graphs:
            self.graphs[name] = Graph(self.modules[name], self.modules)
        return self.graphs[name]

    # CLOCK SOURCES
    # A clock pin is followed up through buffers, inverters, the CLK pin of
    # clock gates and hierarchy to an input port of the module.
    def clock_source(self, name, net, depth=0):
        key = (name, net)
        if key in self.sources:
            return self.sources[key]
        if depth > 200:
            raise Failure("the clock at net %s of %s does not reach a port" % (net, name))
        graph = self.graph(name)
        drivers = graph.drivers.get(net, [])
        if not drivers:
            if net not in graph.inputs:
                raise Failure("clock net %s of %s has no driver and is no input" % (net, name))
            source = (graph.inputs[net], False)
        elif len(drivers) > 1:
            raise Failure("clock net %s of %s has %d drivers" % (net, name, len(drivers)))
        else:
            master, instance, pin = drivers[0]
            if PASS_CELL.match(master) and pin == "Y":
                upstream, inverted = (instance, "A"), bool(INVERTING.match(master))
            elif CLOCK_GATE.match(master) and pin == "GCLK":
                upstream, inverted = (instance, "CLK"), False
            elif master in self.modules:
                inner = self.graph(master).find(pin)
                port, inverted = self.clock_source(master, inner, depth + 1)
                upstream = (instance, port)
            else:
                raise Failure("the clock at net %s of %s comes from %s (%s) pin %s, which is no buffer, inverter or clock gate"
                              % (net, name, instance, master, pin))
            if upstream not in graph.pins:
                raise Failure("%s of %s has no %s connection on its clock path" % (upstream[0], name, upstream[1]))
            port, above = self.clock_source(name, graph.pins[upstream], depth + 1)
            source = (port, above ^ inverted)
        self.sources[key] = source
        return source

    # CHAINS
    # A chain is followed from scan_in[c] through buffers, inverters, scan
    # flops (SI to QN) and hardened blocks (scan_in[c] to scan_out[c]) until
    # it reaches scan_out[c]. A block's chains are traced once and reused for
    # each of its instances.
    def segment(self, name, chain, seen_modules=()):
        key = (name, chain)
        if key in self.segments:
            return self.segments[key]
        if name in seen_modules:
            raise Failure("module %s contains itself" % name)
        graph = self.graph(name)
        start = graph.find("scan_in[%d]" % chain)
        end = graph.find("scan_out[%d]" % chain)
        other_ends = {net: bit for net, bit in graph.outputs.items() if bit.startswith("scan_out[") and net != end}
        result = Segment()
        entered = set()
        net = start
        while True:
            terminals = []
            frontier = [(net, 0)]
            passed = set()
            while frontier:
                current, parity = frontier.pop()
                if current != net or net != start:
                    if current == end:
                        terminals.append(("out", None, parity))
                    elif current in other_ends:
                        terminals.append(("wrong out", other_ends[current], parity))
                for master, instance, pin in graph.loads.get(current, []):
                    if SCAN_FLOP.match(master) and pin == "SI":
                        terminals.append(("flop", instance, parity))
                    elif master in self.modules and pin.startswith("scan_in["):
                        terminals.append(("block", (master, instance, pin), parity))
                    elif PASS_CELL.match(master) and pin == "A" and instance not in passed:
                        passed.add(instance)
                        output = graph.pins.get((instance, "Y"))
                        if output is not None:
                            frontier.append((output, parity ^ bool(INVERTING.match(master))))
            where = "%s of %s chain %d after %d flops" % (net, name, chain, result.flops)
            if not terminals:
                raise Failure("chain breaks at net %s: no scan input or scan_out[%d] follows" % (where, chain))
            if len(terminals) > 1:
                raise Failure("chain branches at net %s: %s" % (where, ", ".join(str(t[1]) for t in terminals[:4])))
            kind, target, parity = terminals[0]
            result.inverts ^= parity
            if kind == "out":
                break
            if kind == "wrong out":
                raise Failure("%s chain %d reaches %s instead of scan_out[%d] after %d flops"
                              % (name, chain, target, chain, result.flops))
            if kind == "flop":
                if target in result.visited:
                    raise Failure("%s chain %d loops back to %s" % (name, chain, target))
                result.visited.add(target)
                result.last = ("flop", target)
                result.flops += 1
                result.inverts ^= 1
                if (target, "CLK") not in graph.pins:
                    raise Failure("%s has no CLK connection" % target)
                result.add_clock(self.clock_source(name, graph.pins[(target, "CLK")]), 1, target)
                net = graph.pins.get((target, "QN"))
                if net is None:
                    raise Failure("%s has no QN connection" % target)
                continue
            master, instance, pin = target
            if pin != "scan_in[%d]" % chain:
                raise Failure("%s chain %d enters %s at %s after %d flops" % (name, chain, instance, pin, result.flops))
            if instance in entered:
                raise Failure("%s chain %d loops back to %s" % (name, chain, instance))
            entered.add(instance)
            result.last = ("block", instance)
            inner = self.segment(master, chain, seen_modules + (name,))
            result.flops += inner.flops
            result.inverts ^= inner.inverts
            for (port, inverted), (flops, first) in inner.clocks.items():
                if (instance, port) not in graph.pins:
                    raise Failure("%s clocks chain %d on %s, which is not connected" % (instance, chain, port))
                outer, above = self.clock_source(name, graph.pins[(instance, port)])
                result.add_clock((outer, above ^ inverted), flops, "%s/%s" % (instance, first))
            net = graph.pins.get((instance, "scan_out[%d]" % chain))
            if net is None:
                raise Failure("%s has no scan_out[%d] connection" % (instance, chain))
        self.segments[key] = result
        return result

    def loose_flops(self):
        loose = []
        for name in sorted({name for name, _ in self.segments}):
            chained = set()
            for (module, _), segment in self.segments.items():
                if module == name:
                    chained |= segment.visited
            flops = sorted(instance for master, instance, _ in self.modules[name].instances
                           if SCAN_FLOP.match(master) and instance not in chained)
            if flops:
                loose.append("%d scan flops of %s are on no chain, first %s" % (len(flops), name, flops[0]))
        return loose


# LAYOUT
# The placed or routed DEF of the top: the die, the rows, every component's
# place, every pin's shape and every net's connections. Routing and the
# sections that the check has no use for are skipped, but any other line
# fails, so that a format the reader does not know cannot pass unread.
DEF_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY", "UNITS", "DIEAREA",
                  "ROW", "TRACKS", "GCELLGRID"}
DEF_SKIPPED = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "BLOCKAGES", "SPECIALNETS",
               "FILLS", "STYLES", "SCANCHAINS"}
DEF_SECTIONS = {"COMPONENTS", "PINS", "NETS"}
PLACEMENT = {"PLACED", "FIXED", "COVER"}


def def_name(token):
    return re.sub(r"\\(.)", r"\1", token) if "\\" in token else token


def orient_box(box, orient):
    x0, y0, x1, y1 = box
    turn = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
    }[orient]
    corners = [turn(x0, y0), turn(x1, y1)]
    return (min(c[0] for c in corners), min(c[1] for c in corners), max(c[0] for c in corners), max(c[1] for c in corners))


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.row_ys = set()
        self.components = {}   # name: (master, x, y) in database units, or (master, None, None) unplaced
        self.pins = {}         # name: box in database units, or None unplaced
        self.nets = {}         # (instance or PIN, pin): net
        self.connections = {}  # net: [(instance or PIN, pin)]
        self.read()

    def fail(self, number, line, why):
        raise Failure("%s line %d: %s: %s" % (self.path, number, why, line.strip()[:120]))

    def read(self):
        section = None
        skipping = None
        statement = []
        start = 0
        routing = False
        ended = False
        with open(self.path) as handle:
            for number, line in enumerate(handle, 1):
                text = line.strip()
                if not text or text.startswith("#"):
                    continue
                if ended:
                    self.fail(number, line, "text after END DESIGN")
                words = text.split()
                if skipping is not None:
                    if words[:2] == ["END", skipping]:
                        skipping = None
                    continue
                if section is not None:
                    if not statement and words[:2] == ["END", section]:
                        section = None
                        continue
                    if not statement:
                        if words[0] != "-":
                            self.fail(number, line, "no statement starts here in %s" % section)
                        start = number
                        routing = False
                    elif routing and words[0] not in ("+", "NEW"):
                        self.fail(number, line, "unknown routing line in %s" % section)
                    if section == "NETS" and not routing:
                        if "+" in words:
                            cut = words.index("+")
                            statement += words[:cut]
                            routing = True
                        else:
                            statement += words
                    elif section != "NETS":
                        statement += words
                    if text.endswith(";"):
                        if statement and statement[-1].endswith(";"):
                            statement[-1] = statement[-1][:-1]
                            if not statement[-1]:
                                statement.pop()
                        {"COMPONENTS": self.component, "PINS": self.pin, "NETS": self.net}[section](statement, start, line)
                        statement = []
                        routing = False
                    continue
                keyword = words[0]
                if keyword in DEF_SECTIONS:
                    section = keyword
                elif keyword in DEF_SKIPPED:
                    skipping = keyword
                elif keyword in DEF_STATEMENTS:
                    if not text.endswith(";"):
                        self.fail(number, line, "statement does not end on its line")
                    self.header(words, number, line)
                elif words[:2] == ["END", "DESIGN"]:
                    ended = True
                else:
                    self.fail(number, line, "unknown statement")
        if statement or section or skipping:
            raise Failure("%s ends inside %s" % (self.path, section or skipping))
        if not ended:
            raise Failure("%s has no END DESIGN" % self.path)
        for need, what in ((self.units, "UNITS"), (self.die, "DIEAREA"), (self.row_ys, "ROW"), (self.components, "COMPONENTS"),
                           (self.pins, "PINS"), (self.connections, "NETS")):
            if not need:
                raise Failure("%s has no %s" % (self.path, what))

    def header(self, words, number, line):
        try:
            if words[0] == "UNITS":
                self.units = int(words[3])
            elif words[0] == "DIEAREA":
                points = [int(w) for w in words[1:-1] if w not in ("(", ")")]
                if len(points) < 4:
                    self.fail(number, line, "DIEAREA needs two corners")
                self.die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
            elif words[0] == "ROW":
                self.row_ys.add(int(words[4]))
        except (IndexError, ValueError):
            self.fail(number, line, "cannot read the statement")

    def placement(self, words, start, line):
        for index, word in enumerate(words):
            if word in PLACEMENT:
                try:
                    if words[index + 1] != "(" or words[index + 4] != ")":
                        raise ValueError
                    return int(words[index + 2]), int(words[index + 3]), words[index + 5]
                except (IndexError, ValueError):
                    self.fail(start, line, "cannot read the place")
        return None

    def component(self, words, start, line):
        if len(words) < 3:
            self.fail(start, line, "component without a master")
        place = self.placement(words, start, line)
        if place is None and "UNPLACED" not in words:
            self.fail(start, line, "component neither placed nor unplaced")
        name = def_name(words[1])
        self.components[name] = (words[2],) + (place[:2] if place else (None, None))

    def pin(self, words, start, line):
        name = def_name(words[1])
        place = self.placement(words, start, line)
        box = None
        if "LAYER" in words:
            index = words.index("LAYER") + 2
            while index < len(words) and words[index] != "(":
                index += 1
            try:
                shape = [int(words[index + k]) for k in (1, 2, 5, 6)]
                if words[index + 4] != "(" or words[index + 7] != ")":
                    raise ValueError
            except (IndexError, ValueError):
                self.fail(start, line, "cannot read the shape of pin %s" % name)
            if place is not None:
                x, y, orient = place
                if orient not in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    self.fail(start, line, "unknown orientation %s" % orient)
                x0, y0, x1, y1 = orient_box(shape, orient)
                box = (x + x0, y + y0, x + x1, y + y1)
        elif place is not None:
            self.fail(start, line, "pin %s is placed without a shape" % name)
        self.pins[name] = box

    def net(self, words, start, line):
        if len(words) < 2:
            self.fail(start, line, "net without a name")
        name = def_name(words[1])
        rest = words[2:]
        joined = []
        while rest:
            if len(rest) < 4 or rest[0] != "(" or rest[3] != ")":
                self.fail(start, line, "cannot read the connections of net %s" % name)
            joined.append((def_name(rest[1]), def_name(rest[2])))
            rest = rest[4:]
        self.connections[name] = joined
        for connection in joined:
            self.nets[connection] = name


# SCAN PINS
# Each scan_out pin of the top must be driven, through buffers and inverters
# alone, by the last register of its chain as traced in the netlist, and must
# lie on the west edge within the given distance of that register's height.
def pin_failures(layout, segments, modules, top, distance_um):
    failures = []
    distances = {}
    heights = {}  # chain: (pin y, register y) in database units
    rows = sorted(layout.row_ys)
    row_height = min((b - a for a, b in zip(rows, rows[1:]) if b > a), default=0)
    for chain, segment in sorted(segments.items()):
        port = "scan_out[%d]" % chain
        if port not in layout.pins:
            failures.append("%s has no pin %s" % (layout.path, port))
            continue
        box = layout.pins[port]
        if box is None:
            failures.append("pin %s is not placed in %s" % (port, layout.path))
            continue
        if box[0] != layout.die[0]:
            failures.append("pin %s is not on the west edge: it starts at x = %.3f um, the die at %.3f um"
                            % (port, box[0] / layout.units, layout.die[0] / layout.units))

        net = layout.nets.get(("PIN", port))
        register = None
        path = []
        while net is not None and register is None and len(path) < 50:
            drivers = []
            for instance, pin in layout.connections.get(net, []):
                if instance == "PIN":
                    continue
                master = layout.components.get(instance, (None,))[0]
                if master is None:
                    failures.append("net %s connects %s, which is no component of %s" % (net, instance, layout.path))
                    drivers = None
                    break
                child = modules.get(master)
                if (child.directions.get(pin.split("[")[0]) == "output") if child else pin in CELL_OUTPUTS:
                    drivers.append((instance, pin, master))
            if drivers is None:
                break
            if len(drivers) != 1:
                failures.append("net %s towards %s has %d drivers in %s" % (net, port, len(drivers), layout.path))
                break
            instance, pin, master = drivers[0]
            if SCAN_FLOP.match(master) and pin == "QN":
                register = instance
            elif PASS_CELL.match(master) and pin == "Y":
                path.append(instance)
                net = layout.nets.get((instance, "A"))
            else:
                failures.append("%s is driven by %s (%s) pin %s, which is no scan flop, buffer or inverter"
                                % (port, instance, master, pin))
                break
        if register is None:
            if net is None:
                failures.append("%s has no driving net in %s" % (port, layout.path))
            continue

        kind, last = segment.last
        if kind != "flop":
            failures.append("chain %d ends in %s, so no register of %s lies beside %s" % (chain, last, top, port))
            continue
        if register != last:
            failures.append("%s is driven by %s in the layout, but chain %d ends on %s" % (port, register, chain, last))
            continue
        _, x, y = layout.components[register]
        if x is None:
            failures.append("%s, the last register of chain %d, is not placed" % (register, chain))
            continue
        pin_y = (box[1] + box[3]) / 2.0
        register_y = y + row_height / 2.0
        distances[chain] = abs(pin_y - register_y) / layout.units
        heights[chain] = (pin_y, register_y)
        print("scan pins: %s at y = %.3f um, driven through %d %s by %s at y = %.3f um, %.3f um apart"
              % (port, pin_y / layout.units, len(path), "cell" if len(path) == 1 else "cells", register,
                 register_y / layout.units, distances[chain]))
        if distances[chain] > distance_um:
            failures.append("%s lies %.3f um from the height of %s, the last register of chain %d, more than %g um"
                            % (port, distances[chain], register, chain, distance_um))

    # PIN ORDER
    # Two chains whose ends lie within the distance of each other can trade
    # their pins' places and still pass it, so the pins must also lie along
    # the edge in the order of their registers. Registers on one row set no
    # order.
    for first, second in itertools.combinations(sorted(heights), 2):
        first_pin, first_register = heights[first]
        second_pin, second_register = heights[second]
        if (first_pin - second_pin) * (first_register - second_register) < 0:
            failures.append("scan_out[%d] lies %s of scan_out[%d] (y = %.3f against %.3f um), but chain %d ends %s of "
                            "chain %d (y = %.3f against %.3f um), so the two pins are out of their chains' order"
                            % (first, "south" if first_pin < second_pin else "north", second,
                               first_pin / layout.units, second_pin / layout.units,
                               first, "south" if first_register < second_register else "north", second,
                               first_register / layout.units, second_register / layout.units))
    return failures, distances


# PLAN
def parse_plan(items, chains):
    planned = {}
    for item in items:
        match = re.match(r"^(\w+):(\d+)(?:-(\d+))?$", item)
        if not match:
            raise Failure("cannot read the clock plan entry '%s' (CLOCK:FIRST-LAST)" % item)
        first = int(match.group(2))
        last = int(match.group(3) or first)
        for chain in range(first, last + 1):
            if chain in planned:
                raise Failure("the plan puts chain %d on %s and on %s" % (chain, planned[chain], match.group(1)))
            planned[chain] = match.group(1)
    if sorted(planned) != list(range(chains)):
        raise Failure("the plan names chains %s, the design has chains 0 to %d"
                      % (",".join(str(c) for c in sorted(planned)) or "none", chains - 1))
    return planned


def clock_name(clock):
    port, inverted = clock
    return "inverted " + port if inverted else port


def plan_failures(segments, planned, max_flops, balance_flops, balance_percent):
    failures = []
    for chain, segment in sorted(segments.items()):
        if len(segment.clocks) > 1:
            failures.append("chain %d has flops on more than one clock: %s" % (chain, ", ".join(
                "%s (%d %s, first %s)" % (clock_name(clock), flops, "flop" if flops == 1 else "flops", first)
                for clock, (flops, first) in sorted(segment.clocks.items()))))
        elif list(segment.clocks) != [(planned[chain], False)]:
            failures.append("chain %d is on %s, the plan puts it on %s"
                            % (chain, clock_name(list(segment.clocks)[0]), planned[chain]))
        if max_flops is not None and segment.flops > max_flops:
            failures.append("chain %d holds %d flops, more than the ceiling of %d" % (chain, segment.flops, max_flops))

    for clock in sorted(set(planned.values())):
        group = {chain: segments[chain].flops for chain in segments if planned[chain] == clock}
        if len(group) < 2:
            continue
        shortest = min(group, key=group.get)
        longest = max(group, key=group.get)
        spread = group[longest] - group[shortest]
        ratio = 100.0 * spread / group[shortest]
        held = "(chain %d holds %d, chain %d holds %d)" % (shortest, group[shortest], longest, group[longest])
        if balance_flops is not None and spread > balance_flops:
            failures.append("the %s chains differ by %d flops %s, more than %d" % (clock, spread, held, balance_flops))
        if balance_percent is not None and ratio > balance_percent:
            failures.append("the %s chains differ by %.2f%% %s, more than %g%%" % (clock, ratio, held, balance_percent))
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--clock", action="append", required=True, help="CLOCK:FIRST-LAST, the chains planned on a clock")
    parser.add_argument("--max-flops", type=int, help="ceiling on the length of every chain")
    parser.add_argument("--balance-flops", type=int, help="most flops between chains of one clock")
    parser.add_argument("--balance-percent", type=float, help="most percent between chains of one clock")
    parser.add_argument("--def", dest="layout", help="placed or routed DEF of the top, for the scan_out pins")
    parser.add_argument("--pin-distance", type=float, help="most um between a scan_out pin and its last register's height")
    parser.add_argument("--out", required=True, help="one line a chain: index, flops, inverts")
    args = parser.parse_args()
    if (args.layout is None) != (args.pin_distance is None):
        parser.error("--def and --pin-distance go together")

    failures = []
    segments = {}
    try:
        planned = parse_plan(args.clock, args.chains)
        modules = read_netlists(args.netlist)
        if args.top not in modules:
            raise Failure("no module %s in %s" % (args.top, ", ".join(args.netlist)))
        for port in ("scan_in", "scan_out"):
            width = len(bit_names(modules[args.top], port))
            if port not in modules[args.top].directions or width != args.chains:
                raise Failure("%s has %d %s pins, the plan %d chains" % (args.top, width, port, args.chains))
        tracer = Tracer(modules)
        for chain in range(args.chains):
            try:
                segment = tracer.segment(args.top, chain)
            except Failure as error:
                failures.append(str(error))
                continue
            if segment.flops == 0:
                failures.append("chain %d holds no flop" % chain)
                continue
            segments[chain] = segment
            print("chain %d: %d flops, %s, on %s" % (chain, segment.flops, "inverting" if segment.inverts else "not inverting",
                                                     " and ".join(clock_name(clock) for clock in sorted(segment.clocks))))
        if not failures:
            failures += tracer.loose_flops()
        failures += plan_failures(segments, planned, args.max_flops, args.balance_flops, args.balance_percent)
        if args.layout is not None:
            found, distances = pin_failures(Layout(args.layout), segments, modules, args.top, args.pin_distance)
            failures += found
    except (Failure, OSError) as error:
        failures.append(str(error))

    for failure in failures:
        print("scan chains: FAIL: %s" % failure)
    if failures:
        return 1
    with open(args.out, "w") as handle:
        handle.write("".join("%d %d %d\n" % (chain, segments[chain].flops, segments[chain].inverts) for chain in sorted(segments)))
    for clock in sorted(set(planned.values())):
        lengths = [segments[chain].flops for chain in segments if planned[chain] == clock]
        print("scan chains: %d on %s, %d to %d flops" % (len(lengths), clock, min(lengths), max(lengths)))
    if args.layout is not None:
        worst = max(distances, key=distances.get)
        print("scan pins: %d scan_out pins on the west edge beside their chains' last registers and in their order, "
              "the farthest scan_out[%d] at %.3f um, within %g um" % (len(distances), worst, distances[worst], args.pin_distance))
    print("scan chains: PASS, %d chains, %d flops" % (args.chains, sum(segment.flops for segment in segments.values())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
