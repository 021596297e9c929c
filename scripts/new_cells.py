#!/usr/bin/env python3
"""Print the components of one DEF that another DEF lacks, one name a line, as the DEF writes it."""

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_targets import read_components  # noqa: E402

FILL = r"^sky130_fd_sc_hd__fill_\d+$"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the changed layout")
    parser.add_argument("--base", required=True, help="the layout it was changed from")
    args = parser.parse_args()

    components = {}
    for path in (args.base, args.def_path):
        try:
            components[path] = read_components(path)
        except UnicodeDecodeError:
            print(f"new_cells: {path}: not a DEF text file", file=sys.stderr)
            return 1
        except (OSError, ValueError) as error:
            print(f"new_cells: {error}", file=sys.stderr)
            return 1

    base = {name for name, _, _ in components[args.base]}
    for name, master, _ in components[args.def_path]:
        if name not in base and not re.match(FILL, master):
            print(name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
