#!/usr/bin/env python3
# ============================================================================
# check_final.py : utilization, channels and SLVT share of final layouts
# ============================================================================

import argparse
import glob
import os
import re
import sys

from check_floorplan import PHYSICAL, SLVT_LIMIT_PCT, read_lef_sizes, read_settings

HOLD_BUFFER = re.compile(r"^hold\d+$")
CLOCK_TREE = re.compile(r"^(clkbuf|clkload|clkinv)_")
PARTITIONS = 4


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_components(path):
    """Units, die and placed components of a DEF. The rest is not read."""
    design = {"components": {}}
    in_components = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["dbu"] = int(words[3])
        elif words[0] == "DIEAREA":
            design["die"] = [int(n) for n in re.findall(r"-?\d+", line)][:4]
        elif words[0] == "COMPONENTS":
            in_components = True
        elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
            break
        elif in_components and words[0] == "-":
            match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if not match:
                raise SystemExit(f"FAIL  unplaced or unread component in {path}: {line.strip()[:80]}")
            design["components"][words[1].replace("\\", "")] = {
                "master": words[2], "x": int(match.group(2)), "y": int(match.group(3)), "orient": match.group(4)}
    if "dbu" not in design or "die" not in design or not design["components"]:
        raise SystemExit(f"FAIL  {path} has no units, die or components")
    return design


def lef_paths(build, level):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    paths = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
    paths += [os.path.join(platform, name + ".lef") for name in ("fakeram_256x128", "fakeram7_64x256", "fakeram_256x64")]
    if level == "shrike_mdet":
        paths.append(os.path.join(build, "mdet_part", "views", "mdet_part.lef"))
    return paths


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
def cell_counts(design):
    cells = [c["master"] for c in design["components"].values()
             if "_ASAP7_75t_" in c["master"] and not PHYSICAL.match(c["master"])]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    return len(cells), slvt


def utilization(design, sizes, core_space):
    dbu = design["dbu"]
    die = [v / dbu for v in design["die"]]
    core_area = (die[2] - die[0] - 2 * core_space) * (die[3] - die[1] - 2 * core_space)
    area = {"all": 0.0, "hold": 0.0, "clock": 0.0}
    counts = {"hold": 0, "clock": 0}
    for name, component in design["components"].items():
        if PHYSICAL.match(component["master"]):
            continue
        width, height = sizes[component["master"]]
        area["all"] += width * height
        for kind, pattern in (("hold", HOLD_BUFFER), ("clock", CLOCK_TREE)):
            if pattern.match(name):
                area[kind] += width * height
                counts[kind] += 1
    return core_area, area, counts


def channels(design, sizes):
    """Gaps between the two partitions of each row."""
    dbu = design["dbu"]
    boxes = []
    for name, component in design["components"].items():
        if component["master"] == "mdet_part":
            width, height = sizes["mdet_part"]
            x, y = component["x"] / dbu, component["y"] / dbu
            boxes.append((name, x, y, x + width, y + height))
    rows = {}
    for box in boxes:
        rows.setdefault(round(box[2], 3), []).append(box)
    gaps = []
    for row in rows.values():
        row.sort(key=lambda box: box[1])
        for left, right in zip(row, row[1:]):
            gaps.append((left[0], right[0], right[1] - left[3]))
    return len(boxes), gaps


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build", help="folder of the flow's results")
    parser.add_argument("--partition-def", help="final DEF of the partition")
    parser.add_argument("--top-def", help="final DEF of the top")
    args = parser.parse_args()

    paths = {"mdet_part": args.partition_def or os.path.join(args.build, "mdet_part", "final.def"),
             "shrike_mdet": args.top_def or os.path.join(args.build, "shrike_mdet", "final.def")}
    designs, sizes = {}, {}
    for level, path in paths.items():
        inputs = lef_paths(args.build, level) + [path]
        missing = [p for p in inputs if not os.path.exists(p)]
        if missing:
            print(f"FAIL  missing input {missing[0]}")
            return 1
        sizes.update(read_lef_sizes(inputs[:-1]))
        designs[level] = read_components(path)
        unknown = sorted({c["master"] for c in designs[level]["components"].values() if c["master"] not in sizes})
        if unknown:
            print(f"FAIL  {level}: masters without a LEF size: {unknown[:5]}")
            return 1

    rows = []
    failures = 0

    def row(ok, level, target, figure, limit, note=""):
        nonlocal failures
        verdict = "INFO" if ok is None else ("PASS" if ok else "FAIL")
        failures += ok is False
        rows.append((verdict, level, target, figure, limit, note))

    # Partition utilization
    settings = read_settings(["flow/settings.tcl", "flow/mdet_part/settings.tcl"])
    target = float(settings["CORE_UTILIZATION"])
    core_area, area, counts = utilization(designs["mdet_part"], sizes, float(settings["CORE_SPACE"]))
    full = 100.0 * area["all"] / core_area
    bare = 100.0 * (area["all"] - area["hold"] - area["clock"]) / core_area
    # The core is sized for the target at the floorplan, where check_floorplan
    # judges it. Repair and the clock tree then add their buffers.
    row(None, "mdet_part", "utilization", f"{full:.1f}%", f"{target:.0f}% sized",
        "cells and macros over the core, after repair and the tree")
    row(None, "mdet_part", "without hold, clock", f"{bare:.1f}%", "-",
        f"{counts['hold']} hold buffers ({area['hold']:.0f} um2), {counts['clock']} clock buffers ({area['clock']:.0f} um2)")

    # Channels between partitions
    settings = read_settings(["flow/settings.tcl", "flow/shrike_mdet/settings.tcl"])
    limit = float(settings["CHANNEL"])
    placed, gaps = channels(designs["shrike_mdet"], sizes)
    if placed != PARTITIONS or len(gaps) != PARTITIONS // 2:
        row(False, "shrike_mdet", "channel", f"{placed} partitions", f"<= {limit:g} um", f"{len(gaps)} channels found")
    for left, right, width in gaps:
        row(width <= limit + 1e-6, "shrike_mdet", "channel", f"{width:.3f} um", f"<= {limit:g} um", f"{left} to {right}")

    # SLVT share per level and of the whole block
    total, slvt = 0, 0
    for level, copies in (("mdet_part", PARTITIONS), ("shrike_mdet", 1)):
        cells, low = cell_counts(designs[level])
        share = 100.0 * low / max(1, cells)
        row(share <= SLVT_LIMIT_PCT, level, "SLVT share", f"{share:.1f}%", f"<= {SLVT_LIMIT_PCT:.0f}%", f"{low} of {cells} cells")
        total += copies * cells
        slvt += copies * low
    share = 100.0 * slvt / max(1, total)
    row(share <= SLVT_LIMIT_PCT, "block", "SLVT share", f"{share:.1f}%", f"<= {SLVT_LIMIT_PCT:.0f}%",
        f"{slvt} of {total} cells, the top and {PARTITIONS} partitions")

    print(f"{'':<5} {'level':<12} {'target':<20} {'figure':>10} {'limit':>12}  note")
    for verdict, level, target, figure, limit, note in rows:
        print(f"{verdict:<5} {level:<12} {target:<20} {figure:>10} {limit:>12}  {note}")
    print(f"{'FINAL CHECK PASS' if failures == 0 else f'FINAL CHECK FAIL ({failures})'}")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
