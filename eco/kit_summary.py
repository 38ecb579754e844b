#!/usr/bin/env python3
# ==============================================================================
# kit_summary.py  Figures of the kit update estimate, as tables
# ==============================================================================

"""Tables of the estimate's sessions: each level alone, both levels flat, and
the area of the swaps."""

import argparse
import re
import sys
from pathlib import Path


class SummaryError(Exception):
    pass


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise SummaryError(f"cannot read {path}: {error.strerror}")


def find(pattern, text, path, what):
    match = re.search(pattern, text, re.M)
    if not match:
        raise SummaryError(f"{path}: no {what}")
    return match.groups()


# ------------------------------------------------------------------------------
# Levels alone
# ------------------------------------------------------------------------------

def level_rows(estimate, level, cases, corners):
    rows = []
    for case in cases:
        row = [case]
        for corner in corners:
            path = estimate / "timing" / f"{level}_{case}_{corner}.txt"
            text = read(path)
            check = "setup" if corner == corners[0] else "hold"
            worst, tns, failing = find(rf"^{check} worst (-?[\d.]+) tns (-?[\d.]+) failing (\d+)$", text, path,
                                       f"{check} line")
            row += [f"{float(worst):+.1f}", failing]
            early, late = find(r"^insertion registers count \d+ earliest (-?[\d.]+) latest (-?[\d.]+)", text, path,
                               "register insertion line")
            row += [late, f"{float(late) - float(early):.1f}"]
        rows.append(row)

    # The trial repair runs at the slow corner alone.
    path = estimate / "timing" / f"{level}_repaired_{corners[0]}.txt"
    text = read(path)
    worst, tns, failing = find(r"^setup worst (-?[\d.]+) tns (-?[\d.]+) failing (\d+)$", text, path, "setup line")
    early, late = find(r"^insertion registers count \d+ earliest (-?[\d.]+) latest (-?[\d.]+)", text, path,
                       "register insertion line")
    resized, added = find(r"^repair resized (\d+) added (\d+)$", text, path, "repair line")
    rows.append(["repaired", f"{float(worst):+.1f}", failing, late, f"{float(late) - float(early):.1f}",
                 "-", "-", "-", "-"])
    return rows, f"Repaired case: {resized} cells resized and {added} added by the trial repair."


# ------------------------------------------------------------------------------
# Both levels flat
# ------------------------------------------------------------------------------

def flat_rows(estimate, cases, corners):
    rows = []
    for case in cases:
        path = estimate / "flat" / f"{case}.log"
        text = read(path)
        row = [case]
        for corner in corners:
            setup, setup_failing, hold, hold_failing = find(
                rf"^func\s+{corner}\s+(\S+)\s+(\d+)\s+(\S+)\s+(\d+)\s+\S+\s+(?:PASS|FAIL)$", text, path,
                f"flat timing row of {corner}")
            latest, earliest, spread = find(
                rf"^{corner}\s+(-?[\d.]+)\s+\d+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\d+\s+(?:PASS|FAIL)$", text, path,
                f"insertion row of {corner}")
            check = (setup, setup_failing) if corner == corners[0] else (hold, hold_failing)
            row += [check[0], check[1], latest, spread]
        rows.append(row)
    return rows


# ------------------------------------------------------------------------------
# Area
# ------------------------------------------------------------------------------

def area_rows(estimate, levels):
    rows = []
    details = []
    for level in levels:
        path = estimate / "area" / f"{level}.txt"
        text = read(path)
        swaps, holds, added = find(r"^swaps (\d+) hold_buffers (\d+) added ([\d.]+) um2$", text, path, "swap total")
        before, after = find(r"^utilization before ([\d.]+)% after ([\d.]+)%$", text, path, "utilization line")
        free = find(r"^cells \S+ macros \S+ fill \S+ free ([\d.]+) um2$", text, path, "area line")[0]
        counts = dict(re.findall(r"^swap (\S+) +\S+ +count +(\d+)", text, re.M))
        flops = counts.get("SDFHx1_ASAP7_75t_L", "0")
        gates = counts.get("ICGx1_ASAP7_75t_L", "0")
        rows.append([level, swaps, flops, gates, holds, added, free, before, after])
        for line in sorted(re.findall(r"^swap .*$", text, re.M),
                           key=lambda line: -int(re.search(r"count +(\d+)", line).group(1))):
            details.append(f"{level:10} {line[5:]}")
    return rows, details


# ------------------------------------------------------------------------------
# Capacitance of the updated rules
# ------------------------------------------------------------------------------

UNITS_FF = {"FF": 1.0, "PF": 1000.0}


# Total capacitance in fF of every net in a SPEF, by its full name
def net_capacitance(path):
    names = {}
    totals = {}
    unit = None
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("*D_NET"):
                    if unit is None:
                        raise SummaryError(f"{path}: no known *C_UNIT before the first net")
                    fields = line.split()
                    totals[names.get(fields[1], fields[1])] = float(fields[2]) * unit
                elif line.startswith("*C_UNIT"):
                    scale, name = line.split()[1:3]
                    unit = float(scale) * UNITS_FF[name] if name in UNITS_FF else None
                elif line.startswith("*") and line[1:2].isdigit():
                    key, _, value = line.partition(" ")
                    names[key] = value.strip()
    except (OSError, ValueError, IndexError) as error:
        raise SummaryError(f"cannot read {path}: {error}")
    if not totals:
        raise SummaryError(f"{path}: no nets")
    return totals


def capacitance_rows(estimate, levels):
    rows = []
    for level in levels:
        original = net_capacitance(estimate / "original" / level / "pnr" / "final.spef")
        updated = net_capacitance(estimate / "updated" / level / "pnr" / "final.spef")
        common = [net for net in original if net in updated and original[net] > 0]
        if len(common) != len(original) or len(updated) != len(original):
            raise SummaryError(f"{level}: the two extractions hold different nets")
        ratios = sorted(updated[net] / original[net] for net in common)
        largest = max(common, key=lambda net: original[net])
        rows.append([level, len(common), f"{ratios[0]:.5f}", f"{ratios[len(ratios) // 2]:.5f}",
                     f"{ratios[-1]:.5f}", largest, f"{original[largest]:.2f}", f"{updated[largest]:.2f}"])
    return rows


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = ["  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                       for index, (cell, width) in enumerate(zip(row, widths)))
             for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--estimate", required=True, type=Path)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--cases", nargs="+", required=True)
    parser.add_argument("--corners", nargs=2, required=True)
    args = parser.parse_args()
    slow, fast = args.corners
    timing_header = ["Case", f"Setup {slow}", "Failing", f"Latest {slow}", "Spread",
                     f"Hold {fast}", "Failing", f"Latest {fast}", "Spread"]
    try:
        for level in args.levels:
            print(f"{level} alone, ps\n")
            rows, note = level_rows(args.estimate, level, args.cases, args.corners)
            print(table(timing_header, rows))
            print(note)
            print()
        print("Both levels flat, ps\n")
        print(table(timing_header, flat_rows(args.estimate, args.cases, args.corners)))
        print()
        print("Net capacitance, updated over original rules, fF\n")
        print(table(["Level", "Nets", "Least", "Median", "Most", "Largest net", "Original", "Updated"],
                    capacitance_rows(args.estimate, args.levels)))
        print()
        rows, details = area_rows(args.estimate, args.levels)
        print("Swaps and area, um2\n")
        print(table(["Level", "Swaps", "SDFHx1", "ICGx1", "Hold buffers", "Added", "Free", "Util. %", "After %"],
                    rows))
        print()
        print("\n".join(details))
    except SummaryError as error:
        print(f"SUMMARY FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
