#!/usr/bin/env python3
# ==============================================================================
# estimate_error.py  Estimated against extracted endpoint slack, by class
# ==============================================================================

import re
import statistics
import sys

ROW = re.compile(r"^(\S+/\S+)\s.*\s(-?[0-9.]+)\s+-?[0-9.]+\s+(-?[0-9.]+) \((MET|VIOLATED)\)\s*$")


def read_ends(path):
    ends = {}
    with open(path) as table:
        for line in table:
            match = ROW.match(line)
            if match:
                ends[match.group(1)] = float(match.group(3))
    if not ends:
        sys.exit(f"estimate_error: no endpoint rows in {path}")
    return ends


def end_class(pin):
    if "_ram/" in pin:
        return "SRAM inputs"
    if pin.endswith("/SI"):
        return "scan inputs"
    if pin.startswith("u_in.arrival"):
        return "port input registers"
    return "other"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: estimate_error.py PREFIX hold|setup")
    prefix, check = sys.argv[1:]
    extracted = read_ends(f"{prefix}_extracted_{check}.txt")
    print(f"{'Estimate':10} {'Class':22} {'Ends':>6} {'10%':>7} {'Median':>7} {'90%':>7}")
    for estimate in ("placement", "rules"):
        classes = {}
        for pin, slack in read_ends(f"{prefix}_{estimate}_{check}.txt").items():
            if pin in extracted:
                classes.setdefault(end_class(pin), []).append(slack - extracted[pin])
        for name in sorted(classes):
            errors = sorted(classes[name])
            count = len(errors)
            print(f"{estimate:10} {name:22} {count:6d} {errors[count // 10]:7.1f} "
                  f"{statistics.median(errors):7.1f} {errors[9 * count // 10]:7.1f}")


main()
