#!/usr/bin/env python3
# ==============================================================================
# check_view_corners.py  A level's timing views are ordered by corner
# ==============================================================================
"""Checks that the clock-to-output delays of a level's timing views fall from
SS through TT to FF, arc by arc.

A view written in a session that had several corners loaded can carry the
slow corner's clock-to-output in its fast view, which hides hold misses at the
next level up. Every clock-to-output arc (timing_type rising_edge or
falling_edge) of each output pin is compared, table by table (cell_rise,
cell_fall), at the table's first entry (least input slew and load).

The check fails when a view has no such arc, when the views' arcs differ, or
when any arc is not strictly slower at SS than at TT and at TT than at FF.

usage: check_view_corners.py LEVEL SS.lib TT.lib FF.lib
"""

import re
import sys

CORNERS = ("SS", "TT", "FF")
EDGE_TYPES = ("rising_edge", "falling_edge")
TABLES = ("cell_rise", "cell_fall")


def arcs(path):
    """Returns {(pin, ordinal, table): first value} of the clock-to-output
    arcs in one Liberty file."""
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    found = {}
    ordinal = {}
    pins = [(m.start(), m.group(1)) for m in re.finditer(r'\bpin\("?([^")]+)"?\)\s*\{', text)]
    starts = [m.start() for m in re.finditer(r'\btiming\(\)\s*\{', text)]
    bounds = sorted([p for p, _ in pins] + starts) + [len(text)]
    pin_at = 0
    for start in starts:
        while pin_at + 1 < len(pins) and pins[pin_at + 1][0] < start:
            pin_at += 1
        if not pins or pins[pin_at][0] > start:
            continue
        pin = pins[pin_at][1]
        body = text[start:bounds[bounds.index(start) + 1]]
        kind = re.search(r"timing_type\s*:\s*(\w+)", body)
        if kind is None or kind.group(1) not in EDGE_TYPES:
            continue
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', body)
        key = (pin, related.group(1) if related else "", kind.group(1))
        ordinal[key] = ordinal.get(key, 0) + 1
        for table in TABLES:
            values = re.search(table + r'\([^)]*\)\s*\{\s*values\(\s*"([-0-9.eE+]+)', body)
            if values is None:
                raise ValueError(f"{path}: {table} of pin {pin} ({kind.group(1)}) has no values")
            found[key + (ordinal[key], table)] = float(values.group(1))
    return found


def main(argv):
    if len(argv) != 5:
        print(__doc__.strip().splitlines()[-1])
        return 2
    level, paths = argv[1], dict(zip(CORNERS, argv[2:]))
    views = {}
    for corner, path in paths.items():
        try:
            views[corner] = arcs(path)
        except (OSError, ValueError) as error:
            print(f"VIEWS FAIL {level}: {error}")
            return 1
        if not views[corner]:
            print(f"VIEWS FAIL {level}: no clock-to-output arc in {path}")
            return 1
    keys = set(views["SS"])
    for corner in ("TT", "FF"):
        if set(views[corner]) != keys:
            print(f"VIEWS FAIL {level}: the {corner} view's arcs differ from the SS view's "
                  f"({len(set(views[corner]) ^ keys)} arcs in one only)")
            return 1
    wrong = []
    for key in sorted(keys):
        ss, tt, ff = (views[corner][key] for corner in CORNERS)
        if not ss > tt > ff:
            wrong.append((key, ss, tt, ff))
    ratios = sorted(views["FF"][key] / views["SS"][key] for key in keys if views["SS"][key] > 0)
    median = ratios[len(ratios) // 2] if ratios else float("nan")
    print(f"{level}: {len(keys)} clock-to-output tables compared at SS, TT and FF; "
          f"median FF/SS ratio {median:.3f}")
    for (pin, related, kind, number, table), ss, tt, ff in wrong[:10]:
        print(f"  {pin} from {related} ({kind} {number}, {table}): SS {ss} TT {tt} FF {ff} ps")
    if wrong:
        print(f"VIEWS FAIL {level}: {len(wrong)} of {len(keys)} tables not ordered SS > TT > FF")
        return 1
    print(f"VIEWS PASS {level}: every clock-to-output table ordered SS > TT > FF")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
