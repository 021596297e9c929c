#!/usr/bin/env python3
"""Holds cfr's hand-off views to its final layout, and prints the integration notes' figures with --report."""
import argparse
import bisect
import collections
import hashlib
import os
import re
import sys
import tomllib

# TARGETS
PHYSICAL_ONLY = r"__(tapvpwrvgnd|fill|decap)_\d+$"
SUPPLIES = {"VPWR": "POWER", "VGND": "GROUND"}
SUPPLY_LAYER = "met5"
SUPPLY_GDS_LAYER = 72
PIN_DATATYPE = 16
LABEL_DATATYPE = 5
OBSTRUCTION_LAYERS = ["met1", "met2", "met3", "met4"]
ORIENTS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
           "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}
ARC_TYPES = {"setup": "setup_rising", "hold": "hold_rising", "output_max": "rising_edge", "output_min": "rising_edge"}


class Check:
    def __init__(self):
        self.failed = 0

    def item(self, group, ok, text):
        print(f"{'PASS' if ok else 'FAIL'} {group}: {text}")
        if not ok:
            self.failed += 1


class ViewError(Exception):
    pass


def opened(path):
    if not os.path.isfile(path):
        raise ViewError(f"{path} does not exist")
    return open(path)


def bit_index(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(point, rect):
    return rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]


# DEF
def def_statements(handle):
    words = []
    for line in handle:
        parts = line.split()
        if parts[:1] == ["END"] and not words:
            yield parts
            continue
        words.extend(parts)
        if words and words[-1].endswith(";"):
            yield words
            words = []


def read_def(path):
    """Outline, pins, the supply wires of the top strap layer and the masters of a DEF, in microns."""
    design = {"units": 1000, "die": None, "pins": {}, "straps": collections.defaultdict(list),
              "masters": collections.Counter()}
    section = None
    net = None
    with opened(path) as handle:
        for words in def_statements(handle):
            key = words[0]
            if section is None:
                if key == "UNITS":
                    design["units"] = int(words[3])
                elif key == "DIEAREA":
                    values = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                    design["die"] = tuple(v / design["units"] for v in (min(values[0::2]), min(values[1::2]),
                                                                         max(values[0::2]), max(values[1::2])))
                elif key in ("COMPONENTS", "PINS", "SPECIALNETS"):
                    section = key
                continue
            if key == "END":
                section = None
                continue
            units = design["units"]
            if section == "COMPONENTS" and key == "-":
                design["masters"][words[2]] += 1
            elif section == "PINS" and key == "-":
                layer = words[words.index("LAYER") + 1]
                at = words.index("LAYER") + 3
                shape = [int(words[at]), int(words[at + 1]), int(words[at + 4]), int(words[at + 5])]
                place = next(i for i, w in enumerate(words) if w in ("PLACED", "FIXED", "COVER"))
                x, y, orient = int(words[place + 2]), int(words[place + 3]), words[place + 5]
                a, b, c, d = ORIENTS[orient]
                corners = [(x + a * px + b * py, y + c * px + d * py) for px in shape[0::2] for py in shape[1::2]]
                rect = (min(p[0] for p in corners) / units, min(p[1] for p in corners) / units,
                        max(p[0] for p in corners) / units, max(p[1] for p in corners) / units)
                direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
                design["pins"][words[1]] = {"layer": layer, "rect": rect, "direction": direction}
            elif section == "SPECIALNETS":
                if key == "-":
                    net = words[1]
                for i, w in enumerate(words[:-6]):
                    if w not in ("ROUTED", "FIXED", "NEW") or words[i + 1] != SUPPLY_LAYER:
                        continue
                    points = [j for j in range(i + 3, min(i + 16, len(words) - 3)) if words[j] == "("][:2]
                    if len(points) < 2 or words[points[1] - 1] != ")":
                        continue
                    half = int(words[i + 2]) / 2
                    x0, y0 = int(words[points[0] + 1]), int(words[points[0] + 2])
                    x1 = x0 if words[points[1] + 1] == "*" else int(words[points[1] + 1])
                    y1 = y0 if words[points[1] + 2] == "*" else int(words[points[1] + 2])
                    if y0 == y1:
                        rect = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                    else:
                        rect = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                    design["straps"][net].append(tuple(v / units for v in rect))
    if design["die"] is None:
        raise ViewError(f"{path}: no DIEAREA")
    return design


# LEF
def read_lef(path):
    """Size, pins and obstructions of the one macro of an abstract, in microns."""
    macro = {"name": None, "size": None, "origin": (0.0, 0.0), "pins": {},
             "obstructions": collections.defaultdict(list)}
    pin = None
    layer = None
    obstructing = False
    with opened(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                if macro["name"] is not None:
                    raise ViewError(f"{path}: more than one MACRO")
                macro["name"] = words[1]
            elif key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif key == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
            elif key == "OBS":
                obstructing = True
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif key == "USE" and pin is not None:
                pin["use"] = words[1]
            elif key == "LAYER" and len(words) == 2:
                layer = words[1]
            elif key == "RECT":
                rect = tuple(float(v) for v in words[1:5])
                if obstructing:
                    macro["obstructions"][layer].append(rect)
                elif pin is not None:
                    pin["shapes"].append((layer, rect))
            elif key == "VIA" and (pin is not None or obstructing):
                raise ViewError(f"{path}: a VIA statement in a pin or obstruction, which this check does not read")
            elif key == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
                pin = None
            elif key == "END" and len(words) == 1 and obstructing:
                obstructing = False
    if macro["name"] is None or macro["size"] is None:
        raise ViewError(f"{path}: no MACRO with a SIZE")
    return macro


# VERILOG
PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def read_netlist(path, top):
    """Port bits with their direction, and the instances by master, of the top module of a netlist."""
    with opened(path) as handle:
        text = handle.read()
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise ViewError(f"{path}: no module {top}")
    body = match.group(1)
    ports = {}
    for direction, msb, lsb, names in PORT_DECLARATION.findall(body):
        for name in (n.strip() for n in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports.update({f"{name}[{i}]": direction.upper() for i in range(low, high + 1)})
            else:
                ports[name] = direction.upper()
    masters = collections.Counter()
    names = set()
    for master, name in INSTANCE.findall(body):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        masters[master] += 1
        names.add(name.lstrip("\\"))
    return {"ports": ports, "masters": masters, "names": names}


# LIBERTY
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []


def read_liberty(path):
    with opened(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def word(token):
        return token[1:-1] if token.startswith('"') else token

    def arguments():
        nonlocal position
        values = []
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                values.append(word(tokens[position]))
            position += 1
        position += 1
        return values

    def body(group):
        nonlocal position
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                group.attributes[name] = word(tokens[position + 1])
                position += 2
            else:
                values = arguments()
                if tokens[position] == "{":
                    position += 1
                    group.groups.append(body(Group(name, values)))
                    position += 1
                else:
                    group.complex[name] = values
            if position < len(tokens) and tokens[position] == ";":
                position += 1
        return group

    try:
        kind = tokens[0]
        position = 1
        values = arguments() if tokens[1] == "(" else []
        if tokens[position] != "{":
            raise ViewError(f"{path}: no library group")
        position += 1
        return body(Group(kind, values))
    except IndexError:
        raise ViewError(f"{path}: ends inside a group") from None


def numbers(values):
    return [float(v) for value in values for v in value.split(",") if v.strip()]


def interpolate(axis, values, x):
    if len(axis) <= 1:
        return values[0]
    i = max(0, min(len(axis) - 2, bisect.bisect_right(axis, x) - 1))
    return values[i] + (values[i + 1] - values[i]) * (x - axis[i]) / (axis[i + 1] - axis[i])


def table_value(table, templates, variables):
    """A table's value where each of its variables takes the value given for it."""
    template = templates.get(table.args[0]) if table.args else None
    axes = []
    for n in (1, 2):
        source = table if f"index_{n}" in table.complex else template
        if source is None or f"index_{n}" not in source.complex:
            break
        variable = template.attributes.get(f"variable_{n}") if template else None
        axes.append((numbers(source.complex[f"index_{n}"]), variables.get(variable, 0.0)))
    rows = [numbers([row]) for row in table.complex["values"]]
    if len(axes) == 2:
        return interpolate(axes[0][0], [interpolate(axes[1][0], row, axes[1][1]) for row in rows], axes[0][1])
    if len(axes) == 1:
        return interpolate(axes[0][0], rows[0] if len(rows) == 1 else [row[0] for row in rows], axes[0][1])
    return rows[0][0]


def liberty_view(path, top):
    """Pin directions, port arcs at no slew and no external load, and clock insertion of a timing view."""
    library = read_liberty(path)
    templates = {group.args[0]: group for group in library.groups if group.kind == "lu_table_template"}
    cells = [group for group in library.groups if group.kind == "cell" and group.args == [top]]
    if len(cells) != 1:
        raise ViewError(f"{path}: no cell {top}")
    view = {"name": library.args[0] if library.args else "", "pins": {}, "arcs": {}, "insertion": {}}
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins.extend(sub for sub in group.groups if sub.kind == "pin")
    for pin in pins:
        name = pin.args[0]
        view["pins"][name] = pin.attributes.get("direction", "").upper()
        for timing in (group for group in pin.groups if group.kind == "timing"):
            kind = timing.attributes.get("timing_type")
            related = timing.attributes.get("related_pin")
            for table in timing.groups:
                if table.kind not in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                    continue
                edge = "rise" if "rise" in table.kind else "fall"
                load = float(pin.attributes.get(f"{edge}_capacitance", pin.attributes.get("capacitance", 0.0)))
                value = table_value(table, templates, {"total_output_net_capacitance": load})
                if kind == "rising_edge":
                    # The view keeps its early arcs in the groups with an sdf_cond, as its header says.
                    key = ("output_min" if "sdf_cond" in timing.attributes else "output_max", name, related, edge)
                elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                    if edge == "rise":
                        view["insertion"].setdefault(name, {})[kind.split("_")[0]] = value
                    continue
                else:
                    key = (kind, name, related, edge)
                view["arcs"][key] = value
    return view


# PORT TIMING
def read_ports(path):
    """The block's own port timing, written beside a timing view in the same session."""
    report = {"derate": None, "clocks": {}, "slack": {}, "asynchronous": set(), "arcs": {}, "header": ""}
    with opened(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "#":
                report["header"] = line[1:].strip()
            elif words[0] == "derate":
                report["derate"] = (float(words[1]), float(words[2]))
            elif words[0] == "clock":
                report["clocks"][words[1]] = {"period": float(words[2]), "latency": float(words[3])}
            elif words[0] == "slack":
                report["slack"][words[1]] = {"external": None if words[2] == "-" else abs(float(words[2])),
                                             "setup": float(words[3]), "hold": float(words[4])}
            elif words[0] == "asynchronous":
                report["asynchronous"].add(words[1])
            elif words[0] in ARC_TYPES:
                report["arcs"][(words[0], words[1], words[2], words[3])] = (float(words[4]), words[5])
            else:
                raise ViewError(f"{path}: unknown line '{line.strip()}'")
    if report["derate"] is None or not report["clocks"]:
        raise ViewError(f"{path}: no derate or clock line")
    return report


# CHECKS
def check_outline(check, lef, design):
    die = design["die"]
    size = (round(die[2] - die[0], 3), round(die[3] - die[1], 3))
    check.item("lef", lef["size"] == size and lef["origin"] == (0.0, 0.0) and die[:2] == (0.0, 0.0),
               f"outline {lef['size'][0]} x {lef['size'][1]} um at {lef['origin']}, DEF die {size[0]} x {size[1]} um")


def check_pins(check, lef, design):
    signal = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(design["pins"]) - set(signal))
    extra = sorted(set(signal) - set(design["pins"]))
    moved = []
    for name in sorted(set(signal) & set(design["pins"])):
        wanted = design["pins"][name]
        shapes = [(layer, tuple(round(v, 3) for v in rect)) for layer, rect in signal[name]["shapes"]]
        if shapes != [(wanted["layer"], tuple(round(v, 3) for v in wanted["rect"]))] or \
                signal[name]["direction"] != wanted["direction"]:
            moved.append(f"{name} LEF {signal[name]['direction']} {shapes}, DEF {wanted['direction']} "
                         f"{wanted['layer']} {wanted['rect']}")
    check.item("lef", not missing and not extra, f"{len(signal)} signal pins against {len(design['pins'])} DEF pins"
               + (f", missing {' '.join(missing[:5])}" if missing else "")
               + (f", extra {' '.join(extra[:5])}" if extra else ""))
    check.item("lef", not moved, f"{len(moved)} pins differ from the DEF in layer, shape, place or direction" +
               (f", first {moved[0]}" if moved else ""))


def on_strap_end(rect, strap):
    within = strap[0] <= rect[0] and rect[2] <= strap[2] and strap[1] <= rect[1] and rect[3] <= strap[3]
    return within and (abs(rect[0] - strap[0]) < 1e-3 or abs(rect[2] - strap[2]) < 1e-3)


def check_supplies(check, lef, design, sources):
    for net, use in SUPPLIES.items():
        pin = lef["pins"].get(net)
        if pin is None:
            check.item("supply", False, f"no {net} pin in the LEF")
            continue
        layers = {layer for layer, _ in pin["shapes"]}
        points = [(x, y) for layer, x, y in sources.get(net, []) if layer == SUPPLY_LAYER]
        rects = [rect for _, rect in pin["shapes"]]
        straps = design["straps"].get(net, [])
        off_strap = [rect for rect in rects if not any(on_strap_end(rect, strap) for strap in straps)]
        unfed = [rect for rect in rects if sum(inside(p, rect) for p in points) != 1]
        unplaced = [p for p in points if sum(inside(p, rect) for rect in rects) != 1]
        check.item("supply", pin["use"] == use and layers == {SUPPLY_LAYER},
                   f"{net} is USE {pin['use']} on {', '.join(sorted(layers)) or 'no layer'}")
        check.item("supply", bool(rects) and not off_strap and not unfed and not unplaced,
                   f"{net}: {len(rects)} pin shapes at the ends of the DEF's {SUPPLY_LAYER} straps "
                   f"({len(off_strap)} elsewhere), {len(points)} sign-off sources ({len(unplaced)} not in exactly one "
                   f"shape, {len(unfed)} shapes without exactly one)")


def check_obstructions(check, lef):
    clashes = []
    for layer in OBSTRUCTION_LAYERS + [SUPPLY_LAYER]:
        shapes = [(name, rect) for name, pin in lef["pins"].items() for shape_layer, rect in pin["shapes"]
                  if shape_layer == layer]
        clashes += [f"{name} on {layer}" for name, rect in shapes
                    if any(overlaps(rect, block) for block in lef["obstructions"].get(layer, []))]
    layers = sorted(lef["obstructions"])
    check.item("lef", all(lef["obstructions"].get(layer) for layer in OBSTRUCTION_LAYERS) and
               set(layers) <= set(OBSTRUCTION_LAYERS + [SUPPLY_LAYER]) and not clashes,
               f"obstructions on {', '.join(layers)}, {len(clashes)} over a pin" +
               (f" ({', '.join(clashes[:3])})" if clashes else ""))


def check_netlists(check, netlists, lef, design):
    plain, physical, lvs = netlists
    lef_signal = {name: pin["direction"] for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    check.item("netlist", plain["ports"] == physical["ports"] == lef_signal,
               f"{len(plain['ports'])} ports in both netlists and {len(lef_signal)} signal pins in the LEF, "
               f"with the same directions")
    supplies = {name: lvs["ports"].get(name) for name in SUPPLIES}
    check.item("netlist", {k: v for k, v in lvs["ports"].items() if k not in SUPPLIES} == plain["ports"] and
               all(v == "INOUT" for v in supplies.values()),
               f"LVS netlist: the same ports and {', '.join(f'{k} {v}' for k, v in supplies.items())}")
    def only(masters):
        return sum(n for m, n in masters.items() if re.search(PHYSICAL_ONLY, m))

    total = sum(design["masters"].values())
    check.item("netlist", sum(physical["masters"].values()) == total == sum(lvs["masters"].values()),
               f"{sum(physical['masters'].values())} and {sum(lvs['masters'].values())} instances with the "
               f"physical-only cells, DEF {total}")
    check.item("netlist", only(plain["masters"]) == 0 and
               sum(plain["masters"].values()) == total - only(design["masters"]),
               f"{sum(plain['masters'].values())} instances without taps, fill and decap, "
               f"DEF {total - only(design['masters'])}")


def check_timing(check, name, view, report, ports, tolerance):
    group = f"timing {name}"
    check.item(group, view["name"] == name and f" {name}," in report["header"],
               f"library {view['name']}, port report of {report['header'].split(':')[-1].strip()}")
    missing = sorted(port for port, direction in ports.items() if view["pins"].get(port) != direction)
    check.item(group, not missing, f"{len(ports) - len(missing)} of {len(ports)} netlist ports in the view, "
               f"with their direction" + (f", missing {' '.join(missing[:5])}" if missing else ""))
    early, late = report["derate"]
    measured = set()
    absent = []
    worst = {}
    for key, (value, register) in report["arcs"].items():
        kind, port, clock, edge = key
        view_key = (ARC_TYPES[kind] if kind in ("setup", "hold") else kind, port, clock, edge)
        if view_key not in view["arcs"]:
            absent.append(f"{kind} {port} {edge} against {clock}")
            continue
        measured.add(view_key)
        # The view's delay arcs are nominal and take the top's derate. Setup and hold carry the block's own.
        scaled = view["arcs"][view_key] * {"output_max": late, "output_min": early}.get(kind, 1.0)
        difference = scaled - value
        if kind not in worst or abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, port, edge, scaled, value, register)
    check.item(group, not absent, f"{len(absent)} of the block's {len(report['arcs'])} port paths without an arc in "
               f"the view" + (f", first {absent[0]}" if absent else ""))
    for kind in ARC_TYPES:
        if kind not in worst:
            check.item(group, False, f"no {kind} arc compared")
            continue
        difference, port, edge, scaled, value, register = worst[kind]
        count = sum(1 for key in report["arcs"] if key[0] == kind)
        check.item(group, abs(difference) <= tolerance,
                   f"{count} {kind} arcs within {tolerance * 1000:.0f} ps of the block's timing, worst {port} {edge} "
                   f"{scaled:.4f} ns in the view, {value:.4f} ns at {register} ({difference * 1000:+.1f} ps)")
    compared = {"setup_rising", "hold_rising", "output_max", "output_min"}
    unmeasured = sorted(key for key in view["arcs"] if key[0] in compared and key not in measured
                        and key[1] not in report["asynchronous"])
    check.item(group, not unmeasured, f"{len(unmeasured)} port arcs of the view without a path in the block" +
               (f", first {unmeasured[0]}" if unmeasured else ""))
    for clock, figures in report["clocks"].items():
        insertion = view["insertion"].get(clock, {})
        check.item(group, "min" in insertion and "max" in insertion and
                   insertion["min"] <= figures["latency"] <= insertion["max"],
                   f"{clock} insertion {insertion.get('min', 0):.3f} to {insertion.get('max', 0):.3f} ns in the view, "
                   f"mean register latency {figures['latency']:.3f} ns")


def check_spef(check, path, layout_spef, ports):
    design = None
    listed = set()
    section = None
    with opened(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                break
            if line.split()[:1] == ["*DESIGN"]:
                design = line.split()[1].strip('"')
            elif line.startswith("*"):
                section = line.split()[0]
            elif section == "*PORTS" and line.strip():
                listed.add(line.split()[0].replace("\\", ""))
    same = os.path.getsize(path) == os.path.getsize(layout_spef) and digest(path) == digest(layout_spef)
    check.item("spef", design == "cfr" and listed == set(ports) and same,
               f"{os.path.basename(path)}: design {design}, {len(listed)} ports against {len(ports)}, "
               f"{'the same file as' if same else 'not the same as'} {os.path.basename(layout_spef)}")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 24), b""):
            sha.update(block)
    return sha.hexdigest()


def check_constraints(check, folder, constraints, modes):
    """Each mode's SDC and every file that it sources, in the folder and the same as the project's own."""
    pending = [(f"cfr_{mode}.sdc", None) for mode in modes]
    seen = set()
    while pending:
        name, sourced = pending.pop(0)
        if name in seen:
            continue
        seen.add(name)
        copy = os.path.join(folder, os.path.basename(name))
        original = name if os.path.isabs(name) else os.path.join(constraints, name)
        if os.path.isabs(name):
            # An installed file that an SDC sources by its full path goes with the machine, not with the views.
            check.item("sdc", os.path.isfile(name), f"{name}, which {sourced} sources, is installed")
            continue
        if not os.path.isfile(copy):
            check.item("sdc", False, f"no {os.path.basename(name)}" + (f", which {sourced} sources" if sourced else ""))
            continue
        with open(copy, "rb") as copied:
            text = copied.read()
        same = False
        if os.path.isfile(original):
            with open(original, "rb") as own:
                same = own.read() == text
        check.item("sdc", same, f"{os.path.basename(name)} is {'the same as' if same else 'not'} {original}")
        for match in re.finditer(r"^\s*source\s+(.+)$", text.decode(), re.M):
            words = re.findall(r"[\w./-]+\.(?:sdc|tcl)", match.group(1))
            if words:
                pending.append((words[-1], os.path.basename(name)))


def check_gds(check, path, design, srams, lef, supply_labels):
    try:
        import klayout.db as kdb
    except ImportError:
        check.item("gds", False, "the klayout Python module cannot be imported, so the GDS is not read")
        return
    if not os.path.isfile(path):
        check.item("gds", False, f"{path} does not exist")
        return
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        check.item("gds", False, f"cannot read: {error}")
        return
    tops = [cell.name for cell in layout.top_cells()]
    check.item("gds", tops == ["cfr"], f"top cells {' '.join(tops)}")
    if tops != ["cfr"]:
        return
    top = layout.top_cell()
    children = collections.Counter(layout.cell(inst.cell_index).name for inst in top.each_inst())
    wanted = {name: design["masters"].get(name, 0) for name in srams}
    found = {name: children.get(name, 0) for name in srams}
    check.item("gds", found == wanted and all(wanted.values()),
               "SRAMs by their kit names: " + ", ".join(f"{found[n]} {n} (DEF {wanted[n]})" for n in srams))
    labels = set()
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each(kdb.Shapes.STexts):
            labels.add(shape.text_string)
    check.item("gds", set(design["pins"]) <= labels,
               f"{len(set(design['pins']) & labels)} of {len(design['pins'])} DEF pins labelled")
    if supply_labels:
        check_supply_labels(check, layout, top, lef)
    else:
        found = sum(1 for index in layout.layer_indexes() for shape in top.shapes(index).each(kdb.Shapes.STexts)
                    if shape.text_string in SUPPLIES)
        print(f"note gds: {found} supply labels, which only --supply-labels requires")


def check_supply_labels(check, layout, top, lef):
    """A label of its net and a pin shape on every supply pin shape of the LEF, and no supply label elsewhere."""
    if lef is None:
        check.item("gds", False, "no LEF, so the supply labels are not checked")
        return
    labels = collections.defaultdict(list)
    index = layout.find_layer(SUPPLY_GDS_LAYER, LABEL_DATATYPE)
    for shape in top.shapes(index).each() if index is not None else []:
        if shape.is_text() and shape.text_string in SUPPLIES:
            labels[shape.text_string].append((shape.text.x * layout.dbu, shape.text.y * layout.dbu))
    drawn = set()
    index = layout.find_layer(SUPPLY_GDS_LAYER, PIN_DATATYPE)
    for shape in top.shapes(index).each() if index is not None else []:
        if shape.is_box():
            drawn.add((shape.box.left, shape.box.bottom, shape.box.right, shape.box.top))
    where = f"{SUPPLY_GDS_LAYER}/{LABEL_DATATYPE}"
    for net in SUPPLIES:
        rects = [rect for layer, rect in lef["pins"].get(net, {"shapes": []})["shapes"] if layer == SUPPLY_LAYER]
        others = [point for other in SUPPLIES if other != net for point in labels[other]]
        unnamed = [rect for rect in rects if not any(inside(point, rect) for point in labels[net])]
        crossed = [rect for rect in rects if any(inside(point, rect) for point in others)]
        stray = [point for point in labels[net] if not any(inside(point, rect) for rect in rects)]
        undrawn = [rect for rect in rects if tuple(round(value / layout.dbu) for value in rect) not in drawn]
        check.item("gds", bool(rects) and not unnamed and not crossed and not stray and not undrawn,
                   f"{net}: {len(rects) - len(unnamed)} of {len(rects)} LEF pin shapes labelled on {where}, "
                   f"{len(rects) - len(undrawn)} drawn on {SUPPLY_GDS_LAYER}/{PIN_DATATYPE}, "
                   f"{len(labels[net])} labels, {len(stray)} outside the pins, {len(crossed)} with the other supply's "
                   f"label" + (f", first unlabelled {unnamed[0]}" if unnamed else ""))


def check_chains(check, chains, netlist):
    flops = [flop for chain in chains for flop in chain["flops"]]
    absent = [flop for flop in flops if flop not in netlist["names"]]
    short = [chain["index"] for chain in chains if chain["length"] != len(chain["flops"])]
    check.item("scan", bool(chains) and not absent and not short,
               f"{len(chains)} chains, {len(flops)} flops, {len(absent)} not in the netlist, "
               f"{len(short)} with a length that is not their flop count")


def read_sources(path):
    """Sign-off's supply sources by net, as [layer, x, y] in microns."""
    with open(path, "rb") as handle:
        return tomllib.load(handle).get("power", {}).get("sources", {})


def read_chains(path):
    chains = []
    with opened(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0] == "#":
                continue
            if words[0] == "chain":
                chains.append({"index": int(words[1]), "clock": words[2], "in": words[3], "out": words[4],
                               "length": int(words[5]), "flops": []})
            elif chains:
                chains[-1]["flops"].append(words[0])
    return chains


# REPORT
def side_of(rect, size):
    if rect[1] <= 0.0:
        return "south"
    if rect[3] >= size[1]:
        return "north"
    if rect[0] <= 0.0:
        return "west"
    return "east"


def bus_runs(names, lef):
    """Bits of one bus in runs of consecutive bits on one side and layer, without a gap over 20 um."""
    runs = []
    for name in sorted(names, key=lambda n: bit_index(n)[1]):
        layer, rect = lef["pins"][name]["shapes"][0]
        side = side_of(rect, lef["size"])
        position = (rect[0] + rect[2]) / 2 if side in ("south", "north") else (rect[1] + rect[3]) / 2
        bit = bit_index(name)[1]
        last = runs[-1] if runs else None
        if last and (last["side"], last["layer"]) == (side, layer) and bit == last["bits"][-1] + 1 \
                and abs(position - last["positions"][-1]) <= 20.0:
            last["bits"].append(bit)
            last["positions"].append(position)
        else:
            runs.append({"side": side, "layer": layer, "bits": [bit], "positions": [position]})
    return runs


def span(values, axis):
    return f"{axis} {min(values):.2f}" + (f" to {max(values):.2f}" if len(values) > 1 else "")


def report_pins(lef):
    print(f"OUTLINE {lef['size'][0]} x {lef['size'][1]} um, origin {lef['origin'][0]} {lef['origin'][1]}")
    print()
    print(f"{'PORT':<22} {'DIR':<7} {'SIDE':<6} {'LAYER':<6} POSITION (um, pin centres)")
    buses = collections.defaultdict(list)
    for name, pin in lef["pins"].items():
        if pin["use"] not in ("POWER", "GROUND"):
            buses[bit_index(name)[0]].append(name)
    rows = []
    for bus, names in buses.items():
        for run in bus_runs(names, lef):
            bits = run["bits"]
            label = bus if bits == [-1] else f"{bus}[{bits[-1]}:{bits[0]}]" if len(bits) > 1 else f"{bus}[{bits[0]}]"
            axis = "x" if run["side"] in ("south", "north") else "y"
            rows.append((run["side"], min(run["positions"]), label, lef["pins"][names[0]]["direction"], run["layer"],
                         span(run["positions"], axis)))
    order = {"west": 0, "north": 1, "east": 2, "south": 3}
    for side, _, label, direction, layer, where in sorted(rows, key=lambda row: (order[row[0]], row[1])):
        print(f"{label:<22} {direction:<7} {side:<6} {layer:<6} {where}")
    for net in SUPPLIES:
        rects = [rect for _, rect in lef["pins"].get(net, {"shapes": []})["shapes"]]
        for end, chosen in (("west", [r for r in rects if r[0] < lef["size"][0] / 2]),
                            ("east", [r for r in rects if r[0] >= lef["size"][0] / 2])):
            if not chosen:
                continue
            heights = sorted((r[1] + r[3]) / 2 for r in chosen)
            pitch = (heights[-1] - heights[0]) / (len(heights) - 1) if len(heights) > 1 else 0.0
            print(f"{net:<22} {'INOUT':<7} {end:<6} {SUPPLY_LAYER:<6} {len(chosen)} shapes, "
                  f"x {min(r[0] for r in chosen):.2f} to {max(r[2] for r in chosen):.2f}, {span(heights, 'y')}, "
                  f"pitch {pitch:.2f}, {min(r[3] - r[1] for r in chosen):.2f} wide")
    print()


def report_timing(views, reports, modes, corners):
    print("CLOCK INSERTION (ns: the view's clock tree path at no clock slew, and the mean register latency)")
    for mode in modes:
        for corner, pvt in corners:
            name = f"cfr_{mode}_{pvt}"
            for clock, figures in reports[name]["clocks"].items():
                insertion = views[name]["insertion"].get(clock, {})
                print(f"  {mode:<6} {corner:<8} {clock:<9} min {insertion.get('min', float('nan')):.3f}  "
                      f"max {insertion.get('max', float('nan')):.3f}  mean {figures['latency']:.3f}  "
                      f"period {figures['period']:.4f}")
    print()
    slow = corners[0][0]
    for mode in modes:
        names = {corner: f"cfr_{mode}_{pvt}" for corner, pvt in corners}
        first = reports[names[slow]]
        print(f"PORT BUDGETS, {mode} (ns: budget = period - external delay, used = budget - worst setup slack at the "
              f"{slow} corner)")
        print(f"  {'PORTS':<14} {'CLOCK':<8} {'EXTERNAL':>8} {'BUDGET':>8} {'USED':>8}"
              + "".join(f" {'SETUP ' + corner:>13}" for corner, _ in corners)
              + "".join(f" {'HOLD ' + corner:>13}" for corner, _ in corners))
        groups = collections.defaultdict(list)
        for port in first["slack"]:
            clocks = sorted({key[2] for key in first["arcs"] if key[1] == port})
            clock = "async" if port in first["asynchronous"] else "+".join(clocks) or "-"
            groups[(bit_index(port)[0], clock)].append(port)
        for (bus, clock), ports in sorted(groups.items()):
            setup = [min(reports[names[c]]["slack"][p]["setup"] for p in ports) for c, _ in corners]
            hold = [min(reports[names[c]]["slack"][p]["hold"] for p in ports) for c, _ in corners]
            external = [first["slack"][p]["external"] for p in ports if first["slack"][p]["external"] is not None]
            figures = "".join(f" {v:>13.3f}" if v != float("inf") else f" {'-':>13}" for v in setup + hold)
            if clock in first["clocks"] and external and setup[0] != float("inf"):
                budget = first["clocks"][clock]["period"] - max(external)
                print(f"  {bus:<14} {clock:<8} {max(external):>8.3f} {budget:>8.3f} {budget - setup[0]:>8.3f}{figures}")
            else:
                print(f"  {bus:<14} {clock:<8} {'-':>8} {'-':>8} {'-':>8}{figures}")
        print()


def report_chains(chains):
    print("SCAN CHAINS")
    for chain in chains:
        print(f"  {chain['index']}  {chain['clock']:<9} {chain['in']:<12} {chain['out']:<13} {chain['length']} flops")


# MAIN
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="hand-off folder")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the layout")
    parser.add_argument("--sources", required=True, help="sign-off's supply sources (TOML)")
    parser.add_argument("--constraints", required=True, help="folder of the block's SDC")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True, help="CORNER=PVT, as slow=ss_100C_1v60")
    parser.add_argument("--srams", nargs="+", required=True, help="kit names of the SRAM macros")
    parser.add_argument("--tolerance", type=float, required=True, help="ns between a view's port arc and the block")
    parser.add_argument("--report", action="store_true", help="print the figures of the integration notes")
    parser.add_argument("--supply-labels", action="store_true",
                        help="require a label of its net on each supply pin shape of the LEF in the GDS; release 1.0 "
                             "was delivered without them")
    args = parser.parse_args()
    corners = [tuple(item.split("=", 1)) for item in args.corners]
    check = Check()

    def path(name):
        return os.path.join(args.folder, name)

    def guarded(group, reader, *arguments):
        try:
            return reader(*arguments)
        except (ViewError, OSError, ValueError, IndexError, KeyError, tomllib.TOMLDecodeError) as error:
            check.item(group, False, f"cannot read: {error}")
            return None

    design = guarded("def", read_def, args.def_file)
    lef = guarded("lef", read_lef, path("cfr.lef"))
    sources = guarded("supply", read_sources, args.sources)
    netlists = [guarded("netlist", read_netlist, path(name), "cfr")
                for name in ("cfr.v", "cfr_physical.v", "cfr_lvs.v")]
    views = {}
    reports = {}
    for mode in args.modes:
        for corner, pvt in corners:
            name = f"cfr_{mode}_{pvt}"
            views[name] = guarded(f"timing {name}", liberty_view, path(f"{name}.lib"), "cfr")
            reports[name] = guarded(f"timing {name}", read_ports, path(f"{name}.ports"))
    chains = guarded("scan", read_chains, path("cfr_scan_chains.txt"))

    if design and lef:
        check_outline(check, lef, design)
        check_pins(check, lef, design)
        check_obstructions(check, lef)
        if sources is not None:
            check_supplies(check, lef, design, sources)
    if design and lef and all(netlists):
        check_netlists(check, netlists, lef, design)
    if netlists[0]:
        ports = netlists[0]["ports"]
        for name in views:
            if views[name] and reports[name]:
                check_timing(check, name, views[name], reports[name], ports, args.tolerance)
        for corner, _ in corners:
            layout_spef = os.path.join(os.path.dirname(args.def_file), f"final_{corner}.spef")
            guarded("spef", check_spef, check, path(f"cfr_{corner}.spef"), layout_spef, ports)
        if chains is not None:
            check_chains(check, chains, netlists[0])
    check_constraints(check, args.folder, args.constraints, args.modes)
    if design:
        check_gds(check, path("cfr.gds"), design, args.srams, lef, args.supply_labels)

    if args.report and lef and all(views.values()) and all(reports.values()) and chains:
        print()
        report_pins(lef)
        report_timing(views, reports, args.modes, corners)
        report_chains(chains)
    elif args.report:
        print("report: not printed, since a view above could not be read")
    print(f"check_views: {check.failed} failed")
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
