#!/usr/bin/env python3
# ==============================================================================
# kit.py  Updated kit with banned cells and raised wire capacitance
# ==============================================================================

"""Copy the platform files that the flow and sign-off read into one folder,
ban the cells of the kit update there and raise the wire capacitance of M1 to
M7 in its placement RC and extraction rules."""

import argparse
import gzip
import json
import math
import re
import shutil
import sys
from pathlib import Path

FAMILIES = ("SEQ", "INVBUF", "SIMPLE", "AO", "OA")
FLAVOURS = {"LVT": "L", "SLVT": "SL"}
CORNERS = ("SS", "TT", "FF")
GROUPING_CORNER = "SS"
SCALED_LAYERS = range(1, 8)
CAP_SCALE = 1.12

COPIED = [
    "lib/NLDM/fakeram_256x128.lib",
    "lib/NLDM/fakeram7_64x256.lib",
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x128.lef",
    "lef/fakeram7_64x256.lef",
    "gds/asap7sc7p5t_28_L_220121a.gds",
    "gds/asap7sc7p5t_28_SL_220121a.gds",
    "KLayout/asap7.lyt",
    "KLayout/asap7.lyp",
    "openRoad/make_tracks.tcl",
]


class KitError(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty reading
# ------------------------------------------------------------------------------

TOKEN = re.compile(r'\\\r?\n|\s+|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+|\\', re.S)
KEPT_GROUPS = {"library", "cell", "pin", "ff", "latch", "statetable", "bus", "bundle"}


class Group:
    def __init__(self, kind, args, offset):
        self.kind = kind
        self.args = args
        self.offset = offset
        self.open_end = None
        self.attributes = {}
        self.children = []


def line_of(text, offset):
    return text.count("\n", 0, offset) + 1


def statement_error(path, text, offset, message):
    return KitError(f"{path}:{line_of(text, offset)}: {message}")


# A statement is NAME : VALUE ; or NAME ( ARGS ) ; or NAME ( ARGS ) { ... }.
# Only the groups of KEPT_GROUPS keep their attributes; tables are skipped but
# still checked for balance and form.
def parse_liberty(path, text):
    stack = []
    root = None
    pending = []
    pending_start = 0

    def split_call(tokens, offset):
        if len(tokens) < 3 or tokens[1] != "(" or tokens[-1] != ")":
            raise statement_error(path, text, offset, f"unparsed statement: {' '.join(tokens[:8])}")
        args = [token.strip('"') for token in tokens[2:-1] if token != ","]
        return tokens[0], args

    def store_attribute():
        if pending.count(":") != 1:
            raise statement_error(path, text, pending_start, f"unparsed attribute: {' '.join(pending[:8])}")
        if stack and stack[-1] is not None:
            stack[-1].attributes[pending[0]] = " ".join(pending[2:]).strip('"')

    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token[0].isspace():
            # The INVBUF files end some simple attributes at the line end,
            # without a semicolon.
            if "\n" in token and len(pending) >= 3 and pending[1] == ":":
                store_attribute()
                pending = []
            continue
        if token.startswith("/*") or token.startswith("\\"):
            if token == "\\":
                raise statement_error(path, text, match.start(), "stray backslash")
            continue
        if token == "{":
            kind, args = split_call(pending, pending_start)
            group = Group(kind, args, pending_start)
            group.open_end = match.end()
            if stack:
                parent = stack[-1]
                if parent is not None and kind in KEPT_GROUPS:
                    parent.children.append(group)
                else:
                    group = None
            elif kind != "library":
                raise statement_error(path, text, pending_start, f"top-level group {kind} is not a library")
            else:
                root = group
            stack.append(group)
            pending = []
        elif token == ";" or token == "}":
            if pending:
                if len(pending) >= 3 and pending[1] == ":":
                    store_attribute()
                elif len(pending) >= 3 and pending[1] == "(":
                    split_call(pending, pending_start)
                else:
                    raise statement_error(path, text, pending_start, f"unparsed statement: {' '.join(pending[:8])}")
                pending = []
            if token == "}":
                if not stack:
                    raise statement_error(path, text, match.start(), "closing brace without a group")
                stack.pop()
        else:
            if not pending:
                pending_start = match.start()
            pending.append(token)

    if stack:
        open_group = next((group for group in reversed(stack) if group is not None), None)
        where = open_group.offset if open_group else len(text)
        raise statement_error(path, text, where, "group not closed at the end of the file")
    if pending:
        raise statement_error(path, text, pending_start, f"unterminated statement: {' '.join(pending[:8])}")
    if root is None:
        raise KitError(f"{path}: no library group")
    return root


# ------------------------------------------------------------------------------
# Functions
# ------------------------------------------------------------------------------

EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([!'()*&+|^])|([01]))")


# A Liberty function as a truth table over its own variables, so that two
# spellings of one function compare equal.
def truth_table(expression, where):
    tokens = []
    position = 0
    expression = expression.strip()
    while position < len(expression):
        match = EXPRESSION_TOKEN.match(expression, position)
        if not match or match.end() == position:
            raise KitError(f"{where}: unparsed function {expression!r}")
        position = match.end()
        if match.group(1):
            tokens.append(("name", match.group(1)))
        elif match.group(2):
            tokens.append(("op", match.group(2)))
        elif match.group(3):
            tokens.append(("const", int(match.group(3))))
    names = sorted({value for kind, value in tokens if kind == "name"})

    def evaluate(values):
        index = 0

        def peek():
            return tokens[index] if index < len(tokens) else (None, None)

        def primary():
            nonlocal index
            kind, value = peek()
            if kind == "op" and value == "!":
                index += 1
                result = 1 - primary()
            elif kind == "op" and value == "(":
                index += 1
                result = expr_or()
                if peek() != ("op", ")"):
                    raise KitError(f"{where}: unbalanced function {expression!r}")
                index += 1
            elif kind == "name":
                index += 1
                result = values[value]
            elif kind == "const":
                index += 1
                result = value
            else:
                raise KitError(f"{where}: unparsed function {expression!r}")
            while peek() == ("op", "'"):
                index += 1
                result = 1 - result
            return result

        def expr_and():
            nonlocal index
            result = primary()
            while True:
                kind, value = peek()
                if kind == "op" and value in "*&":
                    index += 1
                    result &= primary()
                elif kind in ("name", "const") or (kind == "op" and value in "!("):
                    result &= primary()
                else:
                    return result

        def expr_xor():
            nonlocal index
            result = expr_and()
            while peek() == ("op", "^"):
                index += 1
                result ^= expr_and()
            return result

        def expr_or():
            nonlocal index
            result = expr_xor()
            while peek()[0] == "op" and peek()[1] in "+|":
                index += 1
                result |= expr_xor()
            return result

        result = expr_or()
        if index != len(tokens):
            raise KitError(f"{where}: unparsed function {expression!r}")
        return result

    rows = []
    for row in range(2 ** len(names)):
        values = {name: (row >> bit) & 1 for bit, name in enumerate(names)}
        rows.append(str(evaluate(values)))
    return "(" + ",".join(names) + ")=" + "".join(rows)


def squeeze(text):
    return " ".join(text.replace("\\", " ").split())


# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

CELL_NAME = re.compile(r"^(?P<base>[A-Za-z0-9]+?)x(?P<drive>p\d+|\d+(?:p\d+)?)(?P<suffix>[A-Za-z]*)_ASAP7_75t_(?P<vt>L|SL)$")


def drive_value(text):
    whole, _, fraction = text.partition("p")
    return float(f"{whole or 0}.{fraction or 0}")


def describe_cell(cell, path, text):
    name = cell.args[0] if cell.args else ""
    where = f"{path}:{line_of(text, cell.offset)}: cell {name}"
    if "area" not in cell.attributes:
        raise KitError(f"{where}: no area")
    try:
        area = float(cell.attributes["area"])
    except ValueError:
        raise KitError(f"{where}: unparsed area {cell.attributes['area']!r}")

    pins = []
    outputs = []
    state = []
    for child in cell.children:
        if child.kind in ("bus", "bundle"):
            raise KitError(f"{where}: {child.kind} groups are not handled")
        if child.kind == "pin":
            if len(child.args) != 1:
                raise KitError(f"{where}: pin group with {len(child.args)} names")
            direction = child.attributes.get("direction")
            if direction not in ("input", "output", "inout", "internal"):
                raise KitError(f"{where}: pin {child.args[0]} has direction {direction!r}")
            function = child.attributes.get("function") or child.attributes.get("state_function")
            if function:
                function = truth_table(function, f"{where} pin {child.args[0]}")
            elif direction == "output":
                raise KitError(f"{where}: output {child.args[0]} has no function")
            pins.append((child.args[0], direction, function or ""))
            if direction == "output":
                capacitance = child.attributes.get("max_capacitance")
                outputs.append(float(capacitance) if capacitance is not None else None)
        elif child.kind in ("ff", "latch", "statetable"):
            attributes = []
            for key, value in sorted(child.attributes.items()):
                if key in ("next_state", "clocked_on", "clear", "preset", "enable", "data_in"):
                    value = truth_table(value, f"{where} {child.kind} {key}")
                attributes.append((key, squeeze(value)))
            state.append((child.kind, tuple(child.args), tuple(attributes)))

    if not pins:
        raise KitError(f"{where}: no pins")
    gating = cell.attributes.get("clock_gating_integrated_cell", "")
    sequential = bool(state) or bool(gating)
    # A cell without an output is no logic function and keeps out of groups.
    signature = (tuple(sorted(pins)), tuple(sorted(state)), gating) if outputs else None

    parsed = CELL_NAME.match(name)
    return {
        "name": name,
        "area": area,
        "max_capacitance": None if None in outputs or not outputs else max(outputs),
        "sequential": sequential,
        "signature": signature,
        "base": parsed.group("base") if parsed else None,
        "suffix": parsed.group("suffix") if parsed else None,
        "drive": drive_value(parsed.group("drive")) if parsed else None,
        "offset_end": cell.open_end,
    }


def read_library(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rb") as handle:
        text = handle.read().decode("latin-1")
    root = parse_liberty(path, text)
    cells = [describe_cell(group, path, text) for group in root.children if group.kind == "cell"]
    if not cells:
        raise KitError(f"{path}: no cell groups")
    return text, cells


def find_library(lib_dir, family, flavour, corner):
    matches = sorted(lib_dir.glob(f"asap7sc7p5t_{family}_{flavour}_{corner}_nldm_*.lib*"))
    matches = [path for path in matches if path.name.endswith((".lib", ".lib.gz"))]
    if len(matches) != 1:
        raise KitError(f"{lib_dir}: expected one {family} {flavour} {corner} Liberty file, found {len(matches)}")
    return matches[0]


# ------------------------------------------------------------------------------
# Banned cells
# ------------------------------------------------------------------------------

# The drive class merges x1 with x1p5, x2 with x2p67 and so on, so that where
# the smallest drive of a group has a fractional twin both are banned.
def drive_class(drive):
    return drive if drive < 1 else math.floor(drive)


def smallest(members):
    ranked = [cell for cell in members if cell["drive"] is not None]
    if len(ranked) != len(members):
        names = ", ".join(cell["name"] for cell in members if cell["drive"] is None)
        raise KitError(f"group of {members[0]['name']} holds cells without a drive in their name: {names}")
    classes = {drive_class(cell["drive"]) for cell in ranked}
    if len(classes) < 2:
        return []
    least = min(classes)
    return [cell for cell in ranked if drive_class(cell["drive"]) == least]


def ban_cells(flavour, cells):
    groups = {}
    families = {}
    for cell in cells:
        if cell["signature"] is None:
            continue
        groups.setdefault(cell["signature"], []).append(cell)
        family = (cell["signature"], cell["base"], cell["suffix"])
        families.setdefault(family, []).append(cell)

    banned = {}
    if flavour == "SLVT":
        for cell in cells:
            if cell["sequential"]:
                banned[cell["name"]] = "SLVT sequential"
    for members in groups.values():
        for cell in smallest(members):
            banned.setdefault(cell["name"], "smallest drive of its function")
    for members in families.values():
        for cell in smallest(members):
            banned.setdefault(cell["name"], "smallest drive of its name family")

    group_names = {}
    for members in groups.values():
        label = "/".join(sorted(cell["name"].split("_ASAP7")[0] for cell in members))
        for cell in members:
            group_names[cell["name"]] = label
    return banned, groups, group_names


# A banned cell goes to the next larger allowed drive of its own name family
# (BUFx4f to BUFx6f), or where the family has none, to the allowed cell of
# its function with the nearest drive above its own (HB1xp67 to BUFx3).
def replacement(cell, members, banned):
    allowed = [other for other in members if other["name"] not in banned and other["drive"] > cell["drive"]]
    if not allowed:
        return None
    allowed.sort(key=lambda other: (other["base"] != cell["base"] or other["suffix"] != cell["suffix"],
                                    other["drive"], other["area"]))
    return allowed[0]


# The drive read from the name must not contradict the output limit of the
# Liberty: a banned cell never drives more than the cell that replaces it.
def cross_check(cell, target):
    if target is None:
        return "no replacement"
    if cell["max_capacitance"] is None or target["max_capacitance"] is None:
        return "no max_capacitance"
    if cell["max_capacitance"] > target["max_capacitance"]:
        raise KitError(f"{cell['name']} has max_capacitance {cell['max_capacitance']} above "
                       f"{target['max_capacitance']} of its replacement {target['name']}")
    return f"{cell['max_capacitance']:g} to {target['max_capacitance']:g} fF"


# ------------------------------------------------------------------------------
# Liberty writing
# ------------------------------------------------------------------------------

def mark_dont_use(text, cells, banned):
    pieces = []
    start = 0
    for cell in sorted(cells, key=lambda cell: cell["offset_end"]):
        if cell["name"] in banned:
            pieces.append(text[start:cell["offset_end"]])
            pieces.append("\n    dont_use : true;")
            start = cell["offset_end"]
    pieces.append(text[start:])
    return "".join(pieces)


def write_text(path, text):
    path.parent.mkdir(parents=True, exist_ok=True)
    data = text.encode("latin-1")
    if path.suffix == ".gz":
        with open(path, "wb") as raw, gzip.GzipFile(filename="", mode="wb", fileobj=raw, mtime=0) as handle:
            handle.write(data)
    else:
        path.write_bytes(data)


# ------------------------------------------------------------------------------
# Placement RC
# ------------------------------------------------------------------------------

LAYER_RC = re.compile(r"^(\s*set_layer_rc\s+-layer\s+M(\d+)\s+.*-capacitance\s+)(\S+)(.*)$")
WIRE_RC = re.compile(r"^(\s*set_wire_rc\s+-(signal|clock)\s+.*-capacitance\s+)(\S+)(.*)$")


# Besides the layers' own values, the average signal and clock wire of the
# placement estimate is scaled too, since it stands for wires on M2 to M7.
def scale_set_rc(text, path):
    lines = []
    layers = {}
    averages = set()
    for line in text.splitlines():
        match = LAYER_RC.match(line)
        wire = WIRE_RC.match(line)
        if match and int(match.group(2)) in SCALED_LAYERS:
            value = float(match.group(3)) * CAP_SCALE
            layers[int(match.group(2))] = (float(match.group(3)), value)
            line = f"{match.group(1)}{value:.5E}{match.group(4)}"
        elif wire:
            value = float(wire.group(3)) * CAP_SCALE
            averages.add(wire.group(2))
            line = f"{wire.group(1)}{value:.5E}{wire.group(4)}"
        lines.append(line)
    missing = [f"M{layer}" for layer in SCALED_LAYERS if layer not in layers]
    if missing:
        raise KitError(f"{path}: no set_layer_rc capacitance for {' '.join(missing)}")
    if averages != {"signal", "clock"}:
        raise KitError(f"{path}: set_wire_rc -signal and -clock capacitance not both found")
    header = f"# Capacitance of M1 to M7 and of the average wires times {CAP_SCALE}, written by eco/kit.py"
    return header + "\n" + "\n".join(lines) + "\n", layers


# ------------------------------------------------------------------------------
# Extraction rules
# ------------------------------------------------------------------------------

HEADER_LINE = re.compile(r"^(Extraction Rules for OpenRCX|DIAGMODEL (ON|OFF)|LayerCount \d+|DensityRate [\d. ]+|"
                         r"DensityModel \d+|END DensityModel \d+)$")
TABLE_HEAD = re.compile(r"^Metal (\d+) (OVER|UNDER|DIAGUNDER|OVERUNDER|RESOVER)$")
TABLE_WIDTH = re.compile(r"^WIDTH Table \d+ entries:(\s+[\d.e+-]+)*$")
TABLE_NAME = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER)( \d+)?( UNDER \d+)?$")
DIST_HEAD = re.compile(r"^DIST count (\d+) width ([\d.e+-]+)$")


# OVER, UNDER, DIAGUNDER and OVER/UNDER rows are distance, coupling, fringe
# to ground and resistance. Columns two and three of M1 to M7 are scaled.
# RESOVER tables hold resistance alone and stay as they are.
def scale_rules(text, path):
    lines = text.split("\n")
    out = []
    scaled_rows = {layer: 0 for layer in SCALED_LAYERS}
    index = 0
    table = None

    def fail(number, message):
        raise KitError(f"{path}:{number}: {message}")

    while index < len(lines):
        raw = lines[index]
        line = raw.strip()
        number = index + 1
        index += 1
        if not line or HEADER_LINE.match(line) or TABLE_HEAD.match(line) or TABLE_WIDTH.match(line):
            out.append(raw)
            continue
        name = TABLE_NAME.match(line)
        if name:
            table = (int(name.group(1)), name.group(2))
            out.append(raw)
            continue
        dist = DIST_HEAD.match(line)
        if not dist:
            fail(number, f"unparsed line {line!r}")
        if table is None:
            fail(number, "DIST table outside a named table")
        out.append(raw)
        count = int(dist.group(1))
        layer, kind = table
        for _ in range(count):
            if index >= len(lines):
                fail(number, "table ends early")
            fields = lines[index].split()
            index += 1
            try:
                values = [float(field) for field in fields]
            except ValueError:
                fail(index, f"unparsed row {lines[index - 1]!r}")
            if len(values) != 4:
                fail(index, f"row of {len(values)} fields where 4 are expected")
            if layer in SCALED_LAYERS and kind != "RESOVER":
                fields[1] = f"{values[1] * CAP_SCALE:g}" if values[1] else fields[1]
                fields[2] = f"{values[2] * CAP_SCALE:g}" if values[2] else fields[2]
                scaled_rows[layer] += 1
            out.append(" ".join(fields))
        if index >= len(lines) or lines[index].strip() != "END DIST":
            fail(index + 1, f"{count} rows of a table not followed by END DIST")
        out.append(lines[index])
        index += 1

    missing = [f"M{layer}" for layer, rows in scaled_rows.items() if rows == 0]
    if missing:
        raise KitError(f"{path}: no capacitance table found for {' '.join(missing)}")
    return "\n".join(out), scaled_rows


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def build(platform, out):
    lib_dir = platform / "lib" / "NLDM"
    manifest = []

    # Every check comes before the first file is written, so a failed run
    # leaves no partial kit behind. Wires first, since they take a second and
    # the Liberty files a minute.
    missing = [name for name in COPIED if not (platform / name).is_file()]
    if missing:
        raise KitError(f"{platform}: missing {', '.join(missing)}")
    rc_source = platform / "setRC.tcl"
    rc_text, layers = scale_set_rc(rc_source.read_text(), rc_source)
    rules_source = platform / "rcx_patterns.rules"
    rules_text, rows = scale_rules(rules_source.read_text(), rules_source)

    libraries = {}
    for flavour in FLAVOURS:
        for family in FAMILIES:
            for corner in CORNERS:
                path = find_library(lib_dir, family, flavour, corner)
                text, cells = read_library(path)
                libraries[(flavour, family, corner)] = (path, text, cells)
                print(f"read {path.name}: {len(cells)} cells")

    report = {"flavours": {}, "cells": {}}
    lvt_areas = {cell["name"]: cell["area"] for family in FAMILIES
                 for cell in libraries[("LVT", family, GROUPING_CORNER)][2]}
    banned_all = {}
    for flavour in FLAVOURS:
        cells = []
        for family in FAMILIES:
            cells.extend(libraries[(flavour, family, GROUPING_CORNER)][2])
            names = [cell["name"] for cell in libraries[(flavour, family, GROUPING_CORNER)][2]]
            for corner in CORNERS:
                others = [cell["name"] for cell in libraries[(flavour, family, corner)][2]]
                if sorted(others) != sorted(names):
                    raise KitError(f"{family} {flavour}: the cells of {corner} differ from those of {GROUPING_CORNER}")
        for cell in cells:
            if not cell["name"].endswith("_ASAP7_75t_" + FLAVOURS[flavour]):
                raise KitError(f"{cell['name']} does not end in the {flavour} suffix")
        banned, groups, group_names = ban_cells(flavour, cells)
        by_signature = {cell["name"]: members for members in groups.values() for cell in members}
        counts = {"SLVT sequential": 0, "smallest drive of its function": 0, "smallest drive of its name family": 0}
        for cell in sorted(cells, key=lambda cell: cell["name"]):
            if cell["name"] not in banned:
                continue
            reason = banned[cell["name"]]
            counts[reason] += 1
            target = None
            checked = "LVT twin"
            if reason != "SLVT sequential":
                target = replacement(cell, by_signature[cell["name"]], banned_all | banned)
                checked = cross_check(cell, target)
            report["cells"][cell["name"]] = {
                "flavour": flavour,
                "reason": reason,
                "group": group_names[cell["name"]],
                "area": cell["area"],
                "max_capacitance": cell["max_capacitance"],
                "replacement": target["name"] if target else None,
                "replacement_area": target["area"] if target else None,
                "max_capacitance_check": checked,
            }
        report["flavours"][flavour] = {"cells": len(cells), "groups": len(groups), "banned": len(banned),
                                       "by_reason": counts}
        banned_all.update(banned)

    # An SLVT sequential cell goes to its LVT twin, or where the twin is
    # banned too, to the twin's own replacement.
    for name, cell in report["cells"].items():
        if cell["reason"] != "SLVT sequential":
            continue
        twin = name[:-len("_SL")] + "_L"
        if twin in report["cells"]:
            twin = report["cells"][twin]["replacement"]
        cell["replacement"] = twin
        cell["replacement_area"] = lvt_areas.get(twin)

    out.mkdir(parents=True, exist_ok=True)
    for (flavour, family, corner), (path, text, cells) in sorted(libraries.items()):
        target = out / "lib" / "NLDM" / path.name
        write_text(target, mark_dont_use(text, cells, banned_all))
        marked = sum(1 for cell in cells if cell["name"] in banned_all)
        manifest.append((target.relative_to(out), path, f"dont_use on {marked} of {len(cells)} cells"))

    (out / "setRC.tcl").write_text(rc_text)
    manifest.append((Path("setRC.tcl"), rc_source, "capacitance of M1 to M7 and both average wires times 1.12"))
    (out / "rcx_patterns.rules").write_text(rules_text)
    manifest.append((Path("rcx_patterns.rules"), rules_source,
                     "coupling and fringe of " + ", ".join(f"M{layer} {count} rows" for layer, count in rows.items())))

    for name in COPIED:
        source = platform / name
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)
        manifest.append((Path(name), source, "unchanged"))

    report["rules_rows"] = {f"M{layer}": count for layer, count in rows.items()}
    report["set_layer_rc"] = {f"M{layer}": {"from": old, "to": new} for layer, (old, new) in layers.items()}
    report["scale"] = CAP_SCALE
    write_reports(out, report, manifest)


def write_reports(out, report, manifest):
    (out / "banned.json").write_text(json.dumps(report, indent=1, sort_keys=True) + "\n")

    names = sorted(report["cells"])
    with open(out / "dont_use.tcl", "w") as handle:
        handle.write("# " + "=" * 78 + "\n# dont_use.tcl  Banned cells and their replacements\n# " + "=" * 78 + "\n\n")
        handle.write("# Written by eco/kit.py from the kit's Liberty files.\n\n")
        handle.write("set kit(dont_use) {\n")
        for name in names:
            handle.write(f"    {name}\n")
        handle.write("}\n\n")
        handle.write("set kit(replacement) {\n")
        width = max(len(name) for name in names)
        for name in names:
            handle.write(f"    {name:{width}}  {report['cells'][name]['replacement']}\n")
        handle.write("}\n")

    with open(out / "banned.txt", "w") as handle:
        handle.write("Banned cells of the updated kit, written by eco/kit.py\n\n")
        handle.write(f"{'Flavour':8}  {'Cells':>5}  {'Groups':>6}  {'Banned':>6}  {'SLVT seq':>8}  "
                     f"{'By function':>11}  {'By family':>9}\n")
        for flavour, figures in report["flavours"].items():
            reasons = figures["by_reason"]
            handle.write(f"{flavour:8}  {figures['cells']:>5}  {figures['groups']:>6}  {figures['banned']:>6}  "
                         f"{reasons['SLVT sequential']:>8}  {reasons['smallest drive of its function']:>11}  "
                         f"{reasons['smallest drive of its name family']:>9}\n")
        handle.write(f"\n{'Cell':28}  {'Reason':34}  {'Replacement':26}  {'Output limit':20}  Group\n")
        for name in names:
            cell = report["cells"][name]
            handle.write(f"{name:28}  {cell['reason']:34}  {cell['replacement'] or '-':26}  "
                         f"{cell['max_capacitance_check']:20}  {cell['group']}\n")

    with open(out / "manifest.txt", "w") as handle:
        handle.write("Files of the updated kit, written by eco/kit.py\n\n")
        for target, source, change in manifest:
            handle.write(f"{str(target):56}  {change}\n    from {source}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    try:
        build(args.platform, args.out)
    except (KitError, OSError) as error:
        print(f"KIT FAIL: {error}", file=sys.stderr)
        return 1
    print(f"KIT PASS: {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
