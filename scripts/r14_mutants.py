#!/usr/bin/env python3
"""Runs the release 1.4 bench on copies of the patched RTL with one listed fault each, and fails unless every fault
is caught."""
import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tools", "bench.py")
RUN_LINE = re.compile(r"^(PASS|FAIL \((?P<cause>.*?)\))\s+(?P<run>\S+)")
DECLARATION = re.compile(r"^\s*(?:input|output)?\s*logic\b[^;,]*?(\w+)\s*(?:\[[^\]]*\])?\s*[;,]")


class ListError(Exception):
    pass


# PATCH AND LIST
def added_lines(patch_path):
    """Lines that the patch adds, by file, as (line number in the new file, text)."""
    added = {}
    name = None
    number = 0
    with open(patch_path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("+++ "):
                name = line[4:].split("\t")[0]
                name = name[2:] if name.startswith("b/") else name
                added[name] = []
            elif line.startswith("@@"):
                number = int(re.match(r"@@ -\d+(?:,\d+)? \+(\d+)", line).group(1))
            elif name is None or line.startswith("--- "):
                continue
            elif line.startswith("+"):
                added[name].append((number, line[1:]))
                number += 1
            elif not line.startswith("-"):
                number += 1
    return added


def new_names(added):
    names = set()
    for lines in added.values():
        for _, text in lines:
            match = DECLARATION.match(text)
            if match:
                names.add(match.group(1))
    return names


def place_mutants(mutants, source, added):
    """Finds each mutant's text in the patched copy and returns the lines that each one changes."""
    changed = []
    for mutant in mutants:
        path = os.path.join(source, mutant["file"])
        if mutant["file"] not in added:
            raise ListError(f"{mutant['name']}: the patch does not change {mutant['file']}")
        with open(path) as handle:
            text = handle.read()
        count = text.count(mutant["find"])
        if count != 1:
            raise ListError(f"{mutant['name']}: '{mutant['find']}' stands {count} times in {mutant['file']}, "
                            "not once")
        first = text[:text.index(mutant["find"])].count("\n") + 1
        lines = set(range(first, first + mutant["find"].count("\n") + 1))
        new = {number for number, _ in added[mutant["file"]]}
        if mutant.get("line", "added") == "added" and not lines & new:
            raise ListError(f"{mutant['name']}: line {first} of {mutant['file']} is not one that the patch adds")
        if mutant.get("line", "added") == "existing" and lines & new:
            raise ListError(f"{mutant['name']}: line {first} of {mutant['file']} is one that the patch adds")
        changed.append((mutant["file"], lines))
    return changed


def uncovered_lines(added, changed):
    """Added lines that use a new name outside its declaration and that no mutant changes."""
    names = new_names(added)
    missing = []
    for name, lines in added.items():
        hit = set().union(*[numbers for file, numbers in changed if file == name])
        for number, text in lines:
            uses = set(re.findall(r"\w+", text.split("//")[0])) & names
            if uses and not DECLARATION.match(text) and number not in hit:
                missing.append(f"{name}:{number}: {text.strip()}")
    return missing


# RUNS
def write_design(design, runs, replaced, path):
    copy = json.loads(json.dumps(design))
    copy["files"] = [replaced.get(file, file) for file in design["files"]]
    copy["bench"]["plusargs"] = runs
    with open(path, "w") as handle:
        json.dump(copy, handle, indent=2)


def run_bench(folder, design_path, options):
    command = [sys.executable, BENCH, "--design", design_path, "--out", os.path.join(folder, "bench"),
               "--sim", options.sim, "--timeout", str(options.timeout)]
    for model in options.model:
        command += ["--model", model]
    started = time.monotonic()
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    with open(os.path.join(folder, "bench.txt"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    verdicts = []
    for line in result.stdout.splitlines():
        match = RUN_LINE.match(line)
        if match:
            verdicts.append((match.group("run"), match.group("cause")))
    return verdicts, time.monotonic() - started


def first_mismatch(folder):
    for name in sorted(os.listdir(os.path.join(folder, "bench"))):
        if name.endswith(".log"):
            with open(os.path.join(folder, "bench", name)) as handle:
                for line in handle:
                    if line.startswith("MISMATCH"):
                        return line.strip()
    return ""


def judge(verdicts, expected):
    """caught, missed or error, with the reason."""
    if len(verdicts) != expected:
        return "error", f"{len(verdicts)} of {expected} runs reported"
    causes = [cause for _, cause in verdicts if cause]
    if any(cause == "BENCH FAIL" or cause.startswith("no end after") for cause in causes):
        return "caught", ""
    if causes:
        return "error", causes[0]
    return "missed", ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the release 1.4 design JSON")
    parser.add_argument("--patch", required=True, help="the release 1.4 RTL patch")
    parser.add_argument("--mutants", required=True, help="the list of faults (TOML)")
    parser.add_argument("--source", required=True, help="the patched copy, holding rtl/")
    parser.add_argument("--case", action="append", required=True, help="bench runs that play this case are run")
    parser.add_argument("--out", required=True, help="scratch folder, emptied first")
    parser.add_argument("--sim", required=True, help="the simulator's command")
    parser.add_argument("--model", action="append", default=[], help="a library file of cell and macro models")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=300.0, help="seconds for one run")
    options = parser.parse_args()

    with open(options.design) as handle:
        design = json.load(handle)
    with open(options.mutants, "rb") as handle:
        mutants = tomllib.load(handle).get("mutant", [])
    runs = [plusargs for plusargs in design["bench"]["plusargs"]
            if set(options.case) & set(re.findall(r"\+test=(\S+)", plusargs)[0].split(","))]
    if not runs:
        print(f"r14_mutants: no run of {options.design} plays {', '.join(options.case)}", file=sys.stderr)
        return 1
    if not mutants:
        print(f"r14_mutants: {options.mutants} lists no mutant", file=sys.stderr)
        return 1

    # place every fault before anything runs
    added = added_lines(options.patch)
    try:
        changed = place_mutants(mutants, options.source, added)
    except ListError as error:
        print(f"r14_mutants: {error}", file=sys.stderr)
        return 1
    missing = uncovered_lines(added, changed)
    if missing:
        print("r14_mutants: no mutant changes these lines of the patch:", file=sys.stderr)
        for line in missing:
            print("  " + line, file=sys.stderr)
        return 1

    shutil.rmtree(options.out, ignore_errors=True)
    os.makedirs(options.out)
    jobs = []
    for number, mutant in enumerate([None] + mutants):
        folder = os.path.join(options.out, f"{number:02d}")
        os.makedirs(folder)
        replaced = {}
        if mutant is not None:
            suffix = "/" + mutant["file"]
            targets = [file for file in design["files"] if file.endswith(suffix)]
            if len(targets) != 1:
                print(f"r14_mutants: {options.design} names {len(targets)} files ending in {suffix}", file=sys.stderr)
                return 1
            with open(os.path.join(options.source, mutant["file"])) as handle:
                text = handle.read().replace(mutant["find"], mutant["replace"])
            target = os.path.join(folder, mutant["file"])
            os.makedirs(os.path.dirname(target), exist_ok=True)
            with open(target, "w") as handle:
                handle.write(text)
            replaced[targets[0]] = os.path.relpath(target, ROOT)
        write_design(design, runs, replaced, os.path.join(folder, "design.json"))
        jobs.append((folder, mutant))

    # the unchanged copy first, since a failing bench would catch every fault
    verdicts, seconds = run_bench(jobs[0][0], os.path.join(jobs[0][0], "design.json"), options)
    if judge(verdicts, len(runs))[0] != "missed":
        print(f"r14_mutants: the bench fails on the unchanged copy, see {jobs[0][0]}/bench.txt", file=sys.stderr)
        return 1
    print(f"unchanged copy: {len(runs)} runs pass in {seconds:.1f} s")

    with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
        futures = [pool.submit(run_bench, folder, os.path.join(folder, "design.json"), options)
                   for folder, _ in jobs[1:]]
        results = [future.result() for future in futures]

    counts = {"caught": 0, "missed": 0, "error": 0}
    for (folder, mutant), (verdicts, seconds) in zip(jobs[1:], results):
        verdict, reason = judge(verdicts, len(runs))
        counts[verdict] += 1
        detail = first_mismatch(folder) if verdict == "caught" else reason
        print(f"{verdict:<7} {os.path.basename(folder)} {mutant['name']:<50} {seconds:5.1f} s  {detail[:110]}")
    print(f"{counts['caught']} of {len(mutants)} mutants caught, {counts['missed']} missed, "
          f"{counts['error']} did not run")
    return 0 if counts["caught"] == len(mutants) else 1


if __name__ == "__main__":
    sys.exit(main())
