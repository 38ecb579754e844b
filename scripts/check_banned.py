#!/usr/bin/env python3
# ==============================================================================
# check_banned.py  No banned cell in any level's netlist
# ==============================================================================

"""Cells of each level's final netlist against the updated kit's banned list."""

import argparse
import json
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


class CheckError(Exception):
    pass


def read_banned(path):
    try:
        with open(path) as handle:
            cells = json.load(handle)["cells"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"cannot read the banned list {path}: {error}")
    if not cells:
        raise CheckError(f"the banned list {path} is empty")
    return set(cells)


# Each instance statement of a flat netlist starts with its cell's name.
def count_cells(path):
    counts = {}
    modules = 0
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("module "):
                    modules += 1
                match = INSTANCE.match(line)
                if not match or match.group(1) in KEYWORDS:
                    continue
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    if modules != 1:
        raise CheckError(f"{path}: {modules} modules, expected one flat module")
    if not counts:
        raise CheckError(f"{path}: no cell instance read")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--banned", required=True, help="banned.json of the updated kit")
    parser.add_argument("--netlist", action="append", required=True, metavar="LEVEL=FILE")
    args = parser.parse_args()

    failed = False
    try:
        banned = read_banned(args.banned)
        print(f"banned list: {len(banned)} cells")
        for entry in args.netlist:
            level, _, path = entry.partition("=")
            if not path:
                raise CheckError(f"--netlist {entry} is not LEVEL=FILE")
            counts = count_cells(path)
            found = {cell: count for cell, count in counts.items() if cell in banned}
            total = sum(counts.values())
            verdict = "FAIL" if found else "PASS"
            print(f"{level:<12} {total:>8} instances  {sum(found.values()):>6} banned  {verdict}")
            for cell, count in sorted(found.items(), key=lambda item: -item[1]):
                print(f"  banned {cell} {count}")
            failed |= bool(found)
    except CheckError as error:
        print(f"error: {error}")
        failed = True

    print("BANNED FAIL" if failed else "BANNED PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
