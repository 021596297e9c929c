#!/usr/bin/env python3

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

BENCH_TOP = "cfr_xcheck_tb"
RESULT = re.compile(r"XCHECK CHECKS (\d+) UNKNOWN (\d+) NONZERO (\d+) RESET (\d+) ACCESSES (\d+) STUCK (\d+) "
                    r"VALID (\d+) CAPTURE (\d+)")


def main():
    parser = argparse.ArgumentParser(description="Run the four-state reset bench on a cfr netlist.")
    parser.add_argument("--netlist", required=True, help="flat gate-level netlist")
    parser.add_argument("--bench", required=True, help="the four-state reset bench")
    parser.add_argument("--out", required=True, help="folder for the log")
    parser.add_argument("--sim", required=True, help="command that simulates a netlist")
    parser.add_argument("--library", action="append", default=[], help="cell or macro models")
    parser.add_argument("--define", action="append", default=[], help="NAME=VALUE for the models")
    parser.add_argument("--cycles", type=int, default=6000, help="core_clk cycles of traffic")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--timeout", type=float, default=600.0, help="seconds for the simulation")
    options = parser.parse_args()

    for path in [options.netlist, options.bench] + options.library:
        if not os.path.isfile(path):
            print(f"reset_xcheck: no file {path}", file=sys.stderr)
            return 1
    os.makedirs(options.out, exist_ok=True)
    log = os.path.join(options.out, "reset_xcheck.log")
    command = shlex.split(options.sim) + ["--top", BENCH_TOP, "--log", log, "--timeout", str(options.timeout),
                                          "--seed", options.seed]
    command += [word for library in options.library for word in ("--library", library)]
    command += [word for define in options.define for word in ("--define", define)]
    command += [options.netlist, options.bench, f"+cycles={options.cycles}"]
    started = time.monotonic()
    code = subprocess.run(command).returncode

    faults = [] if code == 0 else [f"the simulation exited with {code} (log {log})"]
    lines = []
    if os.path.exists(log):
        with open(log, errors="replace") as handle:
            lines = [line.strip() for line in handle if line.strip()]
    results = [RESULT.fullmatch(line) for line in lines]
    results = [match for match in results if match]
    if len(results) != 1:
        faults.append(f"{len(results)} result lines in {log}, expected one")
    else:
        checks, unknown, nonzero, in_reset, accesses, stuck, valid, capture = (
            int(value) for value in results[0].groups())
        print(f"{checks} samples of the control outputs, {unknown} with an unknown bit, {in_reset} not low in "
              f"reset; {nonzero} of out_data not zero while invalid; {accesses} register accesses, {stuck} without "
              f"a handshake; out_valid high in {valid} samples, cap_out_valid in {capture}")
        # Each core_clk and reg_clk edge is a sample, so a run shorter than its traffic has lost its checks.
        if checks < options.cycles:
            faults.append(f"{checks} samples for {options.cycles} cycles of traffic")
        # A run in which nothing came out would pass without having shown anything.
        if accesses == 0 or valid == 0 or capture == 0:
            faults.append(f"no traffic: {accesses} accesses, out_valid high {valid} times, cap_out_valid {capture}")
        if unknown or nonzero or in_reset or stuck:
            faults.append(f"{unknown} unknown, {in_reset} not low in reset, {nonzero} not zero, {stuck} stuck")
    for line in lines:
        if line.startswith(("UNKNOWN", "RESET", "DATA", "STUCK")):
            print(line)
    if not lines or lines[-1] != "XCHECK PASS":
        faults.append("the last line of the log is not XCHECK PASS")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"reset X check {'FAIL' if faults else 'PASS'}: {os.path.basename(options.netlist)}, "
          f"{time.monotonic() - started:.0f} s")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
