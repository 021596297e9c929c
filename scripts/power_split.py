#!/usr/bin/env python3
"""Splits the power of a sign-off run by group, net, unit and origin of each cell."""
import argparse
import collections
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, NetlistError  # noqa: E402

GROUP_FIGURES = [("registers", "sequential_power_mw"), ("combinational", "combinational_power_mw"),
                 ("clock network", "clock_power_mw"), ("macros", "macro_power_mw"), ("pads", "pad_power_mw")]
KIND_FIGURES = [("internal", "internal_power_mw"), ("switching", "switching_power_mw"),
                ("leakage", "leakage_power_mw")]
TSV_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SPLIT_UNITS = ("u_stage1", "u_stage2")
TOP_SYNTHESIS = re.compile(r"_\d+_$")
LARGEST = 20


class InputError(Exception):
    pass


# INPUTS
def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        raise InputError(f"{path}: {error}") from None
    power = report.get("checks", {}).get("power")
    if power is None:
        raise InputError(f"{path}: the run has no power check")
    # A check that failed on a limit still gives its figures, one that ended in an error does not.
    if power.get("status") not in ("pass", "fail"):
        raise InputError(f"{path}: the power check ended '{power.get('status')}'")
    figures = {name: value for name, value in report.get("figures", {}).items()
               if isinstance(value, (int, float)) and math.isfinite(value)}
    items = power.get("items", [])
    total = next((item["text"] for item in items if item.get("name") == "total"), "")
    failed = [f"{item.get('name')}: {item.get('text')}" for item in items if item.get("status") != "pass"]
    return figures, total, failed


def read_instances(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    instances = {}
    try:
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header != TSV_COLUMNS:
                raise InputError(f"{path}: header {header}, not {TSV_COLUMNS}")
            for number, line in enumerate(handle, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(TSV_COLUMNS):
                    raise InputError(f"{path}:{number}: {len(fields)} fields")
                try:
                    values = [float(field) * 1e3 for field in fields[2:]]
                except ValueError:
                    raise InputError(f"{path}:{number}: a figure is not a number") from None
                if not all(map(math.isfinite, values)):
                    raise InputError(f"{path}:{number}: a figure is not finite")
                if fields[0] in instances:
                    raise InputError(f"{path}:{number}: {fields[0]} twice")
                instances[fields[0]] = (fields[1], *values)
    except OSError as error:
        raise InputError(str(error)) from None
    if not instances:
        raise InputError(f"{path}: no instances")
    return instances


LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;')


class Cell:
    def __init__(self):
        self.inputs = set()
        self.outputs = set()
        self.functions = {}
        self.sequential = False
        self.clock_gate = False
        self.macro = False

    @property
    def buffer(self):
        """One input, one output that repeats or inverts it."""
        if len(self.inputs) != 1 or len(self.outputs) != 1:
            return False
        source = next(iter(self.inputs))
        function = re.sub(r"[()\s]", "", self.functions.get(next(iter(self.outputs)), ""))
        return function in (source, "!" + source, source + "'")


def read_liberty(paths):
    cells = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise InputError(str(error)) from None
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        stack = []
        cell = None
        pin = None
        for match in LIBERTY_TOKEN.finditer(text):
            group, arguments, close, attribute, value = match.groups()
            if group:
                name = arguments.strip().strip('"')
                stack.append(group)
                if group == "cell" and len(stack) == 2:
                    cell = cells.setdefault(name, Cell())
                elif cell is not None and len(stack) == 3:
                    if group in ("pin", "bus", "bundle"):
                        pin = name
                    elif group in ("ff", "latch", "ff_bank", "latch_bank", "statetable"):
                        cell.sequential = True
                    elif group == "memory":
                        cell.macro = True
            elif close:
                if not stack:
                    raise InputError(f"{path}: '}}' outside any group")
                stack.pop()
                if len(stack) < 3:
                    pin = None
                if len(stack) < 2:
                    cell = None
            elif cell is not None:
                value = value.strip().strip('"')
                if len(stack) == 2 and attribute == "clock_gating_integrated_cell":
                    cell.clock_gate = True
                elif len(stack) == 2 and attribute == "is_macro_cell" and value == "true":
                    cell.macro = True
                elif len(stack) == 3 and pin is not None and attribute == "direction":
                    (cell.outputs if value in ("output", "inout") else
                     cell.inputs if value == "input" else set()).add(pin)
                elif len(stack) == 3 and pin is not None and attribute == "function":
                    cell.functions[pin] = value
        if stack:
            raise InputError(f"{path}: ends inside a group")
    if not cells:
        raise InputError(f"no cells in {', '.join(paths)}")
    return cells


class Outputs:
    """Output pins of a cell for Netlist.connect; a bus bit is an output when its bus is."""

    def __init__(self, cell):
        self.pins = cell.outputs if cell else set()

    def __contains__(self, pin):
        return pin.split("[")[0] in self.pins


# CLASSES
def clock_network(netlist, cells, clocks):
    """Instances of the clock trees from the clock ports to the register and macro pins: buffers, inverters and
    clock gates. Any other cell on a clock net is counted apart and not followed."""
    network = set()
    others = set()
    nets = list(clocks)
    while nets:
        net = nets.pop()
        for name, _ in netlist.loads.get(net, []):
            if name == "PORT" or name in network:
                continue
            cell = cells.get(netlist.cells[name])
            if cell is None or cell.macro or not cell.outputs or cell.sequential and not cell.clock_gate:
                continue
            if cell.clock_gate or cell.buffer:
                network.add(name)
                outputs = Outputs(cell)
                nets += [driven for pin, driven in netlist.pins[name].items() if pin in outputs]
            else:
                others.add(name)
    return network, others


def unit_of(name):
    parts = name.split(".")
    if len(parts) > 1:
        return ".".join(parts[:2]) if parts[0] in SPLIT_UNITS and len(parts) > 2 else parts[0]
    if TOP_SYNTHESIS.fullmatch(name):
        return "(top level)"
    return None


def prefix_of(name):
    """Name of a cell that the layout added, less its number: rebuffer12 gives rebuffer, clkbuf_leaf_9_core_clk
    gives clkbuf_leaf, eco1_0589 gives eco1."""
    words = name.split("_")
    kept = []
    for word in words:
        if not word or word.isdigit():
            break
        kept.append(word)
    if not kept:
        return name
    if len(kept) == len(words) or len(kept) > 1:
        kept[-1] = kept[-1].rstrip("0123456789") or kept[-1]
    return "_".join(kept)


def short(cell):
    return cell.rsplit("__", 1)[-1]


# REPORT
def table(rows, header, widths):
    lines = ["  ".join(f"{text:<{width}}" if k == 0 else f"{text:>{width}}" for k, (text, width) in
                       enumerate(zip(header, widths)))]
    for row in rows:
        lines.append("  ".join(f"{text:<{width}}" if k == 0 else f"{text:>{width}}" for k, (text, width) in
                               enumerate(zip(row, widths))))
    return "\n".join(lines)


def mw(value):
    return f"{round(value, 2) + 0.0:.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off output folder of a run with the power check")
    parser.add_argument("--netlist", required=True, help="Verilog netlist of the layout that the run read")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty of the cells and macros")
    parser.add_argument("--top", default="cfr")
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "reg_clk"], help="clock ports")
    args = parser.parse_args()

    try:
        figures, run, failed = read_report(args.signoff)
        instances = read_instances(args.signoff)
        cells = read_liberty(args.liberty)
        netlist = Netlist(args.netlist, args.top)
        unknown = sorted({cell for cell in netlist.cells.values() if cell not in cells})
        if unknown:
            raise InputError(f"no Liberty cell for {', '.join(unknown[:5])}")
        netlist.connect(lambda master: Outputs(cells.get(master)))
        missing = [port for port in args.clocks if port not in netlist.ports]
        if missing:
            raise InputError(f"{args.netlist}: no clock port {', '.join(missing)}")
        plain = {name.replace("\\", ""): name for name in netlist.cells}
        absent = [name for name in plain if name not in instances]
        if absent:
            raise InputError(f"{len(absent)} netlist instances are not in instances.tsv, such as {absent[0]}")
        # Taps and fill are in the layout but not in the netlist, and have no Liberty. Any other cell that the
        # netlist lacks means that the run read another layout.
        strange = [name for name, row in instances.items() if name not in plain and row[0] in cells
                   and (cells[row[0]].outputs or cells[row[0]].macro)]
        if strange:
            raise InputError(f"{len(strange)} cells of instances.tsv with outputs are not in the netlist, such as "
                             f"{strange[0]}")
    except (InputError, NetlistError, UnicodeDecodeError) as error:
        print(f"power_split: cannot read: {error}", file=sys.stderr)
        return 1

    clock_cells, clock_others = clock_network(netlist, cells, args.clocks)
    clock_cells = {name.replace("\\", "") for name in clock_cells}

    def group_of(name, master):
        cell = cells.get(master)
        if cell is None or not cell.outputs and not cell.macro:
            return "physical"
        if cell.macro:
            return "macros"
        if name in clock_cells:
            return "clock network"
        return "registers" if cell.sequential and not cell.clock_gate else "combinational"

    group = {name: group_of(name, row[0]) for name, row in instances.items()}
    total_tsv = sum(row[4] for row in instances.values())
    total = figures.get("power_mw", total_tsv)
    source = "report.json" if "power_mw" in figures else "instances.tsv"

    def share(value):
        return f"{round(100 * value / total, 1) + 0.0:.1f}"

    # Sign-off adds a fixed power to each macro instance (power.macro_mw) after the instances are written.
    macro_tsv = sum(row[4] for inst, row in instances.items() if group[inst] == "macros")
    allowance = figures.get("macro_power_mw", macro_tsv) - macro_tsv

    # TOTAL
    print(f"run: {run or 'no description in report.json'}")
    for item in failed:
        print(f"failed in the run: {item}")
    print(f"total {total:.2f} mW ({source}); instances.tsv sums to {total_tsv:.2f} mW over {len(instances)} "
          f"instances")
    for column, (kind, key) in enumerate(KIND_FIGURES, 1):
        value = figures.get(key, sum(row[column] for row in instances.values()))
        print(f"  {kind:10} {value:8.2f} mW  {share(value):>5} %  "
              f"({'report.json' if key in figures else 'instances.tsv'})")
    if abs(allowance) >= 0.005:
        print(f"  {'macro add':10} {allowance:8.2f} mW  {share(allowance):>5} %  (report.json's macros less "
              f"instances.tsv's: the fixed macro power of the configuration, in no instance)")

    # GROUPS
    print()
    print("POWER BY GROUP")
    rows = []
    for name, key in GROUP_FIGURES + [("physical", None)]:
        members = [row for inst, row in instances.items() if group[inst] == name]
        summed = sum(row[4] for row in members)
        if key in figures:
            value, origin = figures[key], "report.json"
        else:
            value, origin = summed, "instances.tsv"
        if name == "pads" and not members and not value:
            continue
        rows.append((name, str(len(members)), mw(value), share(value), mw(summed), origin))
    print(table(rows, ("group", "cells", "mW", "%", "tsv mW", "figure from"), (14, 7, 8, 6, 8, 12)))
    if abs(allowance) >= 0.005:
        print(f"The macros' figure holds {allowance:.2f} mW that sign-off adds to the macro instances from the "
              f"configuration (power.macro_mw), besides their Liberty power of {macro_tsv:.2f} mW.")
    gates = [inst for inst in clock_cells if cells[instances[inst][0]].clock_gate]
    gate_power = sum(instances[inst][4] for inst in gates)
    tree_power = sum(instances[inst][4] for inst in clock_cells) - gate_power
    print(f"The clock network is traced from {', '.join(args.clocks)} through buffers, inverters and clock gates: "
          f"{len(clock_cells) - len(gates)} buffers and inverters ({tree_power:.2f} mW) and {len(gates)} clock "
          f"gates ({gate_power:.2f} mW).")
    print("Each clock gate counts in the clock network with its own latch, as in the sign-off figures. The clock "
          "pins' internal power of registers and macros stays in their groups, because instances.tsv gives one "
          "figure an instance.")
    if clock_others:
        print(f"{len(clock_others)} other cells take a clock net and are counted by their kind, such as "
              f"{sorted(clock_others)[0]}.")

    # LARGEST SWITCHING
    def largest(title, chosen):
        print()
        print(title)
        rows = []
        ranked = sorted(chosen, key=lambda item: -item[1][2])[:LARGEST]
        for rank, (name, row) in enumerate(ranked, 1):
            rows.append(driven_row(rank, name, row))
        print(table(rows, ("#", "sw mW", "tot mW", "cell", "group", "fanout", "instance", "net driven"),
                    (3, 6, 6, 14, 13, 6, 0, 0)))

    def driven_row(rank, name, row):
        drives = []
        if name in plain:
            outputs = Outputs(cells[row[0]])
            drives = [(net, len(netlist.loads.get(net, []))) for pin, net in netlist.pins[plain[name]].items()
                      if pin in outputs]
        drives.sort(key=lambda item: -item[1])
        net, fanout = drives[0] if drives else ("-", 0)
        net = net.replace("\\", "") + (f" (+{len(drives) - 1} nets)" if len(drives) > 1 else "")
        return (str(rank), mw(row[2]), mw(row[4]), short(row[0]), group[name], str(fanout), name, net)

    largest(f"LARGEST SWITCHING POWER ({LARGEST} instances; an instance's switching power is that of the nets it "
            f"drives)", instances.items())
    largest(f"LARGEST SWITCHING POWER OFF THE CLOCK NETWORK ({LARGEST} instances)",
            [item for item in instances.items() if group[item[0]] != "clock network"])

    # UNITS
    units = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    added = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, row in instances.items():
        unit = unit_of(name)
        entry = units[unit] if unit else added[prefix_of(name)]
        entry[0] += 1
        for k in range(4):
            entry[k + 1] += row[k + 1]

    def unit_rows(entries):
        return [(name, str(e[0]), mw(e[1]), mw(e[2]), mw(e[3]), mw(e[4]), share(e[4]))
                for name, e in sorted(entries.items(), key=lambda item: -item[1][4])]

    header = ("unit", "cells", "int mW", "sw mW", "leak mW", "tot mW", "%")
    widths = (24, 7, 8, 8, 8, 8, 5)
    print()
    print("POWER BY UNIT (synthesized cells by instance path, macros at their Liberty power; % of the total)")
    print(table(unit_rows(units), header, widths))
    print()
    print("CELLS ADDED OUTSIDE THE UNITS (by name prefix: layout, repair, scan and ECO)")
    print(table(unit_rows(added), ("prefix",) + header[1:], widths))

    lanes = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, row in instances.items():
        parts = name.split(".")
        if len(parts) > 3 and parts[0] in SPLIT_UNITS and parts[1].startswith("u_lane"):
            block = re.sub(r"\[\d+\]", "[*]", parts[2])
            entry = lanes[block]
            entry[0] += 1
            for k in range(4):
                entry[k + 1] += row[k + 1]
    print()
    print(f"POWER INSIDE THE STAGE LANES (blocks summed over the four lanes of {' and '.join(SPLIT_UNITS)})")
    print(table(unit_rows(lanes), ("block",) + header[1:], widths))

    # ORIGIN
    origin = collections.defaultdict(lambda: [0, 0.0])
    for name, row in instances.items():
        cell = cells.get(row[0])
        kind = group[name]
        if kind == "macros":
            key = "macros, Liberty power"
        elif kind == "physical":
            key = kind
        elif kind == "clock network":
            key = "clock gates" if cell.clock_gate else "clock tree buffers and inverters"
        elif unit_of(name) is None:
            key = (f"layout buffers and inverters: {prefix_of(name)}" if cell.buffer else
                   f"layout logic: {prefix_of(name)}")
        elif kind == "registers":
            key = "synthesized registers"
        else:
            key = "synthesized buffers and inverters" if cell.buffer else "synthesized logic"
        origin[key][0] += 1
        origin[key][1] += row[4]
    if abs(allowance) >= 0.005:
        origin["macros, fixed power of the configuration"] = [0, allowance]
    buffers = sum(e[1] for key, e in origin.items() if key.startswith("layout buffers"))
    buffer_count = sum(e[0] for key, e in origin.items() if key.startswith("layout buffers"))
    print()
    print("BUFFERS ADDED BY THE LAYOUT AGAINST LOGIC")
    rows = [(key, str(e[0]), mw(e[1]), share(e[1])) for key, e in sorted(origin.items(), key=lambda item: -item[1][1])]
    print(table(rows, ("origin", "cells", "mW", "%"), (44, 7, 8, 5)))
    print(f"Buffers and inverters added after synthesis on data nets (placement, repair, scan and ECO): "
          f"{buffer_count} cells, {buffers:.2f} mW ({share(buffers)} % of the total).")
    return 0


if __name__ == "__main__":
    sys.exit(main())
