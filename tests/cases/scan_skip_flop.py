#!/usr/bin/env python3
# ==============================================================================
# scan_skip_flop.py  Stitched netlist with one scan input rewired
# ==============================================================================

"""Writes a copy of a stitched netlist in which one flop of a chain takes its
scan input from the flop two places before it. The flop between them drops
out of the chain, which is one flop shorter than listed, and the scan check
must fail on the copy. In a netlist with block copies, the three flops are
the first three of its own in a row from the given position on.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import check_scan  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="stitched Verilog netlist")
    source.add_argument("--database", help="placed database, written out as Verilog first")
    parser.add_argument("--pnr-run", help="command that runs a layout Tcl script, for --database")
    parser.add_argument("--block", help="routed netlist of the hardened block that the netlist instantiates")
    parser.add_argument("--out", required=True)
    parser.add_argument("--chain", type=int, default=2)
    parser.add_argument("--position", type=int, default=1000)
    args = parser.parse_args()

    work = os.path.dirname(os.path.abspath(args.out))
    os.makedirs(work, exist_ok=True)
    path = args.netlist or check_scan.write_netlist(args.database, args.pnr_run, work)
    netlist = check_scan.Netlist(path)
    blocks = {}
    if args.block:
        block = check_scan.Netlist(args.block)
        blocks[block.module] = check_scan.trace_block(block, None, [])
    units, _, _ = check_scan.trace_chain(netlist, args.chain, 10 ** 6, blocks)
    for position in range(args.position, len(units) - 2):
        window = units[position:position + 3]
        if not any("/" in unit for unit in window):
            break
    else:
        sys.exit(f"chain {args.chain} has no three flops of its own in a row after position {args.position}")
    source, skipped, target = window

    # The source's QN connection is copied as written, escapes included.
    start, end = netlist.spans[source]
    qn_text = re.search(r"\.QN\s*\(\s*(\\\S+ |[^()\s]+)\s*\)", netlist.text[start:end]).group(1)
    start, end = netlist.spans[target]
    block = netlist.text[start:end]
    rewired = re.sub(r"\.SI\s*\(\s*(\\\S+ |[^()\s]+)\s*\)", lambda match: f".SI({qn_text})", block, count=1)
    if rewired == block:
        sys.exit(f"no SI connection found on {target}")

    with open(args.out, "w") as handle:
        handle.write(netlist.text[:start] + rewired + netlist.text[end:])
    print(f"Chain {args.chain}: {target} now shifts from {source}, {skipped} is left out")


if __name__ == "__main__":
    main()
