#!/usr/bin/env python3
# ==============================================================================
# flat_heavy_net.py  Block parasitics with one data net made heavy
# ==============================================================================

"""Writes a copy of a block's SPEF in which the first net that drives a
flip-flop's D pin from a cell output carries a large extra capacitance at its
driver. Every copy of the block then misses setup at that flip-flop, and the
flat timing check must fail on the copy.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--picofarads", type=float, default=0.3)
    args = parser.parse_args()

    with open(args.spef) as handle:
        text = handle.read()
    if not re.search(r"^\*C_UNIT 1 PF$", text, re.M):
        sys.exit("the SPEF must give capacitance in 1 PF units")
    names = dict(re.findall(r"^(\*\d+) (\S+)$", text[:text.find("*D_NET")], re.M))

    # The net must end at a D pin and start at a cell output, so that the
    # added load slows a timed data path.
    for match in re.finditer(r"^\*D_NET (\S+) (\S+)\n\*CONN\n(.*?)^\*CAP\n", text, re.M | re.S):
        connections = match.group(3)
        load = re.search(r"^\*I (\S+):D I \*D (?:SDF|DFF)\S*$", connections, re.M)
        driver = re.search(r"^\*I (\S+):(\w+) O ", connections, re.M)
        if load and driver:
            break
    else:
        sys.exit("no net from a cell output to a D pin found")

    net, total = match.group(1), float(match.group(2))
    driver_node = f"{driver.group(1)}:{driver.group(2)}"
    start, end = match.span()
    block_end = text.index("*END", end)
    block = text[start:block_end]
    header = f"*D_NET {net} {total + args.picofarads:g}\n"
    block = header + block[block.index("\n") + 1:]
    block = block.replace("*CAP\n", f"*CAP\n0 {driver_node} {args.picofarads:g}\n", 1)

    with open(args.out, "w") as handle:
        handle.write(text[:start] + block + text[block_end:])
    def name(key):
        return names.get(key, key).replace("\\", "")

    print(f"Net {name(net)}: {args.picofarads:g} pF added at {name(driver.group(1))}/{driver.group(2)}, "
          f"load {name(load.group(1))}/D")


if __name__ == "__main__":
    main()
