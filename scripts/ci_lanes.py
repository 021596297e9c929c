#!/usr/bin/env python3
"""Checks that CI's lanes, which run side by side, never build the same file.

The tracked files are copied to an empty folder, and make prints there, without running them, the commands that
each CI step would run from an empty build folder (make -n). The first lane's commands are taken out, since every
other lane starts after it; the steps that run beside the first lane are compared with it too. Any command that two
lanes would both run fails the check. Stamp updates and folder creation are left out: a stamp is rewritten only when
its inputs change, and the stage behind it brings its own command, which is compared.
"""
import argparse
import concurrent.futures
import itertools
import os
import re
import shutil
import subprocess
import sys
import tempfile

THREADS = re.compile(r"PNR_THREADS='?\d+'?|-threads \d+|-j\d+")
LEFT_OUT = (re.compile(r"scripts/stamp\.py "), re.compile(r"^mkdir -p "), re.compile(r"^make "))


class CheckError(Exception):
    pass


def make_variables(folder, names, overrides):
    """Returns make's expansion of each variable, read from the exported tree."""
    rule = "print-lanes:\n" + "".join(f"\t@echo '{name}=$({name})'\n" for name in names)
    command = ["make", "-s", "--no-print-directory", "-f", "Makefile", "-f", "-", "print-lanes"] + overrides
    result = subprocess.run(command, cwd=folder, input=rule, capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"make could not print the lanes: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        values[name] = value.split()
    missing = [name for name in names if name not in values]
    if missing:
        raise CheckError(f"make printed no value for {' '.join(missing)}")
    return values


def step_commands(folder, step, overrides):
    """The commands that make -n prints for one step, continuation lines joined, thread counts made equal."""
    result = subprocess.run(["make", "-n", "--no-print-directory", step] + overrides, cwd=folder,
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"make -n {step} failed: {result.stderr.strip()[-500:]}")
    commands, pending = set(), ""
    for line in result.stdout.splitlines():
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        command = " ".join((pending + line).split())
        pending = ""
        if not command or any(pattern.search(command) for pattern in LEFT_OUT):
            continue
        commands.add(THREADS.sub("THREADS", command))
    if pending:
        raise CheckError(f"make -n {step}: the output ends in a continuation line")
    return commands


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--jobs", type=int, default=4, help="dry runs side by side")
    parser.add_argument("overrides", nargs="*", help="make variable settings, NAME=VALUE, to try another layout")
    options = parser.parse_args()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

    try:
        with tempfile.TemporaryDirectory(prefix="ci_lanes.") as folder:
            # The tracked files as they stand in the working tree, so that a change is checked before it is committed.
            listing = subprocess.run(["git", "ls-files", "-z"], cwd=root, capture_output=True)
            if listing.returncode != 0:
                raise CheckError(f"git ls-files failed: {listing.stderr.decode().strip()}")
            for name in listing.stdout.decode().split("\0"):
                if not name or not os.path.lexists(os.path.join(root, name)):
                    continue
                target = os.path.join(folder, name)
                os.makedirs(os.path.dirname(target), exist_ok=True)
                shutil.copy2(os.path.join(root, name), target, follow_symlinks=False)
            if os.path.exists(os.path.join(folder, "build")):
                raise CheckError("the exported tree holds a build folder")

            values = make_variables(folder, ["CI_FIRST", "CI_BESIDE_FIRST", "CI_LANES", "CI_STEPS"],
                                    options.overrides)
            lanes = {"beside the first": values["CI_BESIDE_FIRST"]}
            lane_values = make_variables(folder, [f"CI_LANE_{lane}" for lane in values["CI_LANES"]],
                                         options.overrides)
            lanes.update((name[len("CI_LANE_"):], steps) for name, steps in lane_values.items())
            first = values["CI_FIRST"]
            listed = first + [step for steps in lanes.values() for step in steps]
            if sorted(listed) != sorted(values["CI_STEPS"]) or len(set(listed)) != len(listed):
                raise CheckError("the lanes and CI_STEPS do not hold the same steps once each")
            if any(not steps for steps in lanes.values()):
                raise CheckError("a lane has no step")

            with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
                found = dict(zip(listed, pool.map(lambda step: step_commands(folder, step, options.overrides),
                                                  listed)))
    except (CheckError, subprocess.CalledProcessError, OSError) as error:
        print(f"ci_lanes: {error}", file=sys.stderr)
        return 1

    first_commands = set().union(*(found[step] for step in first))
    own = {}
    for lane, steps in lanes.items():
        own[lane] = set().union(*(found[step] for step in steps))
        if lane != "beside the first":
            own[lane] -= first_commands
    shared = 0
    for (lane_a, commands_a), (lane_b, commands_b) in itertools.combinations(own.items(), 2):
        for command in sorted(commands_a & commands_b):
            print(f"ci_lanes: lanes {lane_a} and {lane_b} both run: {command[:200]}")
            shared += 1
    for command in sorted(own["beside the first"] & first_commands):
        print(f"ci_lanes: the first lane and the steps beside it both run: {command[:200]}")
        shared += 1
    for lane, steps in lanes.items():
        print(f"ci_lanes: lane {lane}: {len(steps)} steps, {len(own[lane])} own commands")
    print(f"ci_lanes: first lane: {len(first)} steps, {len(first_commands)} commands")
    if shared:
        print(f"ci_lanes: FAIL, {shared} commands run in two lanes")
        return 1
    print("ci_lanes: PASS, no command runs in two lanes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
