#!/usr/bin/env python3
"""Holds a metal-only change's use of the spare cells to its gate list, against the start layout and its spare plan."""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_spares import SUPPLY_PINS, Check, InputError, read_plan, read_status  # noqa: E402
from region_util import read_def, read_lef, unescape  # noqa: E402

GATE_COLUMNS = ["gate", "kind", "function", "spare", "x_um", "y_um", "pins"]
MOVED = "moved"
AREA_ORDER = ["band", "channel", "side_gap", "centre", "critical"]


# INPUTS
class Layout:
    """Cells, ports and connections of one DEF, with every name unescaped."""

    def __init__(self, path, masters):
        design = read_def(path, nets=True)
        status = read_status(path)
        if not design["components"] or not design["nets"]:
            raise InputError(f"{path}: no components or nets")
        self.masters = masters
        self.units = design["units"]
        self.cells = {}
        for name, (master, location) in design["components"].items():
            if master not in masters:
                raise InputError(f"{path}: {name} has no LEF view ({master})")
            self.cells[unescape(name)] = {"master": master, "location": location, "status": status.get(name)}
        self.ports = {unescape(name): info["direction"] for name, info in design["pins"].items()}
        self.nets = {}
        self.pin_net = {}
        for net, (terms, _) in design["nets"].items():
            plain = [(component if component == "PIN" else unescape(component), unescape(pin))
                     for component, pin in terms]
            unknown = [component for component, _ in plain if component != "PIN" and component not in self.cells]
            if unknown:
                raise InputError(f"{path}: net {net} names {unknown[0]}, which is not a component")
            self.nets[unescape(net)] = plain
            for term in plain:
                self.pin_net[term] = unescape(net)

    def direction(self, component, pin):
        if component == "PIN":
            return "OUTPUT" if self.ports.get(pin) == "INPUT" else "INPUT"
        return self.masters[self.cells[component]["master"]]["pins"].get(pin, "INPUT")

    def signal_pins(self, component):
        pins = self.masters[self.cells[component]["master"]]["pins"]
        return {pin: direction for pin, direction in pins.items() if pin not in SUPPLY_PINS}

    def drivers(self, net):
        return [term for term in self.nets.get(net, []) if self.direction(*term) == "OUTPUT"]

    def others(self, net, term):
        """Every other pin on the net, which counts as a load of the given output."""
        return [other for other in self.nets.get(net, []) if other != term]


def read_gates(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != GATE_COLUMNS:
            raise InputError(f"{path}: columns {header}, not {GATE_COLUMNS}")
        for number, line in enumerate(handle, 2):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(GATE_COLUMNS):
                raise InputError(f"{path}:{number}: {len(fields)} fields, not {len(GATE_COLUMNS)}")
            row = dict(zip(GATE_COLUMNS, fields))
            try:
                row["point"] = (float(row["x_um"]), float(row["y_um"]))
                row["pins"] = dict(word.split("=", 1) for word in row["pins"].split())
            except ValueError as error:
                raise InputError(f"{path}:{number}: {error}")
            if not row["pins"]:
                raise InputError(f"{path}:{number}: no pins")
            rows.append(row)
    if not rows:
        raise InputError(f"{path}: no gates")
    return rows


def kind_of(master):
    return master.split("__", 1)[-1]


def is_tie(masters, master):
    """A cell whose signal pins are all outputs (conb_1)."""
    pins = [direction for pin, direction in masters[master]["pins"].items() if pin not in SUPPLY_PINS]
    return bool(pins) and all(direction == "OUTPUT" for direction in pins)


# CHECKS
def check_placement(check, start, layout, plan):
    spares = set(plan["cells"])
    in_start = {name for name in start.cells if name.startswith("spare_")}
    check.item("placement", in_start == spares,
               f"{len(in_start)} spare cells in the start layout, {len(spares)} in the plan, "
               f"{len(spares - in_start)} planned but absent {sorted(spares - in_start)[:5]}, "
               f"{len(in_start - spares)} not planned {sorted(in_start - spares)[:5]}")

    missing = []
    resized = []
    moved = []
    loose = []
    for name in sorted(in_start):
        before = start.cells[name]
        after = layout.cells.get(name)
        if after is None:
            missing.append(name)
            continue
        if after["master"] != before["master"]:
            resized.append(f"{name} {kind_of(after['master'])}")
        if after["location"] != before["location"]:
            moved.append(f"{name} {before['location']} to {after['location']}")
        if after["status"] != "FIXED":
            loose.append(f"{name} {after['status']}")
    added = sorted(name for name in layout.cells if name.startswith("spare_") and name not in in_start)
    check.item("placement", not missing, f"{len(in_start) - len(missing)} of {len(in_start)} spare cells of the start "
               f"in the layout {missing[:5]}")
    check.item("placement", not added, f"{len(added)} spare cells that the start does not hold {added[:5]}")
    check.item("placement", not resized, f"{len(resized)} spare cells of another kind or drive {resized[:5]}")
    check.item("placement", not moved, f"{len(moved)} spare cells off their start site or orientation {moved[:5]}")
    check.item("placement", not loose, f"{len(loose)} spare cells not FIXED {loose[:5]}")


def expected_connections(start, rows):
    """The start's connections with the gate list applied."""
    expected = dict(start.pin_net)
    for row in rows:
        for pin, net in row["pins"].items():
            expected[(row["spare"], pin)] = net
    return expected


def check_list(check, start, rows, spares):
    """The gate list against itself and the start, before its connections are compared."""
    problems = []
    seen = {}
    units = float(start.units)
    for row in rows:
        name = row["spare"]
        if name in seen:
            problems.append(f"{name} named by {seen[name]} and {row['gate']}")
        seen[name] = row["gate"]
        cell = start.cells.get(name)
        if cell is None:
            problems.append(f"{row['gate']}: {name} is not in the start")
            continue
        if row["kind"] == MOVED:
            if name in spares:
                problems.append(f"{row['gate']}: moved row names the spare {name}")
        elif name not in spares:
            problems.append(f"{row['gate']}: {name} is not a spare of the plan")
        elif kind_of(cell["master"]) != row["kind"]:
            problems.append(f"{row['gate']}: {name} is {kind_of(cell['master'])}, not {row['kind']}")
        unknown = sorted(set(row["pins"]) - set(start.signal_pins(name)))
        if unknown:
            problems.append(f"{row['gate']}: {name} has no pin {unknown}")
        x, y, _ = cell["location"]
        if abs(x / units - row["point"][0]) > 0.005 or abs(y / units - row["point"][1]) > 0.005:
            problems.append(f"{row['gate']}: {name} stands at ({x / units}, {y / units}), "
                            f"the list says {row['point']}")
    check.item("list", not problems, f"{len(rows)} gate list rows name existing cells of their kind at their place, "
               f"{len(problems)} do not {problems[:5]}")
    return not problems


def used_spares(start, layout, spares):
    """Spares whose outputs drive a load or whose inputs left their start nets."""
    used = set()
    for name in spares:
        if name not in layout.cells:
            continue
        for pin, direction in start.signal_pins(name).items():
            net = layout.pin_net.get((name, pin))
            if direction == "OUTPUT":
                if net is not None and layout.others(net, (name, pin)):
                    used.add(name)
            elif net != start.pin_net.get((name, pin)):
                used.add(name)
    return used


def check_used(check, start, layout, rows, used):
    listed = {row["spare"] for row in rows if row["kind"] != MOVED}
    check.item("use", used == listed,
               f"{len(used)} spares in use, {len(listed)} named by the gate list, "
               f"{len(used - listed)} used but not listed {sorted(used - listed)[:5]}, "
               f"{len(listed - used)} listed but unused {sorted(listed - used)[:5]}")

    wrong = []
    pins = 0
    for row in rows:
        if row["kind"] == MOVED:
            continue
        name = row["spare"]
        for pin, direction in start.signal_pins(name).items():
            net = layout.pin_net.get((name, pin))
            if pin in row["pins"]:
                pins += 1
                if net != row["pins"][pin]:
                    wrong.append(f"{row['gate']} {name}/{pin} on {net}, listed {row['pins'][pin]}")
            elif direction == "OUTPUT":
                if net is not None and layout.others(net, (name, pin)):
                    wrong.append(f"{row['gate']} {name}/{pin} drives {net}, not listed")
            elif net != start.pin_net.get((name, pin)):
                wrong.append(f"{row['gate']} {name}/{pin} on {net}, start and list {start.pin_net.get((name, pin))}")
    check.item("use", not wrong, f"{pins} listed pins of used spares, and their other pins as in the start, "
               f"{len(wrong)} on another net {wrong[:5]}")


def check_unused(check, start, layout, rows, spares):
    listed = {row["spare"] for row in rows}
    tie_nets = set()
    for name in spares:
        if is_tie(start.masters, start.cells[name]["master"]):
            tie_nets.update(start.pin_net[(name, pin)] for pin in start.signal_pins(name)
                            if (name, pin) in start.pin_net)
    untied = []
    clocks = []
    outputs = []
    counts = {"tie": 0, "other": 0, "output": 0}
    for name in sorted(spares - listed):
        if name not in layout.cells or is_tie(start.masters, start.cells[name]["master"]):
            continue
        for pin, direction in start.signal_pins(name).items():
            before = start.pin_net.get((name, pin))
            after = layout.pin_net.get((name, pin))
            if direction == "OUTPUT":
                counts["output"] += 1
                if after != before or (after is not None and layout.others(after, (name, pin))):
                    outputs.append(f"{name}/{pin} on {after}")
            elif before in tie_nets:
                counts["tie"] += 1
                if after != before:
                    untied.append(f"{name}/{pin} on {after}, start {before}")
            else:
                counts["other"] += 1
                if after != before:
                    clocks.append(f"{name}/{pin} on {after}, start {before}")
    check.item("unused", not untied, f"{counts['tie']} tied inputs of unused spares, {len(untied)} off their start "
               f"tie net {untied[:5]}")
    check.item("unused", not clocks, f"{counts['other']} clock inputs of unused spares, {len(clocks)} off their start "
               f"net {clocks[:5]}")
    check.item("unused", not outputs, f"{counts['output']} outputs of unused spares, {len(outputs)} connected "
               f"otherwise than in the start {outputs[:5]}")


def check_moved(check, start, layout, rows):
    wrong = []
    pins = 0
    for row in rows:
        if row["kind"] != MOVED:
            continue
        name = row["spare"]
        before = start.cells.get(name)
        after = layout.cells.get(name)
        if before is None or after is None:
            wrong.append(f"{row['gate']} {name} missing")
            continue
        if (after["master"], after["location"]) != (before["master"], before["location"]):
            wrong.append(f"{row['gate']} {name} resized or moved")
        for pin in start.signal_pins(name):
            net = layout.pin_net.get((name, pin))
            want = row["pins"].get(pin, start.pin_net.get((name, pin)))
            pins += pin in row["pins"]
            if net != want:
                wrong.append(f"{row['gate']} {name}/{pin} on {net}, list and start {want}")
    check.item("moved", not wrong, f"{pins} moved pins on their listed nets, and the other pins of their cells as in "
               f"the start, {len(wrong)} not {wrong[:5]}")


def check_netlist(check, start, layout, rows):
    """Every connection of the layout is the start's or the gate list's, and each net has one driver."""
    expected = expected_connections(start, rows)
    differences = []
    for term in sorted(set(expected) | set(layout.pin_net)):
        if expected.get(term) != layout.pin_net.get(term):
            differences.append(f"{term[0]}/{term[1]} on {layout.pin_net.get(term)}, expected {expected.get(term)}")
    check.item("netlist", not differences, f"{len(layout.pin_net)} pins, {len(differences)} off the start's or the "
               f"gate list's net {differences[:5]}")

    named = sorted({net for row in rows for net in row["pins"].values()})
    drivers = []
    for net in named:
        now = layout.drivers(net)
        before = start.drivers(net)
        if len(now) != 1:
            drivers.append(f"{net} {len(now)} drivers")
        elif before and now != before:
            drivers.append(f"{net} driven by {now[0][0]}/{now[0][1]}, start {before[0][0]}/{before[0][1]}")
    new = sum(net not in start.nets for net in named)
    check.item("netlist", not drivers, f"{len(named)} nets named by the gate list ({new} new), {len(drivers)} without "
               f"exactly one driver or with another than in the start {drivers[:5]}")


def check_ties(check, start, layout, spares):
    ties = sorted(name for name in spares if is_tie(start.masters, start.cells[name]["master"]))
    lost = []
    foreign = []
    nets = 0
    loads = {"start": 0, "now": 0}
    for name in ties:
        for pin in start.signal_pins(name):
            term = (name, pin)
            before = start.pin_net.get(term)
            after = layout.pin_net.get(term)
            if before is not None:
                nets += 1
                loads["start"] += len(start.others(before, term))
                if after != before or layout.drivers(after) != [term]:
                    lost.append(f"{name}/{pin} on {after}, start {before}, drivers {layout.drivers(after)[:3]}")
            if after is None:
                continue
            loads["now"] += len(layout.others(after, term))
            for other in layout.others(after, term):
                if other[0] not in spares or is_tie(start.masters, start.cells[other[0]]["master"]) \
                        or layout.direction(*other) != "INPUT":
                    foreign.append(f"{after}: {other[0]}/{other[1]}")
    check.item("ties", not lost, f"{nets} tie nets of {len(ties)} tie cells, {len(lost)} without their start driver "
               f"{lost[:5]}")
    check.item("ties", not foreign, f"{loads['now']} tie loads ({loads['start']} in the start), {len(foreign)} not a "
               f"spare input {foreign[:5]}")


# TABLE
def spare_table(start, plan, rows, spares, used):
    area_kinds = {name: kind for name, kind, _ in plan["areas"]}
    gates = {row["spare"]: row["gate"] for row in rows if row["kind"] != MOVED}
    table = {}
    used_list = []
    for name in sorted(spares):
        master = start.cells[name]["master"]
        if is_tie(start.masters, master):
            continue
        group = plan["groups"][plan["cells"][name]["group"]]
        area = "critical" if group["kind"] == "critical" else area_kinds[group["area"]]
        entry = table.setdefault((kind_of(master), area), {"start": 0, "used": []})
        entry["start"] += 1
        if name in used:
            gate = gates.get(name, "(not listed)")
            entry["used"].append(f"{gate}:{name}")
            used_list.append((gate, name, kind_of(master), group["area"], area))
    return table, used_list


def print_table(table, used_list):
    kinds = sorted({kind for kind, _ in table})
    areas = [a for a in AREA_ORDER if any(area == a for _, area in table)]
    areas += sorted({area for _, area in table} - set(areas))

    def remaining(kind, area):
        entry = table.get((kind, area), {"start": 0, "used": []})
        return entry["start"] - len(entry["used"])

    print()
    print("remaining spares by kind and area")
    print(f"{'kind':<12}" + "".join(f"{area:>10}" for area in areas) + f"{'start':>8}{'used':>6}{'left':>6}")
    for kind in kinds + ["total"]:
        pick = kinds if kind == "total" else [kind]
        left = [sum(remaining(k, area) for k in pick) for area in areas]
        planned = sum(e["start"] for (k, _), e in table.items() if k in pick)
        count = sum(len(e["used"]) for (k, _), e in table.items() if k in pick)
        print(f"{kind:<12}" + "".join(f"{value:>10}" for value in left) + f"{planned:>8}{count:>6}{planned - count:>6}")
    print(f"{'start':<12}" + "".join(f"{sum(e['start'] for (_, a), e in table.items() if a == area):>10}"
                                     for area in areas))
    print(f"{'used':<12}" + "".join(f"{sum(len(e['used']) for (_, a), e in table.items() if a == area):>10}"
                                    for area in areas))
    print()
    print("used spares")
    print(f"{'gate':<16}{'spare':<26}{'kind':<10}{'group area':<18}{'kind of area'}")
    for gate, name, kind, group_area, area in sorted(used_list):
        print(f"{gate:<16}{name:<26}{kind:<10}{group_area:<18}{area}")


def write_table(path, table):
    with open(path, "w") as out:
        out.write("kind\tarea\tstart\tused\tremaining\tgates_on_spares\n")
        for (kind, area) in sorted(table, key=lambda key: (key[0], AREA_ORDER.index(key[1])
                                                           if key[1] in AREA_ORDER else len(AREA_ORDER))):
            entry = table[(kind, area)]
            out.write(f"{kind}\t{area}\t{entry['start']}\t{len(entry['used'])}\t"
                      f"{entry['start'] - len(entry['used'])}\t{' '.join(entry['used'])}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="the start layout's final DEF")
    parser.add_argument("--def", dest="layout", required=True, help="the changed layout's DEF")
    parser.add_argument("--plan", required=True, help="the start's spare plan")
    parser.add_argument("--gates", required=True, help="the change's gate list")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", help="write the table of spares by kind and area here (TSV)")
    args = parser.parse_args()

    check = Check()
    table = None
    try:
        masters = read_lef(args.lef)
        plan = read_plan(args.plan)
        rows = read_gates(args.gates)
        start = Layout(args.start, masters)
        layout = Layout(args.layout, masters)
        spares = {name for name in plan["cells"] if name in start.cells}
        plain = {name for name in spares if not is_tie(masters, start.cells[name]["master"])}
        check_placement(check, start, layout, plan)
        if check_list(check, start, rows, spares):
            used = used_spares(start, layout, plain)
            check_used(check, start, layout, rows, used)
            check_unused(check, start, layout, rows, spares)
            check_moved(check, start, layout, rows)
            check_netlist(check, start, layout, rows)
            check_ties(check, start, layout, spares)
            table, used_list = spare_table(start, plan, rows, spares, used)
    except (InputError, OSError, KeyError, ValueError) as error:
        check.item("inputs", False, f"{type(error).__name__}: {error}")
    if table is not None:
        print_table(table, used_list)
        if args.out:
            write_table(args.out, table)
    if check.failed:
        print(f"spare use check: {check.failed} failed")
        return 1
    print("spare use check: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
