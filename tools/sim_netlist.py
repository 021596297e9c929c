#!/usr/bin/env python3

import argparse
import os
import shlex
import subprocess
import sys
import time

# Poppy runs a netlist in four states from X, with the kit's functional cell models. Their timing checks and
# path delays are switched off, since the netlist carries no delays of its own.
SIMULATOR = ["poppy", "sim", "-nospecify", "--timescale", "1ns/1ps", "--threads", "4"]


def main():
    parser = argparse.ArgumentParser(description="Simulate a gate-level netlist with its bench.")
    parser.add_argument("--top", required=True, help="the bench's top module")
    parser.add_argument("--log", required=True, help="the simulator's output goes here")
    parser.add_argument("--library", action="append", default=[], help="a file of cell or macro models")
    parser.add_argument("--define", action="append", default=[], help="NAME or NAME=VALUE")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--timeout", type=float, default=600.0, help="seconds")
    parser.add_argument("files", nargs="+", help="the netlist, the bench and +plusargs")
    options = parser.parse_args()

    command = list(SIMULATOR)
    command += [f"-D{define}" for define in options.define]
    for library in options.library:
        command += ["-v", os.path.abspath(library)]
    command += [name if name.startswith("+") else os.path.abspath(name) for name in options.files]
    command += ["--top", options.top, "--seed", options.seed]

    with open(options.log + ".cmd", "w") as handle:
        handle.write(shlex.join(command) + "\n")
    started = time.monotonic()
    with open(options.log, "w") as out, open(options.log + ".err", "w") as err:
        try:
            code = subprocess.run(command, stdout=out, stderr=err, timeout=options.timeout).returncode
        except subprocess.TimeoutExpired:
            err.write(f"sim_netlist.py: no end after {options.timeout:.0f} s\n")
            code = 124
        except OSError as error:
            err.write(f"sim_netlist.py: {error}\n")
            code = 127
    print(f"simulated {options.top} in {time.monotonic() - started:.1f} s, exit {code}, log {options.log}")
    return code


if __name__ == "__main__":
    sys.exit(main())
