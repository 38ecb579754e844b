#!/usr/bin/env python3
# ==============================================================================
# kept_changes.py  Final DEF with one macro or pin changed
# ==============================================================================

"""Writes a copy of a level's final DEF in which the first instance of a
macro master is turned (FN in place of its orientation) or shifted by one
site, or the first signal pin is moved from its layer to the one below. The
layout check must then fail on that macro or pin. The name of what changed
is printed for the case to look for."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="source", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--change", required=True, choices=["macro-turn", "macro-shift", "pin-layer"])
    parser.add_argument("--master", default="fakeram*")
    args = parser.parse_args()

    master = re.escape(args.master).replace(r"\*", r"\S*")
    component = re.compile(r"^(\s*- (\S+) " + master + r" \+ (?:FIXED|PLACED|FIRM) \( )(-?\d+) (-?\d+) \) (\S+) ;")
    layers = {"M5": "M4", "M4": "M3", "M6": "M5", "M7": "M6"}
    section = None
    pin = None
    changed = None
    with open(args.source) as source, open(args.out, "w") as out:
        for line in source:
            if changed is None:
                if line.startswith(("COMPONENTS", "PINS", "END ")):
                    section = line.split()[0] if not line.startswith("END ") else None
                if section == "COMPONENTS" and args.change.startswith("macro"):
                    match = component.match(line)
                    if match:
                        head, name, x, y, orient = match.groups()
                        if args.change == "macro-turn":
                            turned = "FS" if orient == "FN" else "FN"
                            line = f"{head}{x} {y} ) {turned} ;\n"
                            changed = f"macro {name} turned from {orient} to {turned}"
                        else:
                            line = f"{head}{int(x) + 54} {y} ) {orient} ;\n"
                            changed = f"macro {name} shifted by one site"
                elif section == "PINS" and args.change == "pin-layer":
                    if line.lstrip().startswith("- ") and "USE SIGNAL" in line:
                        pin = line.split()[1]
                    match = re.match(r"^(\s*\+ LAYER )(M\d)( .*)$", line)
                    if pin and match and match.group(2) in layers:
                        line = f"{match.group(1)}{layers[match.group(2)]}{match.group(3)}\n"
                        changed = f"pin {pin} moved from {match.group(2)} to {layers[match.group(2)]}"
            out.write(line)
    if changed is None:
        sys.exit(f"nothing to change in {args.source}")
    print(f"Changed {changed}")


if __name__ == "__main__":
    main()
