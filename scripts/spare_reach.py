#!/usr/bin/env python3
"""Reach of a metal-only fix per area of the floorplan, from the slack of the cells in each area."""
import argparse
import csv
import math
import os
import re
import sys
import tomllib

AREAS = ("south_band", "north_band", "channel", "side_gap", "centre")
CRITICAL = ("allocation", "sum", "register_file")
ROW_MACROS = 4
TABLES = 2


class ReachError(Exception):
    pass


# READERS
def read_table(path, columns):
    with open(path, newline="") as file:
        reader = csv.DictReader(file, delimiter="\t")
        missing = [column for column in columns if column not in (reader.fieldnames or [])]
        if missing:
            raise ReachError(f"{path}: no column {', '.join(missing)}")
        return list(reader)


def number(text, path, what):
    try:
        value = float(text)
    except ValueError:
        raise ReachError(f"{path}: {what} is not a number: {text!r}")
    if math.isnan(value):
        raise ReachError(f"{path}: {what} is not a number")
    return value


def read_floor(path):
    boxes = {}
    for row in read_table(path, ("name", "x0", "y0", "x1", "y1")):
        boxes[row["name"]] = tuple(number(row[key], path, row["name"]) for key in ("x0", "y0", "x1", "y1"))
    if "core" not in boxes or "halo" not in boxes:
        raise ReachError(f"{path}: needs the core box and the halo")
    core = boxes.pop("core")
    halo = boxes.pop("halo")[0]
    macros = sorted(boxes.values(), key=lambda box: (box[1] + box[3]) / 2)
    if len(macros) != 2 * ROW_MACROS + TABLES:
        raise ReachError(f"{path}: {len(macros)} macros, the floorplan has {2 * ROW_MACROS + TABLES}")
    south = sorted(macros[:ROW_MACROS])
    north = sorted(macros[-ROW_MACROS:])
    tables = sorted(macros[ROW_MACROS:-ROW_MACROS])

    # The tables must sit between the rows and the rows must not overlap in y, or the areas are not the plan's.
    south_top = max(box[3] for box in south)
    north_bottom = min(box[1] for box in north)
    for table in tables:
        if table[1] < south_top or table[3] > north_bottom:
            raise ReachError(f"{path}: a side table at y {table[1]:.1f} to {table[3]:.1f} is not between the rows")
    if tables[0][2] > core[0] + (core[2] - core[0]) / 2 or tables[1][0] < core[0] + (core[2] - core[0]) / 2:
        raise ReachError(f"{path}: the side tables are not one in each half")
    return {"core": core, "halo": halo, "south": south, "north": north, "tables": tables}


def read_fix(path):
    delays = {}
    for row in read_table(path, ("spare", "distance_um", "total_ns")):
        delays.setdefault(row["spare"], []).append(
            (number(row["distance_um"], path, "distance"), number(row["total_ns"], path, "delay")))
    for spare, points in delays.items():
        points.sort()
        if points[0][0] != 0.0:
            raise ReachError(f"{path}: the {spare} table does not start at 0 um")
        # A fix can only get slower with distance; a drop beyond noise means a broken test layout.
        for (d0, t0), (d1, t1) in zip(points, points[1:]):
            if t1 < t0 - 0.02:
                raise ReachError(f"{path}: {spare} delay falls from {t0:.3f} ns at {d0:g} um to {t1:.3f} ns at {d1:g} um")
    return delays


def read_margin(path):
    with open(path, "rb") as file:
        limits = tomllib.load(file)
    for goal in limits.get("goal", []):
        if goal.get("figure") == "setup_slack_ns":
            return float(goal["min"])
    raise ReachError(f"{path}: no setup_slack_ns goal")


def read_signoff_slack(path):
    """Setup slack at each endpoint pin in sign-off's own timing."""
    slacks = {}
    with open(path) as file:
        for line in file:
            words = line.rstrip("\n").split("\t")
            if len(words) >= 6 and words[0] == "slack" and words[1] == "max" and words[2] == "setup":
                pin = words[5]
                slack = float(words[4])
                slacks[pin] = min(slack, slacks.get(pin, slack))
    if not slacks:
        raise ReachError(f"{path}: no setup slack lines")
    return slacks


# AREAS
def within(value, low, high):
    return low <= value <= high


def classify(x, y, floor):
    halo = floor["halo"]
    core = floor["core"]
    for box in floor["south"] + floor["north"] + floor["tables"]:
        if box[0] < x < box[2] and box[1] < y < box[3]:
            raise ReachError(f"cell at ({x:.1f}, {y:.1f}) lies inside a macro")
    if not (core[0] <= x <= core[2] and core[1] <= y <= core[3]):
        raise ReachError(f"cell at ({x:.1f}, {y:.1f}) lies outside the core")
    if y < min(box[1] for box in floor["south"]) - halo:
        return "south_band"
    if y > max(box[3] for box in floor["north"]) + halo:
        return "north_band"
    # A gap in a macro row is a channel, between two macros or between a macro and the core's edge.
    for row in (floor["south"], floor["north"]):
        low = min(box[1] for box in row)
        high = max(box[3] for box in row)
        edges = [(core[0], core[0])] + [(box[0], box[2]) for box in row] + [(core[2], core[2])]
        for left, right in zip(edges, edges[1:]):
            if within(x, left[1], right[0]) and within(y, low, high):
                return "channel"
    west, east = floor["tables"]
    if x < west[0] - halo and within(y, west[1], west[3]):
        return "side_gap"
    if x > east[2] + halo and within(y, east[1], east[3]):
        return "side_gap"
    return "centre"


def read_tcl_table(path):
    """The 'set NAME VALUE' lines of a generated table, comments left out; any other line is an error."""
    values = {}
    with open(path) as file:
        for number_, line in enumerate(file, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = re.fullmatch(r"set (\S+) (.+)", line)
            if not match:
                raise ReachError(f"{path}:{number_}: not a 'set' line: {line[:60]!r}")
            values[match.group(1)] = match.group(2)
    return values


# STATISTICS
def percentile(values, fraction):
    ordered = sorted(values)
    if not ordered:
        raise ReachError("percentile of no values")
    return ordered[min(len(ordered) - 1, max(0, math.ceil(fraction * len(ordered)) - 1))]


def reach(points, budget):
    """Largest distance whose fix delay fits the budget, linear between the table's points."""
    if budget < points[0][1]:
        return 0.0
    best = points[0][0]
    for (d0, t0), (d1, t1) in zip(points, points[1:]):
        if t1 <= budget:
            best = d1
            continue
        if t0 <= budget:
            best = d0 + (d1 - d0) * (budget - t0) / (t1 - t0)
        break
    return best


# MAIN
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="the timing script's output: cells, floor, driver, fix delay")
    parser.add_argument("--limits", required=True, help="locked limits with the setup_slack_ns goal")
    parser.add_argument("--signoff-slack", help="sign-off's setup slack per endpoint on the same layout (sta.tsv)")
    parser.add_argument("--setup-floor", type=float,
                        help="setup slack in ns that a fix must leave; the limits' setup goal if not given")
    parser.add_argument("--percentile", type=float, default=5.0, help="percentile of the cells' slack in an area")
    parser.add_argument("--spare", default="nand2_1", help="spare gate of the standard groups")
    parser.add_argument("--critical-spare", default="nand2_2", help="spare gate of the extra groups")
    parser.add_argument("--lattice-distance", type=float, required=True,
                        help="um from any cell to the nearest group of the standard lattice, at most")
    parser.add_argument("--keep-from",
                        help="an earlier table whose reach and groups a logic keeps where it has no reach here")
    parser.add_argument("--out", required=True, help="generated Tcl table")
    parser.add_argument("--source", required=True, help="layout named in the table's first line")
    parser.add_argument("--rule", required=True, help="make rule named in the table's first line")
    args = parser.parse_args()

    try:
        folder = args.folder
        floor = read_floor(os.path.join(folder, "floor.tsv"))
        delays = read_fix(os.path.join(folder, "fix_delay.tsv"))
        driver = read_table(os.path.join(folder, "driver.tsv"), ("master", "output"))[0]
        for spare in (args.spare, args.critical_spare):
            if spare not in delays:
                raise ReachError(f"fix_delay.tsv: no {spare} table")
        goal = read_margin(args.limits) if args.setup_floor is None else args.setup_floor
        cones = read_table(os.path.join(folder, "cones.tsv"), ("group", "pattern"))
        skipped = [row["pattern"] for row in cones if row["group"] == "skipped_pins"]
        cones = [(row["group"], row["pattern"]) for row in cones if row["group"] != "skipped_pins"]
        if sorted(group for group, _ in cones) != sorted(CRITICAL) or len(skipped) != 1:
            raise ReachError(f"cones.tsv: the cones are {[group for group, _ in cones]}, not {list(CRITICAL)}")

        cells_path = os.path.join(folder, "cells.tsv")
        cells = []
        for row in read_table(cells_path, ("name", "master", "x", "y", "slack", "endpoint_slack", "group")):
            cell = {"name": row["name"].replace("\\", ""), "x": number(row["x"], cells_path, row["name"]),
                    "y": number(row["y"], cells_path, row["name"]), "group": row["group"],
                    "slack": None if row["slack"] == "INF" else number(row["slack"], cells_path, row["name"]),
                    "endpoint": row["endpoint_slack"]}
            cell["area"] = classify(cell["x"], cell["y"], floor)
            cells.append(cell)

        # CORRELATION
        # The flow's extraction reads more slack than sign-off's. The margin takes the 95th percentile of the
        # difference at the endpoints that both time, so the budget stands for sign-off's slack.
        gap = 0.0
        if args.signoff_slack:
            signoff = read_signoff_slack(args.signoff_slack)
            gaps = []
            for cell in cells:
                pin = cell["name"] + "/D"
                if cell["endpoint"] not in ("", "INF") and pin in signoff:
                    gaps.append(float(cell["endpoint"]) - signoff[pin])
            if len(gaps) < 1000:
                raise ReachError(f"{args.signoff_slack}: only {len(gaps)} endpoints match the layout's")
            gap = max(0.0, percentile(gaps, 0.95))
            print(f"correlation: {len(gaps)} endpoints, flow minus sign-off median {percentile(gaps, 0.5):+.3f} ns, "
                  f"95th percentile {gap:+.3f} ns")

        # REACH
        fraction = args.percentile / 100.0
        margin = goal + gap
        results = {}
        for area in AREAS:
            members = [cell for cell in cells if cell["area"] == area and cell["group"] == "-"]
            spare = args.spare
            slacks = [cell["slack"] for cell in members if cell["slack"] is not None]
            if not slacks:
                raise ReachError(f"area {area} holds no timed cell")
            statistic = percentile(slacks, fraction)
            budget = statistic - margin
            distance = reach(delays[spare], budget)
            results[area] = {"cells": len(members), "timed": len(slacks), "worst": min(slacks),
                             "statistic": statistic, "median": percentile(slacks, 0.5), "budget": budget,
                             "spare": spare, "reach": distance}

        print(f"driver: {driver['master']} {driver['output']}, margin {margin:.3f} ns "
              f"(setup floor {goal:.2f} ns, correlation {gap:.3f} ns), statistic: {args.percentile:g}th percentile")
        print(f"{'area':12} {'cells':>7} {'timed':>7} {'worst':>7} {'p' + format(args.percentile, 'g'):>7} "
              f"{'median':>7} {'budget':>7} {'spare':>8} {'reach':>6}")
        for area, result in results.items():
            print(f"{area:12} {result['cells']:7d} {result['timed']:7d} {result['worst']:7.3f} "
                  f"{result['statistic']:7.3f} {result['median']:7.3f} {result['budget']:7.3f} "
                  f"{result['spare']:>8} {result['reach']:6.0f}")

        # CRITICAL LOGIC
        # Each named logic gets its reach by the same rule. Where the standard spare reaches as far as the lattice
        # leaves any cell from a group, the lattice serves it. Elsewhere groups with the stronger spare stand beside
        # it, placed by the flow once the logic is placed.
        # The lattice is drawn at the plan's pitch, or closer where the centre's reach needs it, so it leaves no
        # cell further from a group than the smaller of the two.
        lattice = min(args.lattice_distance, results["centre"]["reach"])
        print(f"lattice: {lattice:.0f} um at most from a group (plan {args.lattice_distance:g} um, "
              f"centre reach {results['centre']['reach']:.0f} um)")
        critical = [cell for cell in cells if cell["group"] != "-"]
        group_reach = {}
        served_by = {}
        for group in CRITICAL:
            members = [cell for cell in critical if cell["group"] == group]
            slacks = [cell["slack"] for cell in members if cell["slack"] is not None]
            if not slacks:
                raise ReachError(f"the {group} logic holds no timed cell")
            statistic = percentile(slacks, fraction)
            standard = reach(delays[args.spare], statistic - margin)
            stronger = reach(delays[args.critical_spare], statistic - margin)
            if standard >= lattice:
                group_reach[group] = standard
                served_by[group] = "any"
            else:
                group_reach[group] = stronger
                served_by[group] = "critical"
            print(f"critical {group}: {len(slacks)} timed cells, worst {min(slacks):.3f} ns, "
                  f"p{args.percentile:g} {statistic:.3f} ns, median {percentile(slacks, 0.5):.3f} ns, "
                  f"reach {standard:.0f} um ({args.spare}), {stronger:.0f} um ({args.critical_spare}), "
                  f"served by {served_by[group]} groups")
        unserved = [group for group in CRITICAL if group_reach[group] <= 0]
        if unserved:
            print(f"critical: no spare reaches the {', '.join(unserved)} logic")
        # A logic that no spare reaches here keeps the earlier table's groups, so that it still has spares beside
        # it; a change there is then timed before it is made.
        kept = {}
        if args.keep_from and unserved:
            earlier = read_tcl_table(args.keep_from)
            for group in unserved:
                key = f"spare_reach({group})"
                if key not in earlier or f"spare_served_by({group})" not in earlier:
                    raise ReachError(f"{args.keep_from}: no reach for the {group} logic")
                group_reach[group] = float(earlier[key])
                served_by[group] = earlier[f"spare_served_by({group})"]
                kept[group] = args.keep_from
                print(f"critical {group}: keeps {group_reach[group]:.0f} um and {served_by[group]} groups "
                      f"from {args.keep_from}")

        # TABLE
        def pairs(spare):
            return " ".join(f"{distance:g} {delay:.3f}" for distance, delay in delays[spare])

        lines = [f"# Generated by make {args.rule} (scripts/spare_reach.tcl, scripts/spare_reach.py) from {args.source}"]
        lines.append(f"set spare_setup_floor {goal:.3f}")
        for area, result in results.items():
            lines.append(f"set spare_reach({area}) {result['reach']:.0f}")
        for group, distance in group_reach.items():
            if group in kept:
                lines.append(f"# the {group} logic has no reach here and keeps that of {kept[group]}")
            lines.append(f"set spare_reach({group}) {distance:.0f}")
            lines.append(f"set spare_served_by({group}) {served_by[group]}")
        lines.append("set spare_critical_registers {" + " ".join(f"{group} {{{pattern}}}" for group, pattern in cones)
                     + "}")
        lines.append(f"set spare_cone_skipped_pins {{{skipped[0]}}}")
        lines.append(f"set spare_fix_delay {{{pairs(args.spare)}}}")
        lines.append(f"set spare_fix_delay_critical {{{pairs(args.critical_spare)}}}")
        os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
        with open(args.out + ".tmp", "w") as file:
            file.write("\n".join(lines) + "\n")
        os.replace(args.out + ".tmp", args.out)
    except (ReachError, OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"spare reach: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
