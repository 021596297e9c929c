#!/usr/bin/env python3

import argparse
import os
import re
import shutil
import sys

UNKNOWN_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def strip_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        raise SystemExit(f"equiv_job.py: no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    if len(names) - len(kept) != len(ports):
        missing = sorted(set(ports) - set(names))
        raise SystemExit(f"equiv_job.py: the netlist's {top} has no port {' '.join(missing)}")
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
    for port in ports:
        width = r"(\s*(?:wire\s*)?(?:\[[^\]]*\])?\s*)"
        declaration = re.compile(r"^(\s*)output\b" + width + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            raise SystemExit(f"equiv_job.py: no output declaration of {port}")
    return text


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description="Write an equivalence job of a netlist against the RTL's reference.")
    parser.add_argument("--folder", required=True, help="the job's folder; its inputs go into in/ below it")
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True, help="the reference of the RTL, with its .boxes beside it")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True, help="the synthesis stages that guide the proof")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--remove-port", action="append", default=[], help="an output taken off the netlist's copy")
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()

    inputs = os.path.join(options.folder, "in")
    shutil.rmtree(inputs, ignore_errors=True)
    os.makedirs(inputs)
    shutil.copy(options.reference, os.path.join(inputs, "ref.v"))
    shutil.copy(options.reference + ".boxes", os.path.join(inputs, "ref.v.boxes"))
    shutil.copytree(options.stages, os.path.join(inputs, "stages"))
    with open(options.netlist) as handle:
        netlist = handle.read()
    if options.remove_port:
        netlist = strip_ports(netlist, options.top, options.remove_port)
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(netlist)

    # An x in the RTL can only be matched as a don't-care, so the findings decide how the golden's x is read.
    golden_x = "free"
    findings = options.reference + ".findings"
    if os.path.exists(findings):
        with open(findings) as handle:
            kinds = {line.split()[0] for line in handle if line.split()}
        unknown = sorted(kinds & UNKNOWN_FINDINGS)
        if unknown:
            golden_x = "dont_care"
            print(f"equiv_job.py: the reference has {' '.join(unknown)}, so its x is a don't-care")

    holds = {}
    for hold in options.hold:
        port, _, value = hold.partition("=")
        holds[port] = value
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{options.top}'",
        f"verilog_design2_top: '{options.top}'",
        f"liberty_files: {quoted(os.path.realpath(lib) for lib in options.lib)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(options.clock)}",
        "hints: ['in/stages']",
        f"budget_wall_s: {options.wall}",
        f"threads: {options.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    # Several clocks leave glitches and crossings to the crossing check of sign-off.
    if len(options.clock) > 1:
        lines.append("control_rule: off")
    if holds:
        lines.append("constants: {" + ", ".join(f"{port}: {value}" for port, value in holds.items()) + "}")
    with open(os.path.join(options.folder, "job.yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
