#!/usr/bin/env python3
# ==============================================================================
# ir_breakdown.py  Static IR drop split by layer and region
# ==============================================================================

"""Static IR drop of one supply net split by layer and by region."""

import argparse
import heapq
import math
import os
import re
import sys
import tomllib

import numpy as np

# Sheet resistance of the metals (ohm per square) and resistance of one cut
# (ohm), as the top's sign-off IR analysis of run 12 set them in its VDD.tcl.
OHMS = {
    "M1": 1.268, "M2": 0.832, "M3": 0.654, "M4": 0.487, "M5": 0.463,
    "M6": 0.38,  "M7": 0.401, "M8": 0.401, "M9": 0.401,
    "V1": 17.2,  "V2": 17.2,  "V3": 17.2,  "V4": 11.8,  "V5": 11.8,
    "V6": 8.2,   "V7": 8.2,   "V8": 6.3,   "V9": 6.3,
}

CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

TOLERANCE_NM = 1
VIA_REACH_NM = 1000
SOURCE_SQUARE_UM = 2.0
COORDINATE_BITS = 24


class BreakdownError(Exception):
    pass


def metal_index(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise BreakdownError(f"layer {name} is not a metal layer")
    return int(match.group(1))


def to_nm(text):
    return int(round(float(text) * 1000))


def open_input(path, what):
    if not os.path.isfile(path):
        raise BreakdownError(f"{what} {path} does not exist")
    return open(path)


def layer_order(name):
    return (int(name[1:]), name[0] == "V")


# ------------------------------------------------------------------------------
# Analysis files
# ------------------------------------------------------------------------------

def read_currents(path):
    metals = {f"M{index}": index for index in range(1, 20)}
    columns = [[] for _ in range(7)]
    with open_input(path, "current file") as handle:
        header = handle.readline().rstrip("\n").split(",")
        if header != CURRENT_HEADER:
            raise BreakdownError(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split(",")
            try:
                if len(fields) != 7:
                    raise ValueError(f"{len(fields)} fields")
                first = metals[fields[0]]
                second = metals[fields[3]]
                if abs(first - second) > 1:
                    raise ValueError("segment skips a layer")
                values = (first, float(fields[1]), float(fields[2]),
                          second, float(fields[4]), float(fields[5]), float(fields[6]))
            except (ValueError, KeyError) as error:
                raise BreakdownError(f"{path}:{number}: cannot parse '{line.strip()}' ({error})")
            for column, value in zip(columns, values):
                column.append(value)
    if not columns[6]:
        raise BreakdownError(f"{path} holds no segments")

    current = np.array(columns[6])
    coordinates = np.array(columns[1:3] + columns[4:6])
    bad = ~np.isfinite(current) | (current < 0) | ~np.isfinite(coordinates).all(axis=0)
    if bad.any():
        raise BreakdownError(f"{path}:{int(np.argmax(bad)) + 2}: coordinate or current out of range")
    nm = np.rint(coordinates * 1000).astype(np.int64)
    if (nm < 0).any() or (nm >= 1 << COORDINATE_BITS).any():
        raise BreakdownError(f"{path}: node coordinates outside 0 to 16.7 mm")
    return {
        "layer0": np.array(columns[0], np.int64), "x0": nm[0], "y0": nm[1],
        "layer1": np.array(columns[3], np.int64), "x1": nm[2], "y1": nm[3],
        "current": current,
    }


def read_voltages(path):
    terminals = []
    with open_input(path, "voltage file") as handle:
        header = handle.readline().rstrip("\n").split(",")
        if header != VOLTAGE_HEADER:
            raise BreakdownError(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split(",")
            try:
                if len(fields) != 6:
                    raise ValueError(f"{len(fields)} fields")
                voltage = float(fields[5])
                if not math.isfinite(voltage):
                    raise ValueError("voltage out of range")
                terminals.append((fields[0], metal_index(fields[2]), to_nm(fields[3]), to_nm(fields[4]), voltage))
            except (ValueError, BreakdownError) as error:
                raise BreakdownError(f"{path}:{number}: cannot parse '{line.strip()}' ({error})")
    if not terminals:
        raise BreakdownError(f"{path} holds no terminals")
    return terminals


def read_log(path):
    with open_input(path, "analysis log") as handle:
        text = handle.read()
    match = re.search(r"^Worstcase IR drop:\s*(\S+) V", text, re.M)
    if not match:
        raise BreakdownError(f"{path} has no 'Worstcase IR drop' line")
    return float(match.group(1))


def read_sources(path, net):
    with open_input(path, "sources file") as handle:
        try:
            data = tomllib.loads(handle.read())
        except tomllib.TOMLDecodeError as error:
            raise BreakdownError(f"{path}: {error}")
    points = data.get("power", {}).get("sources", {}).get(net)
    if not points:
        raise BreakdownError(f"{path} has no [power] sources.{net}")
    return [(metal_index(layer), to_nm(str(x)), to_nm(str(y))) for layer, x, y in points]


def parse_ohms(text):
    ohms = dict(OHMS)
    for item in text.split(","):
        name, _, value = item.partition("=")
        try:
            ohms[name.strip()] = float(value)
        except ValueError:
            raise BreakdownError(f"--ohms item '{item}' is not LAYER=VALUE")
    return ohms


# ------------------------------------------------------------------------------
# Layout files
# ------------------------------------------------------------------------------

def viarule_geometry(fields):
    cut_w, cut_h = (int(value) for value in fields["CUTSIZE"])
    space_x, space_y = (int(value) for value in fields["CUTSPACING"])
    bottom_x, bottom_y, top_x, top_y = (int(value) for value in fields["ENCLOSURE"])
    rows, columns = (int(value) for value in fields["ROWCOL"])
    bottom, cut, top = fields["LAYERS"]
    if "ORIGIN" in fields or "OFFSET" in fields or "PATTERN" in fields:
        raise BreakdownError("via rules with ORIGIN, OFFSET or PATTERN are not handled")
    half_w = (columns * cut_w + (columns - 1) * space_x) / 2
    half_h = (rows * cut_h + (rows - 1) * space_y) / 2
    centre_x = -half_w + cut_w / 2 + np.arange(columns) * (cut_w + space_x)
    centre_y = -half_h + cut_h / 2 + np.arange(rows) * (cut_h + space_y)
    grid_x, grid_y = np.meshgrid(centre_x, centre_y)
    pads = {
        bottom: (-half_w - bottom_x, -half_h - bottom_y, half_w + bottom_x, half_h + bottom_y),
        top: (-half_w - top_x, -half_h - top_y, half_w + top_x, half_h + top_y),
    }
    return pads, cut, np.column_stack([grid_x.ravel(), grid_y.ravel()])


def read_vias(lines):
    vias = {}
    for statement in " ".join(lines).split(";"):
        tokens = statement.replace("(", " ").replace(")", " ").split()
        if not tokens or tokens[0] != "-":
            continue
        name = tokens[1]
        if "VIARULE" in tokens:
            fields = {}
            key = None
            for token in tokens[2:]:
                if token == "+":
                    key = None
                elif key is None:
                    key = token
                    fields[key] = []
                else:
                    fields[key].append(token)
            pads, cut, cuts = viarule_geometry(fields)
        else:
            pads, cut, centres = {}, None, []
            for match in re.finditer(r"\+ RECT (\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)", " ".join(tokens)):
                layer = match.group(1)
                box = tuple(int(match.group(index)) for index in range(2, 6))
                if layer.startswith("V"):
                    cut = layer
                    centres.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
                elif layer in pads:
                    old = pads[layer]
                    pads[layer] = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
                else:
                    pads[layer] = box
            cuts = np.array(centres).reshape(-1, 2)
        if cut is None or len(cuts) == 0 or len(pads) != 2:
            raise BreakdownError(f"via {name} has no cut or not two metal layers")
        vias[name] = {"pads": pads, "cut": cut, "cuts": cuts, "bottom": min(metal_index(layer) for layer in pads)}
    return vias


def transform(box, orient, origin, size):
    x0, y0, x1, y1 = box
    width, height = size
    if orient == "N":
        corners = (x0, y0, x1, y1)
    elif orient == "FS":
        corners = (x0, height - y1, x1, height - y0)
    elif orient == "S":
        corners = (width - x1, height - y1, width - x0, height - y0)
    elif orient == "FN":
        corners = (width - x1, y0, width - x0, y1)
    else:
        raise BreakdownError(f"orientation {orient} is not handled")
    return (origin[0] + corners[0], origin[1] + corners[1], origin[0] + corners[2], origin[1] + corners[3])


def read_lef(paths):
    macros = {}
    for path in paths:
        with open_input(path, "LEF") as handle:
            macro = pin = layer = None
            in_port = False
            for line in handle:
                tokens = line.replace(";", " ").split()
                if not tokens:
                    continue
                if tokens[0] == "MACRO":
                    macro = {"size": None, "pins": {}}
                    macros[tokens[1]] = macro
                elif macro is None:
                    continue
                elif tokens[0] == "SIZE":
                    macro["size"] = (to_nm(tokens[1]), to_nm(tokens[3]))
                elif tokens[0] == "PIN":
                    pin = macro["pins"].setdefault(tokens[1], [])
                elif tokens[0] == "PORT":
                    in_port = True
                elif tokens[0] == "END" and in_port:
                    in_port = False
                elif tokens[0] == "LAYER" and in_port:
                    layer = tokens[1]
                elif tokens[0] == "RECT" and in_port:
                    pin.append((layer, tuple(to_nm(value) for value in tokens[1:5])))
    return macros


def def_sections(path, lines):
    sections = {}
    die = None
    current = None
    for number, line in enumerate(lines):
        stripped = line.strip()
        match = re.match(r"(VIAS|COMPONENTS|PINS|SPECIALNETS) \d+ ;", stripped)
        if match:
            current = match.group(1)
            sections[current] = [number + 1, None]
        elif current and stripped == f"END {current}":
            sections[current][1] = number
            current = None
        elif stripped.startswith("UNITS DISTANCE MICRONS") and stripped.split()[3] != "1000":
            raise BreakdownError(f"{path}: only 1000 units per micron are handled")
        elif stripped.startswith("DIEAREA"):
            die = tuple(int(value) for value in re.findall(r"-?\d+", stripped)[:4])
    for name in ("VIAS", "COMPONENTS", "SPECIALNETS"):
        if name not in sections or sections[name][1] is None:
            raise BreakdownError(f"{path} has no complete {name} section")
    if die is None:
        raise BreakdownError(f"{path} has no DIEAREA")
    return sections, die


def special_wiring(path, text, net, vias, layout):
    body = None
    for statement in text.split(";"):
        tokens = statement.split()
        if len(tokens) > 1 and tokens[0] == "-" and tokens[1] == net:
            body = statement
            break
    if body is None:
        raise BreakdownError(f"{path} has no special net {net}")
    use = re.search(r"\+ USE (\w+)", body)
    if not use or use.group(1) not in ("POWER", "GROUND"):
        raise BreakdownError(f"{path}: special net {net} is neither POWER nor GROUND")
    layout["use"] = use.group(1)
    layout["connections"] = re.findall(r"\( (\S+) (\S+) \)", body.split("+")[0])

    for part in re.split(r"\+ ROUTED|\bNEW\b", body)[1:]:
        tokens = part.replace("(", " ( ").replace(")", " ) ").split()
        layer, width = tokens[0], int(tokens[1])
        points = []
        via_name = None
        position = 2
        while position < len(tokens):
            if tokens[position] == "(":
                if tokens[position + 3] != ")":
                    raise BreakdownError(f"{path}: point with an extension in {net} is not handled")
                x, y = tokens[position + 1:position + 3]
                points.append((points[-1][0] if x == "*" else int(x), points[-1][1] if y == "*" else int(y)))
                position += 4
            elif tokens[position] == "+":
                position += 3 if tokens[position + 1] == "SHAPE" else 2
            elif tokens[position] in vias:
                via_name = tokens[position]
                position += 1
            else:
                raise BreakdownError(f"{path}: cannot parse '{tokens[position]}' in {net} wiring")
        if via_name:
            if len(points) != 1:
                raise BreakdownError(f"{path}: via {via_name} of {net} placed at {len(points)} points")
            layout["vias"].append((via_name, points[0]))
            continue

        # Special wires end flush with their points.
        half = width // 2
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            if x0 != x1 and y0 != y1:
                raise BreakdownError(f"{path}: diagonal wire of {net} is not handled")
            grow_x = half if x0 == x1 else 0
            grow_y = half if y0 == y1 else 0
            layout["wires"].append((layer, (min(x0, x1) - grow_x, min(y0, y1) - grow_y,
                                            max(x0, x1) + grow_x, max(y0, y1) + grow_y)))


def read_def(path, net, macros):
    layout = {"wires": [], "vias": [], "components": [], "pins": [], "connections": [], "use": None}
    with open_input(path, "DEF") as handle:
        lines = handle.read().split("\n")
    sections, layout["die"] = def_sections(path, lines)

    start, end = sections["VIAS"]
    vias = read_vias(lines[start:end])

    start, end = sections["SPECIALNETS"]
    special_wiring(path, " ".join(lines[start:end]), net, vias, layout)

    # Top pins of the net
    if "PINS" in sections:
        start, end = sections["PINS"]
        for statement in " ".join(lines[start:end]).split(";"):
            if not re.search(rf"\+ NET {re.escape(net)}\b", statement):
                continue
            boxes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            placed = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            if boxes and (not placed or placed.group(3) != "N"):
                raise BreakdownError(f"{path}: a pin of {net} is unplaced or not in orientation N")
            for layer, *box in boxes:
                x, y = int(placed.group(1)), int(placed.group(2))
                x0, y0, x1, y1 = (int(value) for value in box)
                layout["pins"].append((layer, (x + x0, y + y0, x + x1, y + y1)))

    # Macros with supply pins
    start, end = sections["COMPONENTS"]
    for line in lines[start:end]:
        match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
        if match and match.group(2) in macros:
            origin = (int(match.group(3)), int(match.group(4)))
            layout["components"].append((match.group(1), match.group(2), origin, match.group(5)))
    return layout, vias


# ------------------------------------------------------------------------------
# Shapes and resistance
# ------------------------------------------------------------------------------

def collect_shapes(layout, vias, macros):
    shapes = {}
    for layer, box in layout["wires"] + layout["pins"]:
        shapes.setdefault(metal_index(layer), []).append(box)
    for name, (x, y) in layout["vias"]:
        for layer, pad in vias[name]["pads"].items():
            shapes.setdefault(metal_index(layer), []).append((x + pad[0], y + pad[1], x + pad[2], y + pad[3]))

    everywhere = {pin for component, pin in layout["connections"] if component == "*"}
    blocks = []
    for name, master, origin, orient in layout["components"]:
        macro = macros[master]
        if macro["size"] is None:
            raise BreakdownError(f"LEF macro {master} has no SIZE")
        pins = everywhere | {pin for component, pin in layout["connections"] if component == name}
        layers = set()
        for pin in pins:
            for layer, box in macro["pins"].get(pin, []):
                shapes.setdefault(metal_index(layer), []).append(transform(box, orient, origin, macro["size"]))
                layers.add(metal_index(layer))
        if not layers:
            raise BreakdownError(f"macro {name} has no pin of the net in its LEF")
        outline = transform((0, 0) + macro["size"], orient, origin, macro["size"])
        blocks.append({"name": name, "box": outline, "layers": layers})
    return shapes, sorted(blocks, key=lambda block: block["name"])


def metal_widths(segments, shapes):
    layer = segments["layer0"]
    metal = layer == segments["layer1"]
    width = np.zeros(len(layer))
    for index in np.unique(layer[metal]):
        rows = np.where(metal & (layer == index))[0]
        low_x = np.minimum(segments["x0"][rows], segments["x1"][rows])
        high_x = np.maximum(segments["x0"][rows], segments["x1"][rows])
        low_y = np.minimum(segments["y0"][rows], segments["y1"][rows])
        high_y = np.maximum(segments["y0"][rows], segments["y1"][rows])
        order = np.argsort(low_y, kind="stable")
        sorted_low_y = low_y[order]
        best = np.zeros(len(rows))
        for x0, y0, x1, y1 in shapes.get(index, []):
            first = np.searchsorted(sorted_low_y, y0 - TOLERANCE_NM, "left")
            last = np.searchsorted(sorted_low_y, y1 + TOLERANCE_NM, "right")
            candidates = order[first:last]
            hits = candidates[(low_x[candidates] >= x0 - TOLERANCE_NM) & (high_x[candidates] <= x1 + TOLERANCE_NM)
                              & (high_y[candidates] <= y1 + TOLERANCE_NM)]
            best[hits] = np.maximum(best[hits], min(x1 - x0, y1 - y0))
        missing = np.where(best == 0)[0]
        if len(missing):
            row = rows[missing[0]]
            raise BreakdownError(
                f"{len(missing)} segments on M{index} lie on no shape of the net, first "
                f"({segments['x0'][row] / 1000:.4f}, {segments['y0'][row] / 1000:.4f}) to "
                f"({segments['x1'][row] / 1000:.4f}, {segments['y1'][row] / 1000:.4f})")
        width[rows] = best
    return width


def via_owners(segments, placements):
    is_via = segments["layer0"] != segments["layer1"]
    bottom = np.minimum(segments["layer0"], segments["layer1"])
    middle_x = (segments["x0"] + segments["x1"]) / 2
    middle_y = (segments["y0"] + segments["y1"]) / 2
    owner = np.full(len(bottom), -1)
    gap_to_owner = np.full(len(bottom), np.inf)
    for index in np.unique(bottom[is_via]):
        rows = np.where(is_via & (bottom == index))[0]
        order = np.argsort(middle_y[rows], kind="stable")
        sorted_y = middle_y[rows][order]
        for number, (via, (x, y)) in enumerate(placements):
            if via["bottom"] != index:
                continue
            boxes = list(via["pads"].values())
            x0 = x + min(box[0] for box in boxes)
            y0 = y + min(box[1] for box in boxes)
            x1 = x + max(box[2] for box in boxes)
            y1 = y + max(box[3] for box in boxes)
            first = np.searchsorted(sorted_y, y0 - VIA_REACH_NM, "left")
            last = np.searchsorted(sorted_y, y1 + VIA_REACH_NM, "right")
            candidates = rows[order[first:last]]
            gap = np.hypot(np.clip(np.maximum(x0 - middle_x[candidates], middle_x[candidates] - x1), 0, None),
                           np.clip(np.maximum(y0 - middle_y[candidates], middle_y[candidates] - y1), 0, None))
            better = gap < gap_to_owner[candidates]
            owner[candidates[better]] = number
            gap_to_owner[candidates[better]] = gap[better]
        missing = rows[gap_to_owner[rows] > VIA_REACH_NM]
        if len(missing):
            row = missing[0]
            raise BreakdownError(
                f"{len(missing)} vias from M{index} to M{index + 1} lie on no via of the net, first at "
                f"({segments['x0'][row] / 1000:.4f}, {segments['y0'][row] / 1000:.4f})")
    return owner, gap_to_owner


def line_counts(cuts, origin, along_x, rows, lower, upper, node_x, node_y):
    position = cuts[:, 0] + origin[0] if along_x else cuts[:, 1] + origin[1]
    across = cuts[0, 1] + origin[1] if along_x else cuts[0, 0] + origin[0]
    node_along = node_x if along_x else node_y
    node_across = node_y if along_x else node_x
    ends = []
    for nodes in (lower[rows], upper[rows]):
        on_line = np.unique(nodes[node_across[nodes] == across])
        if len(on_line) == 0:
            return None
        on_line = on_line[np.argsort(node_along[on_line], kind="stable")]
        place = np.searchsorted(node_along[on_line], position, "right") - 1
        ends.append(on_line[np.clip(place, 0, len(on_line) - 1)])
    lookup = {(low, high): row for row, low, high in zip(rows.tolist(), lower[rows].tolist(), upper[rows].tolist())}
    counts = {}
    for pair in zip(ends[0].tolist(), ends[1].tolist()):
        row = lookup.get(pair)
        if row is None:
            return None
        counts[row] = counts.get(row, 0) + 1
    if len(counts) != len(rows):
        return None
    return np.array([counts[row] for row in rows.tolist()], float)


def via_cuts(segments, keys, first, second, layout, vias):
    is_via = segments["layer0"] != segments["layer1"]
    lower = np.where(segments["layer0"] < segments["layer1"], first, second)
    upper = np.where(segments["layer0"] < segments["layer1"], second, first)
    node_x = (keys >> COORDINATE_BITS) & ((1 << COORDINATE_BITS) - 1)
    node_y = keys & ((1 << COORDINATE_BITS) - 1)
    placements = [(vias[name], point) for name, point in layout["vias"]]

    # The analysis ties a via to nearby nodes of its two layers, which can lie
    # just outside the array, so each segment goes to the nearest array.
    owner, gap = via_owners(segments, placements)

    # Along one row or column of cuts the analysis gives each cut to the last
    # node at or before it on each layer. That rule is used where it finds a
    # segment for every cut, and other arrays share their cuts equally.
    via_rows = np.where(is_via)[0]
    owned = via_rows[np.argsort(owner[via_rows], kind="stable")]
    bounds = np.searchsorted(owner[owned], np.arange(len(placements) + 1))
    cut_count = np.zeros(len(is_via))
    counted = {"line": 0, "shared": 0, "unused": 0}
    for number, (via, origin) in enumerate(placements):
        rows = owned[bounds[number]:bounds[number + 1]]
        if len(rows) == 0:
            counted["unused"] += 1
            continue
        cuts = via["cuts"]
        counts = None
        along_x = bool(np.all(cuts[:, 1] == cuts[0, 1]))
        along_y = bool(np.all(cuts[:, 0] == cuts[0, 0]))
        if (along_x or along_y) and len(rows) > 1:
            counts = line_counts(cuts, origin, along_x, rows, lower, upper, node_x, node_y)
        if counts is None:
            cut_count[rows] = len(cuts) / len(rows)
            counted["shared"] += 1
        else:
            cut_count[rows] = counts
            counted["line"] += 1
    cut_names = np.full(len(is_via), "", dtype=object)
    cut_names[via_rows] = [placements[number][0]["cut"] for number in owner[via_rows].tolist()]
    counted["farthest"] = gap[via_rows].max() if len(via_rows) else 0.0
    return cut_names, cut_count, counted


def resistances(segments, width, cut_names, cut_count, ohms):
    is_via = segments["layer0"] != segments["layer1"]
    layer_names = np.array([f"M{index}" for index in segments["layer0"].tolist()], dtype=object)
    layer_names[is_via] = cut_names[is_via]
    for name in np.unique(layer_names):
        if name not in ohms:
            raise BreakdownError(f"layer {name} has no resistance")
    sheet = np.array([ohms[name] for name in layer_names])
    length = np.hypot(segments["x1"] - segments["x0"], segments["y1"] - segments["y0"])
    resistance = np.empty(len(sheet))
    resistance[~is_via] = sheet[~is_via] * length[~is_via] / width[~is_via]
    resistance[is_via] = sheet[is_via] / cut_count[is_via]
    return resistance, layer_names, length


# ------------------------------------------------------------------------------
# Node graph and drops
# ------------------------------------------------------------------------------

def node_keys(layer, x, y):
    return (layer << (2 * COORDINATE_BITS)) | (x << COORDINATE_BITS) | y


def build_graph(segments):
    first = node_keys(segments["layer0"], segments["x0"], segments["y0"])
    second = node_keys(segments["layer1"], segments["x1"], segments["y1"])
    keys, inverse = np.unique(np.concatenate([first, second]), return_inverse=True)
    count = len(first)
    return keys, inverse[:count], inverse[count:]


def split_keys(keys):
    mask = (1 << COORDINATE_BITS) - 1
    return keys >> (2 * COORDINATE_BITS), (keys >> COORDINATE_BITS) & mask, keys & mask


def find_sources(keys, points, square_nm):
    layers, xs, ys = split_keys(keys)
    half = square_nm // 2
    sources = []
    for layer, x, y in points:
        found = np.where((layers == layer) & (np.abs(xs - x) <= half) & (np.abs(ys - y) <= half))[0]
        if len(found) == 0:
            raise BreakdownError(f"source point M{layer} ({x / 1000:.3f}, {y / 1000:.3f}) touches no node")
        sources.extend(found.tolist())
    return np.unique(sources)


def adjacency(node_count, first, second):
    ends = np.concatenate([first, second])
    order = np.argsort(ends, kind="stable")
    others = np.concatenate([second, first])[order]
    edges = np.concatenate([np.arange(len(first)), np.arange(len(first))])[order]
    starts = np.searchsorted(ends[order], np.arange(node_count + 1))
    return starts.tolist(), others.tolist(), edges.tolist()


def shortest_drops(graph, weight, sources):
    """Least sum of |I|R from any source to every node, with the last segment."""
    starts, others, edges = graph
    node_count = len(starts) - 1
    weights = weight.tolist()
    distance = [math.inf] * node_count
    parent = [-1] * node_count
    done = [False] * node_count
    heap = [(0.0, node) for node in sources.tolist()]
    for _, node in heap:
        distance[node] = 0.0
    heapq.heapify(heap)
    while heap:
        value, node = heapq.heappop(heap)
        if done[node]:
            continue
        done[node] = True
        for position in range(starts[node], starts[node + 1]):
            other = others[position]
            candidate = value + weights[edges[position]]
            if candidate < distance[other]:
                distance[other] = candidate
                parent[other] = edges[position]
                heapq.heappush(heap, (candidate, other))
    return np.array(distance), parent


def walk_upstream(start, graph, distance, parent, current, first, second, sources):
    starts, others, edges = graph
    source_set = set(sources.tolist())
    path = []
    flat_steps = 0
    node = start
    while node not in source_set:
        best_edge, best_next = None, None
        for position in range(starts[node], starts[node + 1]):
            other = others[position]
            if distance[other] < distance[node]:
                edge = edges[position]
                if best_edge is None or current[edge] > current[best_edge]:
                    best_edge, best_next = edge, other
        if best_edge is None:
            # Segments without current leave neighbours at the same drop, so
            # the walk then follows the shortest path toward its source.
            best_edge = parent[node]
            best_next = first[best_edge] if second[best_edge] == node else second[best_edge]
            flat_steps += 1
        path.append((best_edge, node, best_next))
        node = best_next
    return path, flat_steps


# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------

def make_regions(blocks, die):
    if not blocks:
        raise BreakdownError("no macro of the DEF has a LEF, so the regions cannot be drawn")
    middle = (die[1] + die[3]) / 2
    south = [block["box"] for block in blocks if (block["box"][1] + block["box"][3]) / 2 < middle]
    north = [block["box"] for block in blocks if (block["box"][1] + block["box"][3]) / 2 >= middle]
    if not south or not north:
        raise BreakdownError("the spine needs partitions on both sides of the die's middle")
    spine = (die[0], max(box[3] for box in south), die[2], min(box[1] for box in north))
    return [(block["name"], block["box"]) for block in blocks] + [("spine", spine)]


def length_fractions(segments, box):
    """Share of each segment's length inside box. Points and diagonals go by midpoint."""
    x0, y0, x1, y1 = (segments[key].astype(float) for key in ("x0", "y0", "x1", "y1"))
    low_x, high_x = np.minimum(x0, x1), np.maximum(x0, x1)
    low_y, high_y = np.minimum(y0, y1), np.maximum(y0, y1)
    middle_in = inside(box, (x0 + x1) / 2, (y0 + y1) / 2).astype(float)
    span_x = np.clip(np.minimum(high_x, box[2]) - np.maximum(low_x, box[0]), 0, None)
    span_y = np.clip(np.minimum(high_y, box[3]) - np.maximum(low_y, box[1]), 0, None)
    horizontal = (y0 == y1) & (x0 != x1)
    vertical = (x0 == x1) & (y0 != y1)
    with np.errstate(divide="ignore", invalid="ignore"):
        along_x = span_x / (high_x - low_x) * ((low_y >= box[1]) & (low_y < box[3]))
        along_y = span_y / (high_y - low_y) * ((low_x >= box[0]) & (low_x < box[2]))
    return np.where(horizontal, along_x, np.where(vertical, along_y, middle_in))


def inside(box, x, y):
    return (x >= box[0]) & (x < box[2]) & (y >= box[1]) & (y < box[3])


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(headers), rule] + [line(row) for row in rows] + [rule])


def largest_layers(loss, layer_names, count=3):
    totals = {name: loss[layer_names == name].sum() for name in np.unique(layer_names)}
    leaders = sorted(totals, key=totals.get, reverse=True)[:count]
    return ", ".join(f"{name} {totals[name] * 1e3:.3f}" for name in leaders)


def region_row(name, terminal_drops, node_drops, layer):
    if len(node_drops) == 0:
        raise BreakdownError(f"region {name} holds no node")
    if len(terminal_drops):
        terminal = [f"{len(terminal_drops):,}", f"{terminal_drops.mean() * 1e3:.3f}", f"{terminal_drops.max() * 1e3:.3f}"]
    else:
        terminal = ["0", "none", "none"]
    return [name] + terminal + [layer, f"{len(node_drops):,}", f"{node_drops.mean() * 1e3:.3f}",
                                f"{node_drops.max() * 1e3:.3f}"]


def route_rows(path, layer_names, drop, length, node_x, node_y):
    rows = []
    for edge, here, there in path:
        name = layer_names[edge]
        if rows and rows[-1][0] == name:
            rows[-1][1] += 1
            rows[-1][2] += length[edge]
            rows[-1][3] += drop[edge]
            rows[-1][5] = there
        else:
            rows.append([name, 1, length[edge], drop[edge], here, there])
    point = lambda node: f"({node_x[node] / 1000:.3f}, {node_y[node] / 1000:.3f})"
    return [[name, f"{count}", f"{run / 1000:.2f}", f"{value * 1e3:.3f}", point(begin), point(end)]
            for name, count, run, value, begin, end in rows]


def run(args):
    say = lambda text="": print(text, flush=True)
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    sources_path = args.sources or os.path.join(root, "signoff", "wcb_top.toml")
    log_path = args.log or os.path.join(os.path.dirname(args.csv), f"{args.net}.log")
    ohms = parse_ohms(args.ohms) if args.ohms else dict(OHMS)

    # Inputs
    segments = read_currents(args.csv)
    terminals = read_voltages(args.voltage)
    log_drop = read_log(log_path)
    points = read_sources(sources_path, args.net)
    macros = read_lef(args.lef)
    layout, vias = read_def(args.def_file, args.net, macros)
    nominal = 0.0 if layout["use"] == "GROUND" else args.volts

    # Resistance, loss and drop of every segment
    shapes, blocks = collect_shapes(layout, vias, macros)
    width = metal_widths(segments, shapes)
    keys, first, second = build_graph(segments)
    cut_names, cut_count, counted = via_cuts(segments, keys, first, second, layout, vias)
    resistance, layer_names, length = resistances(segments, width, cut_names, cut_count, ohms)
    current = segments["current"]
    loss = current * current * resistance
    drop = current * resistance

    # Node drops
    node_layer, node_x, node_y = split_keys(keys)
    sources = find_sources(keys, points, to_nm(str(args.source_square)))
    graph = adjacency(len(keys), first, second)
    distance, parent = shortest_drops(graph, drop, sources)
    if not np.isfinite(distance).all():
        raise BreakdownError(f"{int((~np.isfinite(distance)).sum())} nodes have no path to a source")

    say(f"Net {args.net} ({layout['use'].lower()}), {args.volts} V supply")
    say(f"Segments: {args.csv} ({len(current):,})")
    say(f"Terminals: {args.voltage} ({len(terminals):,})")
    say(f"Log: {log_path}")
    say(f"Layout: {args.def_file} and {', '.join(args.lef) or 'no LEF'}")
    say(f"Sources: {sources_path}, {len(points)} points, {len(sources)} nodes in {args.source_square} um squares")
    say(f"Vias: {counted['line']:,} arrays counted cut by cut, {counted['shared']:,} shared equally, "
        f"{counted['unused']:,} without a segment, farthest segment {counted['farthest'] / 1000:.3f} um away")
    say()

    # (a) Loss by layer
    total = loss.sum()
    rows = []
    for name in sorted(np.unique(layer_names).tolist(), key=layer_order):
        part = loss[layer_names == name].sum()
        rows.append([name, f"{int((layer_names == name).sum()):,}", f"{part * 1e3:.3f}", f"{100 * part / total:.1f}%"])
    rows.append(["Total", f"{len(loss):,}", f"{total * 1e3:.3f}", "100.0%"])
    say("(a) Loss in the grid by layer")
    say()
    say(table(["Layer", "Segments", "Loss (mW)", "Share"], rows))
    say()

    # (b) Loss by region
    regions = make_regions(blocks, layout["die"])
    remaining = np.ones(len(loss))
    rows = []
    for name, box in regions:
        fraction = length_fractions(segments, box)
        remaining -= fraction
        part = loss * fraction
        rows.append([name, f"{part.sum() * 1e3:.3f}", f"{100 * part.sum() / total:.1f}%",
                     largest_layers(part, layer_names)])
    if (remaining < -1e-9).any():
        raise BreakdownError("regions overlap")
    part = loss * remaining
    rows.append(["channels and edges", f"{part.sum() * 1e3:.3f}", f"{100 * part.sum() / total:.1f}%",
                 largest_layers(part, layer_names)])
    say("(b) Loss in the grid by region")
    say()
    say(table(["Region", "Loss (mW)", "Share", "Largest layers (mW)"], rows))
    say()

    # (c) Path from the worst terminal
    terminal_drop = np.array([abs(nominal - terminal[4]) for terminal in terminals])
    worst = int(np.argmax(terminal_drop))
    name, layer, x, y, _ = terminals[worst]
    block = next((block for block in blocks if block["name"] == name), None)
    if block:
        allowed = np.isin(node_layer, list(block["layers"])) & inside(block["box"], node_x, node_y)
    else:
        allowed = node_layer == layer
    if not allowed.any():
        raise BreakdownError(f"no node on the supply layers of {name}")
    spread = np.where(allowed, np.hypot(node_x - x, node_y - y), np.inf)
    nearest = np.where(spread <= spread.min() + TOLERANCE_NM)[0]
    start = int(nearest[np.argmax(distance[nearest])])
    path, flat_steps = walk_upstream(start, graph, distance, parent, current, first, second, sources)
    by_layer = {}
    for edge, _, _ in path:
        by_layer[layer_names[edge]] = by_layer.get(layer_names[edge], 0.0) + drop[edge]
    walk = sum(by_layer.values())
    end = path[-1][2] if path else start
    say(f"(c) Drop along the path from the worst terminal, {name} at ({x / 1000:.3f}, {y / 1000:.3f}) um")
    say()
    say(f"The walk starts at the nearest node on the instance's supply shapes, M{node_layer[start]} "
        f"({node_x[start] / 1000:.3f}, {node_y[start] / 1000:.3f}), {spread[start] / 1000:.3f} um from the terminal,")
    say(f"and reaches the source node M{node_layer[end]} ({node_x[end] / 1000:.3f}, {node_y[end] / 1000:.3f}) after "
        f"{len(path)} segments, {flat_steps} of them along the shortest path where no neighbour was higher.")
    say()
    rows = [[name, f"{value * 1e3:.3f}", f"{100 * value / walk:.1f}%"]
            for name, value in sorted(by_layer.items(), key=lambda item: layer_order(item[0]))]
    rows.append(["Total", f"{walk * 1e3:.3f}", "100.0%"])
    say(table(["Layer", "Drop (mV)", "Share"], rows))
    say()
    say(f"Worst drop in the log:           {log_drop * 1e3:8.3f} mV, walk total minus log {(walk - log_drop) * 1e3:+.3f} mV")
    say(f"Worst terminal in the voltages:  {terminal_drop[worst] * 1e3:8.3f} mV, walk total minus terminal "
        f"{(walk - terminal_drop[worst]) * 1e3:+.3f} mV")
    say(f"Start node, least sum to a source: {distance[start] * 1e3:6.3f} mV")
    say()
    say("Route of the walk, with consecutive segments of one layer joined")
    say()
    say(table(["Layer", "Segments", "Length (um)", "Drop (mV)", "From (um)", "To (um)"],
              route_rows(path, layer_names, drop, length, node_x, node_y)))
    say()

    # (d) Drop by region
    terminal_x = np.array([terminal[2] for terminal in terminals])
    terminal_y = np.array([terminal[3] for terminal in terminals])
    claimed_terminals = np.zeros(len(terminals), bool)
    claimed_nodes = np.zeros(len(keys), bool)
    rows = []
    for name, box in regions:
        chosen = inside(box, terminal_x, terminal_y) & ~claimed_terminals
        claimed_terminals |= chosen
        nodes = inside(box, node_x, node_y) & ~claimed_nodes
        claimed_nodes |= nodes
        lowest = node_layer[nodes].min()
        rows.append(region_row(name, terminal_drop[chosen], distance[nodes & (node_layer == lowest)], f"M{lowest}"))
    lowest = node_layer[~claimed_nodes].min()
    rows.append(region_row("channels and edges", terminal_drop[~claimed_terminals],
                           distance[~claimed_nodes & (node_layer == lowest)], f"M{lowest}"))
    say("(d) Drop by region, terminals from the voltage file and nodes of the region's lowest layer")
    say()
    say(table(["Region", "Terminals", "Mean (mV)", "Worst (mV)", "Layer", "Nodes", "Mean (mV)", "Worst (mV)"], rows))
    say()

    # Agreement with the analysis
    node_index = {key: number for number, key in enumerate(keys.tolist())}
    matched = [(abs(nominal - voltage), node_index.get(node_keys(layer, x, y)))
               for _, layer, x, y, voltage in terminals]
    matched = [(reported, distance[number]) for reported, number in matched if number is not None]
    if not matched:
        raise BreakdownError("no terminal of the voltage file lies on a node, so the node drops cannot be checked")
    difference = np.array([computed - reported for reported, computed in matched])
    say(f"Check: {len(matched):,} terminals lie on a node. Node drop minus terminal drop: mean "
        f"{difference.mean() * 1e3:+.3f} mV, range {difference.min() * 1e3:+.3f} to {difference.max() * 1e3:+.3f} mV.")
    say()
    say("Approximations")
    say("* A metal segment takes the narrow side of the widest shape of the net on its layer that holds")
    say("  both of its ends, and its straight length, diagonals included.")
    say("* Cuts of a single row or column go to the last node at or before them on each layer. Other arrays,")
    say("  and lines where that rule misses a segment, share their cuts equally among their segments.")
    say("* A node's drop is its least sum of |I|R from a source. The terminal connections of the")
    say("  analysis are not in the segment file, so a terminal can be lower than every node.")
    say("* Segments crossing a region edge are split by length. Vias and diagonals go by their midpoint.")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--csv", required=True, help="segment currents of the analysis")
    parser.add_argument("--voltage", required=True, help="instance terminal voltages of the analysis")
    parser.add_argument("--def", dest="def_file", required=True, help="layout that was analysed")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the placed macros")
    parser.add_argument("--net", required=True)
    parser.add_argument("--volts", type=float, required=True, help="supply voltage")
    parser.add_argument("--log", help="analysis log, NET.log beside the CSV by default")
    parser.add_argument("--sources", help="TOML with [power] sources, signoff/wcb_top.toml by default")
    parser.add_argument("--source-square", type=float, default=SOURCE_SQUARE_UM,
                        help="side in um of the square that each source point feeds")
    parser.add_argument("--ohms", help="resistance overrides, LAYER=VALUE,...")
    args = parser.parse_args()
    try:
        run(args)
    except BreakdownError as error:
        print(f"ir_breakdown: error: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
