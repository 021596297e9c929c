#!/usr/bin/env python3

import argparse
import collections
import glob
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from region_util import tcl_settings  # noqa: E402

KITS = ("sky130", "ihp")
KIT_COLUMN = {"sky130": "sky130", "ihp": "IHP"}
LEF_VIEWS = {
    "sky130": ["sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef",
               "sky130A/libs.ref/sky130_sram_macros/lef/*.lef"],
    "ihp": ["ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
            "ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef"],
}
CELL_NAME = re.compile(r"\b(?:(\d+)\s*x\s*)?(sky130_fd_sc_hd__\w+|sky130_sram_\w+|sg13g2_\w+|RM_IHPSG13_\w+)")
MACRO_INSTANCE = "u_macro"


class Check:
    def __init__(self):
        self.items = 0
        self.failed = 0

    def item(self, group, ok, text):
        self.items += 1
        if not ok:
            print(f"FAIL {group}: {text}")
            self.failed += 1


# KIT VIEWS
def read_lef_pins(kit):
    """Signal pins of every macro in the kit's LEF views, bus pins by their base name."""
    root = os.environ.get("PDK_ROOT")
    if not root:
        sys.exit("check_kit_mapping: PDK_ROOT is not set, so the kit views cannot be read")
    paths = [path for pattern in LEF_VIEWS[kit] for path in sorted(glob.glob(os.path.join(root, pattern)))]
    if len(paths) < len(LEF_VIEWS[kit]):
        sys.exit(f"check_kit_mapping: the {kit} LEF views are missing under {root}")
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = words[1]
                    cells[cell] = set()
                elif cell is None:
                    continue
                elif words[0] == "PIN":
                    pin = words[1]
                    cells[cell].add(re.sub(r"\[\d+\]$", "", pin))
                elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                    cells[cell].discard(re.sub(r"\[\d+\]$", "", pin))
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == cell:
                        cell = None
    return cells


# WRAPPERS
def read_wrappers(folder):
    """Ports and kit cell instances of each wrapper module in a kit folder."""
    wrappers = {}
    for path in sorted(glob.glob(os.path.join(folder, "*.sv"))):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for module, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            header, _, inside = body.partition(");")
            ports = re.findall(r"\b(?:input|output|inout)\s+(?:logic|wire)?\s*(?:\[[^\]]*\])?\s*(\w+)", header)
            instances = []
            for cell, name, connections in re.findall(r"^\s*(\w+)\s+(u_\w+)\s*\((.*?)\)\s*;", inside, re.S | re.M):
                pins = dict(re.findall(r"\.(\w+)\s*\((.*?)\)\s*(?:,|\Z)", connections.strip(), re.S))
                instances.append((cell, name, pins))
            wrappers[module] = {"ports": ports, "instances": instances, "file": path}
    return wrappers


def port_pins(wrapper):
    """Macro pins that each wrapper port drives or reads, for a wrapper with a macro."""
    mapping = collections.defaultdict(set)
    for _, name, pins in wrapper["instances"]:
        if name != MACRO_INSTANCE:
            continue
        for pin, expression in pins.items():
            for word in re.findall(r"\b[A-Za-z_]\w*\b", expression):
                if word in wrapper["ports"]:
                    mapping[word].add(pin)
    return mapping


# DOCUMENT
def list_tables(path):
    """Title, header and rows of every list-table of an rst file, with inline markup removed."""
    with open(path) as handle:
        lines = handle.read().replace("``", "").splitlines()
    tables = []
    index = 0
    while index < len(lines):
        match = re.match(r"^(\s*)\.\. list-table::\s*(.*)$", lines[index])
        index += 1
        if not match:
            continue
        indent = len(match.group(1))
        rows = []
        while index < len(lines):
            line = lines[index]
            if line.strip() and len(line) - len(line.lstrip()) <= indent:
                break
            index += 1
            text = line.strip()
            if text.startswith(":") or not text:
                continue
            if text.startswith("* - "):
                rows.append([text[4:]])
            elif text.startswith("- ") and rows:
                rows[-1].append(text[2:])
            elif rows:
                rows[-1][-1] += " " + text
        if rows:
            tables.append((match.group(2).strip(), rows[0], rows[1:]))
    return tables


def find_table(tables, columns=None, title=None):
    for table_title, header, rows in tables:
        if title is not None and table_title == title:
            return header, rows
        if columns is not None and all(column in header for column in columns):
            return header, rows
    return None


def cells_named(text):
    """Kit cells named in a table cell, each with its count ('2 x name' counts two)."""
    counts = collections.Counter()
    for number, name in CELL_NAME.findall(text):
        counts[name] += int(number) if number else 1
    return counts


def show(counts):
    return ", ".join(f"{count} x {name}" if count > 1 else name for name, count in sorted(counts.items())) or "none"


# CHECKS
def check_wrappers(check, wrappers, tables, views):
    found = find_table(tables, columns=("wrapper", "sky130 cells", "IHP cells"))
    if found is None:
        check.item("wrappers", False, "no table with the columns wrapper, sky130 cells and IHP cells")
        return
    header, rows = found
    documented = {row[header.index("wrapper")]: row for row in rows}
    names = set(wrappers["sky130"]) | set(wrappers["ihp"])
    for name in sorted(names):
        kits = [kit for kit in KITS if name in wrappers[kit]]
        check.item("wrappers", len(kits) == len(KITS), f"{name} in {', '.join(kits)}")
        check.item("wrappers", name in documented, f"{name} has a row in the wrapper table")
    for name in sorted(set(documented) - names):
        check.item("wrappers", False, f"the wrapper table names {name}, which no kit folder holds")

    for name in sorted(names & set(documented)):
        for kit in KITS:
            if name not in wrappers[kit]:
                continue
            used = collections.Counter(cell for cell, _, _ in wrappers[kit][name]["instances"])
            listed = cells_named(documented[name][header.index(f"{KIT_COLUMN[kit]} cells")])
            check.item("cells", used == listed,
                       f"{name} on {kit}: wrapper instantiates {show(used)}, table lists {show(listed)}")
            for cell in sorted(used):
                check.item("views", cell in views[kit], f"{cell} ({name}) is a cell of the {kit} LEF views")


def check_macro_pins(check, wrappers, tables, views):
    for name in sorted(wrappers["sky130"]):
        if not any(instance == MACRO_INSTANCE for _, instance, _ in wrappers["sky130"][name]["instances"]):
            continue
        found = find_table(tables, title=f"{name} pins")
        if found is None:
            check.item("pins", False, f"no table titled '{name} pins'")
            continue
        header, rows = found
        documented = {re.sub(r"\[.*$", "", row[header.index("wrapper port")]): row for row in rows}
        ports = wrappers["sky130"][name]["ports"]
        for port in sorted(set(ports) ^ set(documented)):
            where = "has no row" if port in ports else "is a row but no port of the wrapper"
            check.item("pins", False, f"{name}: port {port} {where}")
        for kit in KITS:
            if name not in wrappers[kit]:
                continue
            macro = next(cell for cell, instance, _ in wrappers[kit][name]["instances"] if instance == MACRO_INSTANCE)
            mapping = port_pins(wrappers[kit][name])
            for port in sorted(set(ports) & set(documented)):
                text = documented[port][header.index(f"{KIT_COLUMN[kit]} pin")]
                listed = {word for word in re.findall(r"\b\w+\b", text) if word in views[kit].get(macro, set())}
                used = mapping.get(port, set())
                check.item("pins", listed == used, f"{name}.{port} on {kit}: wrapper connects "
                           f"{', '.join(sorted(used)) or 'nothing'}, table lists "
                           f"{', '.join(sorted(listed)) or 'nothing'}")


def check_clock_cells(check, wrappers, tables, views, settings):
    found = find_table(tables, columns=("use", "wrapper", "sky130 cell", "IHP cell", "pins (the same in both)"))
    if found is None:
        check.item("clock cells", False, "no table with the columns use, wrapper, sky130 cell, IHP cell and pins")
        return
    header, rows = found
    covered = {kit: set() for kit in KITS}
    tree_rows = 0
    for row in rows:
        use = row[header.index("use")]
        named = [word for word in re.findall(r"\w+", row[header.index("wrapper")]) if word.startswith("cfr_")]
        pins = set(re.findall(r"\w+", row[header.index("pins (the same in both)")].split("(")[0]))
        for kit in KITS:
            cells = cells_named(row[header.index(f"{KIT_COLUMN[kit]} cell")])
            for cell in sorted(cells):
                check.item("views", cell in views[kit], f"{cell} ({use}) is a cell of the {kit} LEF views")
                if cell in views[kit]:
                    check.item("clock cells", views[kit][cell] == pins,
                               f"{cell} pins {', '.join(sorted(views[kit][cell]))}, table lists "
                               f"{', '.join(sorted(pins))}")
                for wrapper in named:
                    used = {c for c, _, _ in wrappers[kit].get(wrapper, {}).get("instances", [])}
                    check.item("clock cells", cell in used, f"{wrapper} on {kit} instantiates {cell} ({use})")
                    if cell in used:
                        covered[kit].add((wrapper, cell))
        if not named and "clock tree" in use:
            tree_rows += 1
            expected = set(settings["clock_buffers"].split()) | {settings["clock_root_buffer"]}
            listed = set(cells_named(row[header.index("sky130 cell")]))
            check.item("clock tree", listed == expected, f"layout settings give {', '.join(sorted(expected))}, "
                       f"table lists {', '.join(sorted(listed)) or 'none'}")
    check.item("clock tree", tree_rows == 1, f"{tree_rows} clock tree rows without a wrapper")

    for kit in KITS:
        for wrapper, details in sorted(wrappers[kit].items()):
            for cell, instance, _ in details["instances"]:
                if instance == MACRO_INSTANCE:
                    continue
                check.item("clock cells", (wrapper, cell) in covered[kit],
                           f"{cell} ({wrapper}.{instance}, {kit}) has a row naming {wrapper}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--doc", default="doc/kit_mapping.rst")
    parser.add_argument("--kit-dir", default="rtl/kit")
    parser.add_argument("--settings", default="flow/cfr/settings.tcl")
    args = parser.parse_args()

    wrappers = {kit: read_wrappers(os.path.join(args.kit_dir, kit)) for kit in KITS}
    for kit in KITS:
        if not wrappers[kit]:
            sys.exit(f"check_kit_mapping: no wrapper in {os.path.join(args.kit_dir, kit)}")
    views = {kit: read_lef_pins(kit) for kit in KITS}
    settings = tcl_settings(args.settings)
    tables = list_tables(args.doc)

    check = Check()
    check_wrappers(check, wrappers, tables, views)
    check_macro_pins(check, wrappers, tables, views)
    check_clock_cells(check, wrappers, tables, views, settings)
    if check.failed:
        print(f"FAIL kit mapping: {check.failed} of {check.items} items failed ({args.doc})")
        return 1
    print(f"PASS kit mapping: {check.items} items, every wrapper, kit cell and macro pin in {args.doc}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
