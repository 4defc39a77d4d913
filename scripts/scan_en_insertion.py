#!/usr/bin/env python3
import argparse
import re
import sys

TILES = ["u_tile%d" % index for index in range(8)]
CORNERS = {"slow": "SS", "fast": "FF"}

BLOCK = re.compile(r"^path (u_tile\d)/scan_en (max|min) (rise|fall)$")
HEADER = re.compile(r"^\s*Delay\s+Time\s+Description\s*$")
RULE = re.compile(r"^-+$")
STEP = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:[\^v]\s+)?(\S.*?)\s*$")


class InsertionError(Exception):
    pass


# READING
# Every line of a paths file is a corner line, a path's heading, a line of
# the timer's path report or blank. Anything else stops the check, so that a
# change in the report's form cannot pass unseen.
def read_paths(path, corner):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != "corner %s" % corner:
        raise InsertionError("%s: the first line does not name the %s corner" % (path, corner))
    blocks = {}
    current = None
    for number, line in enumerate(lines[1:], start=2):
        match = BLOCK.match(line)
        if match:
            key = match.groups()
            if key in blocks:
                raise InsertionError("%s: line %d repeats the path %s" % (path, number, " ".join(key)))
            current = blocks[key] = []
            continue
        if not line.strip():
            continue
        if current is None:
            raise InsertionError("%s: unparsed line %d: %s" % (path, number, line.strip()[:80]))
        if RULE.match(line):
            continue
        if HEADER.match(line):
            current.append([])
            continue
        match = STEP.match(line)
        if not match or not current:
            raise InsertionError("%s: unparsed line %d: %s" % (path, number, line.strip()[:80]))
        current[-1].append((float(match.group(2)), match.group(3)))
    return blocks


# INSERTION
# A path counts from the time at the scan_en port to the time at the tile's
# pin, and its buffers are the cells between them.
def insertion(path, tile, steps):
    names = [description for _, description in steps]
    if "scan_en (in)" not in names:
        raise InsertionError("%s: %s/scan_en is reached from %s, not from scan_en" % (path, tile, names[0]))
    if not re.match(r"^%s/scan_en \(\S+\)$" % tile, names[-1]):
        raise InsertionError("%s: a path of %s/scan_en ends at %s" % (path, tile, names[-1]))
    start = names.index("scan_en (in)")
    return steps[-1][0] - steps[start][0], len(steps) - start - 2


def corner_table(path, corner):
    blocks = read_paths(path, corner)
    table = {}
    for tile in TILES:
        late = None
        early = None
        for side in ("max", "min"):
            for edge in ("rise", "fall"):
                key = (tile, side, edge)
                if key not in blocks:
                    raise InsertionError("%s: no path heading for %s/scan_en %s %s" % (path, tile, side, edge))
                if not blocks[key]:
                    raise InsertionError("%s: %s/scan_en is not reached (%s %s)" % (path, tile, side, edge))
                for steps in blocks[key]:
                    delay, buffers = insertion(path, tile, steps)
                    if side == "max" and (late is None or delay > late[0]):
                        late = (delay, buffers)
                    if side == "min" and (early is None or delay < early):
                        early = delay
        table[tile] = (late[0], early, late[1])
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        tables = {corner: corner_table(getattr(arguments, corner), corner) for corner in CORNERS}
    except (InsertionError, OSError) as error:
        print("scan_en insertion: FAIL, %s" % error)
        return 1

    # REPORT
    lines = ["Insertion delay of scan_en from the column's port to each tile's pin, in ps,",
             "the latest and earliest of both edges, with the buffers on the latest path.",
             "",
             "%-8s %8s %10s %10s %10s %10s" % ("tile", "buffers", "SS late", "SS early", "FF late", "FF early")]
    for tile in TILES:
        slow = tables["slow"][tile]
        fast = tables["fast"][tile]
        lines.append("%-8s %8d %10.1f %10.1f %10.1f %10.1f" % (tile, slow[2], slow[0], slow[1], fast[0], fast[1]))
    spreads = {}
    for corner in CORNERS:
        for column in (0, 1):
            values = [tables[corner][tile][column] for tile in TILES]
            spreads[corner, column] = max(values) - min(values)
    lines.append("%-8s %8s %10.1f %10.1f %10.1f %10.1f" % ("spread", "", spreads["slow", 0], spreads["slow", 1],
                                                             spreads["fast", 0], spreads["fast", 1]))
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for corner, name in CORNERS.items():
        late = [tables[corner][tile][0] for tile in TILES]
        early = [tables[corner][tile][1] for tile in TILES]
        print("scan_en insertion: %s late %.1f to %.1f ps (spread %.1f), earliest %.1f ps at %s"
              % (name, min(late), max(late), spreads[corner, 0], min(early), TILES[early.index(min(early))]))
    print("scan_en insertion: PASS, every tile reached at SS and FF, report %s" % arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
