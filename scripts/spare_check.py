#!/usr/bin/env python3
# ============================================================================
# spare_check.py : spare cells of a layout, their reach and their flops
# ============================================================================

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

import numpy as np

from check_final import lef_paths, read_components
from check_floorplan import PHYSICAL, SCAN_FLOP, box_of, read_lef_sizes, read_settings

# Module prefix, label of a group on another clock, role
SPARE = re.compile(r"^(spare_(?:([a-z]+)_)?x\d+_y\d+)_(\w+)$")
ROW = re.compile(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \w+ DO (\d+) BY 1 STEP (\d+) 0 ;")
PIN = re.compile(r"\( (\S+) (\S+) \)")
END = re.compile(r"[+;]")
FLOP_PINS = ("CLK", "SE", "SI", "QN")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_rows_nets(path):
    """Rows (site, x, y, sites, step) and the pins of the nets that hold a spare cell's pin."""
    rows, nets, reading, text, in_nets = [], {}, False, [], False
    for line in open(path):
        if not in_nets:
            if line.startswith("ROW"):
                match = ROW.match(line)
                if not match:
                    sys.exit(f"FAIL  unread row in {path}: {line.strip()[:80]}")
                rows.append((match.group(1), *(int(match.group(n)) for n in range(2, 6))))
            in_nets = line.startswith("NETS")
            continue
        if line.startswith("END NETS"):
            break
        # A net's pins come before its first option or its end.
        head = line.lstrip()
        if head.startswith("- "):
            text, reading = [], True
        elif not reading:
            continue
        end = END.search(head)
        text.append(head[:end.start()] if end else head)
        if end:
            reading = False
            text = " ".join(text)
            if "spare_" in text:
                words = text.split(None, 2) + [""]
                nets[words[1]] = [(cell.replace("\\", ""), pin) for cell, pin in PIN.findall(words[2])]
    if not rows:
        sys.exit(f"FAIL  no rows in {path}")
    return rows, nets


def read_lef_pins(paths, masters):
    """Signal inputs and outputs of the named masters."""
    pins, macro, pin = {}, None, None
    for path in paths:
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) >= 2:
                macro, pin = (words[1] if words[1] in masters else None), None
                if macro:
                    pins[macro] = ([], [])
            elif macro and words[:1] == ["PIN"] and len(words) >= 2:
                pin = words[1]
            elif macro and pin and words[:1] == ["DIRECTION"] and len(words) >= 2:
                if words[1] in ("INPUT", "OUTPUT") and pin not in ("VDD", "VSS"):
                    pins[macro][words[1] == "OUTPUT"].append(pin)
                pin = None
    return pins


def spare_roles(settings):
    words = settings.get("SPARE_CELLS", "").split()
    if not words or len(words) % 2 or "SPARE_REACH" not in settings:
        sys.exit("FAIL  SPARE_CELLS or SPARE_REACH unread from flow/settings.tcl")
    return dict(zip(words[::2], words[1::2])), float(settings["SPARE_REACH"])


# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------
def reach(rows, blocks, centres, site, beyond=None):
    """Largest Manhattan distance from a free site's centre to its nearest module centre.

    Per row, the distance is the lower envelope of the cones |x - cx| + |y - cy|,
    from the left and from the right of each site. Returns (distance, x, y) and
    the count of sites, in DBU. With beyond, the sites farther than that are
    appended as (y, xs, distances) to the list beyond[1].
    """
    width, height = site
    order = np.argsort(centres[:, 0])
    cx, cy = centres[order, 0], centres[order, 1]
    by_y = defaultdict(list)
    for _, x, y, count, step in rows:
        by_y[y].append((x, count, step))
    worst, sites = (-1.0, 0.0, 0.0), 0
    for y, segments in by_y.items():
        yc = y + height / 2
        dy = np.abs(cy - yc)
        left = np.concatenate(([np.inf], np.minimum.accumulate(dy - cx)))
        right = np.concatenate((np.minimum.accumulate((dy + cx)[::-1])[::-1], [np.inf]))
        near = [box for box in blocks if box[1] < y + height and y < box[3]]
        for x, count, step in segments:
            xs = x + step * np.arange(count, dtype=np.float64)
            free = np.ones(count, bool)
            for box in near:
                free &= (xs >= box[2]) | (xs + width <= box[0])
            xs = xs[free] + width / 2
            if not len(xs):
                continue
            sites += len(xs)
            k = np.searchsorted(cx, xs, side="right")
            distance = np.minimum(xs + left[k], right[k] - xs)
            if beyond is not None:
                far = distance > beyond[0]
                if far.any():
                    beyond[1].append((yc, xs[far], distance[far]))
            i = int(np.argmax(distance))
            if distance[i] > worst[0]:
                worst = (float(distance[i]), float(xs[i]), yc)
    return worst, sites


def regions(far, site):
    """Sites beyond reach grouped into regions of touching runs in adjacent rows."""
    width, height = site
    runs = []
    for yc, xs, distance in far:
        order = np.argsort(xs)
        xs, distance = xs[order], distance[order]
        breaks = np.flatnonzero(np.diff(xs) > 1.5 * width) + 1
        for start, stop in zip(np.r_[0, breaks], np.r_[breaks, len(xs)]):
            i = start + int(np.argmax(distance[start:stop]))
            runs.append((yc, xs[start], xs[stop - 1], stop - start, distance[i], xs[i]))
    runs.sort()

    # Union of runs that touch across one row
    parent = list(range(len(runs)))

    def root(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    for i, (y, x0, x1, *_) in enumerate(runs):
        for j in range(i - 1, -1, -1):
            if runs[j][0] < y - 1.5 * height:
                break
            if runs[j][0] < y - 0.5 * height and runs[j][1] <= x1 + 1.5 * width and x0 <= runs[j][2] + 1.5 * width:
                parent[root(i)] = root(j)

    groups = defaultdict(list)
    for i, run in enumerate(runs):
        groups[root(i)].append(run)
    found = []
    for members in groups.values():
        worst = max(members, key=lambda run: run[4])
        found.append({"sites": sum(run[3] for run in members), "distance": worst[4], "x": worst[5], "y": worst[0],
                      "box": (min(run[1] for run in members) - width / 2, min(run[0] for run in members) - height / 2,
                              max(run[2] for run in members) + width / 2, max(run[0] for run in members) + height / 2)})
    return sorted(found, key=lambda region: -region["distance"])


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["mdet_part", "shrike_mdet"])
    parser.add_argument("--build", default="build", help="folder of the flow's results")
    parser.add_argument("--def", dest="def_path", help="DEF to check, BUILD/LEVEL/final.def by default")
    parser.add_argument("--change", action="store_true",
                        help="a metal-only change used spares: list, not fail, the reach of the modules left")
    parser.add_argument("--nearest-worst", action="store_true",
                        help="print only the modules nearest the worst site, for the fault test")
    args = parser.parse_args()

    path = args.def_path or os.path.join(args.build, args.level, "final.def")
    lefs = lef_paths(args.build, args.level)
    missing = [p for p in lefs + [path] if not os.path.exists(p)]
    if missing:
        print(f"FAIL  missing input {missing[0]}")
        return 1
    roles, limit = spare_roles(read_settings(["flow/settings.tcl", f"flow/{args.level}/settings.tcl"]))
    sizes = read_lef_sizes(lefs)
    design = read_components(path)
    rows, nets = read_rows_nets(path)
    dbu, components = design["dbu"], design["components"]
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in sizes}
                     | {r[0] for r in rows if r[0] not in sizes})
    if unknown or len({r[0] for r in rows}) > 1:
        print(f"FAIL  masters or sites without a LEF size: {unknown[:5]}" if unknown
              else f"FAIL  rows of more than one site: {sorted({r[0] for r in rows})}")
        return 1
    site = tuple(round(v * dbu) for v in sizes[rows[0][0]])
    area = lambda c: sizes[c["master"]][0] * sizes[c["master"]][1]

    # Spares by module
    spares = {name: c for name, c in components.items() if name.startswith("spare_")}
    groups, labelled, loose = defaultdict(dict), set(), []
    for name, c in spares.items():
        match = SPARE.match(name)
        if match:
            groups[match.group(1)][match.group(3)] = c
            if match.group(2):
                labelled.add(match.group(1))
        else:
            loose.append(name)
    complete = sorted(p for p, cells in groups.items() if p not in labelled and cells.keys() == roles.keys()
                      and all(cells[r]["master"] == m for r, m in roles.items()))
    incomplete = sorted(p for p in groups if p not in labelled and p not in complete)

    # Cells used by a change
    # A gate is spare while its inputs sit on its own module's tie nets and its
    # output is open, a flop while D sits on the low tie, and a tie while its
    # net stays inside the module.
    net_of = {pin: net for net, pins in nets.items() for pin in pins}
    pins = read_lef_pins(lefs, {c["master"] for c in spares.values()})
    unread = sorted({c["master"] for c in spares.values() if not pins.get(c["master"], ([], []))[1]})
    if unread:
        print(f"FAIL  no output pin read from the LEF for {', '.join(unread)}")
        return 1
    used = []
    for prefix, cells in groups.items():
        ties = {f"{prefix}_const0", f"{prefix}_const1"}
        for role, c in cells.items():
            name = f"{prefix}_{role}"
            inputs, outputs = pins[c["master"]]
            if SCAN_FLOP.match(c["master"]):
                spent = net_of.get((name, "D")) != f"{prefix}_const0"
            elif not inputs:
                spent = any(not cell.startswith(prefix + "_") for pin in outputs
                            for cell, _ in nets.get(net_of.get((name, pin)), []))
            else:
                spent = (any((name, pin) in net_of for pin in outputs)
                         or any(net_of.get((name, pin)) not in ties for pin in inputs))
            if spent:
                used.append((prefix, role, c["master"]))
    touched = sorted({prefix for prefix, _, _ in used})
    remaining = [prefix for prefix in complete if prefix not in touched]

    # Module centres, from the union of their cells' outlines
    def centre_of(prefix):
        boxes = np.array([box_of(c, sizes, dbu) for c in groups[prefix].values()]) * dbu
        return ((boxes[:, 0].min() + boxes[:, 2].max()) / 2, (boxes[:, 1].min() + boxes[:, 3].max()) / 2)

    centres = np.array([centre_of(p) for p in remaining], dtype=np.float64).reshape(-1, 2)
    blocks = [tuple(v * dbu for v in box_of(c, sizes, dbu)) for c in components.values()
              if "_ASAP7_75t_" not in c["master"]]
    far = (limit * dbu + 1e-6, [])
    (worst, wx, wy), sites = reach(rows, blocks, centres, site, far)
    if not sites:
        print(f"FAIL  no free standard-cell site in the rows of {path}")
        return 1
    to_worst = np.abs(centres[:, 0] - wx) + np.abs(centres[:, 1] - wy)
    nearest = [remaining[i] for i in np.flatnonzero(to_worst <= to_worst.min() + 1e-6)] if remaining else []
    if args.nearest_worst:
        print("\n".join(nearest) if nearest else f"FAIL  no complete module in {path}")
        return 0 if nearest else 1

    # Reach before the change, over every complete module
    if used and complete:
        every = np.array([centre_of(p) for p in complete], dtype=np.float64)
        before = reach(rows, blocks, every, site)[0][0]

    # Spare flops on their clock, scan enable and chain
    flops = sorted(name for name, c in spares.items() if SCAN_FLOP.match(c["master"]))
    open_pins = [f"{name}/{pin}" for name in flops for pin in FLOP_PINS
                 if len(nets.get(net_of.get((name, pin)), [])) < 2]

    table, failures = [], 0

    def row(ok, item, figure, limit="", note=""):
        nonlocal failures
        failures += ok is False
        status = "INFO" if ok is None else "LIST" if ok == "listed" else "PASS" if ok else "FAIL"
        table.append((status, item, figure, limit, note))

    # Counts by cell, in the order of SPARE_CELLS
    role_of = defaultdict(list)
    for role, master in roles.items():
        role_of[master].append(role)
    order = list(role_of)
    for master, count in sorted(Counter(c["master"] for c in spares.values()).items(),
                                key=lambda item: order.index(item[0]) if item[0] in order else len(order)):
        row(None, master, count, "", ", ".join(role_of.get(master, ["not a role"])))
    row(None, "spare cells", len(spares), "", f"{len(spares) - len(loose)} in modules or groups, {len(loose)} outside")
    row(None, "spare flops", len(flops))
    row(bool(complete), "modules complete", len(complete), "> 0",
        f"{len(incomplete)} incomplete{': ' + ', '.join(incomplete[:3]) if incomplete else ''}; "
        f"{len(labelled)} groups on other clocks")
    if used:
        row(None, "cells used", len(used), "", f"of {len(spares)}, by role below")
        kinds = Counter((role, master) for _, role, master in used)
        for (role, master), count in sorted(kinds.items(), key=lambda item: (
                list(roles).index(item[0][0]) if item[0][0] in roles else len(roles), item[0])):
            row(None, f"used {role}", count, "", master)
        row(None, "modules touched", len(touched), "", ", ".join(touched))
        row(bool(remaining), "modules remaining", len(remaining), "> 0", "complete, with no cell used")
    spare_area = sum(area(c) for c in spares.values())
    site_area = sites * site[0] * site[1] / dbu ** 2
    logic_area = sum(area(c) for name, c in components.items() if "_ASAP7_75t_" in c["master"]
                     and not PHYSICAL.match(c["master"]) and not name.startswith("spare_"))
    row(None, "spare area", f"{spare_area:.1f} um2")
    row(None, "share of sites", f"{100 * spare_area / site_area:.3f}%", "",
        f"of {site_area:.0f} um2 in {sites} sites outside macros and blocks")
    row(None, "share of logic", f"{100 * spare_area / max(logic_area, 1e-9):.3f}%", "",
        f"of {logic_area:.0f} um2 of placed cells but fill, decap, tap and spares")
    if remaining:
        within = worst / dbu <= limit + 1e-9
        note = f"site at ({wx / dbu:.3f}, {wy / dbu:.3f}) to {', '.join(nearest)}"
        if used:
            note += (f"; {'' if within else 'consumed by the change, '}{len(remaining)} modules left, "
                     f"{before / dbu:.3f} um over all {len(complete)}")
        # After a change, a reach past the limit is what the change consumed,
        # listed rather than failed.
        listed = args.change and used and not within
        row("listed" if listed else within, "reach", f"{worst / dbu:.3f} um", f"<= {limit:g} um", note)

        # Regions beyond reach and the used modules that covered them
        found = regions(far[1], site) if used and not within else []
        spent = {prefix: centre_of(prefix) for prefix in touched}
        for number, region in enumerate(found, 1):
            x0, y0, x1, y1 = region["box"]
            to_box = {p: max(x0 - x, 0, x - x1) + max(y0 - y, 0, y - y1) for p, (x, y) in spent.items()}
            to_site = {p: abs(x - region["x"]) + abs(y - region["y"]) for p, (x, y) in spent.items()}
            near = sorted((p for p in spent if to_box[p] <= limit * dbu), key=to_site.get)
            row(None, f"beyond reach {number}", f"{region['distance'] / dbu:.3f} um", "",
                f"{region['sites']} sites in ({x0 / dbu:.3f}, {y0 / dbu:.3f}) to ({x1 / dbu:.3f}, {y1 / dbu:.3f}), "
                f"worst at ({region['x'] / dbu:.3f}, {region['y'] / dbu:.3f}); used modules within {limit:g} um "
                f"of the region, by distance to the worst site: "
                + ", ".join(f"{p} ({to_site[p] / dbu:.1f} um)" for p in near))
    else:
        row(False, "reach", "-", f"<= {limit:g} um", "no complete module")
    unconnected = {pin.split("/")[0] for pin in open_pins}
    row(not open_pins, "flops connected", f"{len(flops) - len(unconnected)} of {len(flops)}", "all",
        f"{'/'.join(FLOP_PINS)} on nets with another pin"
        + (f"; open: {', '.join(open_pins[:4])}" + (f" and {len(open_pins) - 4} more" if len(open_pins) > 4 else "")
           if open_pins else ""))

    print(f"Spare cells of {args.level}, {path}\n")
    print(f"{'':<5} {'item':<20} {'figure':>12} {'limit':>10}  note")
    for verdict, item, figure, limit_text, note in table:
        print(f"{verdict:<5} {item:<20} {figure!s:>12} {limit_text:>10}  {note}")
    print(f"PASS  spare check of {args.level}" if failures == 0 else f"FAIL  spare check of {args.level} ({failures})")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
