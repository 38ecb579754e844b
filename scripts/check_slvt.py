#!/usr/bin/env python3
# ==============================================================================
# check_slvt.py  SLVT share of cells at each level
# ==============================================================================

"""SLVT share of the cells of a placed slice and top."""

import argparse
import re
import sys

STANDARD_CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(L|SL|R|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# DEF reading
# ------------------------------------------------------------------------------

def read_components(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")

    match = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not match:
        raise CheckError(f"{path} has no COMPONENTS section")
    declared = int(match.group(1))

    masters = []
    for entry in match.group(2).split(";"):
        tokens = entry.split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 3:
            raise CheckError(f"{path}: unparsed component entry: {' '.join(tokens[:6])}")
        masters.append(tokens[2])
    if len(masters) != declared:
        raise CheckError(f"{path}: {declared} components declared, {len(masters)} read")
    return masters


# ------------------------------------------------------------------------------
# Counting
# ------------------------------------------------------------------------------

# A cell is a standard-cell instance of the COMPONENTS section, tap, fill and
# decap cells excepted. SRAM macros and the top's slice instances are not
# cells. An SLVT cell is one whose master ends in _SL.
def count_level(path, block_master):
    counts = {"cells": 0, "slvt": 0, "physical": 0, "macros": 0, "blocks": 0}
    for master in read_components(path):
        if master == block_master:
            counts["blocks"] += 1
        elif not STANDARD_CELL.match(master):
            counts["macros"] += 1
        elif PHYSICAL_ONLY.match(master):
            counts["physical"] += 1
        else:
            counts["cells"] += 1
            if master.endswith("_SL"):
                counts["slvt"] += 1
    if counts["cells"] == 0:
        raise CheckError(f"{path}: no standard cells found")
    return counts


def share(slvt, cells):
    return 100.0 * slvt / cells


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slice", required=True, help="placed DEF of the slice")
    parser.add_argument("--top", required=True, help="placed DEF of the top")
    parser.add_argument("--slice-master", default="wcb_slice")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        slice_counts = count_level(args.slice, args.slice_master)
        top_counts = count_level(args.top, args.slice_master)
        if slice_counts["blocks"]:
            raise CheckError(f"{args.slice} holds {args.slice_master} instances")
        if top_counts["blocks"] == 0:
            raise CheckError(f"{args.top} holds no {args.slice_master} instance")
    except CheckError as error:
        print(f"SLVT FAIL: {error}")
        return 1

    copies = top_counts["blocks"]
    rows = [
        (args.slice_master, slice_counts["cells"], slice_counts["slvt"]),
        ("wcb_top own", top_counts["cells"], top_counts["slvt"]),
        (f"block (top + {copies} x slice)",
         top_counts["cells"] + copies * slice_counts["cells"],
         top_counts["slvt"] + copies * slice_counts["slvt"]),
    ]

    print(f"Inputs:  {args.slice}")
    print(f"         {args.top}")
    print("Counted: standard cells. Left out: tap, fill and decap cells, macros, slice instances.")
    for name, counts in ((args.slice_master, slice_counts), ("wcb_top", top_counts)):
        print(f"Left out of {name}: {counts['physical']:,} tap/fill/decap, "
              f"{counts['macros']} macros, {counts['blocks']} slice instances")
    print()
    print(f"{'Level':<26} {'Cells':>9} {'SLVT':>8} {'Share':>8} {'Limit':>7}  Verdict")

    failed = False
    for name, cells, slvt in rows:
        value = share(slvt, cells)
        verdict = "PASS" if value <= args.limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{name:<26} {cells:>9,} {slvt:>8,} {value:>7.2f}% {args.limit:>6.1f}%  {verdict}")

    print()
    print("SLVT FAIL" if failed else "SLVT PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
