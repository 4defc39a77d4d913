#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict


class PowerError(Exception):
    pass


def fail(message):
    raise PowerError(message)


# UNITS
# The first pattern that fits an instance name gives its unit. Macros take
# the unit of their own name as well.
UNITS = {
    "tile": [
        ("load engine 0", r"g_load\[0\]\."),
        ("load engine 1", r"g_load\[1\]\."),
        ("store engine", r"u_store_engine\."),
        ("load FIFO 0", r"g_load_port\[0\]\."),
        ("load FIFO 1", r"g_load_port\[1\]\."),
        ("store FIFO", r"u_store_fifo\."),
        ("bank arbiter", r"g_bank\[\d+\]\.u_arbiter\."),
        ("SRAM banks", r"g_bank\[\d+\]\.u_bank\."),
        ("crossbar", r"u_crossbar\."),
        ("fill port", r"u_fill\."),
        ("gather port", r"u_gather\."),
        ("array ports", r"(u_ld0_port|u_ld1_port|u_st_port|u_link)\."),
        ("ring node", r"u_control\.u_node\."),
        ("control", r"u_control\."),
    ],
    "column": [
        ("gather crossbar", r"u_crossbar\."),
        ("network port", r"u_net_port\."),
        ("ring master", r"u_control\.u_master\."),
        ("ring node", r"u_control\.u_node\."),
        ("column control and registers", r"u_control\."),
    ] + [("tile %d" % index, r"u_tile%d$" % index) for index in range(8)],
}

# Ports, and the pins of the macros, count for the unit that serves them
# when a cell's cone ends there.
PORT_UNITS = {
    "tile": [
        ("array ports", r"arr_"),
        ("gather port", r"gather_"),
        ("fill port", r"fill_"),
        ("ring node", r"ring_(in|out)_"),
        ("scan buffers", r"scan_"),
        ("control", r""),
    ],
    "column": [
        ("network port", r"net_"),
        ("array feed-through", r"arr_"),
        ("ring master", r"ring_(in|out)_"),
        ("scan buffers", r"scan_"),
        ("column control and registers", r""),
    ],
}
MACRO_PIN_UNITS = {
    "tile": [("crossbar", r"")],
    "column": [
        ("array feed-through", r"arr_"),
        ("gather crossbar", r"(gather|fill)_"),
        ("ring and scan hops", r"(ring_(in|out)|scan)_"),
        ("column control and registers", r""),
    ],
}
PIN_RULE_TEXT = {
    "tile": [
        "- arr_ ports for the array ports, gather_ and fill_ for their ports, ring_in_ and ring_out_ for",
        "  the ring node, scan_ for the scan buffers and the others, such as resets, for control",
        "- the SRAM pins for the crossbar, which carries addresses and data to the banks and back",
    ],
    "column": [
        "- net_ ports for the network port, ring_in_ and ring_out_ for the ring master, scan_ for the scan buffers",
        "- arr_ ports and the tiles' arr_ pins for the array feed-through",
        "- the tiles' gather_ and fill_ pins for the gather crossbar",
        "- the tiles' ring_in_, ring_out_ and scan_ pins for the ring and scan hops",
        "- the other ports and pins, such as resets and tile_id, for the column's control and registers",
    ],
}

# Cells that the layout adds for a purpose of their own are rows of their own.
PURPOSE_ROWS = [
    ("hold buffers", r"hold\d+$"),
    ("port buffers", r"(input|output)\d+$"),
    ("scan buffers", r"scan_(en_root|en_group_\d+|in_buffer_\d+|out_buffer_\d+)$"),
]
PHYSICAL = re.compile(r"(FILLER|DECAP|TAPCELL)")
REGISTER = re.compile(r"(DFF|SDF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"ICG")

INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
REGISTER_COLUMNS = ["instance", "cell", "clock_pin", "internal_w", "switching_w", "leakage_w", "total_w",
                    "clock_internal_w", "clock_switching_w"]
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns", "period_clk_ns"]
TOLERANCE = 0.001
CLOCKED_MIN = 0.90
CHANGE_MAX = 0.10


def first_match(rules, name):
    for label, pattern in rules:
        if re.match(pattern, name):
            return label
    return None


def plain(name):
    return name[1:] if name.startswith("\\") else name


def group_of(name, rules):
    base = re.sub(r"\$.*$", "", name)
    for label, pattern in rules:
        found = re.match(pattern, base)
        if found:
            return base[:found.end()] + re.sub(r"\[\d+\]", "[*]", base[found.end():])
    return re.sub(r"\[\d+\]", "[*]", base)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def shown(path):
    # Paths are given from the build folder on, wherever that lies.
    found = path.rfind("/build/")
    return path[found + 1:] if found >= 0 else path


def open_text(path, what):
    try:
        return open(path)
    except OSError as error:
        fail("%s %s is missing (%s)" % (what, path, error.strerror))


# SIGN-OFF REPORT
def read_report(path):
    with open_text(path, "sign-off report") as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            fail("%s cannot be read: %s" % (path, error))
    figures = report.get("figures")
    if not isinstance(figures, dict):
        fail("%s has no figures" % path)
    for key in FIGURES:
        value = figures.get(key)
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            fail("%s has no figure %s" % (path, key))
    for key in ["power_mw", "workload_ns", "period_clk_ns"]:
        if figures[key] <= 0:
            fail("%s gives %s as %s" % (path, key, figures[key]))
    periods = {}
    for key, value in figures.items():
        found = re.fullmatch(r"period_(\w+)_ns", key)
        if found and isinstance(value, (int, float)) and value > 0:
            periods[found.group(1)] = float(value)
    if "clk" not in periods:
        fail("%s gives no period for clk" % path)
    return report, figures, periods


# TABLES
def read_table(path, columns, what):
    rows = {}
    with open_text(path, what) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for column in columns:
            if column not in header:
                fail("%s has no column %s" % (path, column))
        index = {column: header.index(column) for column in columns}
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail("%s: unparsed line %d: %s" % (path, number, line.strip()[:80]))
            row = {}
            for column in columns:
                value = fields[index[column]]
                if column.endswith("_w"):
                    try:
                        value = float(value)
                    except ValueError:
                        fail("%s: unparsed line %d: %s is not a number" % (path, number, column))
                row[column] = value
            if row["instance"] in rows:
                fail("%s: instance %s is listed twice" % (path, row["instance"]))
            rows[row["instance"]] = row
    if not rows:
        fail("%s has no rows" % path)
    return rows


# ACTIVITY
ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    depth = 0
    with open_text(path, "activity file") as handle:
        for number, line in enumerate(handle, start=1):
            text = line.strip()
            if depth > 0 or text.startswith("foreach "):
                # The closing loop applies the figures in the sign-off's own session.
                depth += text.count("{") - text.count("}")
                continue
            if not text or text.startswith("#"):
                continue
            found = ACTIVITY_LINE.fullmatch(text)
            if not found:
                fail("%s: unparsed line %d: %s" % (path, number, text[:80]))
            try:
                density, duty = float(found.group(2)), float(found.group(3))
            except ValueError:
                fail("%s: unparsed line %d: %s" % (path, number, text[:80]))
            activity[found.group(1).replace("\\", "")] = (density, duty)
    if not activity:
        fail("%s gives no pin activity" % path)
    return activity


# LEF
def read_lefs(paths):
    macros = {}
    for path in paths:
        with open_text(path, "LEF") as handle:
            macro = None
            pin = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = {"class": None, "pins": {}}
                    macros[words[1]] = macro
                    name = words[1]
                elif macro is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    macro = None
                    pin = None
                elif words[0] == "CLASS" and pin is None and macro["class"] is None:
                    macro["class"] = words[1]
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif pin is not None and words[0] == "DIRECTION":
                    macro["pins"][pin]["direction"] = words[1].rstrip(";")
                elif pin is not None and words[0] == "USE":
                    macro["pins"][pin]["use"] = words[1].rstrip(";")
                elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    if not macros:
        fail("no cell is defined in the LEF files")
    return macros


# NETLIST
TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(.)", re.S)


def tokens_of(text):
    line = 1
    position = 0
    while position < len(text):
        found = TOKEN.match(text, position)
        token = found.group(0)
        if found.lastindex is not None:
            yield token, line
        line += token.count("\n")
        position = found.end()


class Netlist:
    def __init__(self, path, top):
        with open_text(path, "netlist") as handle:
            self.tokens = list(tokens_of(handle.read()))
        self.path = path
        self.position = 0
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.aliases = {}
        found = False
        while self.position < len(self.tokens):
            if self.take() != "module":
                self.unparsed()
            name = self.take()
            if name == top:
                self.parse_module()
                found = True
            else:
                while self.take() != "endmodule":
                    pass
        if not found:
            fail("%s holds no module %s" % (path, top))

    def peek(self):
        if self.position >= len(self.tokens):
            fail("%s ends inside a statement" % self.path)
        return self.tokens[self.position][0]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            self.unparsed()
        self.position += 1
        return token

    def unparsed(self):
        token, line = self.tokens[min(self.position, len(self.tokens) - 1)]
        fail("%s: unparsed statement at line %d, near '%s'" % (self.path, line, token))

    def parse_module(self):
        while self.take() != ";":
            pass
        while True:
            keyword = self.take()
            if keyword == "endmodule":
                return
            if keyword in ("input", "output", "inout", "wire"):
                self.parse_declaration(keyword)
            elif keyword == "assign":
                target = self.parse_net()
                self.take("=")
                source = self.parse_net()
                self.take(";")
                self.aliases[target] = source
            elif re.match(r"[A-Za-z_]", keyword):
                self.parse_instance(keyword)
            else:
                self.position -= 1
                self.unparsed()

    def parse_declaration(self, keyword):
        width = None
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            width = (high, low)
        while True:
            name = plain(self.take())
            bits = [name]
            if width is not None:
                step = 1 if width[0] >= width[1] else -1
                bits = ["%s[%d]" % (name, bit) for bit in range(width[1], width[0] + step, step)]
            if keyword == "input":
                self.inputs += bits
            elif keyword == "output":
                self.outputs += bits
            elif keyword == "inout":
                fail("%s: inout port %s is not read" % (self.path, name))
            separator = self.take()
            if separator == ";":
                return
            if separator != ",":
                self.position -= 1
                self.unparsed()

    def parse_net(self):
        token = self.peek()
        if re.match(r"\d", token):
            return "constant " + self.take()
        if token == "{":
            self.unparsed()
        name = plain(self.take())
        if self.position < len(self.tokens) and self.peek() == "[":
            self.take()
            bit = self.take()
            self.take("]")
            name = "%s[%s]" % (name, bit)
        return name

    def parse_instance(self, cell):
        name = plain(self.take())
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            if self.peek() == "{":
                self.take()
                nets = [self.parse_net()]
                while self.take() == ",":
                    nets.append(self.parse_net())
                self.position -= 1
                self.take("}")
                for index, net in enumerate(reversed(nets)):
                    pins["%s[%d]" % (pin, index)] = net
            elif self.peek() != ")":
                pins[pin] = self.parse_net()
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        if name in self.instances:
            fail("%s: instance %s is declared twice" % (self.path, name))
        self.instances[name] = (cell, pins)

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


# CONNECTIVITY
class Design:
    def __init__(self, netlist, macros, level):
        self.level = level
        self.netlist = netlist
        self.cells = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        missing = set()
        for name, (cell, pins) in netlist.instances.items():
            macro = macros.get(cell)
            if macro is None:
                missing.add(cell)
                continue
            self.cells[name] = cell
            for pin, net in pins.items():
                if net.startswith("constant "):
                    continue
                net = netlist.resolve(net)
                if pin not in macro["pins"]:
                    fail("%s: pin %s of %s (%s) is not in its LEF" % (netlist.path, pin, name, cell))
                direction = macro["pins"][pin]["direction"]
                if direction == "OUTPUT":
                    self.drivers[net] = (name, pin)
                elif direction == "INPUT":
                    self.loads[net].append((name, pin))
                elif macro["pins"][pin]["use"] not in ("POWER", "GROUND"):
                    fail("%s: pin %s of %s has no direction in its LEF" % (netlist.path, pin, cell))
        if missing:
            fail("%d cells of the netlist are in no LEF, first %s" % (len(missing), sorted(missing)[0]))
        self.macros = macros
        for port in netlist.inputs:
            self.drivers[netlist.resolve(port)] = (None, port)
        for port in netlist.outputs:
            self.loads[netlist.resolve(port)].append((None, port))
        self.outputs = defaultdict(list)
        for net, (name, pin) in self.drivers.items():
            if name is not None:
                self.outputs[name].append(net)
        self.inputs = defaultdict(list)
        for net, loads in self.loads.items():
            for name, pin in loads:
                if name is not None:
                    self.inputs[name].append(net)

    def is_macro(self, name):
        return self.macros[self.cells[name]]["class"] == "BLOCK"

    def kind(self, name):
        cell = self.cells[name]
        if self.is_macro(name):
            return "macro"
        if PHYSICAL.match(cell):
            return "physical"
        if REGISTER.match(cell):
            return "register"
        if CLOCK_GATE.match(cell):
            return "gate"
        return "logic"


# CLOCK NETWORK
# Each clock is followed from its port through buffers, inverters and gates
# to the clock pins of registers and macros. Every cell on the way belongs
# to the clock network, and a register keeps the innermost gate it lies
# behind.
def trace_clocks(design, clocks):
    network = {}
    sinks = {}
    for clock in clocks:
        if clock not in design.netlist.inputs:
            fail("clock %s of the sign-off report is no input of the netlist" % clock)
        queue = [(design.netlist.resolve(clock), None)]
        seen = set()
        while queue:
            net, gate = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in design.loads.get(net, []):
                if name is None:
                    continue
                kind = design.kind(name)
                if kind in ("register", "macro"):
                    sinks[name] = (clock, gate, pin)
                elif kind == "gate":
                    if pin != "CLK":
                        continue
                    network[name] = clock
                    for out in design.outputs[name]:
                        queue.append((out, name))
                elif kind == "logic":
                    network[name] = clock
                    for out in design.outputs[name]:
                        queue.append((out, gate))
    return network, sinks


# ATTRIBUTION
class Attribution:
    def __init__(self, design, level, named):
        self.design = design
        self.level = level
        self.named = named
        self.forward_memo = {}
        self.backward_memo = {}

    def endpoint_unit(self, key):
        name, pin = key
        if name is None:
            return first_match(PORT_UNITS[self.level], pin)
        if self.design.is_macro(name):
            return first_match(MACRO_PIN_UNITS[self.level], pin)
        return self.named[name]

    def stops(self, name):
        return name is None or name in self.named or self.design.kind(name) in ("register", "macro")

    def cone(self, start, forward):
        memo = self.forward_memo if forward else self.backward_memo
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            if net in memo and not expanded:
                continue
            if forward:
                ends = self.design.loads.get(net, [])
            else:
                ends = [self.design.drivers[net]] if net in self.design.drivers else []
            nexts = []
            found = set()
            for name, pin in ends:
                if self.stops(name):
                    found.add((name, pin))
                elif self.design.kind(name) != "physical":
                    nexts += self.design.outputs[name] if forward else self.design.inputs[name]
            if not expanded:
                memo[net] = None
                stack.append((net, True))
                for other in nexts:
                    if other not in memo:
                        stack.append((other, False))
                continue
            for other in nexts:
                if memo.get(other):
                    found |= memo[other]
            memo[net] = frozenset(found)
        return memo[start] or frozenset()

    def units(self, name, forward):
        found = set()
        nets = self.design.outputs[name] if forward else self.design.inputs[name]
        for net in nets:
            found |= self.cone(net, forward)
        return Counter(unit for unit in (self.endpoint_unit(key) for key in found) if unit)

    def unit_of(self, name):
        ahead = self.units(name, True)
        if ahead:
            best = max(ahead.values())
            tied = sorted(unit for unit, count in ahead.items() if count == best)
            if len(tied) > 1:
                behind = self.units(name, False)
                tied.sort(key=lambda unit: -behind.get(unit, 0))
            return tied[0], len(ahead) > 1, "ahead"
        behind = self.units(name, False)
        if behind:
            best = max(behind.values())
            return sorted(unit for unit, count in behind.items() if count == best)[0], len(behind) > 1, "behind"
        return None, False, None


# FORMATTING
def mw(value_w):
    return value_w * 1e3


def uw(value_w):
    return value_w * 1e6


def share(part, whole):
    return 100.0 * part / whole if whole else 0.0


def table(headers, rows, left=(0,)):
    widths = [max(len(str(item)) for item in column) for column in zip(headers, *rows)]
    lines = []
    for index, row in enumerate([headers] + rows):
        cells = []
        for position, (item, width) in enumerate(zip(row, widths)):
            cells.append(str(item).ljust(width) if position in left else str(item).rjust(width))
        lines.append("  ".join(cells).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def leakage_file(path):
    corner = None
    sums = {}
    with open_text(path, "leakage file") as handle:
        for number, line in enumerate(handle, start=1):
            text = line.rstrip("\n")
            words = text.split("\t")
            if re.fullmatch(r"corner (slow|typical|fast)", text):
                corner = text.split()[1]
            elif re.fullmatch(r"libraries \d+", text):
                if int(text.split()[1]) == 0:
                    fail("%s: the session read no library" % path)
            elif len(words) == 3 and re.fullmatch(r"LVT|SLVT|RVT|macro \S+", words[0]):
                try:
                    sums[words[0]] = (int(words[1]), float(words[2]))
                except ValueError:
                    fail("%s: unparsed line %d: %s" % (path, number, text[:80]))
            else:
                fail("%s: unparsed line %d: %s" % (path, number, text[:80]))
    if corner is None or "LVT" not in sums:
        fail("%s gives no corner or no LVT cells" % path)
    return corner, sums


def main():
    parser = argparse.ArgumentParser(description="power by class and unit from the sign-off's power figures")
    parser.add_argument("--level", required=True, choices=sorted(UNITS))
    parser.add_argument("--report", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--leakage", nargs=3, required=True, metavar=("SLOW", "TYPICAL", "FAST"))
    parser.add_argument("--tile-report")
    parser.add_argument("--tile-leakage", nargs=3, metavar=("SLOW", "TYPICAL", "FAST"))
    parser.add_argument("--source", default="")
    parser.add_argument("--generator", default="scripts/power_report.py")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    try:
        lines = build(options)
    except PowerError as error:
        print("power: FAIL, %s" % error)
        return 1
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("power: PASS, %s written" % options.out)
    return 0


def build(options):
    level = options.level
    report, figures, periods = read_report(options.report)
    table_rows = read_table(options.instances, INSTANCE_COLUMNS, "power table")
    register_rows = read_table(options.registers, REGISTER_COLUMNS, "register table")
    activity = read_activity(options.activity)
    macros = read_lefs(options.lef)
    netlist = Netlist(options.netlist, level)
    design = Design(netlist, macros, level)
    corners = [leakage_file(path) for path in options.leakage]
    if [corner for corner, sums in corners] != ["slow", "typical", "fast"]:
        fail("the leakage files are not for slow, typical and fast in that order")
    tile_corners = None
    tile_figures = None
    if level == "column":
        if not options.tile_report or not options.tile_leakage:
            fail("the column needs the tile's sign-off report and leakage files")
        tile_figures = read_report(options.tile_report)[1]
        tile_corners = [leakage_file(path) for path in options.tile_leakage]
        if [corner for corner, sums in tile_corners] != ["slow", "typical", "fast"]:
            fail("the tile's leakage files are not for slow, typical and fast in that order")

    # NETLIST AGAINST TABLE
    for name in sorted(design.cells):
        if name not in table_rows:
            fail("instance %s of the netlist is missing from the power table" % name)
    for name in sorted(table_rows):
        if name not in design.cells:
            fail("power table row %s is not in the netlist" % name)
        if table_rows[name]["cell"] != design.cells[name]:
            fail("%s is %s in the power table and %s in the netlist" % (name, table_rows[name]["cell"], design.cells[name]))

    kinds = {name: design.kind(name) for name in design.cells}
    registers = sorted(name for name, kind in kinds.items() if kind == "register")
    if set(registers) != set(register_rows):
        extra = sorted(set(register_rows) - set(registers))
        missing = sorted(set(registers) - set(register_rows))
        fail("the register table and the netlist disagree: %s" % (
            "%s is not a register of the netlist" % extra[0] if extra else "register %s is missing from the register table" % missing[0]))
    for name in registers:
        split = register_rows[name]
        if abs(split["total_w"] - table_rows[name]["total_w"]) > max(1e-3 * table_rows[name]["total_w"], 1e-12):
            fail("register %s draws %.4g W in the register table and %.4g W in the power table" % (
                name, split["total_w"], table_rows[name]["total_w"]))

    # CLASSES
    network, sinks = trace_clocks(design, sorted(periods))
    for name in registers:
        if name not in sinks:
            fail("register %s is reached by no clock" % name)
    macro_names = sorted(name for name, kind in kinds.items() if kind == "macro")
    macro_rows = sum(table_rows[name]["total_w"] for name in macro_names)
    added = figures["macro_power_mw"] * 1e-3 - macro_rows
    if macro_names and added < -1e-9:
        fail("the sign-off's macro power is below its macros' rows")
    added_each = added / len(macro_names) if macro_names else 0.0

    def no_leak(name):
        row = table_rows[name]
        return row["internal_w"] + row["switching_w"]

    classes = Counter()
    for name, kind in kinds.items():
        row = table_rows[name]
        if kind == "macro":
            classes["macros"] += row["total_w"]
            continue
        classes["leakage"] += row["leakage_w"]
        if kind == "register":
            split = register_rows[name]
            clock_part = split["clock_internal_w"] + split["clock_switching_w"]
            classes["register clock pins"] += clock_part
            classes["sequential"] += no_leak(name) - clock_part
        elif name in network:
            classes["clock tree"] += no_leak(name)
        else:
            classes["combinational"] += no_leak(name)
    classes["macros"] += added
    if registers and classes["register clock pins"] <= 0:
        fail("the registers' clock pins draw nothing, so the activity or the register table is empty")
    if network and classes["clock tree"] <= 0:
        fail("the clock tree draws nothing, so the activity is empty")
    total = sum(classes.values())
    power = figures["power_mw"] * 1e-3
    if abs(total - power) > TOLERANCE * power:
        fail("the classes add up to %.4f mW, but the sign-off reports %.4f mW" % (mw(total), figures["power_mw"]))

    # Each class of the sign-off is rebuilt from the same rows.
    own = {
        "clock_power_mw": sum(table_rows[name]["total_w"] for name in network),
        "sequential_power_mw": sum(table_rows[name]["total_w"] for name in registers),
        "combinational_power_mw": sum(table_rows[name]["total_w"] for name, kind in kinds.items()
                                      if kind not in ("register", "macro") and name not in network),
        "macro_power_mw": macro_rows + added,
        "internal_power_mw": sum(row["internal_w"] for row in table_rows.values()),
        "switching_power_mw": sum(row["switching_w"] for row in table_rows.values()),
        "leakage_power_mw": sum(row["leakage_w"] for row in table_rows.values()),
    }
    for key, value in own.items():
        if abs(mw(value) - figures[key]) > TOLERANCE * max(figures[key], 1e-6) + 1e-6:
            fail("%s is %.4f mW from the table, but the sign-off reports %.4f mW" % (key, mw(value), figures[key]))

    # UNITS
    named = {}
    rows_of = {}
    for name in design.cells:
        unit = first_match(UNITS[level], name)
        if unit is not None:
            named[name] = unit
    for name in design.cells:
        if name in named:
            continue
        kind = kinds[name]
        if kind == "physical":
            rows_of[name] = "physical cells"
        elif name in network and kind != "gate":
            rows_of[name] = "clock tree"
        else:
            purpose = first_match(PURPOSE_ROWS, name)
            if purpose:
                rows_of[name] = purpose

    # Gates named by synthesis alone take the unit of the registers behind them.
    behind_gate = defaultdict(list)
    for name, (clock, gate, pin) in sinks.items():
        if gate is not None and kinds[name] == "register":
            behind_gate[gate].append(name)
    for gate in sorted(name for name, kind in kinds.items() if kind == "gate"):
        if gate not in named:
            counts = Counter(named.get(register) for register in behind_gate[gate])
            counts.pop(None, None)
            if counts:
                named[gate] = sorted(counts.items(), key=lambda item: (-item[1], item[0]))[0][0]
    attribution = Attribution(design, level, named)
    unit_of = dict(named)
    shared = Counter()
    shared_count = 0
    direction_count = Counter()
    unattributed = []
    for name in sorted(design.cells):
        if name in unit_of or name in rows_of:
            continue
        unit, several, direction = attribution.unit_of(name)
        if unit is None:
            rows_of[name] = "no cone"
            unattributed.append(name)
            continue
        unit_of[name] = unit
        direction_count[direction] += 1
        if several:
            shared[unit] += table_rows[name]["total_w"]
            shared_count += 1

    columns = ["clock gates", "register clock pins", "register data", "combinational", "leakage", "macros"]
    by_row = defaultdict(Counter)
    counts = defaultdict(Counter)
    for name in design.cells:
        row = rows_of.get(name) or unit_of[name]
        kind = kinds[name]
        entry = table_rows[name]
        counts[row]["cells"] += 1
        if kind == "macro":
            by_row[row]["macros"] += entry["total_w"] + added_each
            continue
        by_row[row]["leakage"] += entry["leakage_w"]
        if kind == "register":
            counts[row]["registers"] += 1
            split = register_rows[name]
            clock_part = split["clock_internal_w"] + split["clock_switching_w"]
            by_row[row]["register clock pins"] += clock_part
            by_row[row]["register data"] += no_leak(name) - clock_part
        elif kind == "gate":
            by_row[row]["clock gates"] += no_leak(name)
        else:
            by_row[row]["combinational"] += no_leak(name)
    unit_total = sum(sum(values.values()) for values in by_row.values())
    if abs(unit_total - total) > TOLERANCE * power:
        fail("the units add up to %.4f mW, but the classes to %.4f mW" % (mw(unit_total), mw(total)))

    # CLOCK GATES
    def density(pin, what):
        if pin not in activity:
            fail("the activity file gives nothing for %s (%s)" % (pin, what))
        return activity[pin][0]

    gate_rows = []
    for gate in sorted(name for name, kind in kinds.items() if kind == "gate"):
        behind = behind_gate.get(gate, [])
        clock_density = density(gate + ".CLK", "clock gate input")
        open_share = density(gate + ".GCLK", "clock gate output") / clock_density if clock_density else 0.0
        groups = Counter(group_of(register, UNITS[level]) for register in behind)
        label = ", ".join("%s %d" % item for item in sorted(groups.items(), key=lambda item: (-item[1], item[0]))[:2])
        gate_rows.append((gate, unit_of.get(gate, rows_of.get(gate, "-")), len(behind), open_share, label))
    gated = sum(1 for name in registers if sinks[name][1] is not None)

    # REGISTERS BY ACTIVITY
    cycles = {}
    idle = defaultdict(list)
    for name in registers:
        clock, gate, clock_pin = sinks[name]
        period = periods.get(clock)
        if period is None:
            fail("the sign-off report gives no period for clock %s" % clock)
        clocked = density("%s.%s" % (name, clock_pin), "register clock pin") * period * 1e-9 / 2
        outputs = [pin for pin in ("QN", "Q") if "%s.%s" % (name, pin) in activity]
        if not outputs:
            fail("the activity file gives nothing for the output of register %s" % name)
        changed = activity["%s.%s" % (name, outputs[0])][0] * period * 1e-9
        cycles[name] = (clocked, changed)
        if clocked >= CLOCKED_MIN and changed <= CHANGE_MAX:
            idle[unit_of[name]].append(name)
    clocked_every = sum(1 for clocked, changed in cycles.values() if clocked >= CLOCKED_MIN)

    # REPORT
    run = options.source or "the sign-off outputs in %s" % shown(os.path.dirname(options.report))
    workload = figures["workload_ns"]
    lines = []
    lines.append("%s power by class and unit, generated by %s from %s" % (level.capitalize(), options.generator, run))
    lines.append("")
    lines.append("Sign-off report %s (verdict %s)," % (shown(options.report), report.get("verdict", "not given")))
    lines.append("power table %s, activity %s," % (shown(options.instances), shown(options.activity)))
    lines.append("netlist %s." % shown(options.netlist))
    lines.append("Window: the sign-off's workload of {:,.1f} ns, {:,d} cycles of clk at {:.3f} ns, at the typical".format(
        workload, int(workload / figures["period_clk_ns"]), figures["period_clk_ns"]))
    lines.append("corner in the func mode.")
    lines.append("")

    lines.append("TOTALS")
    lines.append("")
    total_rows = []
    for key, title in [("power_mw", "total"), ("internal_power_mw", "internal"), ("switching_power_mw", "switching"),
                       ("leakage_power_mw", "leakage"), ("clock_power_mw", "clock network"),
                       ("sequential_power_mw", "sequential"), ("combinational_power_mw", "combinational"),
                       ("macro_power_mw", "macros")]:
        mine = total if key == "power_mw" else own[key]
        total_rows.append([title, "%.4f" % figures[key], "%.4f" % mw(mine), "%+.4f" % (mw(mine) - figures[key])])
    lines += table(["figure", "sign-off mW", "this report mW", "difference mW"], total_rows)
    lines.append("")
    lines.append("Every figure is within %.1f%% of the sign-off's. The macros hold their table rows (%.4f mW)" % (
        100 * TOLERANCE, mw(macro_rows)))
    if not macro_names:
        lines.append("and nothing more, since the level has no macros.")
    elif level == "tile":
        lines.append("and %.4f mW that the sign-off adds, %.3f mW for each of the %d SRAMs." % (
            mw(added), mw(added_each), len(macro_names)))
    else:
        each_tile = tile_figures["power_mw"]
        if abs(mw(added_each) - each_tile) > TOLERANCE * each_tile:
            fail("each tile counts %.4f mW, but the tile's own run gives %.4f mW" % (mw(added_each), each_tile))
        lines.append("and %.4f mW that the sign-off adds, %.4f mW for each of the %d tiles, which is the tile's" % (
            mw(added), mw(added_each), len(macro_names)))
        lines.append("own run (%s)." % shown(options.tile_report))
    lines.append("")

    lines.append("BY CLASS")
    lines.append("")
    class_rows = []
    for title in ["clock tree", "register clock pins", "sequential", "combinational", "leakage", "macros"]:
        class_rows.append([title, "%.4f" % mw(classes[title]), "%.2f" % share(classes[title], total),
                           "%.2f" % share(classes[title], total - classes["macros"]) if title != "macros" else "-"])
    class_rows.append(["total", "%.4f" % mw(total), "100.00", "100.00"])
    lines += table(["class", "mW", "% of total", "% without macros"], class_rows)
    lines.append("")
    lines.append("The clock tree is every buffer, inverter and clock gate from a clock port to the clock pins of the")
    lines.append("registers and macros, traced in the netlist. The register clock pins are the power that each")
    lines.append("register draws with every pin but its clock held still, in a typical session of the timer on the")
    lines.append("final layout with the TT parasitics and the workload's activity. Sequential is the rest of the")
    lines.append("registers' power. Leakage of every cell but the macros is a class of its own. In the table by")
    lines.append("unit below, the clock gates stand with the unit that they serve.")
    lines.append("")

    lines.append("BY UNIT")
    lines.append("")
    ordered = sorted(by_row, key=lambda row: -sum(by_row[row].values()))
    unit_rows = []
    for row in ordered:
        values = by_row[row]
        whole = sum(values.values())
        unit_rows.append([row, counts[row]["cells"], counts[row]["registers"]] +
                         ["%.4f" % mw(values[column]) if values[column] else "-" for column in columns] +
                         ["%.4f" % mw(whole), "%.2f" % share(whole, total)])
    unit_rows.append(["total", sum(count["cells"] for count in counts.values()), len(registers)] +
                     ["%.4f" % mw(sum(by_row[row][column] for row in by_row)) for column in columns] +
                     ["%.4f" % mw(unit_total), "100.00"])
    lines += table(["unit", "cells", "registers", "gates mW", "reg clock mW", "reg data mW", "comb mW",
                    "leakage mW", "macros mW", "total mW", "%"], unit_rows)
    lines.append("")
    lines.append("Registers, clock gates and the cells that synthesis names for their module take the unit of")
    lines.append("their name. A clock gate that synthesis inferred takes the unit of most registers behind it.")
    lines.append("Clock tree cells, hold buffers, port buffers, scan buffers and physical cells are rows of their")
    lines.append("own. Every other cell takes the unit that owns most of the registers, named cells, ports and")
    lines.append("macro pins that its output reaches through unnamed logic. A tie goes to the unit that most of")
    lines.append("its input cone comes from, and a cell whose output reaches none takes the unit of its input")
    lines.append("cone. A port or macro pin counts for the unit that serves it:")
    lines += PIN_RULE_TEXT[level]
    lines.append("Of the cells placed so, %d went by their output cone and %d by their input cone. %d reach more" % (
        direction_count["ahead"], direction_count["behind"], shared_count))
    lines.append("than one unit and draw %.4f mW, which stays with the unit of most." % mw(sum(shared.values())))
    if unattributed:
        lines.append("%d cells reach no unit either way (%.4f mW) and stand in the row 'no cone', first %s." % (
            len(unattributed), mw(sum(table_rows[name]["total_w"] for name in unattributed)), unattributed[0]))
    lines.append("")

    lines.append("CLOCK GATES")
    lines.append("")
    lines.append("%d of %d registers (%.1f%%) are clocked behind a clock gate. The open share is the gate's output" % (
        gated, len(registers), share(gated, len(registers))))
    lines.append("clock density over its input clock density in the workload.")
    lines.append("")
    gate_rows.sort(key=lambda row: (row[1], natural(row[0])))
    lines += table(["gate", "unit", "registers", "open %", "registers behind it"],
                   [[gate, unit, count, "%.1f" % (100 * open_share), label]
                    for gate, unit, count, open_share, label in gate_rows], left=(0, 1, 4))
    lines.append("")

    lines.append("REGISTERS CLOCKED IN MOST CYCLES THAT RARELY LOAD")
    lines.append("")
    lines.append("%d of %d registers are clocked in at least %.0f%% of their clock's cycles. Of those, the registers" % (
        clocked_every, len(registers), 100 * CLOCKED_MIN))
    lines.append("below change in at most %.0f%% of cycles. Clocked is the clock pin's density over two edges a cycle," % (
        100 * CHANGE_MAX))
    lines.append("changed is the output's density over one a cycle.")
    lines.append("")
    idle_rows = []
    for unit in sorted(idle, key=lambda unit: -sum(table_rows[name]["total_w"] for name in idle[unit])):
        names = idle[unit]
        power_sum = sum(table_rows[name]["total_w"] for name in names)
        clock_sum = sum(register_rows[name]["clock_internal_w"] + register_rows[name]["clock_switching_w"] for name in names)
        idle_rows.append([unit, len(names), "%.4f" % mw(power_sum), "%.4f" % mw(clock_sum),
                          "%.1f" % (100 * sum(cycles[name][0] for name in names) / len(names)),
                          "%.2f" % (100 * sum(cycles[name][1] for name in names) / len(names))])
    all_idle = [name for names in idle.values() for name in names]
    idle_rows.append(["total", len(all_idle), "%.4f" % mw(sum(table_rows[name]["total_w"] for name in all_idle)),
                      "%.4f" % mw(sum(register_rows[name]["clock_internal_w"] + register_rows[name]["clock_switching_w"]
                                      for name in all_idle)), "", ""])
    lines += table(["unit", "registers", "power mW", "clock pins mW", "clocked %", "changed %"], idle_rows)
    lines.append("")
    groups = defaultdict(list)
    for name in all_idle:
        groups[(unit_of[name], group_of(name, UNITS[level]))].append(name)
    group_rows = []
    for (unit, group), names in sorted(groups.items(), key=lambda item: -sum(table_rows[name]["total_w"] for name in item[1])):
        group_rows.append([group, unit, len(names), "%.4f" % mw(sum(table_rows[name]["total_w"] for name in names)),
                           "%.2f" % (100 * max(cycles[name][1] for name in names))])
    lines += table(["register group", "unit", "bits", "power mW", "most changed %"], group_rows, left=(0, 1))
    lines.append("")

    lines.append("LEAKAGE BY CORNER")
    lines.append("")
    lines.append("One session of the timer a corner reads that corner's libraries and the workload's activity.")
    if level == "tile":
        lines.append("The SRAM has a typical model only, so its leakage is the same estimate at every corner.")
    else:
        lines.append("Each tile counts with the leakage of the tile's own sessions at the same corner, whose SRAMs")
        lines.append("have a typical model only.")
    lines.append("")
    flavors = ["LVT", "SLVT", "RVT"]
    macro_keys = sorted({key for corner, sums in corners for key in sums if key.startswith("macro ")})
    if level == "column":
        macro_keys = [key for key in macro_keys if key != "macro tile"]
    leak_rows = []
    for flavor in flavors + macro_keys:
        leak_rows.append([flavor.replace("macro ", ""), corners[1][1].get(flavor, (0, 0.0))[0]] +
                         ["%.3f" % uw(sums.get(flavor, (0, 0.0))[1]) for corner, sums in corners])
    own_cells = [sum(sums.get(flavor, (0, 0.0))[1] for flavor in flavors) for corner, sums in corners]
    own_total = [sum(entry[1] for key, entry in sums.items() if key in flavors or key in macro_keys) for corner, sums in corners]
    leak_rows.append(["total", "", *["%.3f" % uw(value) for value in own_total]])
    lines += table(["threshold", "cells", "SS uW", "TT uW", "FF uW"], leak_rows)
    lines.append("")
    slvt = [sums.get("SLVT", (0, 0.0))[1] for corner, sums in corners]
    share_rows = [["SLVT of the standard cells"] + ["%.1f" % share(part, whole) for part, whole in zip(slvt, own_cells)],
                  ["SLVT of all leakage"] + ["%.1f" % share(part, whole) for part, whole in zip(slvt, own_total)]]
    if level == "column":
        tile_cells = [sum(sums.get(flavor, (0, 0.0))[1] for flavor in flavors) for corner, sums in tile_corners]
        tile_total = [sum(entry[1] for entry in sums.values()) for corner, sums in tile_corners]
        tile_slvt = [sums.get("SLVT", (0, 0.0))[1] for corner, sums in tile_corners]
        count = len(macro_names)
        lines += table(["whole column", "SS uW", "TT uW", "FF uW"],
                       [["column's own cells"] + ["%.3f" % uw(value) for value in own_total],
                        ["%d tiles, each from its own sessions" % count] + ["%.3f" % uw(count * value) for value in tile_total],
                        ["total"] + ["%.3f" % uw(mine + count * value) for mine, value in zip(own_total, tile_total)]])
        lines.append("")
        share_rows.append(["SLVT of the whole column's standard cells"] +
                          ["%.1f" % share(mine + count * theirs, cells + count * tiles)
                           for mine, theirs, cells, tiles in zip(slvt, tile_slvt, own_cells, tile_cells)])
    lines += table(["share %", "SS", "TT", "FF"], share_rows)
    typical_leak = own_total[1]
    if abs(typical_leak - own["leakage_power_mw"]) > 0.01 * own["leakage_power_mw"]:
        fail("the typical session's leakage is %.4f mW, the sign-off's table %.4f mW" % (
            mw(typical_leak), mw(own["leakage_power_mw"])))
    lines.append("")
    lines.append("The typical session's leakage, %.3f uW, agrees with the sign-off's %.3f uW within 1%%." % (
        uw(typical_leak), figures["leakage_power_mw"] * 1e3))
    return lines


if __name__ == "__main__":
    sys.exit(main())
