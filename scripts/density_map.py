#!/usr/bin/env python3
# ============================================================================
# density_map.py : placement density of a layout in square bins
# ============================================================================
# The density of a bin is the area of the standard cells whose centre lies in
# it, over the area of the rows inside it. Taps, fill and decap cells are not
# counted, macros neither. With --compare, the same map of a second layout on
# the same outline is given beside it, with the difference bin by bin, and
# --png draws the first map (or the difference) as a picture.

import argparse
import os
import re
import struct
import sys
import zlib

import numpy as np

from check_final import lef_paths, read_components
from check_floorplan import PHYSICAL, read_lef_sizes

ROW = re.compile(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \w+ DO (\d+) BY 1 STEP (\d+) 0 ;")


def read_rows(path):
    rows = []
    for line in open(path):
        if line.startswith("ROW"):
            match = ROW.match(line)
            if not match:
                sys.exit(f"FAIL  unread row in {path}: {line.strip()[:80]}")
            rows.append((match.group(1), *(int(match.group(n)) for n in range(2, 6))))
        elif line.startswith("COMPONENTS"):
            break
    if not rows:
        sys.exit(f"FAIL  no rows in {path}")
    return rows


def density(path, lefs, bin_um):
    sizes = read_lef_sizes(lefs)
    design = read_components(path)
    rows = read_rows(path)
    dbu = design["dbu"]
    die = [v / dbu for v in design["die"]]
    nx = int(np.ceil((die[2] - die[0]) / bin_um))
    ny = int(np.ceil((die[3] - die[1]) / bin_um))
    row_area = np.zeros((ny, nx))
    cell_area = np.zeros((ny, nx))
    unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in sizes}
                     | {r[0] for r in rows if r[0] not in sizes})
    if unknown:
        sys.exit(f"FAIL  masters or sites without a LEF size: {unknown[:5]}")
    for site, x, y, count, step in rows:
        width, height = sizes[site]
        x0, x1 = x / dbu - die[0], (x + count * step) / dbu - die[0]
        j = min(ny - 1, int((y / dbu + height / 2 - die[1]) // bin_um))
        # The row's length in each bin column that it crosses
        for i in range(int(x0 // bin_um), min(nx - 1, int((x1 - 1e-9) // bin_um)) + 1):
            left, right = max(x0, i * bin_um), min(x1, (i + 1) * bin_um)
            row_area[j, i] += max(0.0, right - left) * height
    for c in design["components"].values():
        master = c["master"]
        if "_ASAP7_75t_" not in master or PHYSICAL.match(master):
            continue
        width, height = sizes[master]
        if c["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        i = min(nx - 1, int((c["x"] / dbu + width / 2 - die[0]) // bin_um))
        j = min(ny - 1, int((c["y"] / dbu + height / 2 - die[1]) // bin_um))
        cell_area[j, i] += width * height
    # Bins with less than a quarter of their area in rows are left out, since
    # a sliver beside a macro gives no figure worth reading.
    full = row_area >= 0.25 * bin_um * bin_um
    stray = cell_area[~full].sum()
    with np.errstate(divide="ignore", invalid="ignore"):
        grid = np.where(full, cell_area / row_area, np.nan)
    return grid, stray, cell_area.sum()


def summary(label, grid, stray, total):
    values = grid[~np.isnan(grid)]
    if values.size == 0:
        sys.exit(f"FAIL  {label}: no bin holds rows")
    print(f"{label:<10} bins {values.size:5d}  mean {values.mean():.3f}  p50 {np.percentile(values, 50):.3f}  "
          f"p90 {np.percentile(values, 90):.3f}  p99 {np.percentile(values, 99):.3f}  max {values.max():.3f}  "
          f"bins above 0.85 {int((values > 0.85).sum())}  above 0.95 {int((values > 0.95).sum())}  "
          f"cell area {total:.1f} um2 ({stray:.1f} in partial bins)")


def write_png(path, grid, signed):
    """Blue-white-red for a difference (+-0.2), black to white for a density (0 to 1)."""
    values = np.nan_to_num(grid, nan=0.0)
    if signed:
        t = np.clip(values / 0.2, -1, 1)
        red = np.where(t < 0, 1 + t, 1.0)
        green = 1 - np.abs(t)
        blue = np.where(t > 0, 1 - t, 1.0)
    else:
        red = green = blue = np.clip(values, 0, 1)
    image = np.stack([red, green, blue], axis=-1)
    image[np.isnan(grid)] = (0.3, 0.5, 0.3)
    image = (np.flipud(image) * 255).astype(np.uint8)
    scale = max(1, 600 // image.shape[1])
    image = image.repeat(scale, axis=0).repeat(scale, axis=1)
    raw = b"".join(b"\x00" + row.tobytes() for row in image)
    chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", image.shape[1], image.shape[0], 8, 2, 0, 0, 0))
                   + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["mdet_part", "shrike_mdet"])
    parser.add_argument("def_path", help="placed or final DEF")
    parser.add_argument("--build", default="build", help="folder of the flow's results, for the partition's LEF")
    parser.add_argument("--bin", type=float, default=10.0, help="bin side in um")
    parser.add_argument("--compare", help="DEF of another layout on the same outline")
    parser.add_argument("--png", help="picture of the map, or of the difference with --compare")
    args = parser.parse_args()

    lefs = lef_paths(args.build, args.level)
    missing = [p for p in lefs + [args.def_path] + ([args.compare] if args.compare else []) if not os.path.exists(p)]
    if missing:
        sys.exit(f"FAIL  missing input {missing[0]}")
    grid, stray, total = density(args.def_path, lefs, args.bin)
    summary("this", grid, stray, total)
    shown, signed = grid, False
    if args.compare:
        other, other_stray, other_total = density(args.compare, lefs, args.bin)
        if other.shape != grid.shape or not np.array_equal(np.isnan(other), np.isnan(grid)):
            sys.exit("FAIL  the two layouts have different outlines or rows")
        summary("compared", other, other_stray, other_total)
        difference = grid - other
        values = difference[~np.isnan(difference)]
        print(f"{'this-cmp':<10} mean {values.mean():+.4f}  min {values.min():+.3f}  max {values.max():+.3f}  "
              f"bins up by over 0.05 {int((values > 0.05).sum())}  down by over 0.05 {int((values < -0.05).sum())}")
        shown, signed = difference, True
    if args.png:
        write_png(args.png, shown, signed)
    return 0


if __name__ == "__main__":
    sys.exit(main())
