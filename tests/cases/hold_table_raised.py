#!/usr/bin/env python3
# ==============================================================================
# hold_table_raised.py  Hold table with one class count raised
# ==============================================================================

"""Copy of a hold table of scripts/hold_buffers.tcl with one class raised."""

import argparse
import re
import sys


def raise_count(line, title, added):
    match = re.match(rf"^({re.escape(title)}\s+)(\d+)", line)
    if not match:
        return None, None
    width = len(match.group(0)) - len(title)
    count = int(match.group(2)) + added
    return title + str(count).rjust(width) + line[match.end():], count


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--table", required=True)
    parser.add_argument("--class", dest="title", required=True, help="class title as the table gives it")
    parser.add_argument("--add", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.table) as handle:
        lines = handle.read().splitlines()

    # The class row, the Total row and the class's first master row, so that
    # the table stays consistent and only the count is wrong.
    done = {}
    for index, line in enumerate(lines):
        if "class" not in done:
            new, count = raise_count(line, args.title, args.add)
            if new and not re.match(rf"^{re.escape(args.title)}\s+\S+_ASAP7_", line):
                lines[index] = new
                done["class"] = count
                continue
        if "class" in done and "total" not in done:
            new, count = raise_count(line, "Total", args.add)
            if new:
                lines[index] = new
                done["total"] = count
                continue
        if "total" in done and "master" not in done and re.match(rf"^{re.escape(args.title)}\s+\S+_ASAP7_", line):
            match = re.match(r"^(.*?\s)(\d+)(\s+[\d.]+)$", line)
            if match:
                count = int(match.group(2)) + args.add
                lines[index] = match.group(1) + str(count).rjust(len(match.group(2))) + match.group(3)
                done["master"] = count
    missing = [part for part in ("class", "total", "master") if part not in done]
    if missing:
        print(f"hold_table_raised: {args.table} has no {', '.join(missing)} row for {args.title!r}")
        return 1

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"Raised {args.title} by {args.add:,} to {done['class']:,}, total to {done['total']:,}")
    print(f"TOTAL {done['total']:,}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
