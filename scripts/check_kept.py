#!/usr/bin/env python3
# ==============================================================================
# check_kept.py  Outline, macros and pins kept by an ECO
# ==============================================================================

"""A level's final DEF against its pre-update DEF: outline, macros, pins."""

import argparse
import fnmatch
import re
import sys

SHOWN = 8


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# DEF reading
# ------------------------------------------------------------------------------

def statements(handle, end):
    """Yield the token lists of a section's statements, each ended by ';'."""
    tokens = []
    for line in handle:
        if line.startswith(end):
            if tokens:
                raise CheckError(f"unended statement before {end}: {' '.join(tokens[:6])}")
            return
        tokens.extend(line.split())
        if tokens and tokens[-1] == ";":
            yield tokens[:-1]
            tokens = []
    raise CheckError(f"no {end}")


def placement(tokens, where):
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "FIRM", "COVER") and tokens[index - 1] == "+":
            if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                raise CheckError(f"{where}: unparsed placement {' '.join(tokens[index:index + 6])}")
            return (token, int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
    return None


def pin_shapes(tokens, where):
    shapes = []
    for index, token in enumerate(tokens):
        if token == "LAYER" and tokens[index - 1] == "+":
            rect = tokens[index + 2:index + 10]
            if len(rect) < 8 or rect[0] != "(" or rect[3] != ")" or rect[4] != "(" or rect[7] != ")":
                raise CheckError(f"{where}: unparsed pin shape {' '.join(tokens[index:index + 10])}")
            shapes.append((tokens[index + 1], int(rect[1]), int(rect[2]), int(rect[5]), int(rect[6])))
    return shapes


def read_def(path, macro_patterns):
    layout = {"die": None, "rows": [], "macros": {}, "pins": {}, "components": 0}
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                layout["die"] = tuple(int(value) for value in re.findall(r"-?\d+", line))
            elif line.startswith("ROW "):
                layout["rows"].append(" ".join(line.split()[1:]))
            elif line.startswith("COMPONENTS"):
                for tokens in statements(handle, "END COMPONENTS"):
                    if tokens[0] != "-" or len(tokens) < 3:
                        raise CheckError(f"{path}: unparsed component {' '.join(tokens[:6])}")
                    layout["components"] += 1
                    if any(fnmatch.fnmatchcase(tokens[2], pattern) for pattern in macro_patterns):
                        layout["macros"][tokens[1]] = (tokens[2], placement(tokens, f"{path}: {tokens[1]}"))
            elif line.startswith("PINS"):
                for tokens in statements(handle, "END PINS"):
                    if tokens[0] != "-" or len(tokens) < 2:
                        raise CheckError(f"{path}: unparsed pin {' '.join(tokens[:6])}")
                    where = f"{path}: pin {tokens[1]}"
                    layout["pins"][tokens[1]] = (placement(tokens, where), pin_shapes(tokens, where))
    if layout["die"] is None or len(layout["die"]) != 4:
        raise CheckError(f"{path}: no DIEAREA of two corners")
    if not layout["components"] or not layout["pins"]:
        raise CheckError(f"{path}: no COMPONENTS or no PINS read")
    return layout


# Pin shapes are given about the placement point in the pin's orientation.
ORIENT = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
          "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}


# A pin stands on each die edge that one of its shapes touches.
def edge(die, place, shapes):
    if place is None or not shapes:
        return "unplaced"
    _, x, y, orient = place
    a, b, c, d = ORIENT[orient]
    sides = set()
    for _, x1, y1, x2, y2 in shapes:
        xs = [x + a * px + b * py for px, py in ((x1, y1), (x2, y2))]
        ys = [y + c * px + d * py for px, py in ((x1, y1), (x2, y2))]
        for name, on in (("west", min(xs) <= die[0]), ("south", min(ys) <= die[1]),
                         ("east", max(xs) >= die[2]), ("north", max(ys) >= die[3])):
            if on:
                sides.add(name)
    return "/".join(sorted(sides)) or "inside"


# ------------------------------------------------------------------------------
# LEF abstracts
# ------------------------------------------------------------------------------

def read_abstract(path):
    size = None
    pins = {}
    current = None
    layer = None
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SIZE":
                    size = (words[1], words[3])
                elif words[0] == "PIN":
                    current = words[1]
                    pins[current] = []
                elif words[0] == "END" and len(words) > 1 and words[1] == current:
                    current = None
                elif current and words[0] == "LAYER":
                    layer = words[1]
                elif current and words[0] == "RECT":
                    pins[current].append((layer, *words[1:5]))
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    if size is None or not pins:
        raise CheckError(f"{path}: no SIZE or no PIN read")
    return size, pins


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def report(name, count, differences):
    verdict = "FAIL" if differences else "PASS"
    print(f"{name:<10} {count:>6} compared  {len(differences):>5} changed  {verdict}")
    for text in differences[:SHOWN]:
        print(f"  {text}")
    if len(differences) > SHOWN:
        print(f"  and {len(differences) - SHOWN} more")
    return bool(differences)


def compare_items(start, final, describe):
    differences = []
    for name in sorted(set(start) | set(final)):
        if name not in final:
            differences.append(f"{name}: removed")
        elif name not in start:
            differences.append(f"{name}: added")
        elif start[name] != final[name]:
            differences.append(f"{name}: was {describe(start[name])}, is {describe(final[name])}")
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--start", required=True, help="DEF of the pre-update final layout")
    parser.add_argument("--final", required=True, help="DEF of the layout after the ECO")
    parser.add_argument("--macros", nargs="+", required=True, help="masters of the macros that must stay")
    parser.add_argument("--abstracts", nargs=2, metavar=("START", "FINAL"), help="LEF abstracts of the level")
    args = parser.parse_args()

    print(f"level {args.level}: {args.final} against {args.start}")
    failed = False
    try:
        start = read_def(args.start, args.macros)
        final = read_def(args.final, args.macros)

        outline = [] if start["die"] == final["die"] else [f"die was {start['die']}, is {final['die']}"]
        if start["rows"] != final["rows"]:
            outline.append(f"core rows differ ({len(start['rows'])} before, {len(final['rows'])} after)")
        failed |= report("outline", 1, outline)

        if not start["macros"]:
            raise CheckError(f"{args.start}: no instance of {' '.join(args.macros)}")
        failed |= report("macros", len(start["macros"]),
                         compare_items(start["macros"], final["macros"], lambda item: f"{item[0]} {item[1]}"))

        def pin_view(layout):
            return {name: (place, shapes, edge(layout["die"], place, shapes))
                    for name, (place, shapes) in layout["pins"].items()}

        failed |= report("pins", len(start["pins"]),
                         compare_items(pin_view(start), pin_view(final),
                                       lambda item: f"{item[2]} {item[0]} {item[1][:2]}"))

        if args.abstracts:
            size_start, pins_start = read_abstract(args.abstracts[0])
            size_final, pins_final = read_abstract(args.abstracts[1])
            changes = [] if size_start == size_final else [f"size was {size_start}, is {size_final}"]
            changes += compare_items(pins_start, pins_final, lambda shapes: f"{len(shapes)} shapes {shapes[:1]}")
            failed |= report("abstract", len(pins_start), changes)
    except CheckError as error:
        print(f"error: {error}")
        failed = True

    print(f"KEPT {'FAIL' if failed else 'PASS'}: {args.level}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
