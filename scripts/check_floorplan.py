#!/usr/bin/env python3
"""Hold a placed or routed tile or column, and the flow's settings, to the floorplan and scan targets."""

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# TARGETS
TILE_UTILIZATION = 0.56
UTILIZATION_SLACK = 0.01  # a placed tile lacks its clock tree and hold buffers
OUTLINE_GRID_UM = 0.576
MAX_CHANNEL_UM = 12.0
SIGNAL_LAYERS = {"tile": ("M1", "M6"), "column": ("M2", "M7")}
SUPPLY_TOP = {"tile": "M6", "column": "M9"}
TILE_COUNT = 8
BANK_MASTER = "fakeram_256x64"
TILE_MASTER = "tile"
WIRING = ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")

TILE_PIN_SIDES = [
    ("gather_", "W", True),
    ("fill_", "W", True),
    ("tile_id", "W", False),
    ("clk", "W", True),
    ("ring_clk", "W", True),
    ("arr_", "E", True),
    ("ring_in_", "S", True),
    ("scan_in", "S", True),
    ("ring_out_", "N", True),
    ("scan_out", "N", True),
]
COLUMN_PIN_SIDES = [
    ("arr_", "E", False),
    ("net_", "W", True),
    ("clk", "W", True),
    ("ring_clk", "W", True),
    ("ring_in_", "W", False),
    ("ring_out_", "W", False),
    ("scan_", "W", False),
]


class Failure(Exception):
    pass


# LEF
def read_lef(path, macros, sites, vias):
    name = None
    site = None
    pin = None
    layer = None
    via = None
    rule = None
    with open(path) as handle:
        for raw in handle:
            words = raw.split()
            if not words:
                continue
            key = words[0]
            if key == "SITE" and name is None and len(words) == 2:
                site = words[1]
            elif site is not None:
                if key == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                elif key == "END":
                    site = None
            elif key == "MACRO" and len(words) > 1:
                name = words[1]
                macros[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
            elif name is None:
                if via is not None:
                    if key in ("LAYER", "LAYERS"):
                        vias[via].update(word for word in words[1:] if word != ";")
                    elif key == "END" and words[1:2] == [via]:
                        via = None
                elif rule is not None:
                    if key == "END" and words[1:2] == [rule]:
                        rule = None
                elif key == "VIARULE" and len(words) > 1:
                    rule = words[1]
                elif key == "VIA" and len(words) > 1:
                    via = words[1]
                    vias[via] = set()
            elif key == "CLASS" and pin is None:
                macros[name]["class"] = " ".join(w for w in words[1:] if w != ";")
            elif key == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = {"direction": "", "use": "SIGNAL", "rects": []}
            elif key == "DIRECTION" and pin is not None:
                macros[name]["pins"][pin]["direction"] = words[1]
            elif key == "USE" and pin is not None:
                macros[name]["pins"][pin]["use"] = words[1]
            elif key == "LAYER" and pin is not None:
                layer = words[1]
            elif key == "RECT" and pin is not None:
                numbers = [float(w) for w in words[1:5]]
                macros[name]["pins"][pin]["rects"].append((layer, numbers))
            elif key == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
                    pin = None


# DEF
def unescape(name):
    return name.replace("\\", "")


def def_statements(text, section):
    match = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s" % (section, section), text, re.S | re.M)
    if not match:
        return None
    body = match.group(1)
    return [s.strip() for s in re.split(r";\s*\n", body) if s.strip().startswith("-")]


def read_def_vias(text, vias):
    for statement in def_statements(text, "VIAS") or []:
        layers = set(re.findall(r"\+\s+(?:RECT|POLYGON)\s+(\S+)", statement))
        generated = re.search(r"\+\s+LAYERS\s+(\S+)\s+\S+\s+(\S+)", statement)
        if generated:
            layers |= set(generated.groups())
        vias[unescape(statement.split()[1])] = layers


def wiring_metal(statement, vias):
    """Metal shapes that a regular net's wiring draws, as (layer, kind) pairs."""
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    drawn = []
    layer = None
    point = False
    index = 0
    while index < len(tokens):
        token = tokens[index]
        index += 1
        if token in WIRING:
            layer = tokens[index] if index < len(tokens) else None
            point = False
            index += 1
        elif layer is None:
            continue
        elif token in ("+", ";"):
            layer = None
        elif token == "TAPER":
            continue
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 1
        elif token == "(":
            index = tokens.index(")", index) + 1
            if point:
                drawn.append((layer, "wire"))
            point = True
        elif token == "VIRTUAL":
            index = tokens.index(")", index) + 1
            point = True
        elif token == "RECT":
            index = tokens.index(")", index) + 1
            drawn.append((layer, "patch"))
        else:
            metal = sorted((name for name in vias.get(token, ()) if layer_number(name) is not None), key=layer_number)
            if len(metal) != 2 or layer not in metal:
                raise Failure("via %s on %s is in no LEF or VIAS section" % (token, layer))
            # A via counts on its upper metal only. Its lower metal lands on
            # a cell's pin or on a wire of that layer, which counts by
            # itself, so the column's landings on the cells' M1 pins are no
            # M1 routing.
            drawn.append((metal[1], "via"))
            layer = metal[0] if layer == metal[1] else metal[1]
            if index < len(tokens) and tokens[index] in ORIENTS:
                index += 1
    return drawn


def read_def(path, vias):
    with open(path) as handle:
        text = handle.read()
    design = {"path": path}
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if not units:
        raise Failure("%s: no UNITS line" % path)
    scale = float(units.group(1))
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not die:
        raise Failure("%s: no rectangular DIEAREA" % path)
    design["die"] = tuple(int(v) / scale for v in die.groups())

    rows = []
    for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, _, count_x, count_y, step_x, step_y = match.groups()
        rows.append((site, int(x) / scale, int(y) / scale, int(count_x), int(count_y), int(step_x) / scale, int(step_y) / scale))
    design["rows"] = rows

    components = {}
    for statement in def_statements(text, "COMPONENTS") or []:
        words = statement.split()
        instance = {"master": words[2], "status": None, "location": None, "orient": None}
        place = re.search(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)(?:\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?", statement)
        if place:
            instance["status"] = place.group(1)
            if place.group(2) is not None:
                instance["location"] = (int(place.group(2)) / scale, int(place.group(3)) / scale)
                instance["orient"] = place.group(4)
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", statement)
        if halo:
            instance["halo"] = tuple(int(v) / scale for v in halo.groups())
        components[unescape(words[1])] = instance
    if not components:
        raise Failure("%s: no COMPONENTS section" % path)
    design["components"] = components

    pins = {}
    for statement in def_statements(text, "PINS") or []:
        words = statement.split()
        pin = {"net": None, "direction": None, "use": "SIGNAL", "layers": [], "location": None}
        for key, value in re.findall(r"\+\s+(NET|DIRECTION|USE)\s+(\S+)", statement):
            pin[key.lower()] = unescape(value)
        pin["layers"] = re.findall(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if place:
            pin["location"] = (int(place.group(1)) / scale, int(place.group(2)) / scale)
        pins[unescape(words[1])] = pin
    design["pins"] = pins

    vias = dict(vias)
    read_def_vias(text, vias)
    nets = {}
    for statement in def_statements(text, "NETS") or []:
        head = statement.split("+")[0]
        words = head.split()
        connections = [(unescape(a), unescape(b)) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        nets[unescape(words[1])] = {"connections": connections, "metal": wiring_metal(statement, vias)}
    design["nets"] = nets

    special_layers = set()
    for statement in def_statements(text, "SPECIALNETS") or []:
        special_layers |= set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(M\d+)", statement))
    design["special_layers"] = special_layers
    return design


# FLOW SETTINGS
def read_settings(path):
    names = ["tile_utilization", "macro_halo", "macro_pin_halo", "outline_grid", "tile_signal_layers",
             "column_signal_layers", "tech_lef", "cell_lefs", "macro_lefs"]
    script = "set ::env(PLATFORM_DIR) [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : \"%s\"}]\n" % (
        os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    script += "if {![info exists ::env(SLOW_LIBS)]} { set ::env(SLOW_LIBS) {} }\n"
    script += "source {%s}\n" % path
    for name in names:
        script += "if {[info exists %s]} { puts [list %s $%s] }\n" % (name, name, name)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure("%s: tclsh could not read it: %s" % (path, result.stderr.strip()))
    settings = {}
    for line in result.stdout.splitlines():
        parsed = tcl_list(line)
        if len(parsed) == 2:
            settings[parsed[0]] = parsed[1]
    return settings


def tcl_list(text):
    words = []
    depth = 0
    current = ""
    for char in text.strip():
        if char == "{":
            if depth:
                current += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                current += char
        elif char == " " and depth == 0:
            if current:
                words.append(current)
            current = ""
        else:
            current += char
    if current:
        words.append(current)
    return words


# GEOMETRY
def footprint(design, macros, name):
    instance = design["components"][name]
    master = macros[instance["master"]]
    width, height = master["size"]
    if instance["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = instance["location"]
    return (x, y, x + width, y + height)


def pin_edge_x(master, orient):
    """Horizontal side (-1 west, +1 east, 0 neither) of a macro's signal pins once placed."""
    width = master["size"][0]
    xs = [(r[0] + r[2]) / 2 for pin in master["pins"].values() if pin["use"] == "SIGNAL" for _, r in pin["rects"]]
    if not xs:
        return 0
    mean = sum(xs) / len(xs)
    side = -1 if mean < width / 2 else 1
    if orient in ("FN", "S"):
        side = -side
    return side


def core_box(design, sites, macros, placed_macros):
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        if site not in sites:
            raise Failure("row site %s is in no LEF" % site)
        site_w, site_h = sites[site]
        width = (count_x - 1) * step_x + site_w if count_x > 1 else site_w
        height = (count_y - 1) * step_y + site_h if count_y > 1 else site_h
        boxes.append((x, y, x + width, y + height))
    if not boxes:
        raise Failure("no ROW statements, so the core can't be found")
    for name in placed_macros:
        boxes.append(footprint(design, macros, name))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def on_grid(value, step):
    return abs(value / step - round(value / step)) < 1e-6


def pin_side(design, location):
    x0, y0, x1, y1 = design["die"]
    x, y = location
    distances = {"W": x - x0, "E": x1 - x, "S": y - y0, "N": y1 - y}
    side = min(distances, key=distances.get)
    return side, distances[side]


def layer_number(layer):
    match = re.match(r"M(\d+)$", layer)
    return int(match.group(1)) if match else None


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


# CHECKS
class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def item(self, name, ok, detail):
        print("%s %-20s %s" % ("PASS" if ok else "FAIL", name, detail))
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def check_settings(report, level, settings):
    if level == "tile":
        value = settings.get("tile_utilization")
        ok = value is not None and abs(float(value) - TILE_UTILIZATION) < 1e-9
        report.item("settings_util", ok, "tile_utilization = %s, target %.2f" % (value, TILE_UTILIZATION))
    key = "%s_signal_layers" % level
    low, high = SIGNAL_LAYERS[level]
    value = settings.get(key)
    report.item("settings_layers", value == "%s-%s" % (low, high), "%s = %s, target %s-%s" % (key, value, low, high))
    value = settings.get("outline_grid")
    ok = value is not None and abs(float(value) - OUTLINE_GRID_UM) < 1e-9
    report.item("settings_grid", ok, "outline_grid = %s, target %.3f um" % (value, OUTLINE_GRID_UM))


def check_pins(report, design, rules, tolerance):
    x0, y0, x1, y1 = design["die"]
    groups = defaultdict(list)
    misplaced = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        rule = None
        for prefix, side, centred in rules:
            exact = prefix in ("clk", "ring_clk", "tile_id")
            base = re.sub(r"\[\d+\]$", "", name)
            if (exact and base == prefix) or (not exact and name.startswith(prefix)):
                rule = (prefix, side, centred)
                break
        if rule is None:
            continue
        if pin["location"] is None:
            misplaced.append("%s unplaced" % name)
            continue
        side, distance = pin_side(design, pin["location"])
        if side != rule[1] or distance > tolerance:
            misplaced.append("%s on %s (%.2f um in)" % (name, side, distance))
        groups[rule].append(pin["location"])
    missing = [prefix for prefix, _, _ in rules if not any(key[0] == prefix for key in groups)]
    report.item("pin_sides", not misplaced and not missing,
                "%d pins by prefix; %s" % (sum(len(v) for v in groups.values()),
                                          "; ".join((misplaced + ["no %s pins" % m for m in missing])[:6]) or "all on their edges"))
    off_centre = []
    for (prefix, side, centred), locations in groups.items():
        if not centred:
            continue
        if side in ("W", "E"):
            position = sum(l[1] for l in locations) / len(locations)
            low, high = y0, y1
        else:
            position = sum(l[0] for l in locations) / len(locations)
            low, high = x0, x1
        third = (high - low) / 3
        if not low + third <= position <= high - third:
            off_centre.append("%s centred at %.1f um" % (prefix, position))
    report.item("pin_centres", not off_centre, "; ".join(off_centre) or "groups in the middle third of their edges")
    return groups


def check_tile(report, design, sites, macros, settings):
    components = design["components"]
    banks = [n for n, c in components.items() if c["master"] == BANK_MASTER]
    unplaced = [n for n in banks if components[n]["location"] is None]
    if len(banks) != 4 or unplaced:
        report.item("macros", False, "%d %s instances, %d unplaced; four are planned" % (len(banks), BANK_MASTER, len(unplaced)))
        return
    core = core_box(design, sites, macros, banks)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Utilization
    cell_area = 0.0
    macro_area = 0.0
    for name, instance in components.items():
        master = macros.get(instance["master"])
        if master is None:
            raise Failure("%s: master %s is in no LEF" % (name, instance["master"]))
        if instance["location"] is None:
            raise Failure("%s is not placed" % name)
        kind = master["class"]
        area = master["size"][0] * master["size"][1]
        if kind.startswith("BLOCK"):
            macro_area += area
        elif not re.search(r"SPACER|DECAP|FILL", kind) and not re.match(r"(FILLER|DECAP)", instance["master"]):
            cell_area += area
    utilization = (cell_area + macro_area) / core_area
    report.item("utilization", utilization >= TILE_UTILIZATION - UTILIZATION_SLACK,
                "%.1f%% of a %.1f x %.1f um core (cells %.0f um2, macros %.0f um2), target %.0f%%"
                % (100 * utilization, core[2] - core[0], core[3] - core[1], cell_area, macro_area, 100 * TILE_UTILIZATION))

    # Banks in the corners, pins to the centre
    centre_x = (core[0] + core[2]) / 2
    wrong = []
    for name in banks:
        box = footprint(design, macros, name)
        orient = components[name]["orient"]
        west = (box[0] + box[2]) / 2 < centre_x
        flush_x = abs(box[0] - core[0]) < 1e-3 if west else abs(box[2] - core[2]) < 1e-3
        flush_y = abs(box[1] - core[1]) < 1e-3 or abs(box[3] - core[3]) < 1e-3
        facing = pin_edge_x(macros[BANK_MASTER], orient)
        if not (flush_x and flush_y):
            wrong.append("%s not in a core corner" % name)
        if west and orient not in ("FN", "S"):
            wrong.append("%s west but %s, not mirrored" % (name, orient))
        if (west and facing != 1) or (not west and facing != -1):
            wrong.append("%s pins face %s" % (name, "west" if facing < 0 else "east"))
    report.item("macro_orientation", not wrong, "; ".join(wrong) or "west pair mirrored, every pin edge faces the centre")

    # Keep-outs
    halo = float(settings.get("macro_halo", 0.0))
    pin_halo = max(halo, float(settings.get("macro_pin_halo", 0.0)))
    intruders = []
    boxes = {}
    for name in banks:
        box = footprint(design, macros, name)
        facing = pin_edge_x(macros[BANK_MASTER], components[name]["orient"])
        west_halo = pin_halo if facing < 0 else halo
        east_halo = pin_halo if facing > 0 else halo
        boxes[name] = (box[0] - west_halo, box[1] - halo, box[2] + east_halo, box[3] + halo)
    for name, instance in components.items():
        master = macros[instance["master"]]
        if master["class"].startswith("BLOCK"):
            continue
        x, y = instance["location"]
        width, height = master["size"]
        for bank, keep in boxes.items():
            if x < keep[2] - 1e-6 and x + width > keep[0] + 1e-6 and y < keep[3] - 1e-6 and y + height > keep[1] + 1e-6:
                intruders.append("%s in the keep-out of %s" % (name, bank))
    report.item("keep_outs", halo > 0 and not intruders,
                "halo %.3f um, %.3f um on the pin side; %s" % (halo, pin_halo, "; ".join(intruders[:4]) or "no cell inside"))

    # Pins
    groups = check_pins(report, design, TILE_PIN_SIDES, 1.0)
    order = []
    for port in ("arr_ld0_", "arr_ld1_", "arr_st_"):
        ys = [p["location"][1] for n, p in design["pins"].items() if n.startswith(port) and p["location"]]
        order.append(sum(ys) / len(ys) if ys else None)
    ok = None not in order and order[0] < order[1] < order[2]
    report.item("arr_order", ok, "load0, load1, store centred at %s um" % ", ".join("%.1f" % v if v is not None else "none" for v in order))

    # Scan chains
    check_chains(report, design, macros, level="tile")


def check_column(report, design, sites, macros):
    components = design["components"]
    tiles = {}
    for index in range(TILE_COUNT):
        name = "u_tile%d" % index
        if name not in components or components[name]["location"] is None:
            report.item("tiles", False, "%s is missing or unplaced" % name)
            return
        tiles[index] = footprint(design, macros, name)
    core = core_box(design, sites, macros, ["u_tile%d" % i for i in range(TILE_COUNT)])

    # Origins on the grid
    off_grid = []
    width, height = macros[components["u_tile0"]["master"]]["size"]
    if not (on_grid(width, OUTLINE_GRID_UM) and on_grid(height, OUTLINE_GRID_UM)):
        off_grid.append("tile outline %.3f x %.3f um" % (width, height))
    for index, box in tiles.items():
        if not (on_grid(box[0] - design["die"][0], OUTLINE_GRID_UM) and on_grid(box[1] - design["die"][1], OUTLINE_GRID_UM)):
            off_grid.append("u_tile%d at (%.3f, %.3f)" % (index, box[0], box[1]))
        if components["u_tile%d" % index]["orient"] != "N":
            off_grid.append("u_tile%d turned %s" % (index, components["u_tile%d" % index]["orient"]))
    report.item("tile_origins", not off_grid, "; ".join(off_grid) or "outline and eight origins on %.3f um, all N" % OUTLINE_GRID_UM)

    # Stacking and channels
    order_ok = all(tiles[i][3] <= tiles[i + 1][1] + 1e-6 for i in range(TILE_COUNT - 1))
    gaps = {"channel %d-%d" % (i, i + 1): tiles[i + 1][1] - tiles[i][3] for i in range(TILE_COUNT - 1)}
    gaps["west spine"] = min(b[0] for b in tiles.values()) - core[0]
    gaps["east strip"] = core[2] - max(b[2] for b in tiles.values())
    gaps["south"] = tiles[0][1] - core[1]
    gaps["north"] = core[3] - tiles[TILE_COUNT - 1][3]
    wide = ["%s %.2f um" % (k, v) for k, v in gaps.items() if v > MAX_CHANNEL_UM + 1e-6]
    report.item("channels", order_ok and not wide,
                ("tiles 0 to 7 south to north; " if order_ok else "tiles out of order; ")
                + ("; ".join(wide) or "widest %.2f um" % max(gaps.values())))

    # Pins
    check_pins(report, design, COLUMN_PIN_SIDES, 1.0)
    astray = []
    for name, pin in design["pins"].items():
        if not name.startswith("arr_") or pin["location"] is None:
            continue
        bit = bit_index(name)
        tile = bit // 64 if "_data" in name else bit
        y = pin["location"][1]
        low = tiles[tile][1] - MAX_CHANNEL_UM
        high = tiles[tile][3] + MAX_CHANNEL_UM
        if not low <= y <= high:
            astray.append("%s at y %.1f" % (name, y))
    report.item("arr_tile_order", not astray, "; ".join(astray[:4]) or "every arr_ bit beside its tile")
    # The clk chains' scan_out pins follow their chains' last registers up
    # the west edge, so only the ring and the scan inputs and controls are
    # held to the south end.
    south = [n for n, p in design["pins"].items() if n.startswith(("ring_in_", "ring_out_", "scan_"))
             and not n.startswith("scan_out") and p["location"]
             and p["location"][1] > (design["die"][1] + design["die"][3]) / 2]
    report.item("ring_south_end", not south, "; ".join(south[:4]) or "ring and scan input pins in the south half")

    check_chains(report, design, macros, level="column")


def check_layers(report, level, design):
    low, high = (layer_number(v) for v in SIGNAL_LAYERS[level])
    outside = defaultdict(list)
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer in pin["layers"]:
            if not low <= (layer_number(layer) or 0) <= high:
                outside[layer].append("pin %s" % name)
    routed = set()
    for name, net in design["nets"].items():
        for layer, kind in net["metal"]:
            routed.add(layer)
            if not low <= (layer_number(layer) or 0) <= high:
                outside[layer].append("%s of %s" % (kind, name))
    supply_top = layer_number(SUPPLY_TOP[level])
    for layer in design["special_layers"]:
        if layer_number(layer) > supply_top:
            outside[layer].append("supply")
    found = ["%s by %s%s" % (layer, shapes[0], " and %d more" % (len(shapes) - 1) if len(shapes) > 1 else "")
             for layer, shapes in sorted(outside.items())]
    wires = "routed on %s" % ", ".join(sorted(routed, key=lambda layer: layer_number(layer) or 0)) if routed else "not routed"
    report.item("routing_layers", not outside,
                "signal M%d to M%d, supply up to %s; %s; %s" % (low, high, SUPPLY_TOP[level], wires,
                                                              "; ".join(found) or "nothing outside"))


def check_chains(report, design, macros, level):
    components = design["components"]
    pins_of = defaultdict(dict)
    for net, data in design["nets"].items():
        for instance, pin in data["connections"]:
            pins_of[instance][pin] = net

    def direction(instance, pin):
        if instance == "PIN":
            return "INPUT" if design["pins"][pin]["direction"] == "OUTPUT" else "OUTPUT"
        master = macros[components[instance]["master"]]
        return master["pins"].get(pin, {}).get("direction", "")

    def is_scan_flop(instance):
        return components[instance]["master"].startswith("SDF")

    def passes(instance):
        return re.match(r"(BUF|HB|INV|CKINV|DLL|DHL)", components[instance]["master"]) is not None

    def step(net, chain, depth=0):
        """Places where a chain goes on from this net: scan flops, tiles and scan outputs, through buffers."""
        found = []
        for instance, pin in design["nets"][net]["connections"]:
            if direction(instance, pin) != "INPUT":
                continue
            if instance == "PIN":
                if pin == "scan_out[%d]" % chain:
                    found.append(("out", pin))
            elif components[instance]["master"] == TILE_MASTER:
                if pin == "scan_in[%d]" % chain:
                    found.append(("tile", instance))
            elif is_scan_flop(instance) and pin == "SI":
                found.append(("flop", instance))
            elif passes(instance) and depth < 32 and pin in ("A", "D"):
                output = pins_of[instance].get("Y") or pins_of[instance].get("Q")
                if output:
                    found.extend(step(output, chain, depth + 1))
        return found

    scan_flops = {n for n in components if is_scan_flop(n)}
    on_chain = set()
    summaries = []
    broken = []
    chains = sorted(bit_index(n) for n in design["pins"] if n.startswith("scan_in"))
    if not chains:
        report.item("scan_chains", False, "no scan_in pins")
        return
    for chain in chains:
        net = design["pins"]["scan_in[%d]" % chain]["net"]
        flops = []
        tiles = []
        ended = False
        while net is not None and len(flops) < 10 ** 6:
            found = step(net, chain)
            if len(found) != 1:
                broken.append("chain %d forks or stops after %d flops (%d ways on)" % (chain, len(flops), len(found)))
                break
            kind, name = found[0]
            if kind == "out":
                ended = True
                break
            if kind == "tile":
                tiles.append(name)
                net = pins_of[name].get("scan_out[%d]" % chain)
                continue
            if name in on_chain:
                broken.append("chain %d loops at %s" % (chain, name))
                break
            on_chain.add(name)
            flops.append(name)
            net = pins_of[name].get("QN") or pins_of[name].get("Q")
        if not ended:
            continue
        if level == "tile" and not flops:
            broken.append("chain %d holds no flop" % chain)
        if level == "column" and tiles != ["u_tile%d" % i for i in range(TILE_COUNT)]:
            broken.append("chain %d passes %s" % (chain, ", ".join(tiles) or "no tile"))
        if level == "tile" and flops:
            first = components[flops[0]]["location"][1]
            last = components[flops[-1]]["location"][1]
            if first > last:
                broken.append("chain %d runs north to south" % chain)
        summaries.append("chain %d: %d flops%s" % (chain, len(flops), ", %d tiles" % len(tiles) if tiles else ""))
    # A chain through a synchronizer's first stage would give that stage a
    # second load, which the crossing rules forbid.
    first_stages = sorted(n for n in on_chain if re.search(r"\.stage\[0\]", n))
    report.item("sync_off_chains", not first_stages,
                "; ".join(first_stages[:4]) or "no synchronizer first stage on a chain")
    stray = scan_flops - on_chain
    if stray:
        broken.append("%d scan flops on no chain (%s)" % (len(stray), sorted(stray)[0]))
    report.item("scan_chains", not broken, "; ".join(broken + summaries))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["tile", "column"], required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "settings.tcl"))
    parser.add_argument("--lef", action="append", default=[], help="more LEF files (the tile's abstract)")
    args = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(args.settings)
        lefs = [settings.get("tech_lef")] + tcl_list(settings.get("cell_lefs", "")) + tcl_list(settings.get("macro_lefs", "")) + args.lef
        macros = {}
        sites = {}
        vias = {}
        for lef in lefs:
            if not lef or not os.path.isfile(lef):
                raise Failure("LEF %s is missing" % lef)
            read_lef(lef, macros, sites, vias)
        design = read_def(args.def_path, vias)
        missing = sorted({c["master"] for c in design["components"].values()} - set(macros))
        if missing:
            raise Failure("masters without a LEF: %s" % ", ".join(missing[:5]))
        check_settings(report, args.level, settings)
        check_layers(report, args.level, design)
        if args.level == "tile":
            check_tile(report, design, sites, macros, settings)
        else:
            check_column(report, design, sites, macros)
    except (Failure, OSError, ValueError, KeyError, IndexError) as error:
        report.item("error", False, "%s: %s" % (type(error).__name__, error))
    print("%d passed, %d failed" % (report.passed, report.failed))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
