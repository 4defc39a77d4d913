#!/usr/bin/env python3

import argparse
import json
import os
import re
import subprocess
import sys

# TARGETS
TILE_UTILIZATION = 0.56  # at most, in the frozen outline
SLVT_SHARE = 0.25
MAX_CHANNEL_UM = 12.0
SIGNAL_LAYERS = {"tile": (1, 6), "column": (2, 7)}
SUPPLY_TOP = {"tile": 6, "column": 9}
SETTING_LAYERS = {"tile": "tile_signal_layers", "column": "column_signal_layers"}
IR_SHARE_PCT = {"tile": 2.0, "column": 1.0}
IR_TOTAL_PCT = 3.0
TILE_COUNT = 8
TILE_MASTER = "tile"
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SLVT = re.compile(r"_ASAP7_75t_SL$")


class Failure(Exception):
    pass


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, ok, detail):
        print("%s %-16s %s" % ("PASS" if ok else "FAIL", name, detail))
        self.failed += not ok


# LEF
def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        name = None
        site = None
        pin_depth = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and name is None and len(words) == 2:
                    site = words[1]
                elif site is not None:
                    if words[0] == "SIZE":
                        sites[site] = (float(words[1]), float(words[3]))
                    elif words[0] == "END" and words[1:2] == [site]:
                        site = None
                elif words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": None}
                elif name is None:
                    continue
                elif words[0] == "PIN":
                    pin_depth = True
                elif words[0] == "END" and len(words) > 1 and pin_depth and words[1] != name:
                    pin_depth = False
                elif words[0] == "CLASS" and not pin_depth:
                    masters[name]["class"] = words[1]
                elif words[0] == "SIZE" and not pin_depth:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and words[1:2] == [name]:
                    name = None
    return masters, sites


# DEF
def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s\b" % (name, name), text, re.S | re.M)
    return match.group(1) if match else None


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    components = section(text, "COMPONENTS")
    if not units or not die or components is None:
        raise Failure("%s: no UNITS, rectangular DIEAREA or COMPONENTS" % path)
    scale = float(units.group(1))
    design = {"die": tuple(int(v) / scale for v in die.groups()), "rows": [], "components": {}}

    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((site, int(x) / scale, int(y) / scale, int(count_x), int(count_y),
                               int(step_x) / scale, int(step_y) / scale))

    for statement in components.split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        location = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4)) if place else None
        design["components"][words[1].replace("\\", "")] = (words[2], location)

    nets = section(text, "NETS") or ""
    # A wire has two points on its layer. A layer named before one point
    # only starts a via or a patch, such as the router's landing on a
    # cell's M1 pin.
    design["signal_layers"] = set(re.findall(
        r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+)(?:\s+(?:TAPER|STYLE\s+\d+|TAPERRULE\s+\S+))*"
        r"\s+\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d*]+)?\s*\)\s*\(", nets))
    specials = section(text, "SPECIALNETS") or ""
    design["supply_layers"] = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(M\d+)\b", specials))
    pins = section(text, "PINS") or ""
    design["pin_layers"] = set()
    for statement in pins.split(";"):
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", statement):
            continue
        design["pin_layers"] |= set(re.findall(r"\bLAYER\s+(M\d+)\b", statement))
    return design


def footprint(masters, master, location):
    width, height = masters[master]["size"]
    x, y, orient = location
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def core_box(design, masters, sites):
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        if site not in sites:
            raise Failure("row site %s is in no LEF" % site)
        site_w, site_h = sites[site]
        boxes.append((x, y, x + (count_x - 1) * step_x + site_w, y + (count_y - 1) * step_y + site_h))
    for master, location in design["components"].values():
        if masters[master]["class"] == "BLOCK":
            boxes.append(footprint(masters, master, location))
    if not boxes:
        raise Failure("no rows, so the core cannot be found")
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def cell_counts(design, masters):
    cells = 0
    slvt = 0
    for name, (master, location) in design["components"].items():
        if master not in masters:
            raise Failure("%s: master %s is in no LEF" % (name, master))
        if location is None:
            raise Failure("%s is not placed" % name)
        if masters[master]["class"] == "BLOCK" or PHYSICAL_ONLY.match(master):
            continue
        cells += 1
        slvt += bool(SLVT.search(master))
    return cells, slvt


# SETTINGS
def read_setting(path, name):
    script = ("set ::env(PLATFORM_DIR) {}\nset ::env(SLOW_LIBS) {}\nsource {%s}\n"
              "if {[info exists %s]} { puts $%s }\n" % (path, name, name))
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout.strip():
        raise Failure("%s: no %s (%s)" % (path, name, result.stderr.strip() or "not set"))
    return result.stdout.strip()


def layer_number(layer):
    match = re.match(r"M(\d+)$", layer)
    if not match:
        raise Failure("layer %s is no metal layer" % layer)
    return int(match.group(1))


# CHECKS
def check_utilization(report, design, masters, sites):
    core = core_box(design, masters, sites)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    for master, _ in design["components"].values():
        if re.match(r"^(FILLER|DECAP)", master):
            continue
        width, height = masters[master]["size"]
        area += width * height
    utilization = area / core_area
    report.item("utilization", utilization <= TILE_UTILIZATION + 1e-9,
                "%.2f%% of a %.3f x %.3f um core (cells, taps and macros %.1f um2), at most %.1f%% (%.1f um2)"
                % (100 * utilization, core[2] - core[0], core[3] - core[1], area,
                   100 * TILE_UTILIZATION, TILE_UTILIZATION * core_area))


def check_slvt(report, name, cells, slvt):
    if cells == 0:
        report.item(name, False, "no standard cells to count")
        return
    share = slvt / cells
    report.item(name, share <= SLVT_SHARE, "%d of %d cells SLVT, %.1f%%, at most %.0f%%"
                % (slvt, cells, 100 * share, 100 * SLVT_SHARE))


def check_channels(report, design, masters):
    tiles = [footprint(masters, master, location)
             for name, (master, location) in design["components"].items() if master == TILE_MASTER]
    if len(tiles) != TILE_COUNT:
        report.item("channels", False, "%d tile instances, %d expected" % (len(tiles), TILE_COUNT))
        return
    tiles.sort(key=lambda box: box[1])
    die = design["die"]
    gaps = {"channel %d-%d" % (i, i + 1): tiles[i + 1][1] - tiles[i][3] for i in range(TILE_COUNT - 1)}
    gaps["west spine"] = min(box[0] for box in tiles) - die[0]
    gaps["east strip"] = die[2] - max(box[2] for box in tiles)
    gaps["south end"] = tiles[0][1] - die[1]
    gaps["north end"] = die[3] - tiles[-1][3]
    wide = ["%s %.3f um" % (key, value) for key, value in gaps.items() if value > MAX_CHANNEL_UM + 1e-6]
    overlapping = [key for key, value in gaps.items() if value < -1e-6]
    report.item("channels", not wide and not overlapping,
                "; ".join(wide + ["%s overlaps" % key for key in overlapping])
                or "widest %s at %.3f um, at most %.0f um" % (max(gaps, key=gaps.get), max(gaps.values()), MAX_CHANNEL_UM))


def check_layers(report, level, design, settings):
    low, high = SIGNAL_LAYERS[level]
    supply_top = SUPPLY_TOP[level]
    outside = sorted(layer for layer in design["signal_layers"] | design["pin_layers"]
                     if not low <= layer_number(layer) <= high)
    above = sorted(layer for layer in design["supply_layers"] if layer_number(layer) > supply_top)
    if design["signal_layers"]:
        source = "routed signal wires on %s" % ", ".join(sorted(design["signal_layers"], key=layer_number))
    else:
        setting = read_setting(settings, SETTING_LAYERS[level])
        match = re.match(r"^M(\d+)-M(\d+)$", setting)
        if not match or (int(match.group(1)), int(match.group(2))) != (low, high):
            outside.append("%s = %s" % (SETTING_LAYERS[level], setting))
        source = "not routed, the flow's %s is %s" % (SETTING_LAYERS[level], setting)
    report.item("routing_layers", not outside and not above,
                "signal M%d to M%d, supply up to M%d; %s; %s" % (
                    low, high, supply_top, source,
                    "outside: " + ", ".join(outside + above) if outside or above else "nothing outside"))


def ir_figure(path):
    if not os.path.exists(path):
        raise Failure("%s is missing" % path)
    with open(path) as handle:
        data = json.load(handle)
    check = data.get("checks", {}).get("ir")
    figures = dict(data.get("figures") or {})
    if isinstance(check, dict):
        figures.update(check.get("figures") or {})
    value = figures.get("ir_drop_pct")
    if isinstance(value, dict):
        value = value.get("value")
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        raise Failure("%s holds no ir_drop_pct" % path)
    return float(value)


def check_ir(report, level, reports):
    try:
        drops = {name: ir_figure(path) for name, path in reports.items()}
    except (Failure, OSError, ValueError) as error:
        report.item("ir_split", False, "no IR figure: %s" % error)
        return
    parts = ["%s %.2f%% of %.1f%%" % (name, drop, IR_SHARE_PCT[name]) for name, drop in drops.items()]
    ok = all(drop <= IR_SHARE_PCT[name] for name, drop in drops.items())
    if level == "column":
        total = sum(drops.values())
        ok = ok and total <= IR_TOTAL_PCT
        parts.append("together %.2f%% of %.1f%%" % (total, IR_TOTAL_PCT))
    report.item("ir_split", ok, "; ".join(parts))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("tile", "column"), required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tile-def", help="the tile's DEF, for the SLVT share of the whole column")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--ir-tile", required=True, help="the tile's sign-off report.json")
    parser.add_argument("--ir-column", help="the column's sign-off report.json")
    args = parser.parse_args()

    report = Report()
    try:
        masters, sites = read_lefs(args.lef)
        design = read_def(args.def_path)
        print("targets of the %s in %s" % (args.level, args.def_path))
        cells, slvt = cell_counts(design, masters)
        if args.level == "tile":
            check_utilization(report, design, masters, sites)
            check_slvt(report, "slvt_share", cells, slvt)
        else:
            check_slvt(report, "slvt_share", cells, slvt)
            if not args.tile_def:
                report.item("slvt_column", False, "no tile DEF given for the whole column")
            else:
                tile_cells, tile_slvt = cell_counts(read_def(args.tile_def), masters)
                check_slvt(report, "slvt_column", cells + TILE_COUNT * tile_cells, slvt + TILE_COUNT * tile_slvt)
            check_channels(report, design, masters)
        check_layers(report, args.level, design, args.settings)
        reports = {"tile": args.ir_tile}
        if args.level == "column":
            if not args.ir_column:
                raise Failure("no column report.json given")
            reports["column"] = args.ir_column
        check_ir(report, args.level, reports)
    except (Failure, OSError) as error:
        report.item("run", False, str(error))
    print("targets: %s, %d failed" % ("FAIL" if report.failed else "PASS", report.failed))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
