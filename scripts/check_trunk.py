#!/usr/bin/env python3
"""Holds the routed core_clk trunk of a cfr layout to the path, layers and rule that its floorplan planned."""
import argparse
import math
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from region_util import component_box, masters_site_height, read_lef, unescape  # noqa: E402

# LIMITS
JOG_UM = 10.0                  # shorter runs may leave the preferred layer
SITE_SLACK = 5                 # sites between a trunk buffer's centre and its planned point
TRUNK_MASTER = r"__clkbuf_16$"
CLOCK_BUFFER = r"__clkbuf_\d+$|__buf_\d+$"
ROUTING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class InputError(Exception):
    pass


class Check:
    def __init__(self, listed=None):
        self.failed = 0
        self.listed = listed or {}
        self.missed = set()

    def item(self, group, ok, text, key=None):
        key = key or group
        if not ok and key in self.listed:
            print(f"FAIL {group}: {text} (listed: {self.listed[key]})")
            self.missed.add(key)
            return
        print(f"{'PASS' if ok else 'FAIL'} {group}: {text}")
        if not ok:
            self.failed += 1


def read_listed(path, prefix):
    """Misses that stay on purpose: rows of the project's list that start with the prefix, with their reasons."""
    listed = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#") or not text.startswith(prefix):
                continue
            fields = text.split(None, 1)
            if len(fields) < 2:
                raise InputError(f"{path}:{number}: a listed miss needs a reason")
            listed[fields[0][len(prefix):]] = fields[1]
    return listed


# TRUNK PLAN
def read_plan(path):
    plan = {"buffers": [], "ndr": None}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                if words[0] == "pin" and len(words) == 4:
                    plan["pin"] = (words[1], float(words[2]), float(words[3]))
                elif words[0] == "buffer" and len(words) == 4:
                    plan["buffers"].append((words[1], float(words[2]), float(words[3])))
                elif words[0] == "corridor" and len(words) == 3:
                    plan["corridor"] = tuple(sorted((float(words[1]), float(words[2]))))
                elif words[0] == "layers" and len(words) == 3:
                    plan["horizontal"], plan["vertical"] = words[1], words[2]
                elif words[0] == "ndr" and len(words) == 2:
                    plan["ndr"] = words[1]
                else:
                    raise ValueError
            except ValueError:
                raise InputError(f"{path} line {number}: cannot read '{line.strip()}'")
    missing = [key for key in ("pin", "corridor", "horizontal") if key not in plan]
    if missing or not plan["buffers"]:
        raise InputError(f"{path}: no {' or '.join(missing or ['buffer'])} line")
    return plan


# TECHNOLOGY
def read_layers(paths):
    """Default width, spacing and direction of each routing layer in the LEF files, in um."""
    layers = {}
    for path in paths:
        name = None
        words = []
        with open(path) as lef:
            for line in lef:
                parts = line.split("#")[0].split()
                if name is None:
                    # a layer's own definition, not a LAYER statement of a via or macro
                    if len(parts) == 2 and parts[0] == "LAYER":
                        name = parts[1]
                        layers.setdefault(name, {})
                    continue
                if parts == ["END", name]:
                    name = None
                    words = []
                    continue
                words.extend(parts)
                if not words or not words[-1].endswith(";"):
                    continue
                layer = layers[name]
                if words[0] == "TYPE":
                    layer["type"] = words[1]
                elif words[0] == "DIRECTION":
                    layer["direction"] = words[1]
                elif words[0] == "WIDTH":
                    layer.setdefault("width", float(words[1]))
                elif words[0] == "SPACING":
                    layer.setdefault("spacing", float(words[1]))
                elif words[0] == "SPACINGTABLE" and "WIDTH" in words:
                    layer.setdefault("spacing", float(words[words.index("WIDTH") + 2].rstrip(";")))
                words = []
    return {name: layer for name, layer in layers.items() if layer.get("type") == "ROUTING"}


# LAYOUT
class Reader:
    """Lines of a DEF file with the byte offset of the next one."""
    def __init__(self, handle, offset=0):
        self.handle = handle
        self.offset = offset

    def lines(self):
        for line in iter(self.handle.readline, b""):
            self.offset += len(line)
            yield line

    def statements(self):
        """Statements that end with ';', each with its starting offset. END lines have none and stand alone."""
        words = []
        start = self.offset
        for line in self.lines():
            parts = line.decode().split()
            if parts[:1] == ["END"] and not words:
                yield start, parts
                start = self.offset
                continue
            words.extend(parts)
            if words and words[-1].endswith(";"):
                yield start, words
                words = []
                start = self.offset
            elif not words:
                start = self.offset


def read_layout(path):
    """Components, pins, rules and the connections of every net. Wiring is read later for the nets asked for."""
    design = {"units": 1000, "rows": [], "components": {}, "status": {}, "pins": {}, "rules": {},
              "nets": {}, "offsets": {}, "path": path}
    with open(path, "rb") as handle:
        reader = Reader(handle)
        for line in reader.lines():
            words = line.decode().split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "ROW":
                design["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "NONDEFAULTRULES"):
                read_section(design, reader, words[0])
    if not design["components"] or not design["nets"]:
        raise InputError(f"{path}: no COMPONENTS or NETS section")
    return design


def read_section(design, reader, section):
    units = design["units"]
    for start, words in reader.statements():
        if words[0] == "END":
            return
        if words[0] != "-":
            continue
        name = words[1]
        if section == "COMPONENTS":
            place = next((i for i, w in enumerate(words) if w in ("PLACED", "FIXED", "COVER")), None)
            location = (int(words[place + 2]), int(words[place + 3]), words[place + 5]) if place else None
            design["components"][name] = (words[2], location)
            design["status"][name] = words[place] if place else "UNPLACED"
        elif section == "PINS":
            design["pins"][name] = words[words.index("NET") + 1] if "NET" in words else name
        elif section == "NONDEFAULTRULES":
            rule = {}
            for i, word in enumerate(words):
                if word == "LAYER":
                    values = dict(zip(words[i + 2:i + 6:2], words[i + 3:i + 7:2]))
                    rule[words[i + 1]] = {key.lower(): int(value.rstrip(";")) / units
                                          for key, value in values.items() if key in ("WIDTH", "SPACING")}
            design["rules"][name] = rule
        elif section == "NETS":
            terms = []
            i = 2
            while i + 3 < len(words) and words[i] == "(" and words[i + 3] == ")":
                terms.append((words[i + 1], words[i + 2]))
                i += 4
            design["nets"][name] = terms
            design["offsets"][name] = start
    raise InputError(f"{design['path']}: {section} has no END")


def read_wiring(design, net):
    """Rule and wire segments (layer, x0, y0, x1, y1 in um) and via points of one net."""
    with open(design["path"], "rb") as handle:
        handle.seek(design["offsets"][net])
        words = next(Reader(handle).statements())[1]
    if words[:2] != ["-", net]:
        raise InputError(f"net {net}: its statement is not where the layout's index says")
    if words[-1] == ";":
        words = words[:-1]
    elif words[-1].endswith(";"):
        words[-1] = words[-1][:-1]
    units = design["units"]
    wiring = {"rule": None, "segments": [], "vias": []}
    i = words.index("+") if "+" in words else len(words)
    layer = None
    point = None
    while i < len(words):
        word = words[i]
        if word == "+":
            keyword = words[i + 1] if i + 1 < len(words) else ""
            if keyword in ROUTING:
                layer, point = words[i + 2], None
                i += 3
            elif keyword == "NONDEFAULTRULE":
                wiring["rule"] = words[i + 2]
                i += 3
            elif keyword in ("USE", "SOURCE", "WEIGHT"):
                layer = None
                i += 3
            else:
                raise InputError(f"net {net}: cannot read '+ {keyword}'")
        elif layer is None:
            raise InputError(f"net {net}: cannot read '{word}'")
        elif word == "NEW":
            layer, point = words[i + 1], None
            i += 2
        elif word == "TAPER":
            i += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            i += 2
        elif word == "RECT":
            i += 7
        elif word in ("(", "VIRTUAL"):
            i += word == "VIRTUAL"
            if words[i] != "(" or ")" not in words[i:]:
                raise InputError(f"net {net}: cannot read '{' '.join(words[i - 1:i + 4])}'")
            close = words.index(")", i)
            values = words[i + 1:close]
            if len(values) not in (2, 3) or point is None and "*" in values[:2]:
                raise InputError(f"net {net}: cannot read the point {' '.join(words[i:close + 1])}")
            try:
                new = tuple(point[k] if values[k] == "*" else int(values[k]) / units for k in range(2))
            except ValueError:
                raise InputError(f"net {net}: cannot read the point {' '.join(words[i:close + 1])}")
            if point is not None and word == "(" and new != point:
                if new[0] != point[0] and new[1] != point[1]:
                    raise InputError(f"net {net}: diagonal wire {point} to {new}")
                wiring["segments"].append((layer, *point, *new))
            point = new
            i = close + 1
        elif word in ORIENTATIONS and words[i - 1] != ")":
            i += 1
        elif point is not None and re.fullmatch(r"[A-Za-z_][\w.\[\]/-]*", word):
            wiring["vias"].append((word, *point))
            i += 1
        else:
            raise InputError(f"net {net}: cannot read '{word}'")
    return wiring


# TRUNK CHAIN
def trace_trunk(design, plan):
    """Nets from the clock pin to the last trunk buffer, through the planned buffers and any clock buffers that the
    tree builder put between them."""
    pin = plan["pin"][0]
    if pin not in design["pins"]:
        return [], f"no pin {pin}"
    net = design["pins"][pin]
    driver = ("PIN", pin)
    planned = [name for name, _, _ in plan["buffers"]]
    passed = []
    legs = []
    faults = []
    for _ in range(4 * len(planned) + 8):
        if net not in design["nets"]:
            return legs, f"{driver[0]}/{driver[1]} drives no net" if driver[0] != "PIN" else f"no net {net}"
        legs.append(net)
        loads = [term for term in design["nets"][net] if term != driver]
        names = [inst for inst, _ in loads]
        if (planned[-1], "A") in loads:
            extra = [f"{inst}/{term}" for inst, term in loads if inst != planned[-1]]
            if extra:
                faults.append(f"{net} also drives {', '.join(extra[:5])}")
            passed.append(planned[-1])
            break
        buffers = [inst for inst, term in loads if term == "A" and inst in design["components"]
                   and re.search(CLOCK_BUFFER, design["components"][inst][0])]
        if len(buffers) != 1:
            return legs, f"{net} drives {len(loads)} loads ({', '.join(unescape(n) for n in names[:5])}) " \
                f"and no single clock buffer on the way to {planned[-1]}"
        if len(loads) > 1:
            faults.append(f"{net} also drives {len(loads) - 1} other loads")
        passed.append(buffers[0])
        driver = (buffers[0], "X")
        net = design["drives"].get(buffers[0])
    else:
        return legs, f"no way from {pin} to {planned[-1]} within {len(legs)} nets"
    order = [name for name in passed if name in planned]
    if order != planned:
        faults.append(f"passes {', '.join(order) or 'none'} of the planned {', '.join(planned)}")
    return legs, "; ".join(faults) or None


def output_nets(design):
    """Net on the X pin of every instance that has one."""
    drives = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if pin == "X":
                drives[inst] = net
    return drives


# CHECKS
def check_buffers(check, design, masters, plan):
    units = design["units"]
    site = min(step for _, _, _, _, step in design["rows"]) / units if design["rows"] else 0.0
    row = masters_site_height(design, masters)
    if not site or not row:
        check.item("buffers", False, "no rows or sites to measure the trunk buffers against")
        return
    for name, x, y in plan["buffers"]:
        if name not in design["components"]:
            check.item("buffers", False, f"{name} is not in the layout")
            continue
        master, location = design["components"][name]
        if location is None or master not in masters:
            check.item("buffers", False, f"{name} ({master}) is not placed or has no LEF")
            continue
        box = component_box(design, masters, name)
        centre = (box[0] + box[2]) / 2
        across = abs(centre - x)
        up = abs(box[1] - y)
        status = design["status"][name]
        ok = bool(re.search(TRUNK_MASTER, master)) and across <= SITE_SLACK * site + 1e-6 and up <= row + 1e-6 \
            and status == "FIXED"
        check.item("buffers", ok, f"{name} {master} {status} with its centre at {centre:.2f} and its row at "
                   f"{box[1]:.2f}, {across:.2f} um ({across / site:.1f} sites) and {up:.2f} um from the planned "
                   f"{x:.2f} {y:.2f} (at most {SITE_SLACK} sites and one row of {row:.2f} um)")


def check_rule(check, design, layers, plan, rule_name, legs, wirings):
    rule = design["rules"].get(rule_name)
    if rule is None:
        check.item("rule", False, f"the layout defines no rule {rule_name} "
                   f"(rules: {', '.join(design['rules']) or 'none'})")
    else:
        short = []
        figures = []
        for layer in (plan["horizontal"], plan["vertical"]):
            default = layers.get(layer)
            given = rule.get(layer, {})
            if default is None or "width" not in default or "spacing" not in default:
                short.append(f"{layer} has no default width and spacing in the LEF")
                continue
            width = given.get("width", 0.0)
            spacing = given.get("spacing", 0.0)
            figures.append(f"{layer} width {width:g} spacing {spacing:g} um")
            if width < 2 * default["width"] - 1e-6 or spacing < 2 * default["spacing"] - 1e-6:
                short.append(f"{layer} under twice the default {default['width']:g} and {default['spacing']:g} um")
        check.item("rule", not short, f"{rule_name} gives {', '.join(figures) or 'nothing'}"
                   + "".join(f"\n    {text}" for text in short))
    for net in legs:
        carried = wirings[net]["rule"]
        check.item("rule", carried == rule_name, f"{unescape(net)} carries {carried or 'no rule'}"
                   + ("" if carried == rule_name else f", not {rule_name}"))


def by_layer(segments):
    lengths = {}
    for layer, x0, y0, x1, y1 in segments:
        lengths[layer] = lengths.get(layer, 0.0) + abs(x1 - x0) + abs(y1 - y0)
    return lengths


def check_layers(check, plan, legs, wirings):
    for net in legs:
        segments = wirings[net]["segments"]
        if not segments:
            check.item("layers", False, f"{unescape(net)} has no wires")
            continue
        wrong = []
        for layer, x0, y0, x1, y1 in segments:
            length = abs(x1 - x0) + abs(y1 - y0)
            wanted = plan["horizontal"] if y0 == y1 else plan["vertical"]
            if length > JOG_UM and layer != wanted:
                direction = "horizontal" if y0 == y1 else "vertical"
                wrong.append(f"{direction} {length:.2f} um on {layer} from {x0:.2f} {y0:.2f} to {x1:.2f} {y1:.2f}")
        text = ", ".join(f"{layer} {length:.1f}" for layer, length in sorted(by_layer(segments).items()))
        check.item("layers", not wrong, f"{unescape(net)} {text} um, runs over {JOG_UM:g} um off "
                   f"{plan['horizontal']} and {plan['vertical']}: {len(wrong)}"
                   + "".join(f"\n    {t}" for t in wrong[:10]), key=f"layers:{unescape(net)}")


def crosses(segment, box):
    _, x0, y0, x1, y1 = segment
    return min(x0, x1) < box[2] and max(x0, x1) > box[0] and min(y0, y1) < box[3] and max(y0, y1) > box[1] \
        or (x0 == x1 and box[0] < x0 < box[2] and min(y0, y1) < box[3] and max(y0, y1) > box[1]) \
        or (y0 == y1 and box[1] < y0 < box[3] and min(x0, x1) < box[2] and max(x0, x1) > box[0])


def check_path(check, design, masters, plan, legs, wirings):
    macros = {}
    for name, (master, location) in design["components"].items():
        if masters.get(master, {}).get("class") == "BLOCK" and location is not None:
            macros[name] = component_box(design, masters, name)
    unknown = sorted({master for master, _ in design["components"].values() if master not in masters})
    if unknown or not macros:
        check.item("macros", False, f"{len(macros)} placed macros, no LEF for {', '.join(unknown[:5]) or 'none'}, "
                   "so the path cannot be checked")
        return

    # macro boxes
    hits = []
    for net in legs:
        for segment in wirings[net]["segments"]:
            for name, box in macros.items():
                if crosses(segment, box):
                    layer, x0, y0, x1, y1 = segment
                    hits.append(f"{unescape(net)} {layer} {x0:.2f} {y0:.2f} to {x1:.2f} {y1:.2f} "
                                f"over {unescape(name)}")
        for via, x, y in wirings[net]["vias"]:
            for name, box in macros.items():
                if box[0] < x < box[2] and box[1] < y < box[3]:
                    hits.append(f"{unescape(net)} {via} at {x:.2f} {y:.2f} over {unescape(name)}")
    check.item("macros", not hits, f"trunk wires or vias over the {len(macros)} macros: {len(hits)}"
               + "".join(f"\n    {text}" for text in hits[:10]))

    # corridor past the table that the clock pin faces
    _, pin_x, pin_y = plan["pin"]
    table = min(macros, key=lambda n: math.hypot(max(macros[n][0] - pin_x, 0, pin_x - macros[n][2]),
                                                 max(macros[n][1] - pin_y, 0, pin_y - macros[n][3])))
    left, right = macros[table][0], macros[table][2]
    low, high = plan["corridor"]
    runs = []
    outside = []
    for net in legs:
        for layer, x0, y0, x1, y1 in wirings[net]["segments"]:
            if y0 != y1 or min(x0, x1) >= right or max(x0, x1) <= left:
                continue
            runs.append((max(min(x0, x1), left), min(max(x0, x1), right)))
            if not low <= y0 <= high:
                outside.append(f"{unescape(net)} {layer} at y {y0:.2f} from x {min(x0, x1):.2f} to {max(x0, x1):.2f}")
    covered = 0.0
    reach = left
    for start, end in sorted(runs):
        covered += max(0.0, end - max(start, reach))
        reach = max(reach, end)
    span = right - left
    ok = not outside and covered >= span - 0.5
    check.item("corridor", ok, f"{covered:.1f} of {span:.1f} um past {unescape(table)} run horizontally, "
               f"runs outside y {low:.2f} to {high:.2f}: {len(outside)}" + "".join(f"\n    {t}" for t in outside[:10]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed design")
    parser.add_argument("--trunk", required=True, help="trunk plan written by the floorplan stage")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--ndr", default="clock_trunk", help="the trunk's rule where the plan names none")
    parser.add_argument("--listed", help="the project's list of misses that stay, rows PREFIXITEM REASON")
    parser.add_argument("--listed-prefix", default="trunk:", help="the prefix of this layout's rows")
    args = parser.parse_args()

    try:
        listed = read_listed(args.listed, args.listed_prefix) if args.listed else {}
    except (OSError, InputError) as error:
        print(f"FAIL input: {error}")
        return 1
    check = Check(listed)
    try:
        plan = read_plan(args.trunk)
        masters = read_lef(args.lef)
        layers = read_layers(args.lef)
        design = read_layout(args.def_file)
        design["drives"] = output_nets(design)

        check_buffers(check, design, masters, plan)
        legs, fault = trace_trunk(design, plan)
        chain = " > ".join(unescape(net) for net in legs)
        check.item("path", fault is None, f"{chain or 'nothing'} to {plan['buffers'][-1][0]}/A, {len(legs)} nets"
                   + (f"\n    {fault}" if fault else ""))
        wirings = {net: read_wiring(design, net) for net in legs}

        check_rule(check, design, layers, plan, plan["ndr"] or args.ndr, legs, wirings)
        check_layers(check, plan, legs, wirings)
        check_path(check, design, masters, plan, legs, wirings)
    except (OSError, InputError, UnicodeDecodeError, ValueError, IndexError) as error:
        check.item("input", False, str(error))
        print(f"{check.failed} failed")
        return 1

    # LEGS
    lengths = [sum(by_layer(wirings[net]["segments"]).values()) for net in legs]
    layer_totals = by_layer([segment for net in legs for segment in wirings[net]["segments"]])
    _, pin_x, pin_y = plan["pin"]
    _, end_x, end_y = plan["buffers"][-1]
    straight = abs(end_x - pin_x) + abs(end_y - pin_y)
    unrouted = [unescape(net) for net, length in zip(legs, lengths) if length == 0.0]
    complete = bool(legs) and (plan["buffers"][-1][0], "A") in design["nets"][legs[-1]]
    check.item("legs", complete and not unrouted,
               ", ".join(f"{unescape(net)} {length:.1f} um with {len(wirings[net]['vias'])} vias"
                         for net, length in zip(legs, lengths))
               + f", {sum(lengths):.1f} um in all ("
               + ", ".join(f"{layer} {length:.1f}" for layer, length in sorted(layer_totals.items()))
               + f") against {straight:.1f} um straight from the pin"
               + (f", unrouted {', '.join(unrouted)}" if unrouted else "")
               + ("" if complete else f", short of {plan['buffers'][-1][0]}"))
    for key in sorted(set(check.listed) - check.missed):
        print(f"NOTE {key}: listed as a miss, but it passed")
    print(f"{check.failed} failed" + (f", listed: {', '.join(sorted(check.missed))}" if check.missed else ""))
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
