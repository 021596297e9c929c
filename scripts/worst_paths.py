#!/usr/bin/env python3

import argparse
import os
import re
import sys

PIN = re.compile(r"^([\^v])\s+(\S+)\s+\((\S+)\)$")
NUMBER = re.compile(r"-?\d+(\.\d+)?")
KINDS = ("setup", "hold", "recovery", "removal", "gating", "max_delay", "min_delay")


class ReportError(Exception):
    pass


# REPORT LINES
class Line:
    def __init__(self, values, text):
        self.fanout = values.get("Fanout")
        self.cap = values.get("Cap")
        self.slew = values.get("Slew")
        self.delay = values.get("Delay")
        self.time = values.get("Time")
        self.text = text
        match = PIN.match(text)
        self.pin = match.group(2) if match else None
        self.cell = match.group(3) if match else None
        self.label = re.sub(r"^[\^v] ", "", text)

    @property
    def is_driver(self):
        return self.pin is not None and self.fanout is not None

    @property
    def is_load(self):
        return self.pin is not None and self.fanout is None

    @property
    def instance(self):
        return self.pin.rpartition("/")[0] if self.pin and "/" in self.pin else self.pin


def header_columns(line):
    """Each column name of the table header with the position where its right-aligned figures end, and where the
    descriptions start. An edge mark stands left of the Description heading."""
    columns = []
    for match in re.finditer(r"\S+", line):
        if match.group() == "Description" and columns:
            return columns, columns[-1][1]
        columns.append((match.group(), match.end()))
    raise ReportError(f"table header without a Description column: {line.strip()}")


def table_line(line, columns, text_start, number):
    values = {}
    text = ""
    for match in re.finditer(r"\S+", line):
        if match.start() >= text_start:
            text = line[match.start():].strip()
            break
        names = [name for name, end in columns if abs(end - match.end()) <= 1]
        if not NUMBER.fullmatch(match.group()) or len(names) != 1:
            raise ReportError(f"line {number}: {match.group()} stands under no column")
        values[names[0]] = int(match.group()) if names[0] == "Fanout" else float(match.group())
    return Line(values, text)


# PATHS
class Path:
    def __init__(self, start, end, end_note, group, side):
        self.start = start
        self.end = end
        self.end_note = end_note
        self.group = group
        self.side = side
        self.arrival = []
        self.required = []
        self.slack = None

    @property
    def check(self):
        if self.group == "path delay":
            return f"{self.side}_delay"
        for word in ("recovery", "removal", "gating"):
            if word in self.end_note:
                return word
        return "setup" if self.side == "max" else "hold"

    def measure(self):
        if not self.arrival or not self.required or self.slack is None:
            raise ReportError(f"path to {self.end}: incomplete")
        if self.arrival[-1].text != "data arrival time":
            raise ReportError(f"path to {self.end}: no data arrival time")

        # launch side
        edge = self.arrival[0].time if self.arrival[0].text.startswith("clock ") else None
        begin = None
        for index, line in enumerate(self.arrival):
            if line.label == "input external delay":
                begin = index
                self.launch = self.arrival[index - 1].time - edge if edge is not None and index > 0 else None
                break
            if line.is_load and line.instance == self.start:
                begin = index
                self.launch = line.time - edge if edge is not None else None
                break
        if begin is None:
            raise ReportError(f"path to {self.end}: startpoint {self.start} not found on its own path")
        data = self.arrival[begin + 1:-1]
        drivers = [line for line in data if line.is_driver]
        loads = [line for line in data if line.is_load]
        if not drivers or not loads or data[-1] is not loads[-1]:
            raise ReportError(f"path to {self.end}: no cell or endpoint on the data path")
        self.data = self.arrival[-1].time - self.arrival[begin].time
        self.stages = len(drivers) - 1
        self.widest = max(drivers, key=lambda line: line.fanout)
        self.first = drivers[0]
        self.endpoint = loads[-1]
        # Without input pins every driver line holds the wire before it as well, so only the last wire is known.
        self.split = len(loads) > 1 or len(drivers) == 1
        self.cell = sum(line.delay for line in drivers)
        self.wire = sum(line.delay for line in loads)

        # capture side
        edge = self.required[0].time if self.required[0].text.startswith("clock ") else None
        clock_pins = []
        self.pessimism = 0.0
        for line in self.required:
            if line.label == "clock reconvergence pessimism":
                self.pessimism = line.delay
            elif line.pin is not None:
                clock_pins.append(line)
        self.capture = clock_pins[-1].time - edge if clock_pins and edge is not None else None
        self.skew = self.capture - self.launch if self.capture is not None and self.launch is not None else None


def read_paths(path, side):
    try:
        return parse_paths(path, side)
    except ReportError as error:
        message = str(error)
        raise ReportError(message if message.startswith(path) else f"{path}: {message}")
    except (IndexError, TypeError, ValueError) as error:
        raise ReportError(f"{path}: unreadable ({type(error).__name__}: {error})")


def parse_paths(path, side):
    with open(path) as handle:
        lines = handle.read().splitlines()
    paths = []
    current = None
    columns = None
    section = None
    number = 0
    while number < len(lines):
        line = lines[number]
        number += 1
        if line.startswith("Startpoint: "):
            start, _, start_note = line[12:].strip().partition(" (")
            if not start_note:
                number += 1
            end_line = lines[number]
            number += 1
            if not end_line.startswith("Endpoint: "):
                raise ReportError(f"{path}:{number}: Endpoint expected")
            end, _, end_note = end_line[10:].strip().partition(" (")
            if not end_note:
                end_note = lines[number].strip()
                number += 1
            group = lines[number]
            kind = lines[number + 1]
            number += 2
            if not group.startswith("Path Group: ") or not kind.startswith("Path Type: "):
                raise ReportError(f"{path}:{number}: Path Group and Path Type expected")
            if kind.split(": ")[1].strip() != side:
                raise ReportError(f"{path}:{number}: a {kind.split(': ')[1]} path in a {side} report")
            current = Path(start, end, end_note, group[12:].strip(), side)
            paths.append(current)
            columns = None
            section = None
            continue
        if current is None or not line.strip():
            continue
        if "Description" in line.split() and "Time" in line.split():
            columns, text_start = header_columns(line)
            continue
        if set(line.strip()) == {"-"}:
            section = "arrival" if section is None else "summary"
            continue
        if columns is None or section is None:
            raise ReportError(f"{path}:{number}: path lines before the table header")
        entry = table_line(line, columns, text_start, number)
        if section == "arrival":
            if current.arrival and current.arrival[-1].text == "data arrival time":
                section = "required"
            else:
                current.arrival.append(entry)
                continue
        if section == "required":
            current.required.append(entry)
            if entry.text == "data required time":
                section = "done"
            continue
        if section == "summary" and entry.text.startswith("slack"):
            current.slack = entry.time
    for item in paths:
        item.measure()
    return paths


# FOLDERS
def report_folder(folder, mode, corner):
    timing = os.path.join(folder, "timing", mode)
    if not os.path.isdir(timing):
        raise ReportError(f"{timing}: no timing reports for mode {mode}")
    corners = sorted(name for name in os.listdir(timing) if name == corner or name.startswith(corner + "_"))
    if len(corners) != 1:
        known = ", ".join(sorted(os.listdir(timing)))
        raise ReportError(f"{timing}: corner {corner} matches {len(corners)} of {known or 'no corners'}")
    return os.path.join(timing, corners[0])


# Sign-off's own facts file, where the folder has one, gives the worst slack over every endpoint.
def worst_by_signoff(folder, side):
    facts = os.path.join(folder, "sta.tsv")
    if not os.path.exists(facts):
        return None
    with open(facts) as handle:
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if words[:2] == ["worst", side]:
                return float(words[2])
    raise ReportError(f"{facts}: no worst {side} slack")


# OUTPUT
def figure(value):
    return "untimed" if value is None else f"{value:+.4f} ns"


def stages(count):
    return f"{count} stage{'' if count == 1 else 's'} after the startpoint"


def show(rank, path):
    print(f"{rank}. slack {path.slack:+.4f} ns, {path.check}, group {path.group}")
    print(f"   from {path.start} ({path.first.cell})")
    print(f"   to   {path.endpoint.pin} ({path.endpoint.cell})")
    print(f"   clock: launch {figure(path.launch)}, capture {figure(path.capture)}, skew (capture - launch) "
          f"{figure(path.skew)}, pessimism removed {path.pessimism:+.4f} ns")
    if path.split:
        print(f"   data: {path.data:.4f} ns, cell {path.cell:.4f} ns, wire {path.wire:.4f} ns, "
              f"{stages(path.stages)}")
    else:
        print(f"   data: {path.data:.4f} ns, {stages(path.stages)}; cell and wire delay are not split, since the "
              f"report shows no input pins")
    print(f"   largest fanout: {path.widest.fanout} at {path.widest.pin} ({path.widest.cell}, "
          f"{path.widest.cap:.1f} fF)")


def main():
    parser = argparse.ArgumentParser(description="The worst paths of one mode and corner in sign-off's reports.")
    parser.add_argument("folder", help="sign-off's output folder, which holds timing/MODE/CORNER/")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="ss", help="corner folder or its first part (ss, tt, ff)")
    parser.add_argument("--check", choices=("setup", "hold"), default="setup")
    parser.add_argument("--kind", choices=KINDS, help="keep only this check")
    parser.add_argument("-n", "--count", type=int, default=3)
    options = parser.parse_args()

    side = "max" if options.check == "setup" else "min"
    try:
        folder = report_folder(options.folder, options.mode, options.corner)
        report = os.path.join(folder, f"{options.check}.rpt")
        if not os.path.exists(report):
            raise ReportError(f"{report}: no such report")
        paths = read_paths(report, side)
        if not paths:
            raise ReportError(f"{report}: no path")
        worst = worst_by_signoff(folder, side)
    except (OSError, ReportError) as error:
        print(f"worst_paths: {error}", file=sys.stderr)
        return 1

    ranked = sorted(paths, key=lambda path: path.slack)
    if worst is not None and abs(ranked[0].slack - worst) > 0.00006:
        print(f"worst_paths: {report}: the worst path's slack {ranked[0].slack:+.4f} ns is not sign-off's worst "
              f"{worst:+.4f} ns", file=sys.stderr)
        return 1
    chosen = [path for path in ranked if options.kind is None or path.check == options.kind][:options.count]

    print(f"{options.mode} {os.path.basename(folder)} {options.check}: {len(chosen)} worst of {len(paths)} paths in "
          f"{report}")
    if worst is not None:
        print(f"worst {side} slack of every endpoint {worst:+.4f} ns (sta.tsv)")
    groups = {}
    for path in paths:
        groups[path.group] = groups.get(path.group, 0) + 1
    print(f"paths per group: {', '.join(f'{group} {count}' for group, count in groups.items())}")
    most = max(groups.values())
    if options.count > most:
        print(f"note: the report holds at most {most} paths of a group, so past rank {most} a path may be missing")
    if not chosen:
        print(f"worst_paths: {report}: no {options.kind} path", file=sys.stderr)
        return 1
    for rank, path in enumerate(chosen, 1):
        show(rank, path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
