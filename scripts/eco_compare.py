#!/usr/bin/env python3

import argparse
import re
import sys

LIST_KINDS = ("instance", "net", "net_moved", "filler_removed")


class Unreadable(Exception):
    pass


def statements(lines, path, section):
    text = []
    for number, line in lines:
        if line.strip() == "END " + section:
            if text:
                raise Unreadable("%s:%d: statement not closed before END %s" % (path, number, section))
            return
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield number, " ".join(text)
            text = []
    raise Unreadable("%s: END %s is missing" % (path, section))


def read_def(path):
    try:
        with open(path) as handle:
            raw = handle.read().splitlines()
    except OSError as error:
        raise Unreadable("%s: %s" % (path, error.strerror))
    lines = iter(enumerate(raw, 1))
    design = {"components": {}, "nets": {}, "special": {}, "pins": {}, "die": None, "dbu": None}
    seen = set()
    for number, line in lines:
        words = line.split()
        if not words:
            continue
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            design["dbu"] = int(words[3])
        elif words[0] == "DIEAREA":
            design["die"] = line.strip()
        elif words[0] == "COMPONENTS":
            seen.add("COMPONENTS")
            for at, text in statements(lines, path, "COMPONENTS"):
                match = re.match(r"^- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+) ;$", text)
                if not match:
                    raise Unreadable("%s:%d: component not understood: %s" % (path, at, text[:120]))
                name, master, status, x, y, orient = match.groups()
                design["components"][name] = (master, int(x), int(y), orient, status)
        elif words[0] in ("NETS", "SPECIALNETS"):
            section = words[0]
            seen.add(section)
            target = design["nets" if section == "NETS" else "special"]
            for at, text in statements(lines, path, section):
                match = re.match(r"^- (\S+)(.*);$", text)
                if not match:
                    raise Unreadable("%s:%d: net not understood: %s" % (path, at, text[:120]))
                name, body = match.groups()
                pins = tuple(sorted(re.findall(r"\( (\S+) (\S+) \)", body.split("+", 1)[0])))
                wiring = ""
                routed = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) (.*)", body)
                if routed:
                    wiring = re.split(r" \+ (?:USE|SOURCE|WEIGHT|PROPERTY|NONDEFAULTRULE) ", routed.group(2))[0]
                segments = tuple(sorted(" ".join(segment.split()) for segment in re.split(r"\bNEW\b", wiring)))
                target[name] = (pins, segments)
        elif words[0] == "PINS":
            seen.add("PINS")
            for at, text in statements(lines, path, "PINS"):
                match = re.match(r"^- (\S+) (.*);$", text)
                if not match:
                    raise Unreadable("%s:%d: pin not understood: %s" % (path, at, text[:120]))
                design["pins"][match.group(1)] = " ".join(match.group(2).split())
    for section in ("COMPONENTS", "NETS", "PINS"):
        if section not in seen:
            raise Unreadable("%s: no %s section" % (path, section))
    if design["die"] is None or design["dbu"] is None:
        raise Unreadable("%s: no DIEAREA or UNITS" % path)
    return design


# Fillers are the LEF's spacer cells, with their widths in microns.
def read_fillers(paths):
    widths = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise Unreadable("%s: %s" % (path, error.strerror))
        for name, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE (\S+) BY \S+ ;", body, re.M)
            if re.search(r"^\s*CLASS CORE SPACER ;", body, re.M) and size:
                widths[name] = float(size.group(1))
    if not widths:
        raise Unreadable("no filler cell in %s" % " ".join(paths))
    return widths


def read_list(path):
    entries = {kind: set() for kind in LIST_KINDS}
    try:
        with open(path) as handle:
            raw = handle.read().splitlines()
    except OSError as error:
        raise Unreadable("%s: %s" % (path, error.strerror))
    for number, line in enumerate(raw, 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 2 or words[0] not in LIST_KINDS:
            raise Unreadable("%s:%d: not a line of kind and name: %s" % (path, number, line[:120]))
        entries[words[0]].add(words[1])
    entries["net"] |= entries["net_moved"]
    if not any(entries.values()):
        raise Unreadable("%s: the list is empty" % path)
    return entries


def main():
    parser = argparse.ArgumentParser(description="compare a tile's DEF after its ECO with the DEF before it")
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("eco_list")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF that holds the fillers")
    args = parser.parse_args()

    try:
        filler_um = read_fillers(args.lef)
        base = read_def(args.base)
        changed = read_def(args.changed)
        listed = read_list(args.eco_list)
    except Unreadable as error:
        print("eco compare: FAIL, unreadable input: %s" % error)
        return 1

    faults = []
    widths = {name: round(width * changed["dbu"]) for name, width in filler_um.items()}

    def is_filler(master):
        return master in widths

    # OUTLINE AND PINS
    if base["die"] != changed["die"]:
        faults.append("die area changed: %s to %s" % (base["die"], changed["die"]))
    for name in sorted(set(base["pins"]) | set(changed["pins"])):
        if base["pins"].get(name) != changed["pins"].get(name):
            faults.append("pin %s changed" % name)

    # LIST
    for name in sorted(listed["instance"]):
        if name not in changed["components"]:
            faults.append("listed instance %s is not in the changed layout" % name)
    for name in sorted(listed["net"]):
        if name not in changed["nets"]:
            faults.append("listed net %s is not in the changed layout" % name)
    for name in sorted(listed["filler_removed"]):
        if name not in base["components"] or not is_filler(base["components"][name][0]):
            faults.append("listed filler %s is no filler of the base layout" % name)

    # INSTANCES
    # Fillers are matched by place and master, whatever their names. A base
    # filler that is gone must be listed, and a new filler must lie on the
    # sites that the listed fillers left.
    def placed_fillers(design):
        return {(value[0], value[1], value[2]): name for name, value in design["components"].items() if is_filler(value[0])}

    base_fillers = placed_fillers(base)
    changed_fillers = placed_fillers(changed)
    fillers_kept = len(set(base_fillers) & set(changed_fillers))
    fillers_gone = [base_fillers[key] for key in sorted(set(base_fillers) - set(changed_fillers))]
    fillers_new = [changed_fillers[key] for key in sorted(set(changed_fillers) - set(base_fillers))]
    for name in fillers_gone:
        if name not in listed["filler_removed"]:
            faults.append("filler %s removed, not listed" % name)
    freed = {}
    for name in listed["filler_removed"] & set(base["components"]):
        master, x, y = base["components"][name][:3]
        if is_filler(master):
            freed.setdefault(y, []).append((x, x + widths[master]))
    put_back = 0
    for name in fillers_new:
        master, x, y = changed["components"][name][:3]
        reach = x
        for low, high in sorted(freed.get(y, [])):
            if low <= reach < high:
                reach = high
        if reach >= x + widths[master]:
            put_back += 1
        else:
            faults.append("filler %s added at ( %d %d ) outside the sites of the listed fillers" % (name, x, y))

    cells_added = cells_changed = cells_kept = 0
    for name, value in sorted(changed["components"].items()):
        if is_filler(value[0]):
            continue
        old = base["components"].get(name)
        if old is None:
            if name in listed["instance"]:
                cells_added += 1
            else:
                faults.append("instance %s added, not listed" % name)
        elif old != value:
            what = "resized" if old[0] != value[0] else "moved"
            if name in listed["instance"]:
                cells_changed += 1
            else:
                faults.append("instance %s %s, not listed: %s to %s" % (name, what, old, value))
        else:
            cells_kept += 1
    for name, value in sorted(base["components"].items()):
        if not is_filler(value[0]) and name not in changed["components"] and name not in listed["instance"]:
            faults.append("instance %s removed, not listed" % name)

    # NETS
    rerouted = moved = nets_kept = nets_new = 0
    for name, value in sorted(changed["nets"].items()):
        old = base["nets"].get(name)
        if old is None:
            if name in listed["net"]:
                nets_new += 1
            else:
                faults.append("net %s added, not listed" % name)
        elif old != value:
            what = "rewired" if old[1] != value[1] else "reconnected"
            if name in listed["net"]:
                rerouted += 1
                moved += name in listed["net_moved"]
            else:
                faults.append("net %s %s, not listed" % (name, what))
        else:
            nets_kept += 1
    for name in sorted(set(base["nets"]) - set(changed["nets"])):
        if name not in listed["net"]:
            faults.append("net %s removed, not listed" % name)
    for name in sorted(set(base["special"]) | set(changed["special"])):
        if base["special"].get(name, (None, None))[1] != changed["special"].get(name, (None, None))[1]:
            faults.append("supply net %s rewired" % name)

    print("eco compare: %d cells added, %d listed cells moved or resized, %d fillers removed, %d fillers put back, "
          "%d new nets, %d nets rerouted (%d of them moved by the router)"
          % (cells_added, cells_changed, len(fillers_gone), put_back, nets_new, rerouted, moved))
    print("eco compare: %d other instances, %d fillers and %d other nets unchanged"
          % (cells_kept, fillers_kept, nets_kept))
    if faults:
        for fault in faults[:40]:
            print("  " + fault)
        if len(faults) > 40:
            print("  ... %d more" % (len(faults) - 40))
        print("eco compare: FAIL, %d changes outside the list" % len(faults))
        return 1
    print("eco compare: PASS, nothing outside the list changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
