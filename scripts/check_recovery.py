#!/usr/bin/env python3
# ==============================================================================
# check_recovery.py  Release 1.1 hold buffer and port window targets
# ==============================================================================

"""Hold buffers of the updated block and the setup window of the slice ports."""

import argparse
import os
import re
import subprocess
import sys
import time

SESSION_TIMEOUT_S = 1800
WINDOW_SECTIONS = ["design", "parasitics", "inputs", "outputs", "end"]

# Classes of scripts/hold_buffers.tcl by level, and the block class that each
# one adds to
SLICE_CLASSES = {"scan shift": "scan", "SRAM pins": "block pins", "port inputs": "port inputs",
                 "port outputs": "port outputs", "internal functional": "internal functional"}
TOP_CLASSES = {"scan hops": "scan", "slice input pins": "block pins", "port inputs": "port inputs",
               "port outputs": "port outputs", "internal functional": "internal functional"}
BLOCK_CLASSES = ["scan", "block pins", "port inputs", "port outputs", "internal functional"]

CLASS_ROW = re.compile(r"^(\S.*?)\s+(\d+)\s+(\d+\.\d)%\s+(\d+\.\d+)\s+(\d+\.\d)%$")
TOTAL_ROW = re.compile(r"^Total\s+(\d+)\s+(\d+\.\d+)$")
CELLS_ROW = re.compile(r"^Level cells \d+ \([\d.]+ um2\), of which hold buffers [\d.]+% by count and [\d.]+% by area$")
MASTER_ROW = re.compile(r"^(\S.*?)\s+(\S+_ASAP7_\S+)\s+(\d+)\s+(\d+\.\d+)$")


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Hold tables
# ------------------------------------------------------------------------------

def read_hold_table(path, level, database, classes):
    """Class counts of one table of scripts/hold_buffers.tcl, every line parsed."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"hold table of {level} missing: cannot read {path}: {error.strerror}")

    def where(index):
        return f"{path}:{index + 1}"

    if not lines:
        raise CheckError(f"{path} is empty")
    head = lines[0].split()
    if len(head) != 2:
        raise CheckError(f"{where(0)}: unparsed line: {lines[0]}")
    if head[0] != level:
        raise CheckError(f"{where(0)}: the table is of {head[0]}, not of {level}")
    if os.path.realpath(head[1]) != os.path.realpath(database):
        raise CheckError(f"{where(0)}: the table is of {head[1]}, not of {database}")

    # Class section
    if len(lines) < 2 or lines[1].split() != ["Class", "Buffers", "Share", "Area", "um2", "Share"]:
        raise CheckError(f"{path} lacks the section of classes")
    counts = {}
    total = None
    index = 2
    while index < len(lines):
        line = lines[index]
        match = TOTAL_ROW.match(line)
        if match:
            total = int(match.group(1))
            index += 1
            break
        match = CLASS_ROW.match(line)
        if not match:
            raise CheckError(f"{where(index)}: unparsed line: {line}")
        title = match.group(1)
        if title not in classes:
            raise CheckError(f"{where(index)}: class {title!r} is not one of {level}")
        if title in counts:
            raise CheckError(f"{where(index)}: class {title!r} given twice")
        counts[title] = int(match.group(2))
        index += 1
    if total is None:
        raise CheckError(f"{path} lacks the Total row of the section of classes")
    absent = [title for title in classes if title not in counts]
    if absent:
        raise CheckError(f"{path} lacks the class {', '.join(absent)}")
    if sum(counts.values()) != total:
        raise CheckError(f"{path}: the classes add up to {sum(counts.values())}, the Total row gives {total}")

    if index >= len(lines) or not CELLS_ROW.match(lines[index]):
        raise CheckError(f"{path} lacks the line of level cells after the Total row")
    index += 1
    if index < len(lines) and lines[index] != "":
        raise CheckError(f"{where(index)}: unparsed line: {lines[index]}")
    index += 1

    # Master section
    if index >= len(lines) or lines[index].split() != ["Class", "Master", "Buffers", "Area", "um2"]:
        raise CheckError(f"{path} lacks the section of masters")
    by_master = dict.fromkeys(classes, 0)
    for index in range(index + 1, len(lines)):
        line = lines[index]
        match = MASTER_ROW.match(line)
        if not match or match.group(1) not in classes:
            raise CheckError(f"{where(index)}: unparsed line: {line}")
        by_master[match.group(1)] += int(match.group(3))
    for title, count in counts.items():
        if by_master[title] != count:
            raise CheckError(f"{path}: the masters of {title!r} add up to {by_master[title]}, the class gives {count}")
    return counts, total


def check_hold(args, faults):
    try:
        slice_counts, slice_total = read_hold_table(args.slice_hold[0], "wcb_slice", args.slice_hold[1], SLICE_CLASSES)
        top_counts, top_total = read_hold_table(args.top_hold[0], "wcb_top", args.top_hold[1], TOP_CLASSES)
    except CheckError as error:
        faults.append(f"hold: {error}")
        print(f"Hold buffers: not judged ({error})")
        return

    block = {name: [0, 0] for name in BLOCK_CLASSES}
    for title, count in slice_counts.items():
        block[SLICE_CLASSES[title]][0] += count
    for title, count in top_counts.items():
        block[TOP_CLASSES[title]][1] += count
    total = args.copies * slice_total + top_total

    print(f"Hold buffers of the updated block, {args.copies} x slice + top")
    print(f"  slice  {args.slice_hold[0]}")
    print(f"  top    {args.top_hold[0]}")
    print()
    rows = [[name, f"{slice_count:,}", f"{args.copies * slice_count:,}", f"{top_count:,}",
             f"{args.copies * slice_count + top_count:,}"] for name, (slice_count, top_count) in block.items()]
    rows.append(["total", f"{slice_total:,}", f"{args.copies * slice_total:,}", f"{top_total:,}", f"{total:,}"])
    print_table(["Class", "Slice", f"{args.copies} x slice", "Top", "Block"], rows, 1)
    print()
    verdict = "PASS" if total <= args.hold_limit else "FAIL"
    print(f"Block hold buffers {total:,}, limit {args.hold_limit:,}: {verdict}")
    if total > args.hold_limit:
        faults.append(f"hold: block hold buffers {total:,} over {args.hold_limit:,} "
                      f"({args.copies} x {slice_total:,} + {top_total:,})")


# ------------------------------------------------------------------------------
# Port windows
# ------------------------------------------------------------------------------

def signoff_spef(folder, design, corner, database):
    path = os.path.join(folder, f"{corner}.spef")
    if not os.path.isfile(path):
        raise CheckError(f"no sign-off extraction at {corner}: {path} does not exist")
    with open(path) as handle:
        head = handle.read(4096)
    match = re.search(r'^\*DESIGN "([^"]*)"', head, re.M)
    if not match:
        raise CheckError(f"{path} has no *DESIGN line")
    if match.group(1) != design:
        raise CheckError(f"{path} is the extraction of {match.group(1)}, not of {design}")
    # An older SPEF is the extraction of an earlier layout, and would still
    # annotate most nets.
    if os.path.getmtime(path) < os.path.getmtime(database):
        raise CheckError(f"{path} is older than {database}, so it is the extraction of an earlier layout")
    return path


def run_session(args, label, database, spef, platform):
    report = os.path.join(args.work, f"{label}.rpt")
    detail = os.path.join(args.work, f"{label}_paths.rpt")
    log = os.path.join(args.work, f"{label}.log")
    for path in (report, detail):
        if os.path.exists(path):
            os.remove(path)
    environment = dict(os.environ)
    environment.update({
        "DESIGN": args.design,
        "RESULTS_DIR": os.path.abspath(args.work),
        "REPORTS_DIR": os.path.abspath(args.work),
        "PLATFORM_DIR": os.path.abspath(platform),
        "PORT_DATABASE": os.path.abspath(database),
        "PORT_SPEF": os.path.abspath(spef),
        "PORT_CORNER": args.corner,
        "PORT_PATHS": str(args.paths),
        "PORT_REPORT": os.path.abspath(report),
        "PORT_DETAIL": os.path.abspath(detail),
    })
    start = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.call(args.pnr_run.split() + [args.script], stdout=handle,
                                     stderr=subprocess.STDOUT, env=environment, timeout=SESSION_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            status = "time-out"
    print(f"Session {label}: exit {status}, {time.time() - start:.0f} s, log {log}")
    if status != 0:
        with open(log) as handle:
            errors = [line.strip() for line in handle if line.startswith("Error")]
        raise CheckError(f"session ended with exit {status}" + (f" ({errors[-1]})" if errors else ""))
    return report, detail


def read_window_report(path, design, database):
    """Sections of the session's report, every line parsed."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    sections = {}
    current = None
    for number, line in enumerate(lines, 1):
        match = re.match(r"^== (\w+)$", line)
        if match:
            current = match.group(1)
            if current not in WINDOW_SECTIONS:
                raise CheckError(f"{path}:{number}: unknown section {current}")
            if current in sections:
                raise CheckError(f"{path}:{number}: section {current} given twice")
            sections[current] = []
        elif current is None:
            raise CheckError(f"{path}:{number}: unparsed line: {line}")
        else:
            sections[current].append((number, line))
    missing = [name for name in WINDOW_SECTIONS if name not in sections]
    if missing:
        raise CheckError(f"{path} lacks the section {', '.join(missing)}")

    figures = {"paths": {"inputs": [], "outputs": []}}
    grammar = {
        "design": [(r"^design (\S+) cells (\d+)$", "design"), (r"^database (\S+)$", "database"),
                   (r"^parasitics (\S+)$", "spef")],
        "parasitics": [(r"^unannotated (\d+) partial (\d+)$", "annotation")],
        "inputs": [(r"^ends (\d+)$", "inputs_ends"), (r"^path (-?\d+\.\d+) (\S+) (\S+) (-?[\d.]+)$", "inputs")],
        "outputs": [(r"^ends (\d+)$", "outputs_ends"), (r"^path (-?\d+\.\d+) (\S+) (\S+) (-?[\d.]+)$", "outputs")],
        "end": [],
    }
    for name, rules in grammar.items():
        for number, line in sections[name]:
            for pattern, key in rules:
                match = re.match(pattern, line)
                if not match:
                    continue
                if key in ("inputs", "outputs"):
                    slack, start, end, budget = match.groups()
                    figures["paths"][key].append((float(slack), start, end, float(budget)))
                elif key in figures:
                    raise CheckError(f"{path}:{number}: {key} line given twice")
                else:
                    figures[key] = match.groups()
                break
            else:
                raise CheckError(f"{path}:{number}: unparsed line: {line}")
    for key in ("design", "database", "spef", "annotation", "inputs_ends", "outputs_ends"):
        if key not in figures:
            raise CheckError(f"{path} has no {key} line")

    if figures["design"][0] != design:
        raise CheckError(f"{path}: the session read {figures['design'][0]}, not {design}")
    if os.path.realpath(figures["database"][0]) != os.path.realpath(database):
        raise CheckError(f"{path}: the session read {figures['database'][0]}, not {database}")
    return figures


def check_window(args, label, database, folder, platform, faults, rows):
    name = f"{label} {args.corner}"
    try:
        if not os.path.isfile(database):
            raise CheckError(f"no routed database: {database} does not exist")
        spef = signoff_spef(folder, args.design, args.corner, database)
        report, detail = run_session(args, label, database, spef, platform)
        figures = read_window_report(report, args.design, database)
    except CheckError as error:
        faults.append(f"window {name}: {error}")
        rows.append([label, "-", "-", "-", "-", "FAIL"])
        return

    missing, partial = (int(value) for value in figures["annotation"])
    input_ends, output_ends = int(figures["inputs_ends"][0]), int(figures["outputs_ends"][0])
    # An output's budget stands negative on the required side of its path.
    paths = sorted([("in", slack, start, end, budget) for slack, start, end, budget in figures["paths"]["inputs"]] +
                   [("out", slack, start, end, -budget) for slack, start, end, budget in figures["paths"]["outputs"]],
                   key=lambda path: path[1])
    local = []
    if missing + partial:
        local.append(f"{missing} loaded drivers without parasitics and {partial} with part of them")
    if input_ends == 0 or output_ends == 0:
        local.append(f"no timed paths {'from the inputs' if input_ends == 0 else 'to the outputs'}")
    expected = min(args.paths, input_ends) + min(args.paths, output_ends)
    if len(paths) != expected:
        local.append(f"{len(paths)} paths listed, {expected} expected")

    print()
    print(f"Port paths of {label}, func mode, {args.corner}, extraction {spef}")
    print(f"  slack left to the slice after the SDC's port budget, which counts from the mean {args.clock} arrival")
    print(f"  {input_ends:,} ends timed from input ports, {output_ends:,} output ports timed")
    if paths:
        print(f"  {'side':<4} {'slack ps':>8} {'budget ps':>9}  start -> end")
        for side, slack, start, end, budget in paths[:args.paths]:
            print(f"  {side:<4} {slack:>+8.1f} {budget:>9.1f}  {start} -> {end}")
        print(f"  paths in full: {detail}")
        if paths[0][1] <= args.window_limit:
            local.append(f"narrowest port window {paths[0][1]:+.1f} ps, not wider than {args.window_limit:+.1f} ps "
                         f"({paths[0][2]} -> {paths[0][3]})")

    def narrowest(side):
        slacks = [path[1] for path in paths if path[0] == side]
        return f"{min(slacks):+.1f}" if slacks else "-"

    faults.extend(f"window {name}: {fault}" for fault in local)
    rows.append([label, narrowest("in"), narrowest("out"), f"> {args.window_limit:+.1f}",
                 f"{missing}/{partial}", "FAIL" if local else "PASS"])


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def print_table(header, rows, left):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    for row in [header] + rows:
        print("  " + "  ".join(str(cell).rjust(width) if index >= left else str(cell).ljust(width)
                               for index, (cell, width) in enumerate(zip(row, widths))))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slice-hold", nargs=2, required=True, metavar=("TABLE", "DATABASE"),
                        help="hold table of the updated slice and the database it must name")
    parser.add_argument("--top-hold", nargs=2, required=True, metavar=("TABLE", "DATABASE"),
                        help="hold table of the updated top and the database it must name")
    parser.add_argument("--copies", type=int, default=8, help="slice copies in the top")
    parser.add_argument("--hold-limit", type=int, required=True, help="block hold buffers at most")
    parser.add_argument("--window", nargs=4, action="append", required=True,
                        metavar=("LABEL", "DATABASE", "PARASITICS", "PLATFORM"),
                        help="a routed slice, the folder of its sign-off SPEF per corner, and its kit")
    parser.add_argument("--window-limit", type=float, required=True, help="ps, the narrowest window must be wider")
    parser.add_argument("--design", default="wcb_slice")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--clock", default="core_clk", help="clock of the port budgets, for the report")
    parser.add_argument("--paths", type=int, default=3, help="narrowest paths listed per side")
    parser.add_argument("--pnr-run", required=True, help="command that runs a layout Tcl script")
    parser.add_argument("--script", required=True, help="Tcl script of one session")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    if not os.path.isfile(args.script):
        print(f"RECOVERY FAIL: missing {args.script}")
        return 1

    faults = []
    check_hold(args, faults)

    rows = []
    for label, database, folder, platform in args.window:
        check_window(args, label, database, folder, platform, faults, rows)
    print()
    print("Narrowest port window, func mode, setup at " + args.corner)
    print_table(["Level", "Inputs ps", "Outputs ps", "Limit", "Unannotated", "Verdict"], rows, 1)

    print()
    for fault in faults:
        print(f"fault: {fault}")
    if faults:
        print(f"RECOVERY FAIL: {faults[0]}")
        return 1
    print(f"RECOVERY PASS: hold buffers within {args.hold_limit:,}, port windows wider than "
          f"{args.window_limit:+.1f} ps at {args.corner}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
