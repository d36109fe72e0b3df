#!/usr/bin/env python3
# ============================================================================
# ir_report_check.py : the IR report's results table against a build's runs
# ============================================================================
# The report may name a build only if its table of worst drops gives that
# build's figures: the partition's and the top's sign-off IR runs and the
# top's stand-in. Each of the six rows must be present and equal to the
# run's figure at three decimals of a percent.

import argparse
import json
import re
import sys

ROW = re.compile(r"^(VDD|VSS)\s+(partition|top, stand-in|top, check)\s+(\d+\.\d+)%")
DROP = re.compile(r"^(\d+(?:\.\d+)?) %")


def run_drops(path):
    """{rail: percent} from a sign-off run's ir items."""
    items = json.load(open(path))["checks"]["ir"]["items"]
    drops = {}
    for item in items:
        match = DROP.match(item.get("text", ""))
        if item["name"].startswith("drop/") and match:
            drops[item["name"][5:]] = float(match.group(1))
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--part-run", required=True, help="the partition's sign-off run folder")
    parser.add_argument("--top-run", required=True, help="the top's sign-off run folder")
    parser.add_argument("--grid", required=True, help="summary.json of the top's stand-in")
    args = parser.parse_args()

    try:
        wanted = {("partition", rail): pct for rail, pct in run_drops(f"{args.part_run}/report.json").items()}
        wanted |= {("top, check", rail): pct for rail, pct in run_drops(f"{args.top_run}/report.json").items()}
        rails = json.load(open(args.grid))["rails"]
        wanted |= {("top, stand-in", rail): rails[rail]["drop_pct"] for rail in rails}
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL  ir-report: a run of the build cannot be read: {error}")
        return 1
    if len(wanted) != 6:
        print(f"FAIL  ir-report: the build's runs give {len(wanted)} of the 6 figures")
        return 1

    found = {}
    for line in open(args.report):
        match = ROW.match(line)
        if match:
            found[(match.group(2), match.group(1))] = float(match.group(3))
    failures = 0
    for key, pct in sorted(wanted.items()):
        level, rail = key
        if key not in found:
            print(f"FAIL  ir-report: no row for {rail} {level}")
            failures += 1
        elif f"{found[key]:.3f}" != f"{pct:.3f}":
            print(f"FAIL  ir-report: {rail} {level} reads {found[key]:.3f}%, the build's run {pct:.3f}%")
            failures += 1
    if failures:
        return 1
    print(f"PASS  ir-report: the six worst drops of {args.report} are the build's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
