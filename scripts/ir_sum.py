#!/usr/bin/env python3
# ============================================================================
# ir_sum.py : IR drop of both levels per rail, summed
# ============================================================================

import argparse
import json
import re
import sys

RAILS = ("VDD", "VSS")
ITEM = re.compile(r"^\s*(-?[0-9.]+(?:[eE][-+]?[0-9]+)?) ?%.*?\bat (\S+) \((-?[0-9.]+), (-?[0-9.]+)\)")


class InputError(Exception):
    pass


def level_drops(path):
    """Worst drop per rail, in % of the supply at the workload's power, and its place."""
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise InputError(f"cannot read {path}: {error}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise InputError(f"{path} has no ir check")
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = ITEM.match(item.get("text", ""))
        if not match:
            raise InputError(f"{path}: unparsed item {name}: {item.get('text', '')[:80]}")
        drops[name[5:]] = (float(match.group(1)), match.group(2), float(match.group(3)), float(match.group(4)))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise InputError(f"{path}: no drop for {', '.join(missing)} (check status {check.get('status')})")
    return report.get("name", path), drops


def grid_drops(path):
    """Worst drop per rail of the top from the grid stand-in, partitions drawn at their pins."""
    try:
        summary = json.load(open(path))
    except (OSError, ValueError) as error:
        raise InputError(f"cannot read {path}: {error}")
    if summary.get("partitions") != "pins":
        raise InputError(f"{path}: partitions drawn at {summary.get('partitions')}, not at their pins")
    drops = {}
    for rail in RAILS:
        entry = summary.get("rails", {}).get(rail)
        try:
            drops[rail] = (float(entry["drop_pct"]), entry["at"], float(entry["x"]), float(entry["y"]))
        except (TypeError, KeyError, ValueError):
            raise InputError(f"{path}: no drop for {rail}")
    return drops


def read_bumps(path):
    bumps = {rail: [] for rail in RAILS}
    die = None
    for line in open(path):
        match = re.search(r"Die ([0-9.]+) x ([0-9.]+) um", line)
        if match:
            die = (float(match.group(1)), float(match.group(2)))
        match = re.match(r"^sources\.(\w+) = \[", line)
        if match:
            rail = match.group(1)
        match = re.match(r'^\s*\["M9", ([0-9.]+), ([0-9.]+)\],', line)
        if match:
            bumps[rail].append((float(match.group(1)), float(match.group(2))))
    if die is None or not all(bumps.values()):
        raise InputError(f"{path}: no die size or no feed points")
    return die, bumps


def bump_map(die, bumps, pitch, marks):
    """A character per bump site, north up: + VDD, - VSS, and the worst points."""
    columns = int(die[0] // pitch) + 1
    rows = int(die[1] // pitch) + 1
    grid = [["." for _ in range(columns)] for _ in range(rows)]
    for rail, sign in (("VDD", "+"), ("VSS", "-")):
        for x, y in bumps[rail]:
            grid[int(y // pitch)][int(x // pitch)] = sign
    for x, y, sign in marks:
        grid[min(rows - 1, int(y // pitch))][min(columns - 1, int(x // pitch))] = sign
    return "\n".join("    " + " ".join(row) for row in reversed(grid))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, help="sign-off report of the partition")
    parser.add_argument("--top", required=True, help="sign-off report of the top")
    parser.add_argument("--grid", help="summary of the grid stand-in; its figure replaces the top's report")
    parser.add_argument("--bumps", default="signoff/shrike_mdet.bumps.toml")
    parser.add_argument("--scale", type=float, default=1.25, help="power of the analysis against the workload's")
    parser.add_argument("--limit", type=float, default=3.0, help="sum of both levels per rail, in %")
    parser.add_argument("--pitch", type=float, default=50.0)
    args = parser.parse_args()

    try:
        _, partition = level_drops(args.partition)
        _, check = level_drops(args.top)
        top = grid_drops(args.grid) if args.grid else check
        die, bumps = read_bumps(args.bumps)
    except InputError as error:
        print(f"FAIL  {error}")
        return 1

    print(f"Static drop in % of the supply at {args.scale:g} times the workload's power (estimates)")
    if args.grid:
        print("top: the grid stand-in with each partition drawn at its pins; check: the sign-off check's own "
              "top figure, each partition drawn at one point, shown only")
    print(f"{'rail':<5} {'partition':>10} {'top':>8} {'sum':>8} {'limit':>7}  result"
          + (f"    {'check':>8}" if args.grid else ""))
    failed = False
    marks = []
    for rail, sign in (("VDD", "V"), ("VSS", "G")):
        low, high = args.scale * partition[rail][0], args.scale * top[rail][0]
        total = low + high
        ok = total <= args.limit
        failed |= not ok
        shown = f"    {args.scale * check[rail][0]:>8.3f}" if args.grid else ""
        verdict = f"{'PASS' if ok else 'FAIL':<6}" if args.grid else ("PASS" if ok else "FAIL")
        print(f"{rail:<5} {low:>10.3f} {high:>8.3f} {total:>8.3f} {args.limit:>7.2f}  {verdict}{shown}")
        marks.append((top[rail][2], top[rail][3], sign))
    for rail in RAILS:
        print(f"worst {rail} point at the top: {top[rail][1]} ({top[rail][2]:g}, {top[rail][3]:g}) um; "
              f"in the partition: {partition[rail][1]} ({partition[rail][2]:g}, {partition[rail][3]:g}) um")
    print(f"Bumps, {args.pitch:g} um sites, north up: + VDD, - VSS, V and G the top's worst VDD and VSS points")
    print(bump_map(die, bumps, args.pitch, marks))
    print(f"IR SUM {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
