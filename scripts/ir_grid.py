#!/usr/bin/env python3
# ============================================================================
# ir_grid.py : static IR drop of the top's supply grid
# ============================================================================

import argparse
import csv
import json
import os
import re
import sys
import time
import tomllib
from collections import defaultdict

import numpy as np

RAILS = ("VDD", "VSS")

# Ohm per square of each routing layer and ohm per cut of each via layer
SHEET = {"M1": 1.2675, "M2": 0.8322, "M3": 0.6539, "M4": 0.4874, "M5": 0.4632,
         "M6": 0.3796, "M7": 0.4010, "M8": 0.4010, "M9": 0.4010}
CUT = {"V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8,
       "V6": 8.2, "V7": 8.2, "V8": 6.3}
METALS = ["M%d" % level for level in range(1, 10)]

# Largest difference from the sign-off check's worst drop, in points of %
AGREE_POINTS = 0.05

# A wire's nodes lie at least this many tracks apart, and at most 10 um
NODE_TRACKS = 10


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def read_cut_classes(path):
    """Cut classes per via layer: (width, length, cuts) in dbu of 1 nm."""
    classes = defaultdict(list)
    layer = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    for line in lines:
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        match = re.search(r"CUTCLASS \S+ WIDTH ([0-9.]+) LENGTH ([0-9.]+)(?: CUTS (\d+))?", line)
        if match and layer:
            classes[layer].append((round(float(match.group(1)) * 1000), round(float(match.group(2)) * 1000),
                                   int(match.group(3) or 1)))
    return classes


def effective_cuts(classes, layer, width, height):
    """A long cut counts as the number of square cuts its class gives."""
    for class_width, class_length, cuts in classes.get(layer, []):
        if (width, height) in ((class_width, class_length), (class_length, class_width)):
            return cuts
    return 1


def read_node_pitches(path):
    """Node pitch of each routing layer, ten tracks but at most 10 um, in dbu of 1 nm."""
    pitches, layer, direction = {}, None, None
    for line in open(path):
        words = line.replace(";", " ").split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer, direction = words[1], None
        elif words[:1] == ["DIRECTION"] and layer:
            direction = words[1]
        elif words[:1] == ["PITCH"] and layer in METALS and layer not in pitches:
            values = [float(word) for word in words[1:3] if re.fullmatch(r"[0-9.]+", word)]
            track = values[-1] if direction == "HORIZONTAL" or len(values) == 1 else values[0]
            pitches[layer] = min(10000, NODE_TRACKS * round(track * 1000))
    missing = [layer for layer in METALS if layer not in pitches]
    if missing:
        raise InputError(f"{path}: no pitch of {', '.join(missing)}")
    return pitches


def read_macros(paths, wanted):
    """Size and supply pin rectangles of the masters in wanted, in dbu of 1 nm."""
    macros = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise InputError(f"cannot read {path}: {error}")
        name, pin, layer = None, None, None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1] if words[1] in wanted else None
                if name:
                    macros[name] = {"size": None, "pins": defaultdict(list)}
                pin, layer = None, None
            elif name is None:
                continue
            elif words[0] == "SIZE":
                macros[name]["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif words[0] == "PIN":
                pin = words[1] if words[1] in RAILS else None
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                box = [round(float(word) * 1000) for word in words[1:5]]
                macros[name]["pins"][pin].append((layer, box))
            elif pin and words[0] == "POLYGON":
                raise InputError(f"{path}: {name} pin {pin} has a polygon, which is not read")
    missing = sorted(set(wanted) - set(macros))
    if missing:
        raise InputError(f"no LEF view of {', '.join(missing[:5])}")
    return macros


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def via_geometry(name, words, line):
    """Cut rectangles and layers of a DEF via, relative to its origin."""
    if "VIARULE" in words:
        field = {}
        index = 0
        while index < len(words):
            if words[index] == "+" and index + 1 < len(words):
                key = words[index + 1]
                values = []
                index += 2
                while index < len(words) and words[index] not in ("+", ";"):
                    values.append(words[index])
                    index += 1
                field[key] = values
            else:
                index += 1
        if "PATTERN" in field:
            raise InputError(f"via {name} has a cut pattern, which is not read")
        cut_x, cut_y = (int(value) for value in field["CUTSIZE"])
        bottom, cut_layer, top = field["LAYERS"]
        space_x, space_y = (int(value) for value in field["CUTSPACING"])
        rows, columns = (int(value) for value in field["ROWCOL"])
        origin = [int(value) for value in field.get("ORIGIN", ["0", "0"])]
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        enclosure = [int(value) for value in field.get("ENCLOSURE", ["0"] * 4)]
        reach_x, reach_y = width // 2 + max(enclosure[0], enclosure[2]), height // 2 + max(enclosure[1], enclosure[3])
        extent = (origin[0] - reach_x, origin[1] - reach_y, origin[0] + reach_x, origin[1] + reach_y)
        cuts = []
        for row in range(rows):
            for column in range(columns):
                left = -width // 2 + column * (cut_x + space_x) + origin[0]
                low = -height // 2 + row * (cut_y + space_y) + origin[1]
                cuts.append((left, low, left + cut_x, low + cut_y))
        return {"bottom": bottom, "cut": cut_layer, "top": top, "cuts": cuts, "extent": extent}
    rects = defaultdict(list)
    for match in re.finditer(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line):
        rects[match.group(1)].append(tuple(int(match.group(n)) for n in range(2, 6)))
    cut_layers = [layer for layer in rects if layer.startswith("V")]
    metal_layers = sorted((layer for layer in rects if layer in METALS), key=METALS.index)
    if len(cut_layers) != 1 or len(metal_layers) != 2:
        raise InputError(f"via {name}: unparsed layers {sorted(rects)}")
    shapes = [box for boxes in rects.values() for box in boxes]
    extent = (min(b[0] for b in shapes), min(b[1] for b in shapes), max(b[2] for b in shapes), max(b[3] for b in shapes))
    return {"bottom": metal_layers[0], "cut": cut_layers[0], "top": metal_layers[1], "cuts": rects[cut_layers[0]],
            "extent": extent}


def statements(lines, start, end_word):
    """Statements of a DEF section, each from its '-' to its ';'."""
    words = []
    text = []
    for number in range(start, len(lines)):
        line = lines[number]
        if line.startswith("END " + end_word):
            return
        stripped = line.split()
        if not stripped:
            continue
        words.extend(stripped)
        text.append(line)
        if stripped[-1] == ";":
            yield words, " ".join(text)
            words, text = [], []
    raise InputError(f"no END {end_word}")


def read_def(path, nets):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    design = {"vias": {}, "components": {}, "wires": {net: [] for net in nets}, "via_uses": {net: [] for net in nets}}
    sections = {}
    for number, line in enumerate(lines):
        if line.startswith("UNITS DISTANCE MICRONS"):
            design["dbu"] = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            corners = [int(value) for value in re.findall(r"-?\d+", line)]
            design["die"] = (min(corners[0::2]), min(corners[1::2]), max(corners[0::2]), max(corners[1::2]))
        else:
            for section in ("VIAS", "COMPONENTS", "SPECIALNETS"):
                if line.startswith(section + " "):
                    sections[section] = number + 1
    for key in ("dbu", "die"):
        if key not in design:
            raise InputError(f"{path}: no {key}")
    if design["dbu"] != 1000:
        raise InputError(f"{path}: {design['dbu']} dbu per um, 1000 expected")
    for section in ("VIAS", "COMPONENTS", "SPECIALNETS"):
        if section not in sections:
            raise InputError(f"{path}: no {section} section")

    for words, text in statements(lines, sections["VIAS"], "VIAS"):
        design["vias"][words[1]] = via_geometry(words[1], words, text)

    placement = re.compile(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)")
    for words, text in statements(lines, sections["COMPONENTS"], "COMPONENTS"):
        match = placement.search(text)
        if match:
            design["components"][words[1].replace("\\", "")] = (words[2], int(match.group(2)), int(match.group(3)), match.group(4))

    net = None
    for number in range(sections["SPECIALNETS"], len(lines)):
        words = lines[number].split()
        if not words:
            continue
        if words[0] == "END" and words[1:2] == ["SPECIALNETS"]:
            break
        if words[0] == "-":
            net = words[1] if words[1] in nets else None
            continue
        if net is None:
            continue
        if words[0] == "+" and words[1] == "ROUTED":
            words = words[2:]
        elif words[0] == "NEW":
            words = words[1:]
        else:
            continue
        if "RECT" in words or "POLYGON" in words:
            raise InputError(f"{path}:{number + 1}: special net shape that is not a path")
        layer, width = words[0], int(words[1])
        points, index = [], 2
        while index < len(words):
            word = words[index]
            if word == "+":
                index += 3 if words[index + 1] in ("SHAPE", "MASK", "STYLE") else 1
                continue
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                points.append((x, y))
                index = close + 1
                continue
            if word == ";":
                break
            if word not in design["vias"]:
                raise InputError(f"{path}:{number + 1}: via {word} is not defined in the DEF")
            design["via_uses"][net].append((word, points[-1][0], points[-1][1]))
            index += 1
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            if x0 != x1 and y0 != y1:
                raise InputError(f"{path}:{number + 1}: diagonal special wire")
            half = width // 2
            if x0 == x1:
                box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            else:
                box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            design["wires"][net].append((layer, box))
    for name in nets:
        if not design["wires"][name]:
            raise InputError(f"{path}: no special wiring of {name}")
    return design


def band_start(values, radius):
    """Each value replaced by the lowest value of its band. A band spans radius."""
    result = np.empty_like(values)
    order = np.argsort(values, kind="stable")
    start = None
    for index in order:
        if start is None or values[index] > start + radius:
            start = values[index]
        result[index] = start
    return result


def place(box, origin_x, origin_y, orient, size):
    """A master's rectangle in the placed instance's coordinates."""
    x0, y0, x1, y1 = box
    width, height = size
    if orient == "N":
        xs, ys = (x0, x1), (y0, y1)
    elif orient == "S":
        xs, ys = (width - x1, width - x0), (height - y1, height - y0)
    elif orient == "FN":
        xs, ys = (width - x1, width - x0), (y0, y1)
    elif orient == "FS":
        xs, ys = (x0, x1), (height - y1, height - y0)
    else:
        raise InputError(f"orientation {orient} is not handled")
    return (origin_x + xs[0], origin_y + ys[0], origin_x + xs[1], origin_y + ys[1])


def place_point(x, y, origin_x, origin_y, orient, size):
    box = place((x, y, x, y), origin_x, origin_y, orient, size)
    return box[0], box[1]


# ----------------------------------------------------------------------------
# Power and feed points
# ----------------------------------------------------------------------------
def read_instance_power(path):
    powers = {}
    try:
        with open(path) as handle:
            rows = csv.reader(handle, delimiter="\t")
            header = next(rows, None)
            if not header or header[0] != "instance" or "total_w" not in header:
                raise InputError(f"{path}: header is not instance ... total_w")
            column = header.index("total_w")
            for number, row in enumerate(rows, start=2):
                try:
                    powers[row[0]] = (row[1], float(row[column]))
                except (IndexError, ValueError):
                    raise InputError(f"{path}:{number}: unparsed line")
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    if not powers:
        raise InputError(f"{path}: no instances")
    return powers


def read_report_figure(path, check, figure):
    try:
        report = json.load(open(path))
        return float(report["checks"][check]["figures"][figure]["value"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise InputError(f"{path}: no {check} figure {figure}: {error}")


def read_feed_points(path):
    try:
        sources = tomllib.loads(open(path).read())["power"]["sources"]
    except (OSError, KeyError, ValueError) as error:
        raise InputError(f"cannot read the feed points of {path}: {error}")
    feeds = {}
    for rail in RAILS:
        points = sources.get(rail)
        if not points:
            raise InputError(f"{path}: no feed points of {rail}")
        feeds[rail] = [(layer, round(x * 1000), round(y * 1000)) for layer, x, y in points]
    return feeds


def read_limits(path):
    try:
        limits = tomllib.loads(open(path).read())
        return float(limits["limits"]["ir_drop_pct"]), limits.get("power", {}).get("macro_mw", {})
    except (OSError, KeyError, ValueError) as error:
        raise InputError(f"cannot read the IR limit of {path}: {error}")


def read_partition_draw(path, rail, pin_boxes):
    """Current through each via from the partition's supply pins, by via position."""
    draws = defaultdict(float)
    pin_rows = {(box[1] + box[3]) // 2: box for box in pin_boxes}
    try:
        with open(path, newline="") as handle:
            rows = csv.reader(handle)
            header = next(rows, None)
            if not header or len(header) != 7 or header[-1].strip() != "Current":
                raise InputError(f"{path}: header is not the seven columns of a segment current file")
            for number, row in enumerate(rows, start=2):
                if len(row) != 7:
                    raise InputError(f"{path}:{number}: unparsed line")
                layers = (row[0], row[3])
                if "M6" not in layers or layers[0] == layers[1]:
                    continue
                side = 0 if row[0] == "M6" else 3
                try:
                    x, y = round(float(row[side + 1]) * 1000), round(float(row[side + 2]) * 1000)
                    current = float(row[6])
                except ValueError:
                    raise InputError(f"{path}:{number}: unparsed line")
                box = pin_rows.get(y)
                if box is None or not box[0] <= x <= box[2]:
                    raise InputError(f"{path}:{number}: M6 node ({x / 1000}, {y / 1000}) lies on no {rail} pin shape")
                draws[(x, y)] += current
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    if not draws:
        raise InputError(f"{path}: no current leaves the {rail} pin shapes")
    return draws


# ----------------------------------------------------------------------------
# Network
# ----------------------------------------------------------------------------
class Network:
    """Wires as chains of nodes along their centre line, joined by vias."""

    def __init__(self, bucket=10000):
        self.bucket = bucket
        self.rects = []
        self.index = defaultdict(list)
        self.node_of = {}
        self.nodes = []
        self.parent = []
        self.edges = []
        self.kinds = []
        self.sources = set()
        self.loads = defaultdict(float)
        self.groups = {}

    def add_rect(self, layers, box, conductance):
        """A wire on one or more stacked layers. Conductance is per square."""
        number = len(self.rects)
        axis = 0 if box[2] - box[0] >= box[3] - box[1] else 1
        self.rects.append((layers, box, axis, conductance))
        for layer in layers:
            for cell in self.cells(box):
                self.index[(layer,) + cell].append(number)
        return number

    def cells(self, box):
        for column in range(box[0] // self.bucket, box[2] // self.bucket + 1):
            for row in range(box[1] // self.bucket, box[3] // self.bucket + 1):
                yield column, row

    def containing(self, layer, x, y):
        found = []
        for number in self.index.get((layer, x // self.bucket, y // self.bucket), []):
            box = self.rects[number][1]
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                found.append(number)
        return found

    def new_node(self, key, layer, x, y):
        node = self.node_of.get(key)
        if node is None:
            node = len(self.nodes)
            self.node_of[key] = node
            self.nodes.append((layer, x, y))
            self.parent.append(node)
        return node

    def attach(self, number, x, y):
        """Node of a wire at the projection of (x, y) onto its centre line.

        On a wire with merged nodes the projection moves back to the start of
        the group that holds it.
        """
        layers, box, axis, _ = self.rects[number]
        position = min(max((x, y)[axis], box[axis]), box[axis + 2])
        starts = self.groups.get(number)
        if starts is not None:
            position = int(starts[max(0, np.searchsorted(starts, position, side="right") - 1)])
        if axis == 0:
            return self.new_node((number, position), layers[0], position, (box[1] + box[3]) // 2)
        return self.new_node((number, position), layers[0], (box[0] + box[2]) // 2, position)

    def snap(self, layer, points):
        """Points moved to their group's start on the one grouped wire that holds them all."""
        first = set(self.containing(layer, *points[0]))
        common = [number for number in self.containing(layer, *points[-1]) if number in first and number in self.groups]
        if not common:
            return points
        axis = self.rects[common[0]][2]
        starts = self.groups[common[0]]
        moved = points.copy()
        moved[:, axis] = starts[np.maximum(0, np.searchsorted(starts, points[:, axis], side="right") - 1)]
        return moved

    def land(self, layer, x, y, fallback):
        """Node of every wire of the layer under (x, y), shorted, or a lone node."""
        numbers = self.containing(layer, x, y)
        if not numbers:
            return self.new_node((layer,) + fallback, layer, fallback[0], fallback[1]), False
        nodes = [self.attach(number, x, y) for number in numbers]
        for node in nodes[1:]:
            self.union(nodes[0], node)
        return nodes[0], True

    def find(self, node):
        root = node
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[node] != root:
            self.parent[node], node = root, self.parent[node]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def add_edge(self, first, second, conductance, kind):
        self.edges.append((first, second, conductance))
        self.kinds.append(kind)

    def chain(self):
        """Edges along every wire between its neighbouring nodes."""
        by_rect = defaultdict(list)
        for key, node in self.node_of.items():
            if isinstance(key[0], int):
                by_rect[key[0]].append((key[1], node))
        for number, points in by_rect.items():
            layers, box, axis, conductance = self.rects[number]
            width = box[3] - box[1] if axis == 0 else box[2] - box[0]
            points.sort()
            for (low, first), (high, second) in zip(points, points[1:]):
                self.add_edge(first, second, conductance * width / (high - low), layers[0])

    def short_overlaps(self, layer):
        """Wires of one layer that overlap or abut are joined where they meet."""
        seen = set()
        for key, numbers in list(self.index.items()):
            if key[0] != layer:
                continue
            for position, first in enumerate(numbers):
                for second in numbers[position + 1:]:
                    pair = (first, second)
                    if pair in seen:
                        continue
                    seen.add(pair)
                    a, b = self.rects[first][1], self.rects[second][1]
                    left, right = max(a[0], b[0]), min(a[2], b[2])
                    low, high = max(a[1], b[1]), min(a[3], b[3])
                    if left > right or low > high or (left == right and low == high):
                        continue
                    x, y = (left + right) // 2, (low + high) // 2
                    self.union(self.attach(first, x, y), self.attach(second, x, y))


def merge_spans(pieces):
    merged = []
    for low, high in sorted(pieces):
        if merged and low <= merged[-1][1]:
            merged[-1] = (merged[-1][0], max(merged[-1][1], high))
        else:
            merged.append((low, high))
    return merged


def check_spans(network, number, pieces, arrays):
    """Held spans as the sign-off network reaches them from below.

    Its nodes in the gap between two via arrays of a strap hang from the
    upper array only, so the wire below a pad reaches the pad at the first
    row of cuts inside it, not at the pad's edge.
    """
    layers, wire, axis, _ = network.rects[number]
    across = 1 - axis
    rows = sorted((box[axis], box[axis + 2]) for box in arrays[layers[0]]
                  if wire[across] <= box[across] and box[across + 2] <= wire[across + 2])
    result = []
    for low, high in pieces:
        if not any(first <= low <= last for first, last in rows):
            above = [first for first, _ in rows if low < first <= high]
            if above:
                low = min(above)
        result.append((low, high))
    return result


def group_starts(values, radius):
    """Start of each group of sorted values, a group spanning radius from its first."""
    starts = []
    for value in values.tolist():
        if not starts or value > starts[-1] + radius:
            starts.append(value)
    return np.array(starts, dtype=np.int64)


def via_ends(via, x, y, tech):
    """Cut centres, cut counts and the landing point of each cut on both layers."""
    cuts = np.array(via["cuts"], dtype=np.int64)
    centres = np.stack([x + (cuts[:, 0] + cuts[:, 2]) // 2, y + (cuts[:, 1] + cuts[:, 3]) // 2], axis=1)
    counts = np.array([effective_cuts(tech["classes"], via["cut"], c[2] - c[0], c[3] - c[1]) for c in via["cuts"]])
    pitch = {layer: tech["node_pitch"][layer] for layer in (via["bottom"], via["top"])}
    span = max(via["extent"][2] - via["extent"][0], via["extent"][3] - via["extent"][1])
    ends = {}
    for layer in pitch:
        if span < min(pitch.values()):
            ends[layer] = np.tile([x, y], (len(cuts), 1))
        else:
            ends[layer] = np.stack([band_start(centres[:, axis], pitch[layer] // 2) for axis in (0, 1)], axis=1)
    return centres, counts, ends


def group_rail_nodes(network, design, rail, macros, tech):
    """Nodes of the M1 and M2 wires grouped as the sign-off network groups them.

    A wire has a position at every V1 cut, at every cell's supply pin and at
    every other via landing. Walking along the wire, a position within half a
    node pitch of the current group's first joins that group, and the next
    one starts a new group.
    """
    positions = defaultdict(list)

    def collect(layer, points):
        first = set(network.containing(layer, *points[0]))
        common = [number for number in network.containing(layer, *points[-1]) if number in first]
        if common:
            positions[common[0]].append(points[:, network.rects[common[0]][2]])
            return
        for point in points:
            for number in network.containing(layer, *point)[:1]:
                positions[number].append(np.array([point[network.rects[number][2]]]))

    for name, x, y in design["via_uses"][rail]:
        via = design["vias"][name]
        if via["bottom"] == "M1" and via["top"] == "M2":
            centres, _, _ = via_ends(via, x, y, tech)
            collect("M1", centres)
            collect("M2", centres)
        elif "M2" in (via["bottom"], via["top"]):
            _, _, ends = via_ends(via, x, y, tech)
            collect("M2", np.unique(ends["M2"], axis=0))
    for master, x, y, orient in design["components"].values():
        view = macros.get(master)
        if view is None or view["kind"] != "cell":
            continue
        for layer, box in view["pins"][rail]:
            if layer in ("M1", "M2"):
                placed = place(box, x, y, orient, view["size"])
                collect(layer, np.array([[(placed[0] + placed[2]) // 2, (placed[1] + placed[3]) // 2]]))
    for number, pieces in positions.items():
        layer = network.rects[number][0][0]
        network.groups[number] = group_starts(np.unique(np.concatenate(pieces)), tech["node_pitch"][layer] // 2)


def build(design, rail, macros, tech, feeds, loads_spec, feed_half, feed_rule="pad", rail_model="check"):
    network = Network()
    components = design["components"]

    # Wires
    # With the metal rail model each M1 rail with an M2 rail over it is one
    # conductor. The check model keeps both and joins them at V1.
    wires = design["wires"][rail]
    m1 = {box for layer, box in wires if layer == "M1"}
    stacked = {box for layer, box in wires if layer == "M2" and box in m1} if rail_model == "metal" else set()
    for layer, box in wires:
        if box in stacked:
            if layer == "M1":
                network.add_rect(("M1", "M2"), box, 1 / SHEET["M1"] + 1 / SHEET["M2"])
            continue
        network.add_rect((layer,), box, 1 / SHEET[layer])

    # Supply pins of the partitions and macros are wires too
    for name, (master, x, y, orient) in components.items():
        view = macros.get(master)
        if view is None or view["kind"] == "cell":
            continue
        for layer, box in view["pins"][rail]:
            network.add_rect((layer,), place(box, x, y, orient, view["size"]), 1 / SHEET[layer])

    # Vias
    # An array narrower than a node pitch of its wires is one node. A wider one
    # meets each wire in bands of half a node pitch, each at its first cut, as
    # the sign-off analysis builds them. In the check model each V1 cut joins
    # the M1 and M2 node groups that hold it.
    if rail_model == "check":
        group_rail_nodes(network, design, rail, macros, tech)
    lone = defaultdict(int)
    arrays = defaultdict(list)
    for name, x, y in design["via_uses"][rail]:
        via = design["vias"][name]
        if via["bottom"] == "M1" and via["top"] == "M2":
            left = x + min(c[0] for c in via["cuts"])
            under = network.containing("M2", left, y)
            if under and all(network.rects[n][0] == ("M1", "M2") for n in under):
                continue
        centres, counts, ends = via_ends(via, x, y, tech)
        if rail_model == "check" and via["bottom"] == "M1" and via["top"] == "M2":
            ends = {layer: network.snap(layer, centres) for layer in ("M1", "M2")}
        if len(centres) > 1:
            arrays[via["top"]].append((centres[:, 0].min(), centres[:, 1].min(), centres[:, 0].max(), centres[:, 1].max()))
        links = defaultdict(int)
        for bottom_end, top_end, count in zip(map(tuple, ends[via["bottom"]]), map(tuple, ends[via["top"]]), counts):
            links[(bottom_end, top_end)] += count
        for (bottom_end, top_end), count in links.items():
            bottom, on_wire = network.land(via["bottom"], *bottom_end, (x, y))
            lone[via["bottom"]] += not on_wire
            top, on_wire = network.land(via["top"], *top_end, (x, y))
            lone[via["top"]] += not on_wire
            network.add_edge(bottom, top, count / CUT[via["cut"]], via["cut"])

    for layer in METALS:
        network.short_overlaps(layer)

    # Loads
    tied = {}
    for name, amps, how in loads_spec:
        master, x, y, orient = components[name]
        view = macros[master]
        if how == "points":
            for (px, py), share in amps:
                point = place_point(px, py, x, y, orient, view["size"])
                numbers = network.containing("M6", *point)
                if not numbers:
                    raise InputError(f"{name}: draw point {point} lies on no M6 wire of {rail}")
                node = network.attach(numbers[0], *point)
                network.loads[node] += share
                tied.setdefault(name, []).append((node, point))
            continue
        nodes = []
        if not view["pins"][rail]:
            raise InputError(f"{name}: {master} has no {rail} pin")
        for layer, box in view["pins"][rail]:
            placed = place(box, x, y, orient, view["size"])
            centre = ((placed[0] + placed[2]) // 2, (placed[1] + placed[3]) // 2)
            numbers = network.containing(layer, *centre)
            if not numbers:
                raise InputError(f"{name}: {rail} pin at {centre} lies on no wire of {layer}")
            nodes.append(network.attach(numbers[0], *centre))
        for node in nodes[1:]:
            network.union(nodes[0], node)
        network.loads[nodes[0]] += amps
        tied[name] = nodes[0]

    # Feed points hold every node of the top layer within the square around them
    spans = defaultdict(list)
    for layer, fx, fy in feeds[rail]:
        box = (fx - feed_half, fy - feed_half, fx + feed_half, fy + feed_half)
        found = False
        for cell in network.cells(box):
            for number in network.index.get((layer,) + cell, []):
                wire = network.rects[number][1]
                if wire[0] > box[2] or wire[2] < box[0] or wire[1] > box[3] or wire[3] < box[1]:
                    continue
                axis = network.rects[number][2]
                low, high = (max(wire[0], box[0]), min(wire[2], box[2])) if axis == 0 else \
                            (max(wire[1], box[1]), min(wire[3], box[3]))
                spans[number].append((low, high))
                found = True
        if not found:
            raise InputError(f"{rail} feed point ({fx / 1000}, {fy / 1000}) lies on no {layer} wire")
    if feed_rule == "check":
        spans = {number: check_spans(network, number, merge_spans(pieces), arrays)
                 for number, pieces in spans.items()}
    for number, pieces in spans.items():
        for low, high in pieces:
            for position in (low, (low + high) // 2, high):
                network.sources.add(network.attach(number, position, position))
    for key, node in network.node_of.items():
        if isinstance(key[0], int) and key[0] in spans:
            if any(low <= key[1] <= high for low, high in spans[key[0]]):
                network.sources.add(node)

    network.chain()
    return network, tied, dict(lone)


# ----------------------------------------------------------------------------
# Solution
# ----------------------------------------------------------------------------
def solve(network, tolerance, limit):
    """Drop at every node for the loads, the feed points held at zero."""
    roots = np.array([network.find(node) for node in range(len(network.nodes))])
    edges = np.array([(a, b) for a, b, _ in network.edges], dtype=np.int64).reshape(-1, 2)
    conductance = np.array([g for _, _, g in network.edges])
    ends = roots[edges]
    keep = ends[:, 0] != ends[:, 1]
    ends, conductance_kept = ends[keep], conductance[keep]

    unique = np.unique(roots)
    count = len(unique)
    ends = np.searchsorted(unique, ends)
    fixed = np.zeros(count, bool)
    fixed[np.searchsorted(unique, roots[list(network.sources)])] = True
    current = np.zeros(count)
    for node, amps in network.loads.items():
        current[np.searchsorted(unique, roots[node])] += amps

    # Islands that no feed point reaches must carry no load
    group = list(range(count))

    def top(item):
        while group[item] != item:
            group[item] = group[group[item]]
            item = group[item]
        return item

    for a, b in ends.tolist():
        ra, rb = top(a), top(b)
        if ra != rb:
            group[rb] = ra
    group = np.array([top(item) for item in range(count)])
    reach = np.isin(group, np.unique(group[fixed]))
    stranded = (~reach) & (current != 0)
    if stranded.any():
        raise InputError(f"{stranded.sum()} loaded nodes reach no feed point, {current[stranded].sum() * 1000:.3f} mA")

    free = reach & ~fixed
    index = -np.ones(count, np.int64)
    index[free] = np.arange(free.sum())
    inner = free[ends[:, 0]] & free[ends[:, 1]]
    diagonal = np.zeros(free.sum())
    for side in (0, 1):
        at = free[ends[:, side]]
        diagonal += np.bincount(index[ends[at, side]], conductance_kept[at], minlength=len(diagonal))
    first, second, weight = index[ends[inner, 0]], index[ends[inner, 1]], conductance_kept[inner]
    size = len(diagonal)

    def apply(vector):
        result = diagonal * vector
        result -= np.bincount(first, weight * vector[second], minlength=size)
        result -= np.bincount(second, weight * vector[first], minlength=size)
        return result

    right = current[free]
    solution = np.zeros(size)
    residual = right - apply(solution)
    inverse = 1 / diagonal
    direction = inverse * residual
    rho = residual @ direction
    norm = np.linalg.norm(right)
    steps = 0
    while np.linalg.norm(residual) > tolerance * norm:
        if steps >= limit:
            raise InputError(f"the solver did not converge in {limit} steps "
                             f"(residual {np.linalg.norm(residual) / norm:.2e})")
        product = apply(direction)
        alpha = rho / (direction @ product)
        solution += alpha * direction
        residual -= alpha * product
        preconditioned = inverse * residual
        rho, previous = residual @ preconditioned, rho
        direction = preconditioned + (rho / previous) * direction
        steps += 1

    drop = np.zeros(count)
    drop[free] = solution
    node_drop = drop[np.searchsorted(unique, roots)]
    edge_drop = node_drop[edges]
    edge_current = conductance * (edge_drop[:, 0] - edge_drop[:, 1])
    return node_drop, edge_current, steps, size


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the top")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell, macro and partition views")
    parser.add_argument("--power", required=True, help="per-instance power of the top at the workload (tsv)")
    parser.add_argument("--part-run", required=True, help="the partition's sign-off run folder")
    parser.add_argument("--part", default="mdet_part", help="master of the partition")
    parser.add_argument("--bumps", required=True, help="feed-point file")
    parser.add_argument("--limits", required=True, help="the top's limits file (IR share, macro power)")
    parser.add_argument("--partitions", choices=("pins", "none", "centre"), default="pins")
    parser.add_argument("--scale", default="", help="NAME=FACTOR,... multiplies an instance's current")
    parser.add_argument("--remove", action="append", default=[],
                        help="LAYER:x0,y0,x1,y1 in um; the layer's wiring and vias inside are left out")
    parser.add_argument("--rails", default="VDD,VSS")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--feed-size", type=float, default=2.0, help="side of the square held at each feed point, um")
    parser.add_argument("--feed-model", choices=("pad", "check"), default="check",
                        help="check: a pad is reached from below at its first row of via cuts, as in the sign-off network")
    parser.add_argument("--rail-model", choices=("check", "metal"), default="check",
                        help="check: M1 and M2 rails joined by V1 at the sign-off network's merged nodes; "
                             "metal: each stacked pair one conductor")
    parser.add_argument("--compare", help="a sign-off run folder whose ir voltages are compared")
    parser.add_argument("--agree", help="a sign-off report of the same case; its worst drop per rail must agree")
    parser.add_argument("--agree-within", type=float, default=AGREE_POINTS, help="in points of %%")
    parser.add_argument("--segments", action="store_true", help="also write the current of every resistor")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tolerance", type=float, default=1e-9)
    parser.add_argument("--steps", type=int, default=200000)
    args = parser.parse_args()

    try:
        return run(args)
    except InputError as error:
        print(f"FAIL  {error}")
        return 1


def run(args):
    started = time.time()
    rails = args.rails.split(",")
    limit, macro_mw = read_limits(args.limits)
    design = read_def(args.def_file, rails)
    tech = {"classes": read_cut_classes(args.tech_lef), "node_pitch": read_node_pitches(args.tech_lef)}
    masters = {master for master, _, _, _ in design["components"].values()}
    macros = read_macros([args.tech_lef] + args.lef, masters)
    for name, view in macros.items():
        if view["size"] is None:
            raise InputError(f"{name} has no SIZE")
        big = any(layer != "M1" for rail in RAILS for layer, _ in view["pins"][rail])
        view["kind"] = "part" if name == args.part else ("macro" if big else "cell")
    powers = read_instance_power(args.power)
    feeds = read_feed_points(args.bumps)
    part_mw = read_report_figure(os.path.join(args.part_run, "report.json"), "power", "power_mw")
    scale = {}
    for item in filter(None, args.scale.split(",")):
        name, _, factor = item.partition("=")
        if name not in design["components"]:
            raise InputError(f"--scale names {name}, which is not placed")
        scale[name] = float(factor)
    for item in args.remove:
        leave_out(design, rails, item)

    copies = sorted(name for name, (master, *_) in design["components"].items() if master == args.part)
    unpowered = [name for name, (master, *_) in design["components"].items()
                 if macros[master]["kind"] != "part" and name not in powers]
    if unpowered:
        raise InputError(f"{len(unpowered)} placed instances have no power, such as {unpowered[0]}")

    os.makedirs(args.out, exist_ok=True)
    summary = {"partitions": args.partitions, "def": args.def_file, "limit_pct": limit, "rails": {}}
    failed = False
    summary["feed_model"] = args.feed_model
    summary["rail_model"] = args.rail_model
    print(f"Static drop of the top, partitions drawn at {args.partitions}, "
          f"{len(copies)} copies of {args.part} at {part_mw:.2f} mW each; "
          f"feed points as {args.feed_model}, rails as {args.rail_model}")
    for rail in rails:
        rail_started = time.time()
        loads = []
        for name, (master, _, _, _) in design["components"].items():
            kind = macros[master]["kind"]
            factor = scale.get(name, 1.0)
            if kind == "part":
                continue
            watts = powers[name][1] + macro_mw.get(master, 0.0) / 1000
            if watts > 0:
                loads.append((name, watts / args.supply * factor, "pins"))
        part_amps = {}
        if args.partitions != "none":
            pin_boxes = [box for layer, box in macros[args.part]["pins"][rail] if layer == "M6"]
            draws = read_partition_draw(os.path.join(args.part_run, "ir", f"{rail}.current.csv"), rail, pin_boxes)
            total = sum(draws.values())
            for name in copies:
                amps = part_mw / 1000 / args.supply * scale.get(name, 1.0)
                part_amps[name] = amps
                if args.partitions == "centre":
                    loads.append((name, amps, "pins"))
                else:
                    loads.append((name, [(point, amps * share / total) for point, share in draws.items()], "points"))
            print(f"{rail}  partition run draws {total * 1000:.2f} mA over {len(draws)} vias from its "
                  f"{len(pin_boxes)} pin shapes; its power gives {part_mw / args.supply:.2f} mA")

        network, tied, lone = build(design, rail, macros, tech, feeds, loads, round(args.feed_size * 500),
                                    args.feed_model, args.rail_model)
        built = time.time()
        drop, edge_current, steps, size = solve(network, args.tolerance, args.steps)
        solved = time.time()
        load_total = sum(network.loads.values())
        print(f"{rail}  {len(network.nodes)} nodes, {len(network.edges)} resistors, {size} unknowns, "
              f"{len(network.sources)} held nodes; {steps} solver steps; load {load_total * 1000:.2f} mA; "
              f"lone via landings {lone}; built in {built - rail_started:.0f} s, solved in {solved - built:.0f} s")

        rows, worst = report_rail(rail, network, tied, drop, design, macros)
        write_voltages(os.path.join(args.out, f"{rail}.voltage.csv"), rows, rail, args.supply)
        if args.segments:
            write_segments(os.path.join(args.out, f"{rail}.segments.csv"), network, edge_current)
        climb = partition_climb(network, edge_current, design, macros, copies)
        pct = worst[0] / args.supply * 100
        ok = bool(pct <= limit)
        failed |= not ok
        rail_summary = {"drop_pct": float(pct), "drop_mv": float(worst[0]) * 1000, "at": worst[1], "x": worst[2] / 1000,
                        "y": worst[3] / 1000, "limit_pct": limit, "pass": ok, "load_ma": load_total * 1000,
                        "copies": {}, "seconds": round(time.time() - rail_started, 1)}
        for name in copies:
            drops = [(drop_mv, px / 1000, py / 1000) for row_name, _, px, py, drop_mv in rows if row_name == name]
            worst_copy = max(drops, default=(0.0, 0.0, 0.0))
            rail_summary["copies"][name] = {"ma": part_amps.get(name, 0.0) * 1000, "worst_mv": float(worst_copy[0]) * 1000,
                                            "worst_at": worst_copy[1:], **climb.get(name, {})}
        summary["rails"][rail] = rail_summary
        print(f"{rail}  worst {pct:.3f}% ({worst[0] * 1000:.2f} mV) at {worst[1]} "
              f"({worst[2] / 1000:.3f}, {worst[3] / 1000:.3f}), limit {limit:g}%  {'PASS' if ok else 'FAIL'}")
        for name in copies:
            entry = rail_summary["copies"][name]
            line = (f"{rail}    {name}: {entry['ma']:.2f} mA, worst {entry['worst_mv']:.2f} mV at its pins "
                    f"({entry['worst_at'][0]:.3f}, {entry['worst_at'][1]:.3f})")
            if "V6_ma" in entry:
                line += (f"; V6 {entry['V6_ma']:.1f} mA over {entry['V6_vias']} vias, largest "
                         f"{entry['V6_max_ma']:.2f} mA at ({entry['V6_max_at'][0]:.3f}, {entry['V6_max_at'][1]:.3f})")
            print(line)
        layers = layer_currents(network, edge_current)
        print(f"{rail}    via current, largest per layer: " +
              ", ".join(f"{kind} {amps * 1000:.2f} mA" for kind, amps in layers))
        if args.compare:
            compare(args.compare, rail, rows, args.supply)

    if args.agree:
        reported = reported_drops(args.agree)
        agreed = True
        for rail in rails:
            ours, theirs = summary["rails"][rail]["drop_pct"], reported.get(rail)
            if theirs is None:
                raise InputError(f"{args.agree}: no drop/{rail} item")
            close = abs(ours - theirs[0]) <= args.agree_within
            agreed &= close
            summary["rails"][rail]["check_pct"] = theirs[0]
            print(f"{rail}  agreement: ours {ours:.3f}%, the check's {theirs[0]:.3f}% at {theirs[1]}, "
                  f"difference {ours - theirs[0]:+.3f} points (at most {args.agree_within:g})  "
                  f"{'AGREE' if close else 'DISAGREE'}")
        failed = not agreed
    summary["seconds"] = round(time.time() - started, 1)
    with open(os.path.join(args.out, "summary.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    verdict = ("AGREE" if not failed else "DISAGREE") if args.agree else ("PASS" if not failed else "FAIL")
    print(f"IR GRID {verdict} ({summary['seconds']:.0f} s)")
    return 1 if failed else 0


def leave_out(design, rails, item):
    """Cut the wires of one layer back to outside a box, and drop its vias there."""
    layer, _, text = item.partition(":")
    try:
        box = [round(float(value) * 1000) for value in text.split(",")]
    except ValueError:
        box = []
    if layer not in METALS or len(box) != 4:
        raise InputError(f"--remove {item}: not LAYER:x0,y0,x1,y1")
    for rail in rails:
        kept, cut = [], 0
        for wire_layer, wire in design["wires"][rail]:
            inside = (wire_layer == layer and wire[0] < box[2] and wire[2] > box[0]
                      and wire[1] < box[3] and wire[3] > box[1])
            if not inside:
                kept.append((wire_layer, wire))
                continue
            cut += 1
            horizontal = wire[2] - wire[0] >= wire[3] - wire[1]
            low, high = (0, 2) if horizontal else (1, 3)
            if wire[low] < box[low]:
                piece = list(wire)
                piece[high] = box[low]
                kept.append((wire_layer, tuple(piece)))
            if wire[high] > box[high]:
                piece = list(wire)
                piece[low] = box[high]
                kept.append((wire_layer, tuple(piece)))
        uses = [use for use in design["via_uses"][rail]
                if not (layer in (design["vias"][use[0]]["bottom"], design["vias"][use[0]]["top"])
                        and box[0] <= use[1] <= box[2] and box[1] <= use[2] <= box[3])]
        print(f"{rail}  {layer} left out inside {text} um: {cut} wires cut back, "
              f"{len(design['via_uses'][rail]) - len(uses)} vias dropped")
        design["wires"][rail], design["via_uses"][rail] = kept, uses


def report_rail(rail, network, tied, drop, design, macros):
    """Rows of the voltage file and the worst point: (drop, name, x, y)."""
    rows = []
    worst = (-1.0, "", 0, 0)
    for name, entry in tied.items():
        if isinstance(entry, int):
            master, x, y, orient = design["components"][name]
            boxes = [place(box, x, y, orient, macros[master]["size"]) for _, box in macros[master]["pins"][rail]]
            px = sum((b[0] + b[2]) // 2 for b in boxes) // len(boxes)
            py = sum((b[1] + b[3]) // 2 for b in boxes) // len(boxes)
            layer = network.nodes[entry][0]
            rows.append((name, layer, px, py, drop[entry]))
            if drop[entry] > worst[0]:
                worst = (drop[entry], name, px, py)
        else:
            for node, (px, py) in entry:
                rows.append((name, "M6", px, py, drop[node]))
                if drop[node] > worst[0]:
                    worst = (drop[node], f"{name} pin", px, py)
    return rows, worst


def write_voltages(path, rows, rail, supply):
    with open(path, "w") as handle:
        handle.write("Instance,Terminal,Layer,X location,Y location,Voltage\n")
        for name, layer, x, y, drop in rows:
            voltage = supply - drop if rail == "VDD" else drop
            handle.write(f"{name},{rail},{layer},{x / 1000:.4f},{y / 1000:.4f},{voltage:.7f}\n")


def write_segments(path, network, edge_current):
    with open(path, "w") as handle:
        handle.write("Kind,Node0 Layer,Node0 X,Node0 Y,Node1 Layer,Node1 X,Node1 Y,Current\n")
        for (first, second, _), kind, amps in zip(network.edges, network.kinds, edge_current):
            a, b = network.nodes[first], network.nodes[second]
            handle.write(f"{kind},{a[0]},{a[1] / 1000:.4f},{a[2] / 1000:.4f},{b[0]},{b[1] / 1000:.4f},{b[2] / 1000:.4f},{amps:.4e}\n")


def partition_climb(network, edge_current, design, macros, copies):
    """Current from the partitions' M6 pins up through V6, per copy."""
    climb = {}
    kinds = np.array(network.kinds)
    for name in copies:
        master, x, y, orient = design["components"][name]
        box = place((0, 0) + macros[master]["size"], x, y, orient, macros[master]["size"])
        total, vias, largest, at = 0.0, 0, 0.0, (0, 0)
        for number in np.nonzero(kinds == "V6")[0]:
            first = network.nodes[network.edges[number][0]]
            if box[0] <= first[1] <= box[2] and box[1] <= first[2] <= box[3]:
                amps = abs(edge_current[number])
                total += amps
                vias += 1
                if amps > largest:
                    largest, at = amps, (first[1] / 1000, first[2] / 1000)
        climb[name] = {"V6_ma": total * 1000, "V6_vias": vias, "V6_max_ma": largest * 1000, "V6_max_at": at}
    return climb


def layer_currents(network, edge_current):
    kinds = np.array(network.kinds)
    result = []
    for kind in sorted(set(network.kinds)):
        if kind.startswith("V"):
            result.append((kind, np.abs(edge_current[kinds == kind]).max()))
    return result


def reported_drops(path):
    """Worst drop per rail of a sign-off report: (% of the supply, place)."""
    try:
        items = json.load(open(path))["checks"]["ir"]["items"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise InputError(f"cannot read the ir items of {path}: {error}")
    drops = {}
    for item in items:
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"^\s*(-?[0-9.]+(?:[eE][-+]?[0-9]+)?) ?%.*?\bat (\S+ \([-0-9., ]+\))", item.get("text", ""))
        if not match:
            raise InputError(f"{path}: unparsed item {name}")
        drops[name[5:]] = (float(match.group(1)), match.group(2))
    return drops


def compare(run, rail, rows, supply):
    """Instance drops against a sign-off run's voltage file of the same layout."""
    path = os.path.join(run, "ir", f"{rail}.voltage.csv")
    theirs = {}
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            next(reader)
            for row in reader:
                voltage = float(row[-1])
                theirs[row[0]] = supply - voltage if rail == "VDD" else voltage
    except (OSError, ValueError, StopIteration) as error:
        raise InputError(f"cannot read {path}: {error}")
    ours = {}
    for name, _, _, _, drop in rows:
        ours[name] = max(drop, ours.get(name, 0.0))
    common = sorted(set(ours) & set(theirs))
    if not common:
        raise InputError(f"{path}: no instance in common")
    difference = np.array([ours[name] - theirs[name] for name in common]) * 1000
    worst_theirs = max(theirs, key=theirs.get)
    print(f"{rail}    against {path}: {len(common)} instances, ours minus theirs mean {difference.mean():+.3f} mV, "
          f"range {difference.min():+.3f} to {difference.max():+.3f} mV; their worst {worst_theirs} "
          f"{theirs[worst_theirs] * 1000:.2f} mV, ours there {ours.get(worst_theirs, float('nan')) * 1000:.2f} mV")


if __name__ == "__main__":
    sys.exit(main())
