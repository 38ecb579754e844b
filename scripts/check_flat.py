#!/usr/bin/env python3
# ==============================================================================
# check_flat.py  Flat timing and clock arrival over both levels
# ==============================================================================

"""Flat timing and core clock arrival over both routed levels, on the sign-off extraction."""

import argparse
import os
import re
import subprocess
import sys
import time

SESSION_TIMEOUT_S = 1800
TIMING_SECTIONS = ["link", "parasitics", "setup", "hold", "end"]
INSERTION_SECTIONS = ["link", "parasitics", "insertion", "end"]


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------

def run_session(args, mode, corner, clock):
    name = f"{mode}_{corner}"
    top_spef, block_spef = args.spef[corner]
    report = os.path.join(args.work, f"{name}.rpt")
    log = os.path.join(args.work, f"{name}.log")
    if os.path.exists(report):
        os.remove(report)
    environment = dict(os.environ)
    environment.update({
        "DESIGN": args.design,
        "RESULTS_DIR": args.work,
        "REPORTS_DIR": args.work,
        "FLAT_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_BLOCK": args.block,
        "FLAT_TOP_NETLIST": os.path.abspath(args.top_netlist),
        "FLAT_TOP_SPEF": os.path.abspath(top_spef),
        "FLAT_BLOCK_NETLIST": os.path.abspath(args.block_netlist),
        "FLAT_BLOCK_SPEF": os.path.abspath(block_spef),
        "FLAT_REPORT": os.path.abspath(report),
        "FLAT_CLOCK": clock,
        "FLAT_EXTRA": os.path.abspath(args.extra) if args.extra else "",
    })
    start = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.call(args.pnr_run.split() + [args.script], stdout=handle,
                                     stderr=subprocess.STDOUT, env=environment, timeout=SESSION_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            status = "time-out"
    print(f"Session {name}: exit {status}, {time.time() - start:.0f} s, log {log}")
    if status != 0:
        with open(log) as handle:
            errors = [line.strip() for line in handle if line.startswith("Error")]
        raise CheckError(f"session {name} ended with exit {status}" + (f" ({errors[-1]})" if errors else ""))
    return report


def read_report(path, sections):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    found = re.findall(r"^== (\w+)$", text, re.M)
    missing = [section for section in sections if section not in found]
    if missing:
        raise CheckError(f"{path} lacks the section {', '.join(missing)}")
    return text


def number(pattern, text, what):
    match = re.search(pattern, text, re.M)
    if not match:
        raise CheckError(f"no {what} in the report")
    return match.groups()


# ------------------------------------------------------------------------------
# Sign-off extraction
# ------------------------------------------------------------------------------

def signoff_spef(folder, design, corner, netlist):
    path = os.path.join(folder, f"{corner}.spef")
    if not os.path.isdir(folder):
        raise CheckError(f"no sign-off extraction of {design}: {folder} does not exist")
    if not os.path.isfile(path):
        raise CheckError(f"no sign-off extraction of {design} at {corner}: {path} does not exist")
    with open(path) as handle:
        head = handle.read(4096)
    match = re.search(r'^\*DESIGN "([^"]*)"', head, re.M)
    if not match:
        raise CheckError(f"{path} has no *DESIGN line")
    if match.group(1) != design:
        raise CheckError(f"{path} is the extraction of {match.group(1)}, not of {design}")
    # A SPEF older than its netlist was extracted from an earlier layout and
    # would still annotate most nets, so it is refused by its time stamp.
    if os.path.getmtime(path) < os.path.getmtime(netlist):
        raise CheckError(f"{path} is older than {netlist}, so it is the extraction of an earlier layout")
    return path


# ------------------------------------------------------------------------------
# Link and parasitics
# ------------------------------------------------------------------------------

def judge_link(text, name, faults):
    copies, unlinked = (int(value) for value in number(r"^link copies (\d+) unlinked (\d+)$", text, "link line"))
    cells = dict((level, int(count)) for level, count in re.findall(r"^link cells (\S+) (\d+)$", text, re.M))
    block_counts = {count for level, count in cells.items() if level != "top"}
    for line in re.findall(r"^unlinked .*$", text, re.M):
        faults.append(f"{name}: {line}")
    if copies == 0:
        faults.append(f"{name}: no copy of the block linked")
    if unlinked:
        faults.append(f"{name}: {unlinked} cells without a library cell")
    if len(block_counts) != 1 or 0 in block_counts:
        faults.append(f"{name}: block copies differ or are empty ({sorted(block_counts)})")
    if cells.get("top", 0) == 0:
        faults.append(f"{name}: no cells at the top level")
    return copies, cells


def judge_parasitics(text, name, faults, allowed):
    missing, partial = (int(value) for value in
                        number(r"^parasitics unannotated (\d+) partial (\d+)$", text, "annotation line"))
    if missing + partial > allowed:
        faults.append(f"{name}: {missing} drivers without parasitics and {partial} with part of them, "
                      f"at most {allowed} allowed")
    return missing, partial


# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

def check_timing(args, faults):
    rows = []
    worst = {}
    for mode in args.modes:
        for corner in args.corners:
            name = f"{mode}_{corner}"
            try:
                report = run_session(args, mode, corner, "")
                text = read_report(report, TIMING_SECTIONS)
                judge_link(text, name, faults)
                missing, partial = judge_parasitics(text, name, faults, args.unannotated)
                row = [mode, corner]
                for check in ("setup", "hold"):
                    match = re.search(rf"^{check} worst (-?[\d.]+) tns (-?[\d.]+) failing (\d+)$", text, re.M)
                    if not match:
                        faults.append(f"{name}: no {check} paths timed")
                        row += ["none", "-"]
                        continue
                    slack, tns, failing = float(match.group(1)), float(match.group(2)), int(match.group(3))
                    if slack < 0:
                        faults.append(f"{name}: {check} slack {slack:+.1f} ps, {failing} ends fail, TNS {tns:.1f} ps")
                    row += [f"{slack:+.1f}", str(failing)]
                    if check not in worst or slack < worst[check][0]:
                        worst[check] = (slack, name, section_text(text, check))
                row += [f"{missing}/{partial}", "FAIL" if any(fault.startswith(name + ":") for fault in faults)
                        else "PASS"]
                rows.append(row)
            except CheckError as error:
                faults.append(f"{name}: {error}")
                rows.append([mode, corner, "-", "-", "-", "-", "-", "FAIL"])

    print()
    header = ["Mode", "Corner", "Setup ps", "Failing", "Hold ps", "Failing", "Unannotated", "Verdict"]
    print_table(header, rows, 2)

    # Worst ends and the worst path of each check, from its worst session
    for check, (slack, name, text) in sorted(worst.items(), reverse=True):
        print()
        print(f"Worst {check} ends, {name}:")
        ends = [line for line in text.splitlines() if re.match(r"^\S.*\((VIOLATED|MET)\)\s*$", line)]
        for line in sorted(ends, key=lambda line: float(line.split()[-2]))[:10]:
            print("  " + line.rstrip())
        path = re.search(r"^Startpoint:.*?^\s+-?[\d.]+\s+slack.*?$", text, re.M | re.S)
        if path:
            print()
            print(f"Worst {check} path, {name}:")
            for line in path.group(0).splitlines():
                print("  " + line.rstrip())


def section_text(text, title):
    match = re.search(rf"^== {title}\n(.*?)(?=^== )", text, re.M | re.S)
    return match.group(1) if match else ""


# ------------------------------------------------------------------------------
# Clock arrival
# ------------------------------------------------------------------------------

GROUP = re.compile(r"^insertion group (\S+) registers (\d+) memories (\d+) earliest (-?[\d.]+) (\S+) "
                   r"latest (-?[\d.]+) (\S+) late (-?[\d.]+)$", re.M)


def check_insertion(args, faults):
    rows = []
    for corner in args.corners:
        name = f"func_{corner}"
        try:
            report = run_session(args, "func", corner, args.clock)
            text = read_report(report, INSERTION_SECTIONS)
            judge_link(text, name, faults)
            judge_parasitics(text, name, faults, args.unannotated)
            groups = GROUP.findall(text)
            unclocked = int(number(r"^insertion unclocked (\d+)$", text, "unclocked count")[0])
        except CheckError as error:
            faults.append(f"{name}: {error}")
            rows.append([corner, "-", "-", "-", "-", "-", "FAIL"])
            continue

        counts = {"top": [0, 0], "block": [0, 0]}
        earliest = (None, None)
        latest = (None, None)
        late = max((float(group[7]) for group in groups), default=0.0)
        for level, registers, memories, low, low_pin, high, high_pin, _ in groups:
            side = counts["top" if level == "top" else "block"]
            side[0] += int(registers)
            side[1] += int(memories)
            if earliest[0] is None or float(low) < earliest[0]:
                earliest = (float(low), low_pin)
            if latest[0] is None or float(high) > latest[0]:
                latest = (float(high), high_pin)

        print()
        print(f"Corner {corner}: {args.clock} sinks measured")
        print(f"  top level     {counts['top'][0]:>7,} registers  {counts['top'][1]:>3} SRAMs")
        print(f"  block copies  {counts['block'][0]:>7,} registers  {counts['block'][1]:>3} SRAMs")
        if unclocked:
            faults.append(f"{name}: {unclocked} {args.clock} sinks without an arrival")
        if counts["top"][0] == 0 or counts["block"][0] == 0:
            faults.append(f"{name}: no {args.clock} sinks found at "
                          f"{'the top level' if counts['top'][0] == 0 else 'the block level'}")
            rows.append([corner, "-", "-", "-", "-", "-", "FAIL"])
            continue

        spread = latest[0] - earliest[0]
        print(f"  latest        {latest[0]:7.1f} ps  {latest[1]}")
        print(f"  earliest      {earliest[0]:7.1f} ps  {earliest[1]}")
        print(f"  latest late   {late:7.1f} ps  (derated, for reference)")
        verdict = "PASS"
        if latest[0] > args.insertion_limit:
            faults.append(f"{name}: latest arrival {latest[0]:.1f} ps over {args.insertion_limit:.0f} ps "
                          f"at {latest[1]}")
            verdict = "FAIL"
        if spread > args.skew_limit:
            faults.append(f"{name}: spread {spread:.1f} ps over {args.skew_limit:.0f} ps "
                          f"({earliest[1]} to {latest[1]})")
            verdict = "FAIL"
        rows.append([corner, f"{latest[0]:.1f}", f"{args.insertion_limit:.0f}", f"{earliest[0]:.1f}",
                     f"{spread:.1f}", f"{args.skew_limit:.0f}", verdict])

        print(f"  {'group':<10} {'registers':>9} {'SRAMs':>5} {'earliest':>9} {'latest':>9}")
        for level, registers, memories, low, low_pin, high, high_pin, _ in groups:
            print(f"  {level:<10} {int(registers):>9,} {int(memories):>5} {float(low):>9.1f} {float(high):>9.1f}")

    print()
    print_table(["Corner", "Latest ps", "Limit", "Earliest ps", "Spread ps", "Limit", "Verdict"], rows, 1)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def print_table(header, rows, left):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    for row in [header] + rows:
        print("  ".join(str(cell).rjust(width) if index >= left else str(cell).ljust(width)
                        for index, (cell, width) in enumerate(zip(row, widths))))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", required=True, choices=["timing", "insertion"])
    parser.add_argument("--pnr-run", required=True, help="command that runs a layout Tcl script")
    parser.add_argument("--script", required=True, help="Tcl script of one linked session")
    parser.add_argument("--design", default="wcb_top")
    parser.add_argument("--block", default="wcb_slice")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-parasitics", required=True, help="folder of the top's sign-off SPEF per corner")
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--block-parasitics", required=True, help="folder of the block's sign-off SPEF per corner")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--insertion-limit", type=float, default=600.0, help="ps")
    parser.add_argument("--skew-limit", type=float, default=100.0, help="ps")
    parser.add_argument("--unannotated", type=int, default=0,
                        help="loaded drivers allowed without parasitics or with part of them")
    parser.add_argument("--extra", help="Tcl file sourced after the constraints")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    label = "FLAT" if args.check == "timing" else "INSERTION"
    missing = [path for path in (args.top_netlist, args.block_netlist, args.script)
               + ((args.extra,) if args.extra else ()) if not os.path.isfile(path)]
    if missing:
        print(f"{label} FAIL: missing {', '.join(missing)}")
        return 1

    # The router's own SPEF is never read in place of a missing one.
    args.spef = {}
    try:
        for corner in args.corners:
            args.spef[corner] = (signoff_spef(args.top_parasitics, args.design, corner, args.top_netlist),
                                 signoff_spef(args.block_parasitics, args.block, corner, args.block_netlist))
    except CheckError as error:
        print(f"{label} FAIL: {error}")
        return 1
    print(f"Top:   {args.top_netlist}")
    print(f"Block: {args.block_netlist}")
    for corner in args.corners:
        print(f"{corner}:    sign-off extraction {args.spef[corner][0]}, {args.spef[corner][1]}")
    if args.extra:
        print(f"Extra: {args.extra}")

    faults = []
    if args.check == "timing":
        check_timing(args, faults)
    else:
        check_insertion(args, faults)

    print()
    for fault in faults:
        print(f"fault: {fault}")
    if faults:
        print(f"{label} FAIL: {faults[0]}")
        return 1
    if args.check == "timing":
        print(f"FLAT PASS: setup and hold met in {len(args.modes) * len(args.corners)} sessions")
    else:
        print(f"INSERTION PASS: latest arrival within {args.insertion_limit:.0f} ps and spread within "
              f"{args.skew_limit:.0f} ps at {', '.join(args.corners)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
