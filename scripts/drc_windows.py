#!/usr/bin/env python3
# ==============================================================================
# drc_windows.py  Windows of the die that the sign-off DRC runs checked
# ==============================================================================
#
# The sign-off command's DRC clips the layout into windows and checks a
# sample of them in each run (its drc folder holds windowN.gds for each one
# it checked). This script tells the windows apart by the box of the
# clipped shapes on each layer, which is the same for one window of one
# layout in every run, and reports the windows of each run, those that the
# runs before it did not check, and the union, against the die's window
# count that the run noted. The runs must be of the same layout.
#
# Usage: drc_windows.py --report REPORT.json RUN_DRC_FOLDER...
# The die's window count comes from the drc note of a sign-off report.
# Needs the klayout Python module ($PYTHON_EXE).

import argparse
import glob
import json
import os
import re
import sys

try:
    import klayout.db as db
except ImportError:
    sys.exit("drc_windows: the klayout Python module is missing; run with $PYTHON_EXE")


def window_key(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"drc_windows: {path} has {len(tops)} top cells, expected one")
    top = tops[0]
    key = []
    for index in layout.layer_indexes():
        part = top.dbbox_per_layer(index)
        if part.empty():
            continue
        info = layout.get_info(index)
        key.append((info.layer, info.datatype, round(part.left, 3), round(part.bottom, 3),
                    round(part.right, 3), round(part.top, 3)))
    if not key:
        raise SystemExit(f"drc_windows: {path} holds no shape")
    return tuple(sorted(key))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="a sign-off report.json whose drc check noted the windows")
    parser.add_argument("folders", nargs="+")
    args = parser.parse_args()

    with open(args.report) as handle:
        report = json.load(handle)
    notes = report.get("checks", {}).get("drc", {}).get("notes", [])
    counts = [re.search(r"ran on (\d+) of the die's (\d+) windows", note) for note in notes]
    counts = [match for match in counts if match]
    if len(counts) != 1:
        raise SystemExit(f"drc_windows: {args.report} has no single note of the windows that its drc ran on")
    args.windows = int(counts[0].group(2))

    runs = []
    for folder in args.folders:
        files = glob.glob(os.path.join(folder, "window*.gds"))
        files = [f for f in files if re.fullmatch(r"window\d+\.gds", os.path.basename(f))]
        if not files:
            raise SystemExit(f"drc_windows: no window*.gds in {folder}")
        keys = {}
        for path in files:
            key = window_key(path)
            keys.setdefault(key, []).append(os.path.basename(path))
        same = sum(len(v) - 1 for v in keys.values())
        if same:
            raise SystemExit(f"drc_windows: {same} windows of {folder} fall on the box of another one")
        runs.append((folder, set(keys)))

    union = set()
    for folder, keys in runs:
        fresh = len(keys - union)
        union |= keys
        print(f"{folder}: {len(keys)} windows, {fresh} not in the runs above, union {len(union)} "
              f"({100.0 * len(union) / args.windows:.1f}% of {args.windows})")
    if len(union) > args.windows:
        raise SystemExit(f"drc_windows: {len(union)} windows found, more than the die's {args.windows}")
    print(f"DRC WINDOWS {len(union)} of {args.windows} checked in {len(runs)} runs")


if __name__ == "__main__":
    main()
