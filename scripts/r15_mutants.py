#!/usr/bin/env python3
"""Runs the release 1.4 bench and the enable proofs on copies of release 1.5's patched RTL with one listed fault
each, and fails unless every fault is caught by one of them."""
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
SELECTION_FAILED = "ERROR: Assertion failed: selection"
MAX_JOBS = 4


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


# BENCH
def design_for(designs, file):
    """The first design whose file list holds the file, and that entry of its list."""
    for design in designs:
        targets = [entry for entry in design["data"]["files"] if entry.endswith("/" + file)]
        if len(targets) == 1:
            return design, targets[0]
    raise ListError(f"no design names exactly one file ending in /{file}")


def write_design(design, runs, replaced, path):
    copy = json.loads(json.dumps(design))
    copy["files"] = [replaced.get(file, file) for file in design["files"]]
    copy["bench"]["plusargs"] = runs
    with open(path, "w") as handle:
        json.dump(copy, handle, indent=2)


def run_bench(folder, design, options):
    command = [sys.executable, BENCH, "--design", os.path.join(folder, "design.json"),
               "--out", os.path.join(folder, "bench"), "--sim", options.sim, "--timeout", str(options.timeout)]
    for model in design["models"]:
        command += ["--model", model]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    with open(os.path.join(folder, "bench.txt"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    verdicts = []
    for line in result.stdout.splitlines():
        match = RUN_LINE.match(line)
        if match:
            verdicts.append((match.group("run"), match.group("cause")))
    return verdicts


def first_mismatch(folder):
    for name in sorted(os.listdir(os.path.join(folder, "bench"))):
        if name.endswith(".log"):
            with open(os.path.join(folder, "bench", name)) as handle:
                for line in handle:
                    if line.startswith("MISMATCH"):
                        return line.strip()
    return ""


def judge_bench(verdicts, expected):
    """caught, passed or error, with the reason."""
    if len(verdicts) != expected:
        return "error", f"{len(verdicts)} of {expected} runs reported"
    causes = [cause for _, cause in verdicts if cause]
    if any(cause == "BENCH FAIL" or cause.startswith("no end after") for cause in causes):
        return "caught", ""
    if causes:
        return "error", causes[0]
    return "passed", ""


# PROOFS
def proof_tasks(proofs):
    result = subprocess.run(["sby", "--dumptasks", proofs], capture_output=True, text=True)
    tasks = result.stdout.split()
    if result.returncode or not tasks:
        raise ListError(f"sby lists no task of {proofs}: {result.stderr.strip()}")
    return tasks


def run_proofs(folder, tasks, options):
    """Each task's result: PASS, FAIL, CLOCKS where a clock-connection check stopped the script, or what sby gave."""
    prefix = os.path.join(folder, "proofs", "enables")
    os.makedirs(os.path.dirname(prefix), exist_ok=True)
    environment = dict(os.environ, RTL=os.path.abspath(os.path.join(folder, "rtl")),
                       FORMAL=os.path.dirname(os.path.abspath(options.proofs)))
    command = ["timeout", str(int(options.timeout)), "sby", "-f", "--sequential", "--prefix", prefix, options.proofs]
    result = subprocess.run(command + tasks, cwd=ROOT, env=environment, capture_output=True, text=True)
    with open(os.path.join(folder, "proofs.txt"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    results = {}
    for task in tasks:
        status = f"{prefix}_{task}/status"
        log = f"{prefix}_{task}/model/design.log"
        word = open(status).read().split()[0] if os.path.exists(status) else "NONE"
        if word == "ERROR" and os.path.exists(log) and SELECTION_FAILED in open(log).read():
            word = "CLOCKS"
        results[task] = word
    return results


def judge_proofs(results):
    failed = [task for task, word in results.items() if word in ("FAIL", "CLOCKS")]
    broken = [f"{task} {word}" for task, word in results.items() if word not in ("PASS", "FAIL", "CLOCKS")]
    if failed:
        return "caught", " ".join(f"{task} {results[task]}" for task in failed)
    if broken:
        return "error", " ".join(broken)
    return "passed", ""


# ONE COPY
def prepare(folder, mutant, designs, options):
    """Copies the RTL, with the fault if there is one, and returns the design that the copy runs on and the file
    entry that the fault replaces."""
    os.makedirs(folder)
    shutil.copytree(os.path.join(options.source, "rtl"), os.path.join(folder, "rtl"))
    if mutant is None:
        return designs[0], {}
    design, target = design_for(designs, mutant["file"])
    path = os.path.join(folder, mutant["file"])
    with open(path) as handle:
        text = handle.read().replace(mutant["find"], mutant["replace"])
    with open(path, "w") as handle:
        handle.write(text)
    return design, {target: os.path.relpath(path, ROOT)}


def run_copy(folder, design, replaced, tasks, options):
    started = time.monotonic()
    runs = design["runs"]
    write_design(design["data"], runs, replaced, os.path.join(folder, "design.json"))
    bench = judge_bench(run_bench(folder, design, options), len(runs))
    proofs = judge_proofs(run_proofs(folder, tasks, options))
    return bench, proofs, time.monotonic() - started


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", action="append", required=True,
                        help="a release 1.5 design JSON; a fault runs on the first that holds its file")
    parser.add_argument("--models", action="append", required=True,
                        help="the cell and macro model files of the design in the same place, blank-separated")
    parser.add_argument("--patch", required=True, help="the release 1.5 RTL patch")
    parser.add_argument("--mutants", required=True, help="the list of faults (TOML)")
    parser.add_argument("--source", required=True, help="the patched copy, holding rtl/")
    parser.add_argument("--proofs", required=True, help="the enable proofs (sby), read with RTL set to a copy's rtl/")
    parser.add_argument("--case", action="append", default=[], help="only bench runs that play this case")
    parser.add_argument("--out", required=True, help="scratch folder, emptied first")
    parser.add_argument("--sim", required=True, help="the simulator's command")
    parser.add_argument("--jobs", type=int, default=MAX_JOBS)
    parser.add_argument("--timeout", type=float, default=300.0, help="seconds for one bench run or proof job")
    options = parser.parse_args()

    if len(options.models) != len(options.design):
        parser.error("give --models once for each --design")
    if not 1 <= options.jobs <= MAX_JOBS:
        parser.error(f"--jobs must be 1 to {MAX_JOBS}")
    designs = []
    for path, models in zip(options.design, options.models):
        with open(path) as handle:
            data = json.load(handle)
        runs = [plusargs for plusargs in data["bench"]["plusargs"] if not options.case
                or set(options.case) & set(re.findall(r"\+test=(\S+)", plusargs)[0].split(","))]
        if not runs:
            print(f"r15_mutants: no run of {path} plays {', '.join(options.case)}", file=sys.stderr)
            return 1
        designs.append({"path": path, "data": data, "runs": runs, "models": models.split()})
    with open(options.mutants, "rb") as handle:
        mutants = tomllib.load(handle).get("mutant", [])
    if not mutants:
        print(f"r15_mutants: {options.mutants} lists no mutant", file=sys.stderr)
        return 1

    # place every fault before anything runs
    added = added_lines(options.patch)
    try:
        changed = place_mutants(mutants, options.source, added)
        tasks = proof_tasks(options.proofs)
        chosen = [design_for(designs, mutant["file"])[0] for mutant in mutants]
    except ListError as error:
        print(f"r15_mutants: {error}", file=sys.stderr)
        return 1
    missing = uncovered_lines(added, changed)
    if missing:
        print("r15_mutants: no mutant changes these lines of the patch:", file=sys.stderr)
        for line in missing:
            print("  " + line, file=sys.stderr)
        return 1

    # the unchanged copy on every design used, since a failing bench or proof would catch every fault
    shutil.rmtree(options.out, ignore_errors=True)
    os.makedirs(options.out)
    for index, design in enumerate(designs):
        if not any(design is used for used in chosen):
            continue
        folder = os.path.join(options.out, f"unchanged{index}")
        prepare(folder, None, designs, options)
        bench, proofs, seconds = run_copy(folder, design, {}, tasks, options)
        if bench[0] != "passed" or proofs[0] != "passed":
            print(f"r15_mutants: the unchanged copy fails on {design['path']} (bench {bench[0]} {bench[1]}, "
                  f"proofs {proofs[0]} {proofs[1]}), see {folder}", file=sys.stderr)
            return 1
        print(f"unchanged copy: {len(design['runs'])} runs of {design['path']} and {len(tasks)} proofs pass "
              f"in {seconds:.1f} s")

    jobs = []
    for number, mutant in enumerate(mutants, 1):
        folder = os.path.join(options.out, f"{number:02d}")
        design, replaced = prepare(folder, mutant, designs, options)
        jobs.append((folder, mutant, design, replaced))
    with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
        futures = [pool.submit(run_copy, folder, design, replaced, tasks, options)
                   for folder, _, design, replaced in jobs]
        results = [future.result() for future in futures]

    counts = {"caught": 0, "missed": 0, "error": 0}
    for (folder, mutant, design, _), (bench, proofs, seconds) in zip(jobs, results):
        if "caught" in (bench[0], proofs[0]):
            verdict = "caught"
        elif "error" in (bench[0], proofs[0]):
            verdict = "error"
        else:
            verdict = "missed"
        counts[verdict] += 1
        kit = os.path.splitext(os.path.basename(design["path"]))[0]
        bench_detail = first_mismatch(folder) if bench[0] == "caught" else bench[1]
        print(f"{verdict:<7} {os.path.basename(folder)} {mutant['name']:<48} {kit:<11} {seconds:5.1f} s  "
              f"bench {bench[0]:<6} proofs {proofs[0]:<6} {proofs[1]}  {bench_detail[:80]}")
    print(f"{counts['caught']} of {len(mutants)} mutants caught, {counts['missed']} missed, "
          f"{counts['error']} did not run")
    return 0 if counts["caught"] == len(mutants) else 1


if __name__ == "__main__":
    sys.exit(main())
