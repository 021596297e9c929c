#!/usr/bin/env python3
"""Utilization of each floorplan region of a placed cfr, and the cell area of each unit in it."""
import argparse
import os
import re
import subprocess
import sys

ORIENTS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


# READERS
def read_lef(paths):
    """Sizes, classes and pin directions of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = words[1]
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


def statements(lines):
    """Joins DEF lines into statements that end with ';'. END lines have none and stand alone."""
    words = []
    for line in lines:
        parts = line.split()
        if parts[:1] == ["END"] and not words:
            yield parts
            continue
        words.extend(parts)
        if words and words[-1].endswith(";"):
            yield words
            words = []
    if words:
        yield words


def read_def(path, nets=False):
    design = {"units": 1000, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {}, "special": []}
    section = None
    with open(path) as handle:
        for words in statements(handle):
            key = words[0]
            if section is None:
                if key == "UNITS":
                    design["units"] = int(words[3])
                elif key == "DIEAREA":
                    numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                    design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif key == "ROW":
                    design["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                elif key in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = key
                continue
            if key == "END":
                section = None
                continue
            if key != "-":
                continue
            if section == "COMPONENTS":
                place = next((i for i, w in enumerate(words) if w in ("PLACED", "FIXED", "COVER")), None)
                location = (int(words[place + 2]), int(words[place + 3]), words[place + 5]) if place else None
                design["components"][words[1]] = (words[2], location)
            elif section == "PINS":
                layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
                place = next((i for i, w in enumerate(words) if w in ("PLACED", "FIXED", "COVER")), None)
                location = (int(words[place + 2]), int(words[place + 3])) if place else None
                use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
                direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
                design["pins"][words[1]] = {"layer": layer, "location": location, "use": use,
                                            "direction": direction, "special": "SPECIAL" in words}
            elif section == "NETS" and nets:
                terms = []
                layers = set()
                routing = False
                i = 2
                while i < len(words):
                    # Connections come first, and the points of the wiring after the first option.
                    routing = routing or words[i] == "+"
                    if not routing and words[i] == "(" and i + 3 < len(words) and words[i + 3] == ")":
                        terms.append((words[i + 1], words[i + 2]))
                        i += 4
                        continue
                    if words[i] in ("ROUTED", "FIXED", "COVER", "NEW") and i + 1 < len(words):
                        layers.add(words[i + 1])
                    i += 1
                design["nets"][words[1]] = (terms, layers)
            elif section == "SPECIALNETS":
                # layer, width (0 for a via) and shape of each piece
                for i, w in enumerate(words[:-2]):
                    if w in ("ROUTED", "FIXED", "COVER", "NEW"):
                        shape = words[i + 5] if words[i + 3:i + 5] == ["+", "SHAPE"] else None
                        design["special"].append((words[1], words[i + 1], int(words[i + 2]), shape))
    return design


def tcl_settings(path):
    """The flow's settings, as tclsh leaves them after sourcing the file."""
    script = ('source {%s}\n'
              'foreach name [lsort [info vars]] {\n'
              '    if {$name in {argv argv0 argc tcl_interactive auto_path env tcl_patchLevel tcl_version\n'
              '            tcl_library tcl_pkgPath tcl_platform errorInfo errorCode}} continue\n'
              '    if {[array exists $name]} continue\n'
              '    puts "$name\\t[string map {\\n { }} [set $name]]"\n'
              '}\n' % os.path.abspath(path))
    result = subprocess.run([os.environ.get("TCLSH", "tclsh")], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"settings: tclsh could not read {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


# GEOMETRY
def unescape(name):
    return name.replace("\\", "")


def component_box(design, masters, name):
    master, location = design["components"][name]
    if location is None:
        return None
    width, height = masters[master]["size"]
    units = design["units"]
    x, y, orient = location
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / units, y / units, x / units + width, y / units + height)


def find_macros(design, masters, settings):
    """The ring's macros by role: (stage, lane) for delay lines, (stage, copy) for tables."""
    delay_lines = {}
    tables = {}
    for name, (master, _) in design["components"].items():
        if masters.get(master, {}).get("class") != "BLOCK":
            continue
        plain = unescape(name)
        match = re.search(settings["delay_line_pattern"], plain)
        if match:
            delay_lines[(int(match.group(1)), int(match.group(2)))] = name
            continue
        match = re.search(settings["table_pattern"], plain)
        if match:
            tables[(int(match.group(1)), int(match.group(2)))] = name
    return delay_lines, tables


def regions(design, masters, settings):
    """Disjoint rectangles of each region, in floorplan order."""
    delay_lines, tables = find_macros(design, masters, settings)
    box = lambda name: component_box(design, masters, name)
    south = sorted([box(delay_lines[(1, 0)]), box(tables[(1, 0)]), box(tables[(2, 0)]), box(delay_lines[(2, 0)])])
    north = sorted([box(delay_lines[(1, 1)]), box(tables[(1, 1)]), box(tables[(2, 1)]), box(delay_lines[(2, 1)])])
    west = box(tables[(1, 2)])
    east = box(tables[(2, 2)])
    units = design["units"]
    row_height = masters_site_height(design, masters)
    x0 = min(x for _, x, _, _, _ in design["rows"]) / units
    x1 = max(x + count * step for _, x, _, count, step in design["rows"]) / units
    y0 = min(y for _, _, y, _, _ in design["rows"]) / units
    y1 = max(y for _, _, y, _, _ in design["rows"]) / units + row_height
    south_bottom = min(b[1] for b in south)
    south_top = max(b[3] for b in south)
    north_bottom = min(b[1] for b in north)
    north_top = max(b[3] for b in north)
    parts = {
        "south band": [(x0, y0, x1, south_bottom)],
        "north band": [(x0, north_top, x1, y1)],
        "west side": [(x0, south_top, west[2], north_bottom)],
        "east side": [(east[0], south_top, x1, north_bottom)],
        "centre": [(west[2], south_top, east[0], north_bottom)],
    }
    names = ["end west", "channel west", "capture", "channel east", "end east"]
    for row, macros in (("south", south), ("north", north)):
        low = min(b[1] for b in macros)
        high = max(b[3] for b in macros)
        edges = [x0] + [v for b in macros for v in (b[0], b[2])] + [x1]
        for k, name in enumerate(names):
            parts[f"{row} {name}"] = [(edges[2 * k], low, edges[2 * k + 1], high)]
        # strips beside the lower macros of a row, inside its band
        for b in macros:
            above = "centre" if row == "south" else "north band"
            below = "south band" if row == "south" else "centre"
            if b[3] < high:
                parts[above].append((b[0], b[3], b[2], high))
            if b[1] > low:
                parts[below].append((b[0], low, b[2], b[1]))
    return parts


def masters_site_height(design, masters):
    heights = [m["size"][1] for m in masters.values() if m["class"] == "CORE" and m["size"][1] > 0]
    return min(heights) if heights else 0.0


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def inside(point, rect):
    return rect[0] <= point[0] < rect[2] and rect[1] <= point[1] < rect[3]


def unit_of(name, master, depth):
    parts = re.split(r"[./]", unescape(name))
    if len(parts) == 1:
        return "(taps)" if "tap" in master else "(top level)"
    return ".".join(parts[:-1][:depth])


def row_rects(design, masters):
    units = design["units"]
    height = masters_site_height(design, masters)
    for _, x, y, count, step in design["rows"]:
        yield (x / units, y / units, (x + count * step) / units, y / units + height)


def utilization(design, masters):
    """Standard cells with taps over rows, in um2."""
    cells = sum(masters[m]["size"][0] * masters[m]["size"][1] for m, _ in design["components"].values()
                if masters[m]["class"] != "BLOCK")
    rows = sum((r[2] - r[0]) * (r[3] - r[1]) for r in row_rects(design, masters))
    return cells, rows


# REPORT
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--depth", type=int, default=2, help="hierarchy levels that name a unit")
    parser.add_argument("--strict", action="store_true", help="fail if a region is over the settings' region_limit")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    settings = tcl_settings(args.settings)
    design = read_def(args.def_file)
    parts = regions(design, masters, settings)
    names = list(parts)

    rows = {name: 0.0 for name in names}
    for row in row_rects(design, masters):
        for name in names:
            rows[name] += sum(overlap(row, rect) for rect in parts[name])
    cells = {name: 0.0 for name in names}
    by_unit = {}
    for cell, (master, location) in design["components"].items():
        if masters[master]["class"] == "BLOCK" or location is None:
            continue
        box = component_box(design, masters, cell)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        area = (box[2] - box[0]) * (box[3] - box[1])
        region = next((name for name in names if any(inside(centre, r) for r in parts[name])), "centre")
        cells[region] += area
        unit = unit_of(cell, master, args.depth)
        by_unit.setdefault(unit, {}).setdefault(region, 0.0)
        by_unit[unit][region] += area

    limit = float(settings["region_limit"])
    print(f"{'region':<22}{'rows um2':>12}{'cells um2':>12}{'util':>8}")
    over = []
    for name in names:
        share = cells[name] / rows[name] if rows[name] else 0.0
        flag = ""
        if share > limit:
            over.append(name)
            flag = "  over"
        print(f"{name:<22}{rows[name]:>12.0f}{cells[name]:>12.0f}{share:>8.3f}{flag}")
    total_rows = sum(rows.values())
    total_cells = sum(cells.values())
    print(f"{'total':<22}{total_rows:>12.0f}{total_cells:>12.0f}{total_cells / total_rows:>8.3f}")

    print()
    print("cell area by unit and region, um2 (" + ", ".join(f"{k + 1} {n}" for k, n in enumerate(names)) + ")")
    print(f"{'unit':<40}" + "".join(f"{k + 1:>8}" for k in range(len(names))) + f"{'total':>10}")
    for unit in sorted(by_unit):
        areas = [by_unit[unit].get(name, 0.0) for name in names]
        print(f"{unit:<40}" + "".join(f"{a:>8.0f}" for a in areas) + f"{sum(areas):>10.0f}")
    print(f"regions over {limit}: {', '.join(over) or 'none'}")
    return 1 if over and args.strict else 0


if __name__ == "__main__":
    sys.exit(main())
