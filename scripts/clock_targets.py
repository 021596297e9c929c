#!/usr/bin/env python3

import argparse
import json
import sys

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
CLOCK = "core_clk"


class Check:
    def __init__(self, listed=None):
        self.failed = 0
        self.listed = listed or {}
        self.missed = set()

    def item(self, group, ok, text):
        if not ok and group in self.listed:
            print(f"FAIL {group}: {text} (listed: {self.listed[group]})")
            self.missed.add(group)
            return
        print(f"{'PASS' if ok else 'FAIL'} {group}: {text}")
        if not ok:
            self.failed += 1


def read_listed(path, prefix="clock:"):
    """Targets that stay missed on purpose: rows of the project's list that start with the prefix, with reasons."""
    listed = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#") or not text.startswith(prefix):
                continue
            fields = text.split(None, 1)
            group = fields[0][len(prefix):]
            if len(fields) < 2 or group == "inputs":
                raise ValueError(f"{path}:{number}: a listed target needs a group other than inputs, and a reason")
            listed[group] = fields[1]
    return listed


def read_figures(check, paths):
    """The figures of each run by (corner, mode); a file that cannot be read fails the inputs."""
    runs = {}
    for path in paths:
        try:
            with open(path) as handle:
                figures = json.load(handle)
            key = (figures["corner"], figures["mode"])
            figures["clocks"][CLOCK]["latency"]["insertion"]
        except (OSError, ValueError, KeyError, TypeError) as error:
            check.item("inputs", False, f"{path} cannot be read ({type(error).__name__}: {error})")
            continue
        if key in runs:
            check.item("inputs", False, f"{path} repeats the {key[0]} {key[1]} figures of {runs[key]['path']}")
            continue
        figures["path"] = path
        runs[key] = figures
    return runs


def needed_runs(check, runs, keys, target):
    """The runs that a target reads; a missing one fails the target."""
    missing = [key for key in keys if key not in runs]
    for corner, mode in missing:
        check.item(target, False, f"no figures for the {corner} corner in {mode} mode")
    return [runs[key] for key in keys if key in runs]


def number(value):
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        raise ValueError(f"{value!r} is not a number")
    return float(value)


def core(run):
    return run["clocks"][CLOCK]


def label(run):
    return f"{run['corner']} {run['mode']}"


# TARGETS
def check_levels(check, runs, limit):
    for run in needed_runs(check, runs, [("slow", "func")], "levels") + [
            run for key, run in sorted(runs.items()) if key != ("slow", "func")]:
        levels = int(number(core(run)["structure"]["levels"]))
        check.item("levels", levels <= limit, f"{label(run)}: {levels} levels from the {CLOCK} pin to the deepest "
                   f"sink, limit {limit}")


def check_insertion(check, runs, limit):
    for run in needed_runs(check, runs, [("slow", "func")], "insertion"):
        insertion = number(core(run)["latency"]["insertion"])
        check.item("insertion", insertion <= limit, f"{label(run)}: {insertion:.3f} ns, limit {limit:.3f} ns")


def check_skew(check, runs, limit):
    for run in needed_runs(check, runs, [("slow", "func")], "skew"):
        latency = core(run)["latency"]
        skew = number(latency["skew"])
        check.item("skew", skew <= limit, f"{label(run)}: {skew:.3f} ns at the registers "
                   f"({number(latency['earliest']):.3f} to {number(latency['insertion']):.3f} ns), "
                   f"limit {limit:.3f} ns")


def check_branches(check, runs, limit):
    for run in needed_runs(check, runs, [("slow", "func"), ("fast", "func")], "branches"):
        branches = core(run)["gated_branches"]
        if not branches:
            check.item("branches", False, f"{label(run)}: no gated branch found")
            continue
        for branch in branches:
            if "read_data" in branch:
                check_read_branch(check, run, branch, limit)
                continue
            if branch["difference"] is None:
                check.item("branches", False, f"{label(run)}: {branch['gate']} in {branch['region']} has no "
                           "ungated registers to compare with")
                continue
            difference = number(branch["difference"])
            check.item("branches", abs(difference) <= limit,
                       f"{label(run)}: {branch['gate']} {difference:+.3f} ns against the ungated registers of "
                       f"{branch['region']}, limit {limit:.3f} ns")


def read_buses(branch):
    return ", ".join(branch["read_data"]["buses"])


def check_read_branch(check, run, branch, limit):
    """A gated SRAM clock branch against the registers that take the read data of its ports."""
    read = branch["read_data"]
    gate = branch["gate"]
    if read["others"]:
        check.item("branches", False, f"{label(run)}: {gate}: {len(read['others'])} loads other than buffers, "
                   f"inverters and register D pins behind {read_buses(branch)}, first {read['others'][0]}")
    if branch["register_sinks"]:
        check.item("branches", False, f"{label(run)}: {gate} also clocks {branch['register_sinks']} registers, "
                   "which the comparison with its read registers leaves out")
    if branch["difference"] is None or not read["registers"]:
        check.item("branches", False, f"{label(run)}: {gate} finds no registers that take {read_buses(branch)}")
        return
    difference = number(branch["difference"])
    check.item("branches", abs(difference) <= limit,
               f"{label(run)}: {gate} {difference:+.3f} ns against the {read['registers']} registers that take "
               f"{read_buses(branch)}, limit {limit:.3f} ns")


def check_offset(check, runs, limit):
    for run in needed_runs(check, runs, [("slow", "func"), ("fast", "func")], "offset"):
        offset = core(run)["offset"]
        if offset is None or not offset["worst_paths"]:
            check.item("offset", False, f"{label(run)}: no paths between gated and ungated registers")
            continue
        worst = offset["worst_paths"][0]
        value = number(worst["offset"])
        check.item("offset", value <= limit,
                   f"{label(run)} {offset['check']}: {value:.3f} ns over {offset['paths']} paths, worst "
                   f"{worst['start']} to {worst['end']}, limit {limit:.3f} ns")


def check_slew(check, runs, slow_aim, limit, tree_limit):
    """Register clock pins against the aim at the slow corner and sign-off's limit at the others, and every pin of
    the tree against the cells' own limit at every corner."""
    keys = [(corner, mode) for mode in MODES for corner in CORNERS]
    for run in needed_runs(check, runs, keys, "slew"):
        bound = slow_aim if run["corner"] == "slow" else limit
        for clock, figures in sorted(run["clocks"].items()):
            slew = figures["slew"]
            register = number(slew["worst_register"])
            worst = number(slew["worst"])
            check.item("slew", register <= bound, f"{label(run)} {clock}: register clock pins at most "
                       f"{register:.3f} ns ({slew['worst_register_pin']}), limit {bound:.3f} ns")
            check.item("tree_slew", worst <= tree_limit, f"{label(run)} {clock}: {slew['pins']} tree pins at most "
                       f"{worst:.3f} ns ({slew['worst_pin']}), limit {tree_limit:.3f} ns")


def check_power(check, path, limit):
    try:
        with open(path) as handle:
            power = number(json.load(handle)["figures"]["clock_power_mw"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        check.item("power", False, f"{path} gives no clock_power_mw ({type(error).__name__}: {error})")
        return
    check.item("power", power <= limit, f"clock power {power:.1f} mW, limit {limit:.1f} mW")


# REPORT
def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    for row in [header] + rows:
        print("  " + "  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                               for index, (cell, width) in enumerate(zip(row, widths))).rstrip())


def ns(value):
    return "-" if value is None else f"{value:.3f}"


def report(runs):
    ordered = [runs[(corner, mode)] for mode in MODES for corner in CORNERS if (corner, mode) in runs]
    if not ordered:
        return
    first = runs.get(("slow", "func"), ordered[0])
    structure = core(first)["structure"]
    print(f"\n{CLOCK} structure ({first['layout']})")
    print(f"  {structure['levels']} levels, {structure['buffers']} buffers, {structure['inverters']} inverters, "
          f"{structure['gates']} gates, {structure['others']} other cells")
    gates_by_level = {}
    for gate in structure["gate_levels"]:
        gates_by_level[gate["level"]] = gates_by_level.get(gate["level"], 0) + 1
    levels = sorted({int(level) for level in structure["buffers_by_level"]} | set(gates_by_level)
                    | {int(level) for level in structure["sinks_by_level"]})
    table(["level", "buffers", "gates", "sinks"],
          [[level, structure["buffers_by_level"].get(str(level), 0), gates_by_level.get(level, 0),
            structure["sinks_by_level"].get(str(level), 0)] for level in levels])
    if structure["other_loads"]:
        print(f"  loads that are no sinks: {', '.join(structure['other_loads'])}")

    print(f"\n{CLOCK} latency at the registers, without derates (ns)")
    table(["run", "registers", "earliest", "insertion", "skew", "mean"],
          [[label(run), core(run)["latency"]["registers"], ns(core(run)["latency"]["earliest"]),
            ns(core(run)["latency"]["insertion"]), ns(core(run)["latency"]["skew"]),
            ns(core(run)["latency"]["mean"])] for run in ordered])

    for run in ordered:
        if run["mode"] != "func":
            continue
        print(f"\n{CLOCK} regions, {label(run)} (ns)")
        table(["region", "registers", "min", "max", "mean", "skew", "ungated", "ungated mean"],
              [[region["name"], region["count"], ns(region["min"]), ns(region["max"]), ns(region["mean"]),
                ns(region["skew"]), region["ungated_count"], ns(region["ungated_mean"])]
               for region in core(run)["latency"]["regions"]])

    func = [run for run in ordered if run["mode"] == "func"]
    branches = {}
    for run in func:
        for branch in core(run)["gated_branches"]:
            branches.setdefault(branch["gate"], {})[run["corner"]] = branch
    print(f"\n{CLOCK} gated branches against the ungated registers of their region (ns)")
    header = ["gate", "level", "region", "sinks"]
    for run in func:
        header += [f"{run['corner']} mean", f"{run['corner']} diff"]
    rows = []
    read_rows = []
    for gate, by_corner in sorted(branches.items()):
        some = next(iter(by_corner.values()))
        if "read_data" in some:
            row = [gate, some["level"], read_buses(some), some["read_data"]["registers"]]
            for run in func:
                branch = by_corner.get(run["corner"])
                row += [ns(branch and branch["mean"]), ns(branch and branch["read_data"]["register_mean"]),
                        "-" if not branch or branch["difference"] is None else f"{branch['difference']:+.3f}"]
            read_rows.append(row)
            continue
        row = [gate, some["level"], some["region"], some["sinks"]]
        for run in func:
            branch = by_corner.get(run["corner"])
            row += [ns(branch and branch["mean"]), "-" if not branch or branch["difference"] is None
                    else f"{branch['difference']:+.3f}"]
        rows.append(row)
    table(header, rows)

    if read_rows:
        print(f"\n{CLOCK} gated SRAM branches against the registers that take their read data (ns)")
        header = ["gate", "level", "read data", "registers"]
        for run in func:
            header += [f"{run['corner']} clock pin", f"{run['corner']} registers", f"{run['corner']} diff"]
        table(header, read_rows)

    print(f"\n{CLOCK} SRAM clock pins against the registers of their region (ns)")
    macros = {}
    for run in func:
        for macro in core(run)["macros"]:
            macros.setdefault(macro["pin"], {})[run["corner"]] = macro
    header = ["pin", "region", "level"]
    for run in func:
        header += [f"{run['corner']} arrival", f"{run['corner']} diff"]
    rows = []
    for pin, by_corner in sorted(macros.items()):
        some = next(iter(by_corner.values()))
        row = [pin, some["region"], some["level"]]
        for run in func:
            macro = by_corner.get(run["corner"])
            row += [ns(macro and macro["arrival"]), "-" if not macro or macro["difference"] is None
                    else f"{macro['difference']:+.3f}"]
        rows.append(row)
    table(header, rows)

    print("\nclock slew (ns)")
    rows = []
    for run in ordered:
        for clock, figures in sorted(run["clocks"].items()):
            slew = figures["slew"]
            rows.append([label(run), clock, slew["pins"], ns(slew["worst"]), slew["worst_pin"],
                         ns(slew["worst_register"]), ns(slew["limit"]), slew["over_count"]])
    table(["run", "clock", "tree pins", "worst", "at", "registers", "limit", "over"], rows)

    for run in ordered:
        offset = core(run)["offset"]
        if offset is None:
            continue
        print(f"\n{CLOCK} clock offset between gated and ungated registers, {label(run)} {offset['check']}, "
              f"with derates, {offset['paths']} paths (ns)")
        for title, paths in (("largest offsets", offset["worst_paths"]), ("least slack", offset["tightest_paths"])):
            print(f"  {title}")
            table(["start", "end", "launch", "capture", "crpr", "offset", "slack"],
                  [[path["start"], path["end"], ns(path["launch_latency"]), ns(path["capture_latency"]),
                    ns(path["crpr"]), ns(path["offset"]), ns(path["slack"])] for path in paths])

    print("\nreg_clk (ns)")
    table(["run", "sinks", "levels", "buffers", "earliest", "insertion", "skew"],
          [[label(run), run["clocks"]["reg_clk"]["latency"]["count"], run["clocks"]["reg_clk"]["structure"]["levels"],
            run["clocks"]["reg_clk"]["structure"]["buffers"], ns(run["clocks"]["reg_clk"]["latency"]["min"]),
            ns(run["clocks"]["reg_clk"]["latency"]["max"]), ns(run["clocks"]["reg_clk"]["latency"]["skew"])]
           for run in ordered])


def main():
    parser = argparse.ArgumentParser(description="Clock figures of one layout against the clock targets.")
    parser.add_argument("figures", nargs="+", help="figures of one corner and mode each")
    parser.add_argument("--max-levels", type=int)
    parser.add_argument("--max-insertion", type=float, help="ns at the slow corner")
    parser.add_argument("--max-skew", type=float, help="ns at the registers, slow corner")
    parser.add_argument("--max-branch-offset", type=float, help="ns, each gated branch, slow and fast corners")
    parser.add_argument("--max-clock-offset", type=float, help="ns with derates, slow setup and fast hold")
    parser.add_argument("--slow-slew-aim", type=float, help="ns at register clock pins, slow corner")
    parser.add_argument("--slew-limit", type=float, help="ns at register clock pins, typical and fast corners")
    parser.add_argument("--tree-slew-limit", type=float, help="ns at every clock tree pin, every corner")
    parser.add_argument("--power-report", help="sign-off report.json that gives clock_power_mw")
    parser.add_argument("--max-clock-power", type=float, help="mW on the workload, typical corner")
    parser.add_argument("--report", action="store_true", help="print the figures as tables")
    parser.add_argument("--listed", help="the project's list of misses that stay, rows PREFIXGROUP REASON")
    parser.add_argument("--listed-prefix", default="clock:", help="the prefix of this layout's rows")
    args = parser.parse_args()
    if len({args.slow_slew_aim is None, args.slew_limit is None, args.tree_slew_limit is None}) > 1:
        parser.error("--slow-slew-aim, --slew-limit and --tree-slew-limit go together")
    if (args.power_report is None) != (args.max_clock_power is None):
        parser.error("--power-report and --max-clock-power go together")

    try:
        listed = read_listed(args.listed, args.listed_prefix) if args.listed else {}
    except (OSError, ValueError) as error:
        print(f"FAIL inputs: {error}")
        return 1
    check = Check(listed)
    runs = read_figures(check, args.figures)
    try:
        if args.max_levels is not None:
            check_levels(check, runs, args.max_levels)
        if args.max_insertion is not None:
            check_insertion(check, runs, args.max_insertion)
        if args.max_skew is not None:
            check_skew(check, runs, args.max_skew)
        if args.max_branch_offset is not None:
            check_branches(check, runs, args.max_branch_offset)
        if args.max_clock_offset is not None:
            check_offset(check, runs, args.max_clock_offset)
        if args.slew_limit is not None:
            check_slew(check, runs, args.slow_slew_aim, args.slew_limit, args.tree_slew_limit)
        if args.power_report is not None:
            check_power(check, args.power_report, args.max_clock_power)
        if args.report:
            report(runs)
    except (KeyError, TypeError, ValueError) as error:
        check.item("inputs", False, f"a figure is missing or not a number ({type(error).__name__}: {error})")
    for group in sorted(set(listed) - check.missed):
        print(f"NOTE {group}: listed as missed, but every item of it passed or was not checked")
    if check.missed:
        print(f"clock targets: missed and listed: {', '.join(sorted(check.missed))}")
    if check.failed:
        print(f"clock targets: {check.failed} failed")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
