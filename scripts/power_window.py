#!/usr/bin/env python3
"""Splits a release's power over the workload's window in which both stages run, beside the whole run."""
import argparse
import collections
import math
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, NetlistError, plain  # noqa: E402
from power_split import (InputError, Outputs, clock_network, mw, prefix_of, read_instances, read_liberty,  # noqa: E402
                         read_report, table, unit_of)

TOLERANCE = 0.005
SMALLEST_GROUP = 16
ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
TCL_ESCAPE = re.compile(r"\\(.)")
REGISTER_SUFFIX = re.compile(r"\$_.*$")
BIT_INDEX = re.compile(r"\[\d+\]$")
LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*([{;])|(\})|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;')
TIME_UNITS = {"1ns": 1e-9, "1ps": 1e-12, "1us": 1e-6}
POWER_UNITS = {"1mW": 1e-3, "1uW": 1e-6, "1nW": 1e-9, "1W": 1.0}
SPANS = ("whole", "window")


# INPUTS
def read_activity(folder):
    path = os.path.join(folder, "activity", "activity.tcl")
    activity = {}
    setter = []
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                # The file ends in the loop that hands the figures to the timer, which is checked only for balance.
                if setter or line.startswith("foreach "):
                    if ACTIVITY_LINE.fullmatch(line.strip()):
                        raise InputError(f"{path}:{number}: an activity line after the setter loop")
                    setter.append(line)
                    continue
                if not line.strip():
                    continue
                match = ACTIVITY_LINE.fullmatch(line.strip())
                if not match:
                    raise InputError(f"{path}:{number}: not an activity line")
                try:
                    rate, high = float(match.group(2)), float(match.group(3))
                except ValueError:
                    raise InputError(f"{path}:{number}: a figure is not a number") from None
                if not (math.isfinite(rate) and rate >= 0 and 0 <= high <= 1):
                    raise InputError(f"{path}:{number}: activity out of range")
                activity[TCL_ESCAPE.sub(r"\1", match.group(1))] = (rate, high)
    except OSError as error:
        raise InputError(str(error)) from None
    if not activity:
        raise InputError(f"{path}: no activity")
    text = "".join(setter).replace("\\\\", "").replace("\\{", "").replace("\\}", "")
    if not setter or text.count("{") != text.count("}"):
        raise InputError(f"{path}: the setter loop at the end is missing or cut short")
    return activity


def read_config(path):
    """The sign-off configuration with its includes, the including file winning."""
    try:
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise InputError(f"{path}: {error}") from None
    includes = data.pop("include", [])
    merged = {}
    for include in [includes] if isinstance(includes, str) else includes:
        if not os.path.exists(include):
            include = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(path))), include)
        merge(merged, read_config(include))
    merge(merged, data)
    return merged


def merge(into, data):
    for key, value in data.items():
        if isinstance(value, dict) and isinstance(into.get(key), dict):
            merge(into[key], value)
        else:
            into[key] = value


def read_clock_pins(paths):
    """Clock pins of every cell, each with its internal_power groups as (when, rise energies, fall energies) in
    joules, and the library's energy unit."""
    pins = collections.defaultdict(dict)
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise InputError(str(error)) from None
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"\\\s*\n", " ", text)
        units = {}
        stack = []
        cell = pin = None
        clock = False
        powers = []
        power = None
        for match in LIBERTY_TOKEN.finditer(text):
            group, arguments, end, close, attribute, value = match.groups()
            if group and end == "{":
                stack.append(group)
                name = arguments.strip().strip('"')
                if group == "cell" and len(stack) == 2:
                    cell = name
                elif group == "pin" and len(stack) == 3:
                    pin, clock, powers = name, False, []
                elif group == "internal_power" and pin is not None and len(stack) == 4:
                    power = {"when": None, "rise_power": None, "fall_power": None}
                elif power is not None and len(stack) == 5:
                    power["table"] = group
                    power["template"] = name
            elif group:
                if power is not None and group == "values" and len(stack) == 5:
                    power[power["table"]] = [float(number) for number in re.split(r"[\s,\"]+", arguments) if number]
            elif close:
                if not stack:
                    raise InputError(f"{path}: '}}' outside any group")
                closed = stack.pop()
                if closed == "internal_power" and power is not None:
                    powers.append(power)
                    power = None
                elif closed == "pin" and len(stack) == 2:
                    if clock:
                        pins[cell][pin] = powers
                    pin = None
                elif closed == "cell":
                    cell = None
            else:
                value = value.strip().strip('"')
                if len(stack) == 1 and attribute in ("time_unit", "leakage_power_unit"):
                    units[attribute] = value
                elif len(stack) == 3 and pin is not None and attribute == "clock" and value == "true":
                    clock = True
                elif len(stack) == 4 and power is not None and attribute == "when":
                    power["when"] = value
        if stack:
            raise InputError(f"{path}: ends inside a group")
        if units.get("time_unit") not in TIME_UNITS or units.get("leakage_power_unit") not in POWER_UNITS:
            raise InputError(f"{path}: time or power unit not read ({units})")
        # Internal energies are in the power unit times the time unit (1 mW x 1 ns = 1 pJ).
        joule = TIME_UNITS[units["time_unit"]] * POWER_UNITS[units["leakage_power_unit"]]
        for cell_pins in pins.values():
            for groups in cell_pins.values():
                for entry in groups:
                    if "joule" not in entry:
                        entry["joule"] = joule
    return pins


# ACTIVITY LOOKUPS
def rate_of(activity, span, name):
    if name not in activity:
        raise InputError(f"{span}: no activity for {name}")
    return activity[name]


def when_probability(condition, instance, activity, span):
    """Probability of a when condition, a product of pin literals, taking the pins as independent."""
    probability = 1.0
    for literal in condition.split("&"):
        literal = literal.strip()
        negated = literal.startswith("!")
        pin = literal.lstrip("!").strip()
        if not re.fullmatch(r"\w+", pin):
            raise InputError(f"cannot read the when condition '{condition}'")
        high = rate_of(activity, span, f"{instance}.{pin}")[1]
        probability *= 1 - high if negated else high
    return probability


def clock_energy(groups, instance, activity, span):
    """Energy a toggle of a clock pin: the mean of rise and fall over the when states, each by its probability."""
    weighted = 0.0
    weights = 0.0
    unconditioned = []
    for entry in groups:
        if entry["rise_power"] is None or entry["fall_power"] is None:
            raise InputError(f"{instance}: an internal_power group without rise_power and fall_power")
        if len(set(entry["rise_power"])) > 1 or len(set(entry["fall_power"])) > 1:
            raise InputError(f"{instance}: the clock pin's internal power is a table, not a scalar")
        energy = (sum(entry["rise_power"]) / len(entry["rise_power"]) +
                  sum(entry["fall_power"]) / len(entry["fall_power"])) / 2 * entry["joule"]
        if entry["when"] is None:
            unconditioned.append(energy)
            continue
        probability = when_probability(entry["when"], instance, activity, span)
        weighted += probability * energy
        weights += probability
    if unconditioned:
        rest = max(0.0, 1 - weights)
        weighted += rest * sum(unconditioned) / len(unconditioned)
        weights += rest
    if weights <= 0:
        raise InputError(f"{instance}: no internal power state of the clock pin has any probability")
    return weighted / weights


# CHECKS
def agree(label, value, reference, failures):
    if abs(value - reference) > max(TOLERANCE * abs(reference), 0.005):
        failures.append(f"{label}: {value:.3f} mW against {reference:.3f} mW "
                        f"({100 * (value - reference) / reference if reference else math.inf:+.2f} %)")


def fraction(value):
    return f"{round(value, 3) + 0.0:.3f}"


def register_group(name):
    return BIT_INDEX.sub("", REGISTER_SUFFIX.sub("", name))


def origin_of(name):
    unit = unit_of(name)
    if unit:
        return unit
    return "layout: " + ("spare" if name.startswith("spare_") else prefix_of(name))


def summed(rows, keys):
    return [sum(row[k] for row in rows) for k in keys]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--window", required=True, help="sign-off folder of the power run over the window")
    parser.add_argument("--whole", required=True, help="sign-off folder of the power run over the whole workload")
    parser.add_argument("--netlist", required=True, help="Verilog netlist of the layout that both runs read")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty of the cells and SRAMs")
    parser.add_argument("--config", required=True, help="sign-off configuration that gives power.macro_mw")
    parser.add_argument("--top", default="cfr")
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "reg_clk"], help="clock ports")
    parser.add_argument("--out", required=True, help="report to write")
    args = parser.parse_args()

    try:
        lines = split(args)
    except (InputError, NetlistError, UnicodeDecodeError) as error:
        print(f"power_window: {error}", file=sys.stderr)
        return 1
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out + ".part", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(args.out + ".part", args.out)
    return 0


def split(args):
    folders = {"whole": args.whole, "window": args.window}
    figures, totals, failed, instances, activity = {}, {}, {}, {}, {}
    for span, folder in folders.items():
        figures[span], totals[span], failed[span] = read_report(folder)
        for key in ("power_mw", "sequential_power_mw", "combinational_power_mw", "clock_power_mw",
                    "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "workload_ns"):
            if key not in figures[span]:
                raise InputError(f"{folder}/report.json: no figure {key}")
        instances[span] = read_instances(folder)
        path = os.path.join(folder, "power", "instances.tsv")
        with open(path, "rb") as handle:
            handle.seek(-1, os.SEEK_END)
            if handle.read(1) != b"\n":
                raise InputError(f"{path}: the last line is cut short")
        activity[span] = read_activity(folder)
    for span, other in (("window", "whole"), ("whole", "window")):
        lost = [name for name in instances[other] if name not in instances[span]]
        if lost:
            raise InputError(f"{span}: {len(lost)} instances of the {other} run are missing from "
                             f"{folders[span]}/power/instances.tsv, such as {lost[0]}")
    names = instances["window"]

    macro_mw = read_config(args.config).get("power", {}).get("macro_mw")
    if not isinstance(macro_mw, dict) or not macro_mw:
        raise InputError(f"{args.config}: no power.macro_mw")

    cells = read_liberty(args.liberty)
    clock_pins = read_clock_pins(args.liberty)
    netlist = Netlist(args.netlist, args.top)
    unknown = sorted({cell for cell in netlist.cells.values() if cell not in cells})
    if unknown:
        raise InputError(f"no Liberty cell for {', '.join(unknown[:5])}")
    netlist.connect(lambda master: Outputs(cells.get(master)))
    missing = [port for port in args.clocks if port not in netlist.ports]
    if missing:
        raise InputError(f"{args.netlist}: no clock port {', '.join(missing)}")
    absent = [name for name in netlist.cells if plain(name) not in names]
    if absent:
        raise InputError(f"{len(absent)} netlist instances are not in instances.tsv, such as {plain(absent[0])}")
    strange = [name for name, row in names.items() if name not in netlist.by_plain and row[0] in cells
               and (cells[row[0]].outputs or cells[row[0]].macro)]
    if strange:
        raise InputError(f"{len(strange)} cells of instances.tsv with outputs are not in the netlist, such as "
                         f"{strange[0]}")

    def power(span, name):
        return instances[span][name][4]

    # CLASSES
    clock_cells, clock_others = clock_network(netlist, cells, args.clocks)

    def group_of(name, master):
        cell = cells.get(master)
        if cell is None or not cell.outputs and not cell.macro:
            return "physical"
        if cell.macro:
            return "macros"
        if netlist.by_plain.get(name) in clock_cells:
            return "clock network"
        return "registers" if cell.sequential and not cell.clock_gate else "combinational"

    group = {name: group_of(name, row[0]) for name, row in names.items()}

    # CLOCK TRACE
    def clock_input(instance):
        master = netlist.cells[instance]
        cell = cells[master]
        if cell.clock_gate or cell.sequential or cell.macro:
            found = [pin for pin in clock_pins.get(master, {}) if pin in netlist.pins[instance]]
            if len(found) != 1:
                raise InputError(f"{plain(instance)}: {len(found)} connected clock pins in {master}")
            return found[0]
        return next(iter(cell.inputs))

    traced = {}

    def trace(net):
        """Clock port, nearest clock gate and clock cell count above a net."""
        if net in traced:
            return traced[net]
        driver = netlist.driver.get(net)
        if driver is None:
            result = (None, None, 0)
        elif driver[0] == "PORT":
            result = (driver[1] if driver[1] in args.clocks else None, None, 0)
        elif driver[0] not in clock_cells:
            result = (None, None, 0)
        else:
            root, gate, depth = trace(netlist.pins[driver[0]][clock_input(driver[0])])
            if cells[netlist.cells[driver[0]]].clock_gate:
                gate = driver[0]
            result = (root, gate, depth + 1)
        traced[net] = result
        return result

    def trace_pin(instance):
        pin = clock_input(instance)
        return trace(netlist.pins[instance][pin]), pin

    lines = []
    cycles = {}
    for span in SPANS:
        core = rate_of(activity[span], span, args.clocks[0])[0]
        cycles[span] = core / 2 * figures[span]["workload_ns"] * 1e-9
    clock_rates = {span: {clock: rate_of(activity[span], span, clock)[0] / 2 for clock in args.clocks}
                   for span in SPANS}
    failures = []

    # TOTALS AND GROUPS
    fixed = {}
    macros = sorted(name for name in names if group[name] == "macros")
    for name in macros:
        cell = names[name][0]
        if cell not in macro_mw:
            raise InputError(f"{args.config}: no power.macro_mw for {cell}")
        fixed[name] = float(macro_mw[cell])
    fixed_total = sum(fixed.values())

    lines.append("RUNS")
    for span in SPANS:
        lines.append(f"{span:6}  {folders[span]}: {totals[span]}, {figures[span]['workload_ns']:.0f} ns of "
                     f"activity, {cycles[span]:.0f} core clock cycles")
        for item in failed[span]:
            lines.append(f"{span:6}  failed in the run: {item}")
    lines.append("")
    lines.append("TOTALS AND GROUPS (mW; sign-off's figure, then the sum over instances.tsv)")
    rows = []
    group_keys = [("registers", "sequential_power_mw"), ("combinational", "combinational_power_mw"),
                  ("clock network", "clock_power_mw")]
    sums = {span: collections.Counter() for span in SPANS}
    for span in SPANS:
        for name, row in instances[span].items():
            sums[span][group[name]] += row[4]
            sums[span]["internal"] += row[1]
            sums[span]["switching"] += row[2]
            sums[span]["leakage"] += row[3]
        sums[span]["macros, Liberty"] = sums[span]["macros"]
        sums[span]["macros, fixed"] = fixed_total
        sums[span]["macros"] += fixed_total
        sums[span]["total"] = sum(row[4] for row in instances[span].values()) + fixed_total
    report_keys = [("total", "power_mw"), ("internal", "internal_power_mw"), ("switching", "switching_power_mw"),
                   ("leakage", "leakage_power_mw")] + group_keys + [
                  ("macros, Liberty", None), ("macros, fixed", None), ("macros", "macro_power_mw"),
                  ("physical", None)]
    for label, key in report_keys:
        row = [label]
        for span in SPANS:
            reference = figures[span][key] if key else None
            row += [mw(reference) if key else "-", mw(sums[span][label])]
            if key:
                agree(f"{span}: {label} against sign-off", sums[span][label], reference, failures)
        rows.append(row)
    lines.append(table(rows, ("group", "whole", "sum", "window", "sum"), (16, 8, 8, 8, 8)))
    lines.append(f"The fixed macro power is {fixed_total:.1f} mW in both spans ({len(macros)} macros at "
                 f"{', '.join(f'{value:g} mW for {cell}' for cell, value in sorted(macro_mw.items()))}). Internal and "
                 f"switching power in the sum rows hold no fixed part.")
    for span in SPANS:
        # Sign-off gives the kinds over the Liberty power only, so the fixed part is added to their total.
        kinds = sum(figures[span][key] for key in ("internal_power_mw", "switching_power_mw", "leakage_power_mw"))
        agree(f"{span}: internal, switching and leakage with the fixed macro power against the total",
              kinds + fixed_total, figures[span]["power_mw"], failures)

    # REGISTERS
    registers = sorted(name for name in names if group[name] == "registers")
    register_clock = {}
    for name in registers:
        (root, gate, _), _ = trace_pin(netlist.by_plain[name])
        register_clock[name] = (root, plain(gate) if gate else None)

    def by(key_of, members):
        entries = collections.defaultdict(lambda: [0, 0.0, 0.0])
        for name in members:
            entry = entries[key_of(name)]
            entry[0] += 1
            entry[1] += power("whole", name)
            entry[2] += power("window", name)
        return entries

    def power_table(entries, label, reference_keys, width=44):
        rows = [(name, str(entry[0]), mw(entry[1]), mw(entry[2]))
                for name, entry in sorted(entries.items(), key=lambda item: (-item[1][2], item[0]))]
        totals = summed(entries.values(), (0, 1, 2))
        rows.append(("sum", str(totals[0]), mw(totals[1]), mw(totals[2])))
        for k, span in enumerate(SPANS):
            agree(f"{span}: {label}", totals[k + 1], reference_keys[k], failures)
        return table(rows, (label, "cells", "whole", "window"), (width, 7, 8, 8))

    register_reference = [figures[span]["sequential_power_mw"] for span in SPANS]
    lines.append("")
    lines.append("REGISTERS BY UNIT (mW)")
    lines.append(power_table(by(origin_of, registers), "unit", register_reference))

    def gate_label(name):
        root, gate = register_clock[name]
        if gate:
            return gate
        return f"ungated, {root}" if root else "no clock (tied)"

    lines.append("")
    lines.append("REGISTERS BY CLOCK GATE (each register's clock pin traced back through buffers and inverters; mW)")
    lines.append(power_table(by(lambda name: short_gate(gate_label(name)), registers), "clock gate",
                             register_reference, 52))

    # SRAMS
    lines.append("")
    lines.append("SRAMS BY PORT (mW; the instance's Liberty power split by its clock pins' Liberty power)")
    rows = []
    port_power = {}
    check_rows = []
    for name in macros:
        instance = netlist.by_plain[name]
        master = names[name][0]
        pins = sorted(clock_pins.get(master, {}))
        if not pins:
            raise InputError(f"{master}: no clock pin in the Liberty")
        clock_power = {}
        for span in SPANS:
            for pin in pins:
                toggles = rate_of(activity[span], span, f"{name}.{pin}")[0]
                energy = clock_energy(clock_pins[master][pin], name, activity[span], span)
                clock_power[span, pin] = (toggles, energy * toggles * 1e3, energy)
        parts = name.split(".")
        short_name = ".".join(parts[:-1]) if parts[-1] == "u_macro" else name
        ratio = []
        for span in SPANS:
            clocks = sum(clock_power[span, pin][1] for pin in pins)
            if clocks <= 0:
                raise InputError(f"{span}: {name} has no clock power")
            ratio.append(clocks / instances[span][name][1] if instances[span][name][1] else math.inf)
            split_sum = 0.0
            for pin in pins:
                share = clock_power[span, pin][1] / clocks
                port_power[span, name, pin] = power(span, name) * share
                split_sum += port_power[span, name, pin]
            agree(f"{span}: ports of {name} against its instance", split_sum, power(span, name), failures)
        for pin in pins:
            rows.append((short_name, pin,
                         f"{clock_power['whole', pin][0] / 1e6:.1f}", mw(clock_power["whole", pin][1]),
                         mw(port_power["whole", name, pin]),
                         f"{clock_power['window', pin][0] / 1e6:.1f}", mw(clock_power["window", pin][1]),
                         mw(port_power["window", name, pin]), ""))
        rows.append((short_name, "instance", "", "", mw(power("whole", name)), "", "",
                     mw(power("window", name)), mw(fixed[name])))
        check_rows.append((short_name, short_master(master), f"{1e12 * clock_power['window', pins[0]][2]:.3f}",
                           fraction(ratio[0]), fraction(ratio[1])))
    totals = [sum(power(span, name) for name in macros) for span in SPANS]
    rows.append(("sum", "", "", "", mw(totals[0]), "", "", mw(totals[1]), mw(fixed_total)))
    lines.append(table(rows, ("macro", "port", "Mtgl/s", "clk mW", "whole", "Mtgl/s", "clk mW", "window", "fixed"),
                       (30, 8, 7, 7, 7, 7, 7, 7, 6)))
    for k, span in enumerate(SPANS):
        agree(f"{span}: macros with their fixed power", totals[k] + fixed_total, figures[span]["macro_power_mw"],
              failures)
    lines.append("Mtgl/s is the clock pin's toggle rate and clk mW its Liberty power, the energy a toggle times the "
                 "rate. The energy is read from the internal_power groups of the pin: the mean of its rise_power and "
                 "fall_power tables (scalar; a table with more than one value stops the script), averaged over the "
                 "groups' when states by their probabilities from the high fractions of the select and write pins. "
                 "The fixed column is the configuration's power a macro instance, in no port.")
    lines.append("")
    lines.append(table(check_rows, ("macro", "cell", "pJ/toggle", "clk/int whole", "clk/int window"),
                       (30, 34, 9, 13, 14)))
    lines.append("clk/int is the clock pins' Liberty power over the instance's internal power in instances.tsv.")

    # CLOCK NETWORK
    levels = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    for instance in clock_cells:
        (root, _, depth), _ = trace_pin(instance)
        name = plain(instance)
        entry = levels[root or "untraced", depth + 1]
        entry[1 if cells[netlist.cells[instance]].clock_gate else 0] += 1
        entry[2] += power("whole", name)
        entry[3] += power("window", name)
    untraced = [key for key in levels if key[0] == "untraced"]
    if untraced:
        raise InputError(f"{sum(levels[key][0] + levels[key][1] for key in untraced)} clock network cells do not "
                         f"trace back to a clock port")
    rows = []
    for clock, level in sorted(levels, key=lambda key: (args.clocks.index(key[0]), key[1])):
        entry = levels[clock, level]
        rows.append((clock, str(level), str(entry[0]), str(entry[1]), mw(entry[2]), mw(entry[3])))
    totals = summed(levels.values(), (0, 1, 2, 3))
    rows.append(("sum", "", str(totals[0]), str(totals[1]), mw(totals[2]), mw(totals[3])))
    for k, span in enumerate(SPANS):
        agree(f"{span}: clock network by level", totals[k + 2], figures[span]["clock_power_mw"], failures)
    lines.append("")
    lines.append("CLOCK NETWORK BY LEVEL (level 1 is driven by the clock pin; mW)")
    lines.append(table(rows, ("clock", "level", "buffers", "gates", "whole", "window"), (10, 5, 7, 5, 8, 8)))
    if clock_others:
        lines.append(f"{len(clock_others)} other cells take a clock net and count as logic, such as "
                     f"{plain(sorted(clock_others)[0])}.")

    # COMBINATIONAL
    lines.append("")
    lines.append("COMBINATIONAL BY UNIT (cells added by the layout by name; mW)")
    lines.append(power_table(by(origin_of, [name for name in names if group[name] == "combinational"]), "unit",
                             [figures[span]["combinational_power_mw"] for span in SPANS]))

    # WINDOW: REGISTER LOADS
    window = activity["window"]
    duty = {}
    gate_rates = {}
    for instance in clock_cells:
        cell = cells[netlist.cells[instance]]
        if not cell.clock_gate:
            continue
        name = plain(instance)
        clock_in = rate_of(window, "window", f"{name}.{clock_input(instance)}")[0]
        clock_out = rate_of(window, "window", f"{name}.{next(iter(cell.outputs))}")[0]
        if clock_in <= 0:
            raise InputError(f"window: the clock input of {name} does not toggle")
        gate_rates[name] = (clock_in, clock_out)
        duty[name] = clock_out / clock_in
    members = collections.defaultdict(list)
    for name in registers:
        members[register_group(name)].append(name)
    rows = []
    for label, bits in members.items():
        if len(bits) < SMALLEST_GROUP:
            continue
        shares = []
        for name in bits:
            instance = netlist.by_plain[name]
            cell = cells[netlist.cells[instance]]
            outputs = [pin for pin in ("Q", "Q_N") if pin in cell.outputs and pin in netlist.pins[instance]]
            if not outputs:
                raise InputError(f"{name}: no connected Q or Q_N")
            root = register_clock[name][0]
            if root is None:
                raise InputError(f"{name}: a register of group {label} has no clock")
            toggles = rate_of(window, "window", f"{name}.{outputs[0]}")[0]
            shares.append(toggles / clock_rates["window"][root])
        least = max(shares)
        most = min(1.0, sum(shares))
        gates = {register_clock[name][1] or f"ungated {register_clock[name][0]}" for name in bits}
        gate = gates.pop() if len(gates) == 1 else f"{len(gates)} clocks"
        rows.append((label, len(bits), least, most, gate, sum(power("window", name) for name in bits),
                     sum(power("whole", name) for name in bits)))
    rows.sort(key=lambda row: (row[3], row[2], -row[5]))
    lines.append("")
    lines.append(f"WINDOW: REGISTER GROUPS OF {SMALLEST_GROUP} FLOPS OR MORE (share of its clock's cycles; mW)")
    lines.append(table([(row[0], str(row[1]), fraction(row[2]), fraction(row[3]), fraction(1 - row[3]),
                         fraction(1 - row[2]), fraction(duty[row[4]]) if row[4] in duty else "-", mw(row[5]),
                         mw(row[6]), short_gate(row[4])) for row in rows],
                       ("group", "flops", "load>=", "load<=", "hold>=", "hold<=", "duty", "window", "whole",
                        "clock gate"), (60, 5, 6, 6, 6, 6, 5, 7, 7, 0)))
    lines.append("A group loads a new value in at least the share of cycles in which its busiest bit changes and at "
                 "most the sum over its bits, a bit's changes a cycle being its Q toggle rate over its clock's cycle "
                 "rate. A load of the value already held counts as a hold. Hold is one less load. duty is the "
                 "group's clock gate's enable duty, which also bounds its loads.")
    for label, chosen in (("hold in at least half the window's cycles", [row for row in rows if 1 - row[3] >= 0.5]),
                          ("can hold in half the cycles or more, their busiest bit changing in under half",
                           [row for row in rows if 1 - row[3] < 0.5 <= 1 - row[2]])):
        lines.append(f"{len(chosen)} of {len(rows)} groups {label}: {sum(row[1] for row in chosen)} flops, "
                     f"{sum(row[5] for row in chosen):.2f} mW in the window.")

    # WINDOW: CLOCK GATES
    rows = []
    gate_loads = collections.Counter(gate for _, gate in register_clock.values() if gate)
    for name in sorted(gate_rates, key=natural):
        clock_in, clock_out = gate_rates[name]
        rows.append((short_gate(name), str(gate_loads[name]), f"{clock_in / 1e6:.1f}", f"{clock_out / 1e6:.1f}",
                     fraction(duty[name]), mw(sum(power("window", register) for register in registers
                                                  if register_clock[register][1] == name))))
    lines.append("")
    lines.append("WINDOW: CLOCK GATE DUTIES (GCLK toggle rate over CLK toggle rate)")
    lines.append(table(rows, ("clock gate", "flops", "CLK Mtgl/s", "GCLK Mtgl/s", "duty", "window"),
                       (52, 5, 10, 11, 6, 7)))
    lines.append("A gate is named by the unit that holds it (UNIT.u_clock_gate.u_gate). window is its registers' "
                 "power.")

    # WINDOW: PULSE-TABLE PORTS
    rows = []
    idle = [0.0, 0.0, 0.0]
    for name in macros:
        if "gen_table" not in name:
            continue
        parts = name.split(".")
        stage = parts[0]
        table_index = re.search(r"gen_table\[(\d+)\]", name).group(1)
        for pin in sorted(clock_pins[names[name][0]]):
            port = pin[-1]
            select = 1 - rate_of(window, "window", f"{name}.csb{port}")[1]
            write = 1 - rate_of(window, "window", f"{name}.web{port}")[1] if port == "0" else None
            serves = (f"lane {port} generator {table_index}" + (", register port" if port == "0" else ""))
            rows.append((f"{stage}.gen_table[{table_index}]", port, serves, fraction(select),
                         fraction(write) if write is not None else "-",
                         mw(port_power["window", name, pin]), mw(port_power["window", name, pin] * (1 - select)),
                         mw(port_power["whole", name, pin])))
            idle[0] += port_power["window", name, pin]
            idle[1] += port_power["window", name, pin] * (1 - select)
            idle[2] += port_power["whole", name, pin]
    lines.append("")
    lines.append("WINDOW: PULSE-TABLE PORTS (share of core clock cycles; the port's Liberty power in mW)")
    rows.append(("sum", "", "", "", "", mw(idle[0]), mw(idle[1]), mw(idle[2])))
    lines.append(table(rows, ("table", "port", "serves", "select", "web low", "window", "idle", "whole"),
                       (22, 4, 34, 6, 7, 7, 7, 7)))
    lines.append("select is csbN's low fraction, the cycles with a read or a write. web low is web0's low fraction, "
                 "which bounds the share with a write from above. idle is the port's window power times the share "
                 "of cycles without a select, spent on clock edges that do no access.")

    if failures:
        raise InputError("sums do not match sign-off within 0.5 %:\n  " + "\n  ".join(failures))
    return lines


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def short_master(cell):
    return cell.rsplit("__", 1)[-1] if "__" in cell else cell


def short_gate(name):
    return name[:-len(".u_clock_gate.u_gate")] if name.endswith(".u_clock_gate.u_gate") else name


if __name__ == "__main__":
    sys.exit(main())
