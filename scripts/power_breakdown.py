#!/usr/bin/env python3
# ==============================================================================
# power_breakdown.py  Sign-off power and area of a level by cell class
# ==============================================================================

import argparse
import json
import math
import re
import sys
import tomllib
from collections import Counter, defaultdict

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# First match wins. Names are those that the router gives the cells it
# inserts, masters are the kit's.
RULES = [
    ("cell", r"fakeram.*", "SRAM macros"),
    ("cell", r"wcb_slice", "slices"),
    ("instance", r"hold\d+", "hold buffers"),
    ("instance", r"clkbuf_.*", "clock tree"),
    ("cell", r"ICG.*", "clock tree"),
    ("instance", r"(load_slew|max_length|rebuffer|split|wire|port_buffer)\d+", "repeaters and buffers"),
    ("cell", r"(DFF|SDF|DHL|DLL).*", "registers"),
    ("cell", r"(TAPCELL|FILLER|DECAP).*", "taps and fill"),
]
CELL_CLASSES = ["registers", "clock tree", "hold buffers", "repeaters and buffers", "other logic"]
OTHER_CLASSES = ["taps and fill", "SRAM macros", "slices"]


def fail(message):
    print(f"power_breakdown: error: {message}", file=sys.stderr)
    sys.exit(1)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(str(error))
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body)
            if not size:
                fail(f"{path}: MACRO {name} has no SIZE")
            sizes[name] = float(size[1]) * float(size[2])
    return sizes


def read_instances(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(str(error))
    if not lines:
        fail(f"{path}: empty")
    header = lines[0].split("\t")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        fail(f"{path}: no column {', '.join(missing)} in the header")
    index = {column: header.index(column) for column in COLUMNS}

    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}")
        try:
            watts = {column: float(fields[index[column]]) for column in COLUMNS[2:]}
        except ValueError:
            fail(f"{path}:{number}: a power column is not a number: '{line[:100]}'")
        if not all(math.isfinite(value) for value in watts.values()):
            fail(f"{path}:{number}: a power column is not finite")
        parts = watts["internal_w"] + watts["switching_w"] + watts["leakage_w"]
        if not math.isclose(parts, watts["total_w"], rel_tol=1e-6, abs_tol=1e-15):
            fail(f"{path}:{number}: internal, switching and leakage add up to {parts:.6g} W, not the total {watts['total_w']:.6g} W")
        rows.append((fields[index["instance"]], fields[index["cell"]], watts["total_w"]))
    if not rows:
        fail(f"{path}: no instance")
    return rows


def class_of(instance, cell):
    for field, pattern, name in RULES:
        if re.fullmatch(pattern, instance if field == "instance" else cell):
            return name
    return "other logic"


def main():
    parser = argparse.ArgumentParser(description="Sort the instances of a sign-off power table into cell classes.")
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--report", help="report.json of the same run, whose power_mw the classes must add up to")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=REPORT",
                        help="a hardened block and the report.json of its own run, whose power_mw each copy draws")
    parser.add_argument("--limits", help="sign-off limits whose power.macro_mw each copy of a macro draws")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the size of every cell")
    parser.add_argument("--label", default="", help="name of the level in the table")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    rows = read_instances(args.instances)

    block_mw = {}
    for item in args.block:
        master, _, path = item.partition("=")
        if not path:
            fail(f"'{item}' is not MASTER=REPORT")
        try:
            block_mw[master] = float(json.load(open(path))["figures"]["power_mw"])
        except (OSError, ValueError, KeyError, TypeError) as error:
            fail(f"{path}: no power_mw figure ({error})")

    # The sign-off run adds these to the table's figures, and so does the sort.
    added_mw = {}
    if args.limits:
        try:
            added = tomllib.load(open(args.limits, "rb")).get("power", {}).get("macro_mw", {})
        except (OSError, tomllib.TOMLDecodeError) as error:
            fail(f"{args.limits}: {error}")
        added_mw = {master: float(milliwatts) for master, milliwatts in added.items()}
    if set(added_mw) & set(block_mw):
        fail(f"{', '.join(sorted(set(added_mw) & set(block_mw)))} has both a report and power.macro_mw")
    extra_mw = added_mw | block_mw

    # Sort
    power = defaultdict(float)
    count = Counter()
    area = defaultdict(float)
    file_total = 0.0
    for instance, cell, watts in rows:
        if cell not in sizes:
            fail(f"no LEF size for {cell} ({instance})")
        name = class_of(instance, cell)
        power[name] += watts * 1e3 + extra_mw.get(cell, 0.0)
        count[name] += 1
        area[name] += sizes[cell]
        file_total += watts * 1e3
    copies = Counter(cell for _, cell, _ in rows if cell in extra_mw)
    for master in extra_mw:
        if not copies[master]:
            fail(f"{master} has added power but no instance in {args.instances}")

    # Totals
    classes = CELL_CLASSES + OTHER_CLASSES
    unknown = set(power) - set(classes)
    if unknown:
        fail(f"classes without a row: {', '.join(sorted(unknown))}")
    if sum(count.values()) != len(rows):
        fail(f"{sum(count.values())} instances sorted of {len(rows)}")
    total = sum(power[name] for name in classes)
    run_total = file_total + sum(added_mw[master] * copies[master] for master in added_mw)
    blocks_total = sum(block_mw[master] * copies[master] for master in block_mw)
    if not math.isclose(total, run_total + blocks_total, rel_tol=1e-9, abs_tol=1e-9):
        fail(f"the classes add up to {total:.6f} mW, the table and additions to {run_total + blocks_total:.6f} mW")

    # A whole sign-off run loads each block's power from the block's run on
    # the same GDS, and a partial one may find none, so either total can be
    # the run's.
    verdict = ""
    if args.report:
        try:
            reported = float(json.load(open(args.report))["figures"]["power_mw"])
        except (OSError, ValueError, KeyError, TypeError) as error:
            fail(f"{args.report}: no power_mw figure ({error})")
        if math.isclose(total, reported, rel_tol=1e-4, abs_tol=1e-3):
            verdict = f"The classes add up to the run's power_mw of {reported:.3f} mW"
        elif block_mw and math.isclose(run_total, reported, rel_tol=1e-4, abs_tol=1e-3):
            verdict = (f"The classes less the blocks' own runs ({blocks_total:.3f} mW) add up to the run's "
                       f"power_mw of {reported:.3f} mW, which leaves the blocks out")
        else:
            without = f" ({run_total:.3f} mW without the blocks' own runs)" if block_mw else ""
            fail(f"the classes add up to {total:.3f} mW{without}, the run reports {reported:.3f} mW")

    # Table
    cells_power = sum(power[name] for name in CELL_CLASSES)
    cells_count = sum(count[name] for name in CELL_CLASSES)
    cells_area = sum(area[name] for name in CELL_CLASSES)
    print(f"{args.label or args.instances}: {len(rows)} instances, {total:.3f} mW")
    print(f"{'Class':24} {'Cells':>8} {'Power mW':>10} {'Share':>7} {'Area um2':>11} {'Share':>7}")
    for name in CELL_CLASSES:
        print(f"{name:24} {count[name]:8,} {power[name]:10.3f} {100 * power[name] / cells_power:6.1f}% "
              f"{area[name]:11,.1f} {100 * area[name] / cells_area:6.1f}%")
    print(f"{'standard cells':24} {cells_count:8,} {cells_power:10.3f} {100.0:6.1f}% {cells_area:11,.1f} {100.0:6.1f}%")
    for name in OTHER_CLASSES:
        if count[name]:
            print(f"{name:24} {count[name]:8,} {power[name]:10.3f} {'':7} {area[name]:11,.1f}")
    print(f"{'total':24} {sum(count.values()):8,} {total:10.3f} {'':7} {sum(area.values()):11,.1f}")
    for master, milliwatts in added_mw.items():
        print(f"{copies[master]} {master} at {milliwatts:.3f} mW each from power.macro_mw besides the table")
    for master, milliwatts in block_mw.items():
        print(f"{copies[master]} {master} at {milliwatts:.3f} mW each from its own run besides the table")
    if verdict:
        print(verdict)


if __name__ == "__main__":
    main()
