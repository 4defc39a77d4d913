#!/usr/bin/env python3

import argparse
import fnmatch
import os
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

HEADER_STATEMENTS = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID")
MACRO_STATEMENTS = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "LEQ")
PIN_STATEMENTS = ("DIRECTION", "USE", "SHAPE", "MUSTJOIN", "PROPERTY", "NETEXPR", "TAPERRULE",
                  "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY")


class Unreadable(Exception):
    pass


def number(text, where):
    try:
        value = Decimal(text)
    except InvalidOperation:
        raise Unreadable("%s: not a number: %s" % (where, text))
    if not value.is_finite():
        raise Unreadable("%s: not a number: %s" % (where, text))
    return format(value.normalize(), "f")


class Reader:
    def __init__(self, path):
        self.path = path
        try:
            with open(path) as handle:
                raw = handle.read().splitlines()
        except OSError as error:
            raise Unreadable("%s: %s" % (path, error.strerror))
        except UnicodeDecodeError:
            raise Unreadable("%s: not a text file" % path)
        self.words = []
        for line_number, line in enumerate(raw, 1):
            for word in re.findall(r'"[^"]*"|#.*|;|[^\s;]+', line):
                if word.startswith("#"):
                    break
                self.words.append((line_number, word))
        self.index = 0

    def where(self):
        if self.index < len(self.words):
            return "%s:%d" % (self.path, self.words[self.index][0])
        return "%s: at the end" % self.path

    def peek(self):
        if self.index >= len(self.words):
            raise Unreadable("%s: the file ends inside a statement or block" % self.path)
        return self.words[self.index][1]

    def take(self):
        word = self.peek()
        self.index += 1
        return word

    def statement(self):
        words = []
        while True:
            word = self.take()
            if word == ";":
                return words
            words.append(word)

    def end(self, name):
        where = self.where()
        expected = ("END " + name) if name else "END"
        if self.take() != "END" or (name and self.take() != name):
            raise Unreadable("%s: %s expected" % (where, expected))


# Geometry of a PORT or the OBS, as sorted (layer, kind, numbers) tuples.
def read_geometry(reader, block):
    shapes = []
    port_class = None
    layer = None
    while reader.peek() != "END":
        where = reader.where()
        words = reader.statement()
        if not words:
            raise Unreadable("%s: empty statement in %s" % (where, block))
        keyword = words[0]
        if keyword == "LAYER" and len(words) >= 2:
            layer = " ".join(words[1:])
        elif keyword == "CLASS" and len(words) == 2 and block == "PORT":
            port_class = words[1]
        elif keyword == "WIDTH" and len(words) == 2:
            shapes.append((layer or "", "WIDTH", (number(words[1], where),)))
        elif keyword in ("RECT", "POLYGON", "PATH", "VIA"):
            values = words[1:]
            mask = ()
            if values[:1] == ["MASK"] and len(values) >= 2:
                mask = ("MASK", values[1])
                values = values[2:]
            if keyword == "VIA":
                if len(values) < 3:
                    raise Unreadable("%s: VIA needs a point and a name" % where)
                points = tuple(number(value, where) for value in values[:2])
                shapes.append(("", "VIA", mask + points + tuple(values[2:])))
                continue
            if layer is None:
                raise Unreadable("%s: %s before any LAYER" % (where, keyword))
            if values[:1] == ["ITERATE"]:
                raise Unreadable("%s: ITERATE is not read" % where)
            points = [number(value, where) for value in values]
            if keyword == "RECT":
                if len(points) != 4:
                    raise Unreadable("%s: RECT needs four numbers, has %d" % (where, len(points)))
                x_low, x_high = sorted(points[0::2], key=Decimal)
                y_low, y_high = sorted(points[1::2], key=Decimal)
                points = [x_low, y_low, x_high, y_high]
            elif len(points) < 2 or len(points) % 2:
                raise Unreadable("%s: %s needs pairs of numbers" % (where, keyword))
            shapes.append((layer, keyword, mask + tuple(points)))
        else:
            raise Unreadable("%s: statement not understood in %s: %s" % (where, block, " ".join(words)[:120]))
    reader.end(None)
    return port_class, tuple(sorted(shapes))


def read_pin(reader, name):
    pin = {"attributes": {}, "ports": []}
    while True:
        where = reader.where()
        word = reader.peek()
        if word == "END":
            reader.end(name)
            pin["ports"] = tuple(sorted(pin["ports"], key=str))
            return pin
        if word == "PORT":
            reader.take()
            pin["ports"].append(read_geometry(reader, "PORT"))
            continue
        words = reader.statement()
        if not words or not (words[0] in PIN_STATEMENTS or words[0].startswith("ANTENNA")):
            raise Unreadable("%s: statement not understood in pin %s: %s" % (where, name, " ".join(words)[:120]))
        key = words[0] if words[0] != "PROPERTY" else " ".join(words[:2])
        pin["attributes"].setdefault(key, []).append(" ".join(words[1:]))


def read_macro(reader, name):
    macro = {"attributes": {}, "pins": {}, "obs": ()}
    while True:
        where = reader.where()
        word = reader.peek()
        if word == "END":
            reader.end(name)
            return macro
        if word == "PIN":
            reader.take()
            pin_name = reader.take()
            if pin_name in macro["pins"]:
                raise Unreadable("%s: pin %s is given twice" % (where, pin_name))
            macro["pins"][pin_name] = read_pin(reader, pin_name)
            continue
        if word == "OBS":
            reader.take()
            macro["obs"] += read_geometry(reader, "OBS")[1]
            continue
        words = reader.statement()
        if not words or words[0] not in MACRO_STATEMENTS:
            raise Unreadable("%s: statement not understood in macro %s: %s" % (where, name, " ".join(words)[:120]))
        values = words[1:]
        if words[0] in ("SIZE", "ORIGIN"):
            if len(values) != 3 - (words[0] == "ORIGIN") or (words[0] == "SIZE" and values[1] != "BY"):
                raise Unreadable("%s: %s not understood: %s" % (where, words[0], " ".join(words)))
            values = [number(value, where) if value != "BY" else value for value in values]
        key = words[0] if words[0] != "PROPERTY" else " ".join(words[:2])
        macro["attributes"].setdefault(key, []).append(" ".join(values))


def read_lef(path):
    reader = Reader(path)
    library = {"header": {}, "macros": {}}
    while True:
        if reader.index >= len(reader.words):
            raise Unreadable("%s: END LIBRARY is missing" % path)
        where = reader.where()
        word = reader.peek()
        if word == "END":
            reader.take()
            if reader.index < len(reader.words) and reader.peek() == "LIBRARY":
                reader.take()
                if reader.index < len(reader.words):
                    raise Unreadable("%s: text after END LIBRARY" % reader.where())
                break
            raise Unreadable("%s: END outside any block" % where)
        if word == "MACRO":
            reader.take()
            name = reader.take()
            if name in library["macros"]:
                raise Unreadable("%s: macro %s is given twice" % (where, name))
            library["macros"][name] = read_macro(reader, name)
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            reader.take()
            lines = []
            while reader.peek() != "END":
                lines.append(" ".join(reader.statement()))
            reader.end(word)
            library["header"][word] = lines
        else:
            words = reader.statement()
            if not words or words[0] not in HEADER_STATEMENTS:
                raise Unreadable("%s: statement not understood: %s" % (where, " ".join(words)[:120]))
            library["header"][words[0]] = " ".join(words[1:])
    if not library["macros"]:
        raise Unreadable("%s: no MACRO" % path)
    return library


def show_shapes(ports):
    shapes = [shape for port in ports for shape in port[1]]
    if not shapes:
        return "no shape"
    return "; ".join(" ".join((layer, kind) + values).strip() for layer, kind, values in shapes)


# Bits of a bus in index order (scan_out[2] before scan_out[10]).
def pin_order(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def show(values):
    if values is None:
        return "none"
    if isinstance(values, str):
        return values
    return "; ".join(values)


def compare(old, new, allowed):
    faults = []
    moved = []
    for key in sorted(set(old["header"]) | set(new["header"])):
        if old["header"].get(key) != new["header"].get(key):
            faults.append("%s: %s in old, %s in new" % (key, show(old["header"].get(key)), show(new["header"].get(key))))
    for name in sorted(set(old["macros"]) - set(new["macros"])):
        faults.append("macro %s missing in new" % name)
    for name in sorted(set(new["macros"]) - set(old["macros"])):
        faults.append("macro %s missing in old" % name)

    for name in sorted(set(old["macros"]) & set(new["macros"])):
        before = old["macros"][name]
        after = new["macros"][name]
        for key in sorted(set(before["attributes"]) | set(after["attributes"])):
            if before["attributes"].get(key) != after["attributes"].get(key):
                faults.append("macro %s %s: %s in old, %s in new"
                              % (name, key, show(before["attributes"].get(key)), show(after["attributes"].get(key))))

        # PINS
        for pin in sorted(set(before["pins"]) - set(after["pins"]), key=pin_order):
            faults.append("pin %s missing in new" % pin)
        for pin in sorted(set(after["pins"]) - set(before["pins"]), key=pin_order):
            faults.append("pin %s missing in old" % pin)
        for pin in sorted(set(before["pins"]) & set(after["pins"]), key=pin_order):
            was = before["pins"][pin]
            now = after["pins"][pin]
            for key in sorted(set(was["attributes"]) | set(now["attributes"])):
                if was["attributes"].get(key) != now["attributes"].get(key):
                    faults.append("pin %s %s: %s in old, %s in new"
                                  % (pin, key, show(was["attributes"].get(key)), show(now["attributes"].get(key))))
            if was["ports"] == now["ports"]:
                continue
            change = "%s: %s -> %s" % (pin, show_shapes(was["ports"]), show_shapes(now["ports"]))
            if any(fnmatch.fnmatchcase(pin, pattern) for pattern in allowed):
                moved.append(change)
            else:
                faults.append("pin " + change)

        # OBSTRUCTIONS
        only_old = sorted((Counter(before["obs"]) - Counter(after["obs"])).elements())
        only_new = sorted((Counter(after["obs"]) - Counter(before["obs"])).elements())
        for label, shapes in (("old", only_old), ("new", only_new)):
            for layer, kind, values in shapes:
                faults.append("macro %s OBS shape only in %s: %s" % (name, label, " ".join((layer, kind) + values).strip()))
    return faults, moved


def summary(library):
    lines = []
    for name, macro in sorted(library["macros"].items()):
        attributes = macro["attributes"]
        lines.append("macro %s: CLASS %s, SIZE %s, %d pins, %d OBS shapes"
                     % (name, " ".join(attributes.get("CLASS", ["none"])), " ".join(attributes.get("SIZE", ["none"])),
                        len(macro["pins"]), len(macro["obs"])))
    return lines


def main():
    parser = argparse.ArgumentParser(description="compare two LEF abstracts pin by pin")
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--allow", action="append", default=[], help="pattern of pins that may move")
    parser.add_argument("--report", help="file that gets the report as well")
    args = parser.parse_args()

    lines = ["old: %s" % args.old, "new: %s" % args.new,
             "pins that may move: %s" % (" ".join(args.allow) or "none")]
    try:
        old = read_lef(args.old)
        new = read_lef(args.new)
    except Unreadable as error:
        lines.append("lef compare: FAIL, unreadable input: %s" % error)
        return finish(lines, args.report, 1)

    faults, moved = compare(old, new, args.allow)
    lines += ["old " + line for line in summary(old)] + ["new " + line for line in summary(new)]
    common = sum(len(set(old["macros"][name]["pins"]) & set(macro["pins"]))
                 for name, macro in new["macros"].items() if name in old["macros"])
    lines.append("pins: %d in both" % common)
    lines += ["moved, allowed: " + line for line in moved]
    lines += ["difference: " + line for line in faults]
    if faults:
        lines.append("lef compare: FAIL, %d differences, %d allowed pins moved" % (len(faults), len(moved)))
        return finish(lines, args.report, 1)
    lines.append("lef compare: PASS, %d of %d pins unchanged, %d allowed pins moved" % (common - len(moved), common, len(moved)))
    return finish(lines, args.report, 0)


def finish(lines, report, status):
    print("\n".join(lines))
    if report:
        try:
            os.makedirs(os.path.dirname(report) or ".", exist_ok=True)
            with open(report, "w") as handle:
                handle.write("\n".join(lines) + "\n")
        except OSError as error:
            print("lef compare: FAIL, the report could not be written: %s" % error.strerror)
            return 1
    return status


if __name__ == "__main__":
    sys.exit(main())
