#!/usr/bin/env python3
# ============================================================================
# ir_map.py : pictures of static IR drop and the bump map
# ============================================================================

import argparse
import csv
import json
import os
import re
import struct
import sys
import tomllib
import zlib

import numpy as np

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
IDEAL = {"VDD": 1.0, "VSS": 0.0}
ITEM = re.compile(r"^\s*(-?[0-9.]+(?:[eE][-+]?[0-9]+)?) ?%(?: \(at most ([0-9.]+)\))?.*?\bat (\S+) \((-?[0-9.]+), (-?[0-9.]+)\)")

WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
EMPTY = (222, 222, 222)
RAIL_COLOURS = {"VDD": (200, 45, 40), "VSS": (40, 85, 200)}

# Perceptual ramp up to the limit, then a red band up to the top of the scale
BELOW = np.array([[68, 1, 84], [59, 82, 139], [33, 145, 140], [94, 201, 98], [253, 231, 37]], float)
ABOVE = np.array([[240, 60, 40], [120, 0, 40]], float)

GLYPHS = {
    "0": ".###. #...# #..## #.#.# ##..# #...# .###.",
    "1": "..#.. .##.. ..#.. ..#.. ..#.. ..#.. .###.",
    "2": ".###. #...# ....# ...#. ..#.. .#... #####",
    "3": "##### ...#. ..#.. ...#. ....# #...# .###.",
    "4": "...#. ..##. .#.#. #..#. ##### ...#. ...#.",
    "5": "##### #.... ####. ....# ....# #...# .###.",
    "6": "..##. .#... #.... ####. #...# #...# .###.",
    "7": "##### ....# ...#. ..#.. .#... .#... .#...",
    "8": ".###. #...# #...# .###. #...# #...# .###.",
    "9": ".###. #...# #...# .#### ....# ...#. .##..",
    ".": "..... ..... ..... ..... ..... .##.. .##..",
    "%": "##... ##..# ...#. ..#.. .#... #..## ...##",
    "V": "#...# #...# #...# #...# #...# .#.#. ..#..",
    "D": "####. #...# #...# #...# #...# #...# ####.",
    "S": ".#### #.... #.... .###. ....# ....# ####.",
    " ": "..... ..... ..... ..... ..... ..... .....",
}


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_voltages(path):
    points, names = [], []
    try:
        with open(path, newline="") as handle:
            rows = csv.reader(handle)
            header = next(rows, None)
            if header is None or [field.strip() for field in header] != HEADER:
                raise InputError(f"{path}: header is not {','.join(HEADER)}")
            for number, row in enumerate(rows, start=2):
                if not row:
                    continue
                if len(row) < len(HEADER):
                    raise InputError(f"{path}:{number}: {len(row)} fields, expected {len(HEADER)}")
                try:
                    points.append(tuple(float(field) for field in row[-3:]))
                except ValueError:
                    raise InputError(f"{path}:{number}: unparsed line: {','.join(row)[:80]}")
                names.append(",".join(row[:-5]))
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}")
    if not points:
        raise InputError(f"{path}: no voltages")
    return np.array(points), names


def read_report(path, rail):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise InputError(f"cannot read {path}: {error}")
    items = report.get("checks", {}).get("ir", {}).get("items")
    if items is None:
        raise InputError(f"{path} has no ir check")
    for item in items:
        if item.get("name") == f"drop/{rail}":
            match = ITEM.match(item.get("text", ""))
            if not match:
                raise InputError(f"{path}: unparsed item drop/{rail}: {item.get('text', '')[:80]}")
            limit = float(match.group(2)) if match.group(2) else None
            return float(match.group(1)), limit, match.group(3)
    raise InputError(f"{path}: no drop/{rail} item")


def read_die(path):
    dbu, corners = None, None
    try:
        for line in open(path):
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                corners = [int(n) for n in re.findall(r"-?\d+", line)]
                break
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}")
    if dbu is None or not corners or len(corners) < 4:
        raise InputError(f"{path}: no UNITS or DIEAREA line")
    xs, ys = corners[0::2], corners[1::2]
    return min(xs) / dbu, min(ys) / dbu, max(xs) / dbu, max(ys) / dbu


def read_bumps(path):
    """Bump sites per rail, each feed point taken to the site of its pad."""
    try:
        text = open(path).read()
        feeds = tomllib.loads(text)["power"]["sources"]
    except (OSError, KeyError, TypeError, ValueError) as error:
        raise InputError(f"cannot read the feed points of {path}: {error}")
    die = re.search(r"Die ([0-9.]+) x ([0-9.]+) um", text)
    grid = re.search(r"at a ([0-9.]+) um pitch, ([0-9.]+) um in from the die edges", text)
    pad = re.search(r"pad, ([0-9.]+) um square", text)
    if not (die and grid and pad):
        raise InputError(f"{path}: header lacks the die size, the bump pitch and offset or the pad size")
    pitch, offset = float(grid.group(1)), float(grid.group(2))
    sites = {}
    for rail in IDEAL:
        if not feeds.get(rail):
            raise InputError(f"{path}: no feed points of {rail}")
        try:
            sites[rail] = sorted({(offset + round((x - offset) / pitch) * pitch, offset + round((y - offset) / pitch) * pitch)
                                  for _, x, y in feeds[rail]})
        except (TypeError, ValueError):
            raise InputError(f"{path}: a feed point of {rail} is not [layer, x, y]")
    return (0.0, 0.0, float(die.group(1)), float(die.group(2))), sites, float(pad.group(1))


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------
def ramp(fractions, anchors):
    positions = np.linspace(0.0, 1.0, len(anchors))
    return np.stack([np.interp(fractions, positions, anchors[:, channel]) for channel in range(3)], axis=-1)


def colours(drops, limit, top):
    below = ramp(np.clip(drops / limit, 0.0, 1.0), BELOW)
    above = ramp(np.clip((drops - limit) / (top - limit), 0.0, 1.0), ABOVE)
    return np.where((drops > limit)[..., None], above, below).astype(np.uint8)


def box(image, left, bottom, right, top, colour, width=None):
    """Filled box, or its outline when width is given. Rows count from the top."""
    height = image.shape[0]
    left, right = max(0, int(left)), min(image.shape[1], int(right))
    upper, lower = max(0, height - int(top)), min(height, height - int(bottom))
    if width is None:
        image[upper:lower, left:right] = colour
        return
    image[upper:upper + width, left:right] = colour
    image[lower - width:lower, left:right] = colour
    image[upper:lower, left:left + width] = colour
    image[upper:lower, right - width:right] = colour


def ring(image, x, y, radius, width, colour):
    rows, columns = np.ogrid[:image.shape[0], :image.shape[1]]
    distance = np.hypot(columns - x, rows - (image.shape[0] - y))
    image[(distance <= radius) & (distance > radius - width)] = colour


def text(image, x, y, string, colour, scale=2):
    """Characters of GLYPHS from the top-left corner (x, y), in image rows."""
    for index, char in enumerate(string):
        for row, bits in enumerate(GLYPHS[char].split()):
            for column, bit in enumerate(bits):
                if bit == "#":
                    left = x + (index * 6 + column) * scale
                    top = y + row * scale
                    image[top:top + scale, left:left + scale] = colour


def percent(value):
    return f"{value:.1f}%" if abs(value * 10 - round(value * 10)) < 1e-6 else f"{value:.2f}%"


def write_png(path, image, notes):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    height, width, _ = image.shape
    rows = np.concatenate([np.zeros((height, 1), np.uint8), image.reshape(height, width * 3)], axis=1)
    data = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    for key, value in notes.items():
        data += chunk(b"tEXt", key.encode("latin-1") + b"\0" + value.encode("latin-1", "replace"))
    data += chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)) + chunk(b"IEND", b"")
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "wb") as handle:
        handle.write(data)


# ----------------------------------------------------------------------------
# Drop map
# ----------------------------------------------------------------------------
def drop_map(args):
    rail = args.rail or os.path.basename(args.voltages).split(".")[0]
    if rail not in IDEAL:
        raise InputError(f"rail {rail} is neither of {', '.join(IDEAL)}: name it with --rail")
    run = os.path.dirname(os.path.dirname(os.path.abspath(args.voltages)))
    report = args.report or os.path.join(run, "report.json")
    layout = args.def_file or os.path.join(run, "layout", "final.def")

    points, names = read_voltages(args.voltages)
    x, y = points[:, 0], points[:, 1]
    drops = np.abs(points[:, 2] - IDEAL[rail] * args.supply) / args.supply * 100.0
    worst = int(np.argmax(drops))
    worst_name = names[worst]

    reported, limit = None, args.limit
    if os.path.exists(report) or args.report:
        reported, report_limit, place = read_report(report, rail)
        limit = limit if limit is not None else report_limit
        # The report rounds to five digits, so only a larger gap means another run.
        if abs(reported - drops[worst]) > 0.001:
            raise InputError(f"{args.voltages} peaks at {drops[worst]:.5f}% but {report} gives {reported:.5f}% at {place}: not the same run")
    if limit is None:
        raise InputError("no limit: the report gives none, so name it with --limit")
    if reported is None:
        print(f"{rail}  no report at {report}, so the worst drop is not compared with it")

    left, bottom, right, top = read_die(layout)
    slack = args.bin
    if x.min() < left - slack or x.max() > right + slack or y.min() < bottom - slack or y.max() > top + slack:
        raise InputError(f"points of {args.voltages} lie outside the die of {layout}")

    # Worst drop per bin
    columns = int(np.ceil((right - left) / args.bin))
    rows = int(np.ceil((top - bottom) / args.bin))
    column = np.clip(((x - left) / args.bin).astype(int), 0, columns - 1)
    row = np.clip(((y - bottom) / args.bin).astype(int), 0, rows - 1)
    bins = np.full(rows * columns, -1.0)
    np.maximum.at(bins, row * columns + column, drops)
    bins = bins.reshape(rows, columns)

    scale_top = args.scale_top * limit
    cells = colours(bins, limit, scale_top)
    cells[bins < 0] = EMPTY
    picture = np.repeat(np.repeat(cells[::-1], args.pixels, axis=0), args.pixels, axis=1)

    # Canvas with the map and the legend bar on the right
    margin, title, bar, gap = 14, 24, 18, 34
    height, width = picture.shape[:2]
    canvas = np.full((height + 2 * margin + title, width + 2 * margin + gap + bar + 80, 3), 255, np.uint8)
    view = canvas[margin + title:margin + title + height, margin:margin + width]
    view[:] = picture
    frame = canvas[margin + title - 2:margin + title + height + 2, margin - 2:margin + width + 2]
    box(frame, 0, 0, frame.shape[1], frame.shape[0], BLACK, width=2)

    per_um = args.pixels / args.bin
    if args.bumps:
        bump_die, sites, pad = read_bumps(args.bumps)
        if max(abs(a - b) for a, b in zip(bump_die, (left, bottom, right, top))) > 0.01:
            raise InputError(f"{args.bumps} is for a die of {bump_die[2]:g} x {bump_die[3]:g} um, {layout} has {right - left:g} x {top - bottom:g} um")
        for site_x, site_y in sites[rail]:
            box(view, (site_x - left - pad / 2) * per_um, (site_y - bottom - pad / 2) * per_um,
                (site_x - left + pad / 2) * per_um, (site_y - bottom + pad / 2) * per_um, WHITE, width=2)

    worst_x, worst_y = (x[worst] - left) * per_um, (y[worst] - bottom) * per_um
    ring(view, worst_x, worst_y, 12, 3, WHITE)
    ring(view, worst_x, worst_y, 9, 3, BLACK)

    # Legend bar with the limit and the worst drop
    bar_left = margin + width + gap
    levels = np.linspace(scale_top, 0.0, height)
    canvas[margin + title:margin + title + height, bar_left:bar_left + bar] = colours(levels, limit, scale_top)[:, None, :]
    for value in (0.0, limit / 2, limit, scale_top):
        level = margin + title + int(round((1 - value / scale_top) * (height - 1)))
        thick = 2 if value == limit else 1
        reach = 6 if value == limit else 0
        canvas[level - thick // 2:level - thick // 2 + thick, bar_left - reach:bar_left + bar + reach] = BLACK
        text(canvas, bar_left + bar + 10, level - 7, percent(value), BLACK)
    level = margin + title + int(round((1 - min(drops[worst], scale_top) / scale_top) * (height - 1)))
    for step in range(7):
        canvas[level - step:level + step + 1, bar_left - 4 - step] = BLACK
    text(canvas, margin, margin - 4, rail, BLACK)

    notes = {
        "Software": "scripts/ir_map.py",
        "Source": args.voltages,
        "Description": f"{rail} static drop in % of {args.supply:g} V, worst per {args.bin:g} um bin, "
                       f"limit {limit:g}%, worst {drops[worst]:.3f}% at {worst_name} ({x[worst]:g}, {y[worst]:g}) um",
    }
    write_png(args.output, canvas, notes)
    print(f"{rail}  worst {drops[worst]:.3f}% at {worst_name} ({x[worst]:g}, {y[worst]:g}) um, limit {limit:g}%, "
          f"{len(drops)} pins in {columns} x {rows} bins of {args.bin:g} um -> {args.output}")


# ----------------------------------------------------------------------------
# Bump map
# ----------------------------------------------------------------------------
def bump_picture(args):
    (left, bottom, right, top), sites, pad = read_bumps(args.bumps)
    margin, key = 14, 40
    width, height = int(round((right - left) * args.per_um)), int(round((top - bottom) * args.per_um))
    canvas = np.full((height + 2 * margin + key, width + 2 * margin, 3), 255, np.uint8)
    die = canvas[margin - 2:margin + height + 2, margin - 2:margin + width + 2]
    box(die, 0, 0, die.shape[1], die.shape[0], BLACK, width=2)

    view = canvas[margin:margin + height, margin:margin + width]
    for rail, colour in RAIL_COLOURS.items():
        for x, y in sites[rail]:
            box(view, (x - left - pad / 2) * args.per_um, (y - bottom - pad / 2) * args.per_um,
                (x - left + pad / 2) * args.per_um, (y - bottom + pad / 2) * args.per_um, colour)

    baseline = margin + height + 14
    for index, (rail, colour) in enumerate(RAIL_COLOURS.items()):
        start = margin + index * 110
        canvas[baseline:baseline + 14, start:start + 14] = colour
        text(canvas, start + 22, baseline, rail, BLACK)

    notes = {
        "Software": "scripts/ir_map.py",
        "Source": args.bumps,
        "Description": f"supply bumps, {pad:g} um pads, VDD {len(sites['VDD'])}, VSS {len(sites['VSS'])}, "
                       f"die {right - left:g} x {top - bottom:g} um",
    }
    write_png(args.output, canvas, notes)
    print(f"bumps  VDD {len(sites['VDD'])}, VSS {len(sites['VSS'])} on a die of {right - left:g} x {top - bottom:g} um -> {args.output}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    drop = commands.add_parser("drop", help="drop map of one rail from a voltage file")
    drop.add_argument("voltages", help="<run>/ir/<rail>.voltage.csv of a sign-off run")
    drop.add_argument("output")
    drop.add_argument("--report", help="report of the run; <run>/report.json if it exists")
    drop.add_argument("--def", dest="def_file", help="DEF for the die size; <run>/layout/final.def by default")
    drop.add_argument("--bumps", help="feed-point file whose bumps of the rail are drawn")
    drop.add_argument("--rail", help="VDD or VSS; from the file name by default")
    drop.add_argument("--limit", type=float, help="drop limit in %; from the report by default")
    drop.add_argument("--supply", type=float, default=0.7)
    drop.add_argument("--bin", type=float, default=1.0, help="side of a bin, um")
    drop.add_argument("--pixels", type=int, default=3, help="pixels per bin")
    drop.add_argument("--scale-top", type=float, default=1.5, help="top of the colour scale, times the limit")

    bumps = commands.add_parser("bumps", help="bump map of the top")
    bumps.add_argument("bumps")
    bumps.add_argument("output")
    bumps.add_argument("--per-um", type=float, default=1.5, help="pixels per um")
    args = parser.parse_args()

    try:
        if args.command == "drop":
            drop_map(args)
        else:
            bump_picture(args)
    except InputError as error:
        print(f"FAIL  {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
