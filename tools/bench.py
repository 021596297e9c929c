#!/usr/bin/env python3

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time


def define_words(defines):
    if isinstance(defines, dict):
        defines = [f"{name}={value}" if value is not None else name for name, value in defines.items()]
    return [f"-D{define}" for define in defines or []]


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split()) or "default"


def main():
    parser = argparse.ArgumentParser(description="Run every run of the design's bench in the simulator.")
    parser.add_argument("--design", required=True, help="the design JSON")
    parser.add_argument("--out", required=True, help="folder for the runs' logs")
    parser.add_argument("--sim", required=True, help="the simulator's command")
    parser.add_argument("--model", action="append", default=[], help="a library file of cell and macro models")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--timeout", type=float, default=600.0, help="seconds for one run")
    options = parser.parse_args()

    with open(options.design) as handle:
        design = json.load(handle)
    bench = design.get("bench")
    if not bench or not bench.get("files"):
        print(f"bench.py: {options.design} names no bench", file=sys.stderr)
        return 1
    period = design["clocks"][0]["period_ns"]

    words = shlex.split(options.sim)
    words += define_words(design.get("defines")) + define_words(bench.get("defines"))
    for folder in (design.get("inc") or []) + (bench.get("inc") or []):
        words += ["-I", folder]
    if bench.get("timescale"):
        words += ["--timescale", bench["timescale"]]
    for model in options.model:
        words += ["-v", model]
    words += design["files"] + bench["files"] + ["--top", bench["top"], "--seed", options.seed]

    os.makedirs(options.out, exist_ok=True)
    runs = bench.get("plusargs") or [""]
    failed = []
    for plusargs in runs:
        name = run_name(plusargs)
        command = words + shlex.split(plusargs) + [f"+period_ns={period}"]
        log = os.path.join(options.out, name.replace("/", "_") + ".log")
        started = time.monotonic()
        with open(log, "w") as out, open(log + ".err", "w") as err:
            try:
                code = subprocess.run(command, stdout=out, stderr=err, timeout=options.timeout).returncode
                cause = f"exit {code}" if code else ""
            except subprocess.TimeoutExpired:
                cause = f"no end after {options.timeout:.0f} s"
        with open(log + ".cmd", "w") as handle:
            handle.write(shlex.join(command) + "\n")
        with open(log) as handle:
            lines = [line.strip() for line in handle if line.strip()]
        if not cause and "BENCH FAIL" in lines:
            cause = "BENCH FAIL"
        if not cause and (not lines or lines[-1] != "BENCH PASS"):
            cause = "the last line is not BENCH PASS"
        figures = " ".join(line.split(None, 1)[1] for line in lines if re.match(r"FIGURE \S+ \S+", line))
        verdict = f"FAIL ({cause})" if cause else "PASS"
        print(f"{verdict:<40} {name:<30} {time.monotonic() - started:6.1f} s  {figures}")
        if cause:
            failed.append(name)

    print(f"{len(runs) - len(failed)} of {len(runs)} runs passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
