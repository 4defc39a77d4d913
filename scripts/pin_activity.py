#!/usr/bin/env python3

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import Failure, read_netlists  # noqa: E402

SAIF_TOKEN = re.compile(r"\((?:\\.|[^\s()\\])*|\)|(?:\\.|[^\s()\\])+")


def saif_name(text):
    return re.sub(r"\\(.)", r"\1", text)


def escaped(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


# ACTIVITY FILE
HEADER_KEYS = {"SAIFVERSION", "DIRECTION", "DESIGN", "PROGRAM_NAME", "DIVIDER", "TIMESCALE", "DURATION"}


def read_saif(path, scope):
    with open(path) as handle:
        items = SAIF_TOKEN.findall(handle.read())
    header = []
    nets = {}
    found = False
    stack = []
    at = 0
    while at < len(items):
        item = items[at]
        at += 1
        if item == ")":
            if not stack:
                raise Failure("%s: unbalanced parentheses" % path)
            frame = stack.pop()
            if frame[0] == "HEADER":
                header.append("(%s %s)" % (frame[1], " ".join(frame[2])))
            elif frame[0] == "ENTRY" and frame[2] is not None:
                nets[frame[1]] = frame[2]
            continue
        if not item.startswith("("):
            if stack and stack[-1][0] in ("HEADER", "VALUE"):
                stack[-1][2].append(item)
            continue
        key = item[1:]
        parent = stack[-1][0] if stack else None
        instances = [frame[1] for frame in stack if frame[0] == "INSTANCE"]
        if key == "INSTANCE":
            name = items[at]
            at += 1
            if name.startswith('"'):
                name = items[at]
                at += 1
            stack.append(["INSTANCE", saif_name(name)])
        elif parent == "SAIFILE" and key in HEADER_KEYS:
            stack.append(["HEADER", key, []])
        elif parent == "NET":
            stack.append(["ENTRY", saif_name(key), [] if instances == scope else None])
        elif parent == "ENTRY":
            values = stack[-1][2]
            stack.append(["VALUE", key, []])
            if values is not None:
                values.append(stack[-1])
        else:
            if key == "NET" and instances == scope:
                found = True
            stack.append([key])
    if stack:
        raise Failure("%s: unbalanced parentheses" % path)
    if not found:
        raise Failure("%s has no nets under the scope %s" % (path, ".".join(scope)))
    for name, values in nets.items():
        nets[name] = " ".join("(%s %s)" % (value[1], " ".join(value[2])) for value in values)
    return header, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--scope", required=True, help="instance path of the top in the bench, dot separated")
    parser.add_argument("--saif", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        for path in options.netlist + [options.saif]:
            if not os.path.isfile(path):
                raise Failure("%s is missing" % path)
        modules = read_netlists(options.netlist)
        if options.top not in modules:
            raise Failure("no module %s in %s" % (options.top, " ".join(options.netlist)))
        module = modules[options.top]
        scope = options.scope.split(".")
        header, nets = read_saif(options.saif, scope)

        duration = next((line.split()[1].rstrip(")") for line in header if line.startswith("(DURATION")), None)
        if duration is None:
            raise Failure("%s has no duration" % options.saif)
        constant = {"0": "(T0 %s) (T1 0) (TX 0) (TC 0)" % duration, "1": "(T0 0) (T1 %s) (TX 0) (TC 0)" % duration}

        # PINS
        # The simulator records nets, not the pins of the kit's cells, and the
        # timer takes activity at pins alone. In a zero-delay run every pin on
        # a net has the net's activity. A bus pin is taken as [N-1:0], as on
        # the SRAM and the tile.
        written = 0
        missing = []
        blocks = []
        for master, name, pins in module.instances:
            lines = []
            for pin, bits in sorted(pins.items()):
                for index, bit in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 else "%s[%d]" % (pin, len(bits) - 1 - index)
                    record = constant.get(bit) if bit in ("0", "1") else nets.get(bit)
                    if record is None:
                        missing.append("%s/%s (%s)" % (name, pin_bit, bit))
                        continue
                    lines.append("(%s %s)" % (escaped(pin_bit), record))
            if lines:
                written += len(lines)
                blocks.append("(INSTANCE %s\n(NET\n%s\n)\n)" % (escaped(name), "\n".join(lines)))
    except Failure as failure:
        print("pin activity: FAIL: %s" % failure)
        return 1

    with open(options.out, "w") as handle:
        handle.write("(SAIFILE\n")
        handle.write("\n".join(header) + "\n")
        for level in scope:
            handle.write("(INSTANCE %s\n" % escaped(level))
        handle.write("(NET\n")
        for port in module.ports:
            for bit in [port] if port not in module.ranges else \
                    ["%s[%d]" % (port, i) for i in range(min(module.ranges[port]), max(module.ranges[port]) + 1)]:
                if bit in nets:
                    handle.write("(%s %s)\n" % (escaped(bit), nets[bit]))
        handle.write(")\n")
        handle.write("\n".join(blocks) + "\n")
        handle.write(")\n" * (len(scope) + 1))

    print("pin activity: %d nets of %s under %s, %d pins of %d instances written to %s, %d pins on nets the file lacks"
          % (len(nets), options.top, options.scope, written, len(blocks), options.out, len(missing)))
    for pin in missing[:10]:
        print("pin activity: no record for %s" % pin)
    return 0


if __name__ == "__main__":
    sys.exit(main())
