#!/usr/bin/env python3

import argparse
import csv
import os
import sys


def fail(message):
    print(f"skew_table: {message}", file=sys.stderr)
    sys.exit(1)


# STAGE TABLES
def read_table(path, key):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        fail(f"{path} holds no rows")
    return {row[key]: row for row in rows}


class Stage:
    def __init__(self, folder, name):
        self.name = name
        self.sinks = read_table(os.path.join(folder, f"{name}_sinks.tsv"), "pin")
        self.cells = read_table(os.path.join(folder, f"{name}_cells.tsv"), "instance")
        self.nets = read_table(os.path.join(folder, f"{name}_nets.tsv"), "driver")
        self.parasitics = {}

    # Tree cells from the first below the port down to the sink's driver.
    def path(self, pin):
        if pin not in self.sinks:
            fail(f"{pin} is no sink at the {self.name} stage")
        cells = []
        driver = self.sinks[pin]["driver"]
        while driver != "core_clk":
            cells.append(driver)
            driver = self.cells[driver]["driver"]
        return cells[::-1]

    def registers(self):
        return [row for row in self.sinks.values() if row["kind"] == "register"]

    def cell_delay(self, instance):
        row = self.cells.get(instance)
        if row is None:
            return None
        return float(row["output_arrival"]) - float(row["input_arrival"])

    def wire_delay(self, instance):
        row = self.cells.get(instance)
        return None if row is None else float(row["wire_delay"])

    def output_arrival(self, instance):
        if instance == "core_clk":
            return 0.0
        row = self.cells.get(instance)
        return None if row is None else float(row["output_arrival"])


# PARASITICS
# Total capacitance, coupling capacitance (both fF) and resistance (ohm) of named nets. Names are compared without
# the escapes that the SPEF keeps.
def read_spef(path, names):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    wanted = {}
    found = {}
    in_map = False
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith(("*D_NET", "*PORTS")):
                    in_map = False
                else:
                    fields = line.split()
                    if len(fields) == 2 and fields[1].replace("\\", "") in names:
                        wanted[fields[0]] = fields[1].replace("\\", "")
                    continue
            if line.startswith("*D_NET"):
                fields = line.split()
                name = wanted.get(fields[1], fields[1].replace("\\", ""))
                net = name if name in names else None
                if net:
                    found[net] = {"cap": float(fields[2]) * 1000.0, "coupling": 0.0, "resistance": 0.0}
                section = None
                continue
            if net is None:
                continue
            if line.startswith(("*CAP", "*RES", "*CONN")):
                section = line.split()[0]
                continue
            if line.startswith("*END"):
                net = None
                continue
            fields = line.split()
            if section == "*CAP" and len(fields) == 4:
                found[net]["coupling"] += float(fields[3]) * 1000.0
            elif section == "*RES" and len(fields) == 4:
                found[net]["resistance"] += float(fields[3])
    missing = sorted(set(names) - set(found))
    if missing:
        fail(f"{path} has no parasitics for {len(missing)} nets, first {missing[0]}")
    return found


# FORMATTING
def number(value, digits=3, sign=False):
    if value is None or value == "":
        return "-"
    return f"{float(value):{'+' if sign else ''}.{digits}f}"


def short_name(name, width=46):
    return name if len(name) <= width else name[:width - 3] + "..."


def write_text(path, lines):
    with open(path + ".tmp", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(path + ".tmp", path)


def table(header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    lines = ["  ".join(str(item).ljust(width) for item, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip())
    return lines


# PATH WALK
# One line for the clock port and one per tree cell on a sink's path at the last stage. What a line adds at a later
# stage is the change, against the first stage, of the time from its input to the input of the next cell on the
# path (the sink for the last): its own delay and its net's wire. A cell that the first stage lacks, such as a
# split copy, adds nothing itself, and the line above it carries the whole change, so that the lines sum to the
# sink's change.
def input_arrival(stage, instance, pin):
    if instance == "core_clk":
        return 0.0
    if instance is None:
        return float(stage.sinks[pin]["arrival"])
    row = stage.cells.get(instance)
    return None if row is None else float(row["input_arrival"])


def path_rows(stages, pin):
    first, last = stages[0], stages[-1]
    cells = ["core_clk"] + last.path(pin)
    rows = []
    for index, instance in enumerate(cells):
        following = [name for name in cells[index + 1:] if name in first.cells] + [None]
        added = []
        for stage in stages[1:]:
            start = [input_arrival(item, instance, pin) for item in (first, stage)]
            end = [input_arrival(item, following[0], pin) for item in (first, stage)]
            added.append(None if None in start + end else (end[1] - start[1]) - (end[0] - start[0]))
        port = instance == "core_clk"
        nets = [stage.nets.get(instance) for stage in stages]
        net = last.nets[instance]
        parasitics = [stage.parasitics.get(net["net"]) for stage in stages]
        cell = last.cells.get(instance)
        note = f"{net['diodes']} antenna diodes at {last.name}" if net["diodes"] != "0" else ""
        if not port and instance not in first.cells:
            note = ", ".join(item for item in (f"new at {last.name}", note) if item)
        elif not port and first.cells[instance]["driver"] != cell["driver"]:
            note = ", ".join(item for item in (f"driven by {first.cells[instance]['driver']} at {first.name}", note)
                             if item)
        rows.append({
            "level": "0" if port else cell["level"],
            "instance": "core_clk port" if port else instance,
            "cell": "port" if port else cell["cell"].replace("sky130_fd_sc_hd__", ""),
            "place": "-" if port else f"{float(cell['x']):.0f},{float(cell['y']):.0f}",
            "arrivals": [0.0 if port else stage.output_arrival(instance) for stage in stages],
            "delays": [None if port else stage.cell_delay(instance) for stage in stages],
            "input_slew": [None if port or instance not in stage.cells else stage.cells[instance]["input_slew"]
                           for stage in stages],
            "added": added,
            "net": net["net"],
            "fanout": [item["fanout"] if item else None for item in nets],
            "bbox": net["bbox_um"],
            "routed": net["routed_um"],
            "layers": net["layers"],
            "rule": net["rule"],
            "wire_cap": [item["wire_cap_ff"] if item else None for item in nets],
            "coupling": [item["coupling"] if item else None for item in parasitics],
            "resistance": [item["resistance"] if item else None for item in parasitics],
            "note": note,
        })
    sink_arrivals = [float(stage.sinks[pin]["arrival"]) for stage in stages]
    return rows, sink_arrivals


# Whether a tree cell, or any cell above it, stands inside the box.
def behind_box(stage, driver, box):
    _, x0, y0, x1, y1 = box
    while driver != "core_clk":
        cell = stage.cells[driver]
        if x0 <= float(cell["x"]) <= x1 and y0 <= float(cell["y"]) <= y1:
            return True
        driver = cell["driver"]
    return False


def joined(values, digits=3):
    return "/".join(number(value, digits) for value in values)


def path_lines(stages, pin, title):
    first, last = stages[0], stages[-1]
    rows, sink_arrivals = path_rows(stages, pin)
    names = "/".join(stage.name for stage in stages)
    later = [stage.name for stage in stages[1:]]
    lines = [f"{title}: {pin}",
             f"  region {last.sinks[pin]['region']}, level {last.sinks[pin]['level']}, arrival "
             + ", ".join(f"{stage.name} {value:.3f}" for stage, value in zip(stages, sink_arrivals))
             + " ns", ""]
    header = (["lvl", "cell instance", "kind", "x,y um", f"out ns {names}", f"delay ns {names}",
               f"in slew ns {names}"] + [f"added {name}" for name in later]
              + [f"fanout {names}", "box um", "routed um", f"cap fF {names}", f"coupling fF {names}",
                 f"R ohm {names}", "rule", "layers um", "note"])
    body = []
    for row in rows:
        body.append([row["level"], short_name(row["instance"]), row["cell"], row["place"], joined(row["arrivals"]),
                     joined(row["delays"]), joined(row["input_slew"])]
                    + [number(value, sign=True) for value in row["added"]]
                    + ["/".join(item or "-" for item in row["fanout"]), number(row["bbox"], 0),
                       number(row["routed"], 0), joined(row["wire_cap"], 1), joined(row["coupling"], 1),
                       joined(row["resistance"], 0), row["rule"] or "-", row["layers"] or "-", row["note"]])
    lines += ["  " + line for line in table(header, body)]
    for position, name in enumerate(later):
        total = sum(row["added"][position] for row in rows if row["added"][position] is not None)
        lines.append(f"  added along the path at {name}: {total:+.3f} ns, sink against {first.name}: "
                     f"{sink_arrivals[position + 1] - sink_arrivals[0]:+.3f} ns")
    lines.append("")
    return lines, rows


def main():
    parser = argparse.ArgumentParser(
        description="Compare core_clk sink arrivals and clock paths of one layout between flow stages.")
    parser.add_argument("--folder", required=True, help="folder of the stage tables, which takes the results")
    parser.add_argument("--stages", nargs="+", required=True, help="stages in flow order, the first the reference")
    parser.add_argument("--spef", action="append", default=[], metavar="STAGE=FILE",
                        help="parasitics of a stage, for the resistance and coupling of the tree nets")
    parser.add_argument("--regions", nargs="+", required=True, help="regions whose latest registers are walked")
    parser.add_argument("--latest", type=int, default=5, help="latest registers listed per region")
    parser.add_argument("--pin", action="append", default=[], help="a register clock pin whose path is walked too")
    parser.add_argument("--box", action="append", default=[], metavar="NAME=X0,Y0,X1,Y1",
                        help="an area in um whose tree nets, by the place of their driver, are summed apart")
    options = parser.parse_args()
    if len(options.stages) < 2:
        fail("give at least two stages")

    stages = [Stage(options.folder, name) for name in options.stages]
    first, last = stages[0], stages[-1]
    boxes = []
    for item in options.box:
        name, _, corners = item.partition("=")
        try:
            x0, y0, x1, y1 = (float(value) for value in corners.split(","))
        except ValueError:
            fail(f"--box {item}: expected NAME=X0,Y0,X1,Y1 in um")
        boxes.append((name, x0, y0, x1, y1))
    spef_files = {}
    for item in options.spef:
        name, _, path = item.partition("=")
        if name not in options.stages or not path:
            fail(f"--spef {item}: expected STAGE=FILE with one of the stages")
        spef_files[name] = path

    names_all = "/".join(stage.name for stage in stages)

    # SKEW BY STAGE
    summary = []
    for stage in stages:
        registers = stage.registers()
        arrivals = sorted(float(row["arrival"]) for row in registers)
        earliest = min(registers, key=lambda row: float(row["arrival"]))
        latest = max(registers, key=lambda row: float(row["arrival"]))
        summary.append([stage.name, len(registers), number(arrivals[0]), number(arrivals[-1]),
                        number(arrivals[-1] - arrivals[0]), short_name(earliest["pin"], 60),
                        short_name(latest["pin"], 60)])
    summary_lines = table(["stage", "registers", "earliest ns", "latest ns", "skew ns", "earliest register",
                           "latest register"], summary)

    # REGISTERS BELOW AN AREA
    # Registers with a tree net driven from inside a box on their path at the last stage, against all others.
    below_lines = []
    box_groups = {}
    for box in boxes:
        name = box[0]
        groups = {True: [], False: []}
        box_groups[name] = groups
        for row in last.registers():
            groups[behind_box(last, row["driver"], box)].append(row["pin"])
        rows = []
        for stage in stages:
            row = [stage.name]
            for group in (True, False):
                arrivals = [float(stage.sinks[pin]["arrival"]) for pin in groups[group]]
                changes = [float(stage.sinks[pin]["arrival"]) - float(first.sinks[pin]["arrival"])
                           for pin in groups[group]]
                row += [len(arrivals), number(sum(changes) / len(changes) if changes else None, 3, True),
                        number(min(arrivals) if arrivals else None), number(max(arrivals) if arrivals else None)]
            rows.append(row)
        below_lines += [f"registers with a tree net driven from {name} on their path, against the others", ""]
        below_lines += table(["stage", "below", f"change from {first.name}", "earliest ns", "latest ns", "others",
                              f"change from {first.name}", "earliest ns", "latest ns"], rows)
        below_lines.append("")

    # LATEST REGISTERS
    sink_lines = []
    walked = []
    for region in options.regions:
        registers = [row for row in last.registers() if row["region"] == region]
        if not registers:
            fail(f"no register of the {last.name} stage lies in region {region}")
        registers.sort(key=lambda row: -float(row["arrival"]))
        rows = []
        for row in registers[:options.latest]:
            pin = row["pin"]
            arrivals = []
            for stage in stages:
                if pin not in stage.sinks:
                    fail(f"{pin} is no sink at the {stage.name} stage")
                arrivals.append(float(stage.sinks[pin]["arrival"]))
            rows.append([short_name(pin, 70), row["level"], short_name(row["driver"], 40)]
                        + [number(value) for value in arrivals]
                        + [number(arrivals[-1] - arrivals[0], sign=True)])
        sink_lines += [f"{region}: {len(registers)} registers, latest {options.latest}", ""]
        sink_lines += table(["register clock pin", "level", "driver"] + [f"{stage.name} ns" for stage in stages]
                            + [f"{last.name} - {first.name}"], rows)
        sink_lines.append("")
        walked.append((f"latest of {region}", registers[0]["pin"]))
    for stage in reversed(stages):
        earliest = min(stage.registers(), key=lambda row: float(row["arrival"]))["pin"]
        if earliest not in [pin for _, pin in walked]:
            walked.append((f"earliest register at {stage.name}", earliest))
    for pin in options.pin:
        if pin not in last.sinks:
            fail(f"{pin} is no sink at the {last.name} stage")
        if pin not in [item for _, item in walked]:
            walked.append(("named register", pin))
    for name, groups in box_groups.items():
        if groups[False]:
            latest = max(groups[False], key=lambda pin: float(last.sinks[pin]["arrival"]))
            walked.append((f"latest register without a net from {name}", latest))

    # PARASITICS
    for stage in stages:
        if stage.name in spef_files:
            stage.parasitics = read_spef(spef_files[stage.name], {row["net"] for row in stage.nets.values()})

    # PATHS
    path_text = []
    net_entries = {}
    for title, pin in walked:
        lines, rows = path_lines(stages, pin, title)
        path_text += lines
        for row in rows:
            entry = net_entries.setdefault(row["net"], {"row": row, "paths": []})
            entry["paths"].append(title)

    # NETS
    # Each net on a walked path, by the delay that it adds at the last stage.
    below = {}
    for row in last.registers():
        driver = row["driver"]
        while driver != "core_clk":
            below[driver] = below.get(driver, 0) + 1
            driver = last.cells[driver]["driver"]
    later = [stage.name for stage in stages[1:]]
    ranked = sorted(net_entries.items(),
                    key=lambda item: -(item[1]["row"]["added"][-1] if item[1]["row"]["added"][-1] is not None
                                       else -1.0))
    net_rows = []
    for net, entry in ranked:
        row = entry["row"]
        net_rows.append([short_name(net, 44), short_name(row["instance"], 38), row["cell"],
                         below.get(row["instance"], 0)] + [number(value, sign=True) for value in row["added"]]
                        + [joined(row["delays"]), joined(row["input_slew"]),
                           "/".join(item or "-" for item in row["fanout"]), number(row["bbox"], 0),
                           number(row["routed"], 0), joined(row["wire_cap"], 1), joined(row["coupling"], 1),
                           row["rule"] or "-", "; ".join(entry["paths"])])
    net_lines = table(["net", "driver", "kind", "registers below"] + [f"added {name}" for name in later]
                      + [f"delay ns {names_all}", f"in slew ns {names_all}", f"fanout {names_all}", "box um",
                         "routed um", f"cap fF {names_all}", f"coupling fF {names_all}", "rule", "on the path of"],
                      net_rows)

    # TREE NETS BY AREA
    # Every tree net but the port's, by the place of its driver at the last stage: its wire capacitance at each
    # stage against the first, and the share of coupling in it where a stage has a SPEF.
    areas = {}
    for driver, net in last.nets.items():
        if driver == "core_clk" or not net["routed_um"]:
            continue
        cell = last.cells[driver]
        x, y = float(cell["x"]), float(cell["y"])
        area_names = [cell["region"] or "outside the regions"]
        area_names += [name for name, x0, y0, x1, y1 in boxes if x0 <= x <= x1 and y0 <= y <= y1]
        for name in area_names:
            area = areas.setdefault(name, {"nets": 0, "routed": 0.0, "cap": [0.0] * len(stages),
                                           "coupling": [0.0] * len(stages), "compared": 0})
            if not all(driver in stage.nets for stage in stages):
                continue
            area["nets"] += 1
            area["routed"] += float(net["routed_um"])
            for position, stage in enumerate(stages):
                area["cap"][position] += float(stage.nets[driver]["wire_cap_ff"])
                parasitics = stage.parasitics.get(stage.nets[driver]["net"])
                if parasitics:
                    area["coupling"][position] += parasitics["coupling"]
    area_rows = []
    box_names = [box[0] for box in boxes]
    for name in sorted(areas, key=lambda item: (item in box_names, item)):
        area = areas[name]
        row = [name, area["nets"], number(area["routed"], 0), joined(area["cap"], 0)]
        for position, stage in enumerate(stages[1:], 1):
            row.append(number(area["cap"][position] / area["cap"][0], 2) if area["cap"][0] else "-")
        row.append("/".join(number(coupling / cap, 2) if stage.parasitics and cap else "-"
                            for stage, coupling, cap in zip(stages, area["coupling"], area["cap"])))
        area_rows.append(row)
    area_lines = table(["area of the driver", "nets", f"routed um {last.name}", f"cap fF {names_all}"]
                       + [f"cap {stage.name} / {first.name}" for stage in stages[1:]]
                       + [f"coupling share {names_all}"], area_rows)

    # TREE CHANGES
    # Tree cells that a later stage added, moved, resized or hung on another driver, against the first stage.
    change_rows = []
    for stage in stages[1:]:
        for instance, cell in sorted(stage.cells.items()):
            before = first.cells.get(instance)
            if before is None:
                change_rows.append([stage.name, instance, "added", f"{cell['cell']} driven by {cell['driver']}"])
                continue
            if before["driver"] != cell["driver"]:
                change_rows.append([stage.name, instance, "driver", f"{before['driver']} to {cell['driver']}"])
            if before["cell"] != cell["cell"]:
                change_rows.append([stage.name, instance, "cell", f"{before['cell']} to {cell['cell']}"])
            distance = abs(float(cell["x"]) - float(before["x"])) + abs(float(cell["y"]) - float(before["y"]))
            if distance > 0.0:
                change_rows.append([stage.name, instance, "place", f"{distance:.2f} um"])
        for instance in sorted(set(first.cells) - set(stage.cells)):
            change_rows.append([stage.name, instance, "removed", ""])
    change_lines = table(["stage", "tree cell", "change", f"against {first.name}"], change_rows)

    write_text(os.path.join(options.folder, "skew_sinks.txt"), summary_lines + [""] + sink_lines)
    write_text(os.path.join(options.folder, "skew_changes.txt"), change_lines)
    write_text(os.path.join(options.folder, "skew_areas.txt"), area_lines + [""] + below_lines)
    write_text(os.path.join(options.folder, "skew_paths.txt"), path_text)
    write_text(os.path.join(options.folder, "skew_nets.txt"), net_lines)
    print("\n".join(summary_lines))
    print()
    print("\n".join(net_lines[:14]))
    print()
    print("\n".join(area_lines))
    print()
    print("\n".join(below_lines))
    print(f"skew_table: tables in {options.folder}: skew_sinks.txt, skew_paths.txt, skew_nets.txt, "
          f"skew_areas.txt, skew_changes.txt ({len(change_rows)} tree changes)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
