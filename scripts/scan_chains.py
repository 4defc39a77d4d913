#!/usr/bin/env python3

import argparse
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
    parser.add_argument("--out", required=True, help="one line a chain: index, flops, inverts")
    args = parser.parse_args()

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
    print("scan chains: PASS, %d chains, %d flops" % (args.chains, sum(segment.flops for segment in segments.values())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
