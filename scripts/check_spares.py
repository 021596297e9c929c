#!/usr/bin/env python3
"""Holds the spare cells of a final cfr layout to the plan that the spare stage wrote and the reach by area."""
import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from region_util import ORIENTS, read_def, read_lef, statements, unescape  # noqa: E402

SUPPLY_PINS = {"VPWR", "VGND", "VPB", "VNB"}
FILL_PATTERN = re.compile(r"__(fill|decap)_\d+$")
SKIPPED_PATTERN = re.compile(r"__(fill|decap|tapvpwrvgnd|diode)_\d+$")
CLOCK_PORT = "core_clk"
GATE_PATTERN = re.compile(r"__s?dlclkp_")
SEQUENTIAL_PATTERN = re.compile(r"__(s?e?df|s?dl)\w*_\d+$")


class InputError(Exception):
    pass


class Check:
    def __init__(self, listed=None):
        self.failed = 0
        self.listed = listed or {}
        self.missed = set()

    def item(self, group, ok, text, key=None):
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


# INPUTS
def tcl_values(path):
    """Scalars and arrays that a Tcl file sets, as tclsh leaves them; array elements as NAME(KEY)."""
    script = ('source {%s}\n'
              'foreach name [lsort [info vars]] {\n'
              '    if {$name in {argv argv0 argc tcl_interactive auto_path env tcl_patchLevel tcl_version\n'
              '            tcl_library tcl_pkgPath tcl_platform errorInfo errorCode}} continue\n'
              '    if {[array exists $name]} {\n'
              '        foreach key [lsort [array names $name]] {puts "$name\\($key\\)\\t[set ${name}($key)]"}\n'
              '        continue\n'
              '    }\n'
              '    puts "$name\\t[string map {\\n { }} [set $name]]"\n'
              '}\n' % os.path.abspath(path))
    result = subprocess.run([os.environ.get("TCLSH", "tclsh")], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise InputError(f"tclsh could not read {path}: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        values[name] = value
    return values


def tcl_list(text):
    """A flat Tcl list whose elements hold no blanks, braces taken off."""
    return [word[1:-1] if word.startswith("{") and word.endswith("}") else word for word in text.split()]


def read_plan(path):
    plan = {"areas": [], "groups": {}, "cells": {}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                if words[0] == "area" and len(words) == 7:
                    plan["areas"].append((words[1], words[2], tuple(float(w) for w in words[3:7])))
                elif words[0] == "group" and len(words) == 6:
                    plan["groups"][words[1]] = {"area": words[2], "kind": words[3],
                                                "point": (float(words[4]), float(words[5]))}
                elif words[0] == "cell" and len(words) == 7:
                    plan["cells"][words[1]] = {"master": words[2], "group": words[3],
                                               "location": (float(words[4]), float(words[5])), "orient": words[6]}
                else:
                    raise ValueError("unknown line")
            except ValueError as error:
                raise InputError(f"{path}:{number}: {error}: {line.strip()}")
    if not plan["areas"] or not plan["groups"] or not plan["cells"]:
        raise InputError(f"{path}: no areas, groups or cells")
    for name, cell in plan["cells"].items():
        if cell["group"] not in plan["groups"]:
            raise InputError(f"{path}: cell {name} names an unknown group {cell['group']}")
    return plan


def read_status(path):
    """Placement status of each component: PLACED, FIXED, COVER or none."""
    status = {}
    section = False
    with open(path) as handle:
        for words in statements(handle):
            if words[0] == "COMPONENTS":
                section = True
            elif words[0] == "END" and section:
                break
            elif section and words[0] == "-":
                status[words[1]] = next((w for w in words if w in ("PLACED", "FIXED", "COVER", "FIRM")), None)
    return status


# NETLIST
class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.pin_net = {}
        self.drivers = {}
        for net, (terms, _) in design["nets"].items():
            for component, pin in terms:
                self.pin_net[(component, pin)] = net
                if component == "PIN":
                    if design["pins"].get(pin, {}).get("direction") == "INPUT":
                        self.drivers[net] = (component, pin)
                elif self.direction(component, pin) == "OUTPUT":
                    self.drivers[net] = (component, pin)

    def master(self, component):
        return self.design["components"][component][0]

    def direction(self, component, pin):
        return self.masters[self.master(component)]["pins"].get(pin, "INPUT")

    def loads(self, net):
        return [term for term in self.design["nets"][net][0]
                if term[0] != "PIN" and self.direction(*term) == "INPUT"]

    def clock_source(self, net):
        """The port behind a clock net and whether a clock gate lies on the way."""
        gated = False
        for _ in range(100):
            driver = self.drivers.get(net)
            if driver is None:
                return None, gated
            component, pin = driver
            if component == "PIN":
                return pin, gated
            master = self.master(component)
            gated = gated or bool(GATE_PATTERN.search(master))
            inputs = [p for p, d in self.masters[master]["pins"].items() if d == "INPUT" and p not in SUPPLY_PINS]
            nxt = "CLK" if "CLK" in inputs else (inputs[0] if len(inputs) == 1 else None)
            if nxt is None or (component, nxt) not in self.pin_net:
                return None, gated
            net = self.pin_net[(component, nxt)]
        return None, gated


# CHECKS
def expected_masters(settings, kind, tie_cell):
    mix = tcl_list(settings["spare_mix"])
    swap = dict(zip(tcl_list(settings["spare_critical_swap"])[0::2], tcl_list(settings["spare_critical_swap"])[1::2]))
    masters = []
    for master, count in zip(mix[0::2], mix[1::2]):
        if kind == "critical":
            master = swap.get(master, master)
        masters += [master] * int(count)
    return sorted(masters + [tie_cell] * int(settings["spare_ties"]))


def check_counts(check, plan, settings, tie_cell):
    expected = dict(zip(tcl_list(settings["spare_expected_groups"])[0::2],
                        [int(v) for v in tcl_list(settings["spare_expected_groups"])[1::2]]))
    kinds = {name: kind for name, kind, _ in plan["areas"]}
    counts = {}
    for group in plan["groups"].values():
        key = "critical" if group["kind"] == "critical" else kinds[group["area"]]
        counts[key] = counts.get(key, 0) + 1
    for key in sorted(set(expected) | set(counts)):
        check.item("counts", counts.get(key, 0) == expected.get(key, 0),
                   f"{counts.get(key, 0)} groups of the {key} kind (specification: {expected.get(key, 0)})")
    cells = {}
    for name, cell in plan["cells"].items():
        cells.setdefault(cell["group"], []).append(cell["master"])
    wrong = [group for group, info in plan["groups"].items()
             if sorted(cells.get(group, [])) != expected_masters(settings, info["kind"], tie_cell)]
    check.item("counts", not wrong, f"{len(plan['cells'])} cells in {len(plan['groups'])} groups, "
               f"{len(wrong)} groups off the mix {wrong[:5]}")


def check_placement(check, design, plan, status, settings):
    units = design["units"]
    missing = []
    moved = []
    resized = []
    loose = []
    for name, cell in plan["cells"].items():
        if name not in design["components"]:
            missing.append(name)
            continue
        master, location = design["components"][name]
        if master != cell["master"]:
            resized.append(f"{name} {master}")
        want = (round(cell["location"][0] * units), round(cell["location"][1] * units))
        if location is None or (location[0], location[1]) != want or ORIENTS.get(location[2]) != cell["orient"]:
            moved.append(name)
        if status.get(name) not in ("FIXED", "FIRM"):
            loose.append(f"{name} {status.get(name)}")
    extra = [name for name in design["components"] if name.startswith("spare_") and name not in plan["cells"]]
    check.item("placement", not missing, f"{len(plan['cells']) - len(missing)} of {len(plan['cells'])} planned "
               f"spare cells in the layout {missing[:5]}")
    check.item("placement", not extra, f"{len(extra)} spare cells that the plan does not hold {extra[:5]}")
    check.item("placement", not resized, f"{len(resized)} spare cells of another kind or drive {resized[:5]}")
    check.item("placement", not moved, f"{len(moved)} spare cells off their planned site or orientation {moved[:5]}")
    check.item("placement", not loose, f"{len(loose)} spare cells not fixed {loose[:5]}")

    # A group's cells stand together at its point, as the reach counts from there.
    spread = 2 * float(settings["spare_extent"])
    scattered = []
    worst = (0.0, "")
    for name, cell in plan["cells"].items():
        px, py = plan["groups"][cell["group"]]["point"]
        distance = abs(cell["location"][0] - px) + abs(cell["location"][1] - py)
        if distance > worst[0]:
            worst = (distance, name)
        if distance > spread:
            scattered.append(f"{name} {distance:.0f} um")
    check.item("placement", not scattered, f"{len(scattered)} spare cells more than {spread:.0f} um from their group's "
               f"point along x plus y, the farthest {worst[0]:.1f} um ({worst[1]}) {scattered[:5]}")


def check_connections(check, netlist, plan, settings, tie_cell):
    high_pins = set(tcl_list(settings["spare_high_pins"]))
    clock_pin = settings["spare_clock_pin"]
    limit = int(settings["spare_tie_loads"])
    untied = []
    wrong_level = []
    loaded = []
    overloaded = []
    clocks = []
    for name, cell in plan["cells"].items():
        if name not in netlist.design["components"]:
            continue
        master = netlist.master(name)
        pins = netlist.masters[master]["pins"]
        if master == tie_cell:
            loads = sum(len(netlist.loads(netlist.pin_net[(name, pin)])) for pin in ("LO", "HI")
                        if (name, pin) in netlist.pin_net)
            if loads > limit:
                overloaded.append(f"{name} {loads}")
            continue
        for pin, direction in pins.items():
            if pin in SUPPLY_PINS:
                continue
            net = netlist.pin_net.get((name, pin))
            if direction == "OUTPUT":
                if net is not None and len(netlist.design["nets"][net][0]) > 1:
                    loaded.append(f"{name}/{pin}")
                continue
            if pin == clock_pin:
                source, gated = netlist.clock_source(net) if net else (None, False)
                if source != CLOCK_PORT or gated:
                    clocks.append(f"{name}/{pin} {source} {'gated' if gated else ''}".strip())
                continue
            driver = netlist.drivers.get(net) if net else None
            group = cell["group"]
            if driver is None or not driver[0].startswith(group + "_") or netlist.master(driver[0]) != tie_cell:
                untied.append(f"{name}/{pin}")
            elif driver[1] != ("HI" if pin in high_pins else "LO"):
                wrong_level.append(f"{name}/{pin} {driver[1]}")
    check.item("ties", not untied, f"{len(untied)} spare inputs not on a tie cell of their group {untied[:5]}")
    check.item("ties", not wrong_level, f"{len(wrong_level)} spare inputs tied to the wrong level {wrong_level[:5]}")
    check.item("ties", not overloaded, f"{len(overloaded)} tie cells over {limit} loads {overloaded[:5]}")
    check.item("outputs", not loaded, f"{len(loaded)} spare outputs that drive a net {loaded[:5]}")
    check.item("clock", not clocks, f"{len(clocks)} spare flop clock pins not on an ungated {CLOCK_PORT} net "
               f"{clocks[:5]}")


def check_tie_sites(check, design, masters, plan, tie_cell):
    """Each tie cell keeps a free site, or a filler, on either side."""
    units = design["units"]
    site = 0.46
    by_row = {}
    for name, (master, location) in design["components"].items():
        if location is None or masters.get(master, {}).get("class") == "BLOCK":
            continue
        width = masters[master]["size"][0]
        by_row.setdefault(location[1], []).append((location[0] / units, location[0] / units + width, name, master))
    crowded = []
    for name, cell in plan["cells"].items():
        if cell["master"] != tie_cell or name not in design["components"]:
            continue
        _, location = design["components"][name]
        left = location[0] / units
        right = left + masters[tie_cell]["size"][0]
        for x0, x1, other, master in by_row.get(location[1], []):
            if other == name or FILL_PATTERN.search(master):
                continue
            if x0 < right + site - 1e-6 and x1 > left - site + 1e-6:
                crowded.append(f"{name} beside {other}")
    check.item("ties", not crowded, f"{len(crowded)} tie cells without a free site on both sides {crowded[:5]}")


def critical_cones(netlist, registers, skipped):
    """The cells of each named logic: its registers and the combinational cells of their one-cycle fan-in."""
    kind_of = {}
    components = netlist.design["components"]
    for kind, pattern in registers:
        front = [name for name, (master, _) in components.items()
                 if SEQUENTIAL_PATTERN.search(master) and pattern.search(unescape(name))]
        for name in front:
            kind_of.setdefault(name, kind)
        seen = set()
        while front:
            following = []
            for name in front:
                for pin, direction in netlist.masters[netlist.master(name)]["pins"].items():
                    if direction != "INPUT" or pin in skipped or pin in SUPPLY_PINS:
                        continue
                    net = netlist.pin_net.get((name, pin))
                    driver = netlist.drivers.get(net) if net else None
                    if driver is None or driver[0] == "PIN":
                        continue
                    source = driver[0]
                    master = netlist.master(source)
                    if SEQUENTIAL_PATTERN.search(master) or netlist.masters[master]["class"] == "BLOCK" \
                            or source in seen:
                        continue
                    seen.add(source)
                    kind_of.setdefault(source, kind)
                    following.append(source)
            front = following
    return kind_of


def check_reach(check, design, masters, plan, reach, served_by, kind_of):
    units = design["units"]
    kinds = {name: kind for name, kind, _ in plan["areas"]}
    points = [(info["point"], info["kind"]) for info in plan["groups"].values()]
    candidates = {"any": [point for point, _ in points],
                  "critical": [point for point, kind in points if kind == "critical"]}
    results = {}
    for name, (master, location) in design["components"].items():
        if location is None or name.startswith("spare_") or SKIPPED_PATTERN.search(master) \
                or masters[master]["class"] == "BLOCK":
            continue
        width, height = masters[master]["size"]
        x = location[0] / units + width / 2
        y = location[1] / units + height / 2
        if name in kind_of:
            key = kind_of[name]
            groups = candidates[served_by[key]]
        else:
            area = next((a for a, _, box in plan["areas"] if box[0] <= x <= box[2] and box[1] <= y <= box[3]), None)
            if area is None:
                area = min(plan["areas"], key=lambda a: max(a[2][0] - x, x - a[2][2], 0) +
                           max(a[2][1] - y, y - a[2][3], 0))[0]
            key = area if kinds[area] == "band" else kinds[area]
            groups = candidates["any"]
        if key not in reach:
            raise InputError(f"no reach for the {key} area")
        if not groups:
            raise InputError(f"no group serves the {key} area")
        distance = min(abs(x - px) + abs(y - py) for px, py in groups)
        entry = results.setdefault(key, {"cells": 0, "worst": 0.0, "worst_cell": "", "over": 0})
        entry["cells"] += 1
        if distance > entry["worst"]:
            entry["worst"] = distance
            entry["worst_cell"] = name
        if distance > reach[key]:
            entry["over"] += 1
    for key in sorted(reach):
        entry = results.get(key)
        if entry is None:
            check.item("reach", False, f"no logic cell in the {key} area")
            continue
        check.item("reach", entry["over"] == 0,
                   f"{key}: {entry['cells']} cells, nearest {served_by.get(key, 'any')} group at most "
                   f"{entry['worst']:.1f} um along x plus y ({entry['worst_cell']}), reach {reach[key]:.0f} um, "
                   f"{entry['over']} beyond it", key=f"reach:{key}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="final DEF")
    parser.add_argument("--plan", required=True, help="the spare stage's plan")
    parser.add_argument("--reach", required=True, help="the reach by area, as the specification derives it (Tcl)")
    parser.add_argument("--settings", required=True, help="release 1.3's settings (Tcl)")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--listed", help="the project's list of misses that stay, rows spare:ITEM REASON")
    parser.add_argument("--listed-prefix", default="spare:", help="the prefix of this layout's rows in the list")
    args = parser.parse_args()

    try:
        check = Check(read_listed(args.listed, args.listed_prefix) if args.listed else {})
    except (InputError, OSError) as error:
        print(f"FAIL inputs: {type(error).__name__}: {error}")
        print("spare check: 1 failed")
        return 1
    try:
        settings = tcl_values(args.settings)
        reach_values = tcl_values(args.reach)
        reach = {m.group(1): float(value) for key, value in reach_values.items()
                 if (m := re.fullmatch(r"spare_reach\((\w+)\)", key))}
        served_by = {m.group(1): value for key, value in reach_values.items()
                     if (m := re.fullmatch(r"spare_served_by\((\w+)\)", key))}
        words = tcl_list(reach_values.get("spare_critical_registers", ""))
        registers = [(kind, re.compile(pattern)) for kind, pattern in zip(words[0::2], words[1::2])]
        skipped = set(tcl_list(reach_values.get("spare_cone_skipped_pins", "")))
        if not reach or not registers or not skipped or sorted(served_by) != sorted(kind for kind, _ in registers) \
                or any(value not in ("any", "critical") for value in served_by.values()):
            raise InputError(f"{args.reach}: no reach by area, or the critical logic is not given in full")
        tie_cell = settings["tie_cell"]
        plan = read_plan(args.plan)
        masters = read_lef(args.lef)
        design = read_def(args.layout, nets=True)
        status = read_status(args.layout)
        if not design["components"] or not design["nets"]:
            raise InputError(f"{args.layout}: no components or nets")
        unknown = sorted({master for master, _ in design["components"].values() if master not in masters})
        if unknown:
            raise InputError(f"{args.layout}: masters without a LEF view {unknown[:5]}")
        netlist = Netlist(design, masters)
        check_counts(check, plan, settings, tie_cell)
        check_placement(check, design, plan, status, settings)
        check_connections(check, netlist, plan, settings, tie_cell)
        check_tie_sites(check, design, masters, plan, tie_cell)
        check_reach(check, design, masters, plan, reach, served_by, critical_cones(netlist, registers, skipped))
    except (InputError, OSError, KeyError) as error:
        check.item("inputs", False, f"{type(error).__name__}: {error}")
    for key in sorted(set(check.listed) - check.missed):
        print(f"NOTE {key}: listed as a miss, but it passed")
    listed = f", listed: {', '.join(sorted(check.missed))}" if check.missed else ""
    if check.failed:
        print(f"spare check: {check.failed} failed{listed}")
        return 1
    print(f"spare check: passed{listed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
