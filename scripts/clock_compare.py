#!/usr/bin/env python3
"""Sets the clock figures of a metal-only change beside those of its start layout.

The clock tree's cells and sinks must be the same. Latency, skew, slew and offset may move only by the coupling of
the new wires, within a tolerance.
"""
import argparse
import json
import os
import sys

FIGURES = (
    ("latency", "insertion"), ("latency", "earliest"), ("latency", "skew"), ("latency", "mean"),
    ("slew", "worst"), ("slew", "worst_register"), ("offset", "worst"),
)


def load(folder, run):
    path = os.path.join(folder, f"{run}.json")
    try:
        with open(path) as handle:
            return json.load(handle)["clocks"]
    except (OSError, KeyError, ValueError) as error:
        raise SystemExit(f"FAIL inputs: {path}: {error}")


def figure(clock, keys):
    value = clock
    for key in keys:
        if not isinstance(value, dict) or key not in value:
            return None
        value = value[key]
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="the start layout's clock figures folder")
    parser.add_argument("--changed", required=True, help="the changed layout's clock figures folder")
    parser.add_argument("--runs", nargs="+", required=True, help="CORNER_MODE names of the figure files")
    parser.add_argument("--tolerance", type=float, required=True, help="ns that a figure may move")
    parser.add_argument("--out", help="write the table here as well")
    args = parser.parse_args()

    failed = 0
    lines = ["run\tclock\tfigure\tstart\tchanged\tdifference"]
    for run in args.runs:
        start = load(args.start, run)
        changed = load(args.changed, run)
        if sorted(start) != sorted(changed):
            print(f"FAIL {run}: clocks {sorted(start)} against {sorted(changed)}")
            failed += 1
            continue
        for name in sorted(start):
            old, new = start[name], changed[name]
            old_cells = [(cell["instance"], cell["cell"]) for cell in old.get("cells", [])]
            new_cells = [(cell["instance"], cell["cell"]) for cell in new.get("cells", [])]
            old_sinks = sorted(sink["pin"] for sink in old.get("sinks", []))
            new_sinks = sorted(sink["pin"] for sink in new.get("sinks", []))
            same_tree = old_cells == new_cells and old_sinks == new_sinks
            print(f"{'PASS' if same_tree else 'FAIL'} {run} {name}: tree of {len(new_cells)} cells and "
                  f"{len(new_sinks)} sinks {'as' if same_tree else 'unlike'} the start's "
                  f"({len(old_cells)} and {len(old_sinks)})")
            failed += not same_tree
            for keys in FIGURES:
                before, after = figure(old, keys), figure(new, keys)
                label = ".".join(keys)
                if before is None and after is None:
                    continue
                if before is None or after is None:
                    print(f"FAIL {run} {name} {label}: only in one layout")
                    failed += 1
                    continue
                difference = after - before
                ok = abs(difference) <= args.tolerance
                failed += not ok
                lines.append(f"{run}\t{name}\t{label}\t{before:.4f}\t{after:.4f}\t{difference:+.4f}")
                if not ok:
                    print(f"FAIL {run} {name} {label}: {before:.4f} -> {after:.4f} ns, beyond {args.tolerance} ns")
    table = "\n".join(lines) + "\n"
    print(table, end="")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(table)
    print(f"clock_compare: {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
