#!/usr/bin/env python3
# ==============================================================================
# cell_classes.py  Standard cells of a netlist by origin
# ==============================================================================

import argparse
import re
import sys
from collections import Counter

# Names that the router gives the cells it inserts
INSERTED = [
    (r"hold\d+", "hold buffers"),
    (r"clkbuf_", "clock tree"),
    (r"(load_slew|max_length|rebuffer|split|wire)\d+", "repeaters"),
    (r"port_buffer\d+", "port buffers"),
]
CLASSES = ["registers", "inverters after registers", "other logic", "tie cells", "repeaters",
           "port buffers", "clock tree", "hold buffers"]

STATEMENT = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[\w\[\]$.]+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def fail(message):
    print(f"cell_classes: error: {message}", file=sys.stderr)
    sys.exit(1)


def read_cells(path, level):
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    match = re.search(rf"\bmodule\s+{re.escape(level)}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        fail(f"{path}: no module {level}")
    cells = []
    for statement in match.group(1).split(";")[1:]:
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "inout", "wire", "assign", "reg"):
            continue
        found = STATEMENT.match(statement)
        if not found:
            fail(f"{path}: cannot read '{statement[:80]}'")
        master, name, body = found.groups()
        pins = dict(CONNECTION.findall(body))
        cells.append((master, name.lstrip("\\"), pins))
    if not cells:
        fail(f"{path}: module {level} holds no cell")
    return cells


def classify(cells, blocks):
    flop_outputs = set()
    for master, _, pins in cells:
        if re.match(r"(DFF|SDF)", master) and "QN" in pins:
            flop_outputs.add(pins["QN"])

    counts = Counter()
    for master, name, pins in cells:
        if any(re.fullmatch(block, master) for block in blocks):
            counts["blocks and SRAMs"] += 1
            continue
        origin = next((label for pattern, label in INSERTED if re.match(pattern, name)), None)
        if origin:
            counts[origin] += 1
        elif re.match(r"(DFF|SDF|ICG)", master):
            counts["registers"] += 1
        elif master.startswith("TIE"):
            counts["tie cells"] += 1
        elif master.startswith("INV") and pins.get("A") in flop_outputs:
            counts["inverters after registers"] += 1
        else:
            counts["other logic"] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="Count the standard cells of netlists by origin.")
    parser.add_argument("--level", required=True, help="module name")
    parser.add_argument("--blocks", default="fakeram.*|wcb_slice",
                        help="masters that are not standard cells, as a regular expression")
    parser.add_argument("netlists", nargs="+", metavar="LABEL=NETLIST")
    args = parser.parse_args()

    columns = []
    for item in args.netlists:
        label, _, path = item.partition("=")
        if not path:
            fail(f"'{item}' is not LABEL=NETLIST")
        columns.append((label, classify(read_cells(path, args.level), args.blocks.split("|"))))

    width = max(len(label) for label, _ in columns) + 2
    print(f"{args.level:28}" + "".join(f"{label:>{width}}" for label, _ in columns))
    for name in CLASSES:
        print(f"{name:28}" + "".join(f"{counts[name]:>{width},}" for _, counts in columns))
    totals = [sum(counts[name] for name in CLASSES) for _, counts in columns]
    print(f"{'standard cells':28}" + "".join(f"{total:>{width},}" for total in totals))
    print(f"{'blocks and SRAMs':28}" + "".join(f"{counts['blocks and SRAMs']:>{width},}" for _, counts in columns))


if __name__ == "__main__":
    main()
