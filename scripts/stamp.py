#!/usr/bin/env python3

import argparse
import hashlib
import os
import sys


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def expand(path):
    if os.path.isdir(path):
        found = []
        for folder, subfolders, names in os.walk(path):
            subfolders.sort()
            found.extend(os.path.join(folder, name) for name in sorted(names))
        return found
    return [path]


def main():
    parser = argparse.ArgumentParser(description="Rewrite STAMP only when its inputs' content changes.")
    parser.add_argument("stamp")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE", help="a setting of the stage")
    parser.add_argument("paths", nargs="*")
    options = parser.parse_intermixed_args()

    lines = []
    for setting in options.set:
        if "=" not in setting:
            parser.error(f"--set {setting}: expected NAME=VALUE")
        lines.append(f"set {setting}")

    missing = [path for path in options.paths if not os.path.exists(path)]
    if missing:
        print(f"stamp.py: missing input: {' '.join(missing)}", file=sys.stderr)
        return 1
    for path in options.paths:
        for name in expand(path):
            lines.append(f"file {file_digest(name)} {name}")

    text = "\n".join(lines) + "\n"
    try:
        with open(options.stamp) as handle:
            if handle.read() == text:
                return 0
    except FileNotFoundError:
        pass
    os.makedirs(os.path.dirname(options.stamp) or ".", exist_ok=True)
    with open(options.stamp + ".new", "w") as handle:
        handle.write(text)
    os.replace(options.stamp + ".new", options.stamp)
    print(f"stamp.py: {options.stamp} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
