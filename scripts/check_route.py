#!/usr/bin/env python3
# ============================================================================
# check_route.py : routed-layout gate of continuous integration
# ============================================================================

import argparse
import fnmatch
import os
import re
import sys

# Counts of the final stage that must be zero, and those that a pending row
# may excuse, with the sign-off check that the row names.
MUST_BE_ZERO = ["unconstrained_endpoints", "illegal_macros", "unconnected_supplies", "unrouted_nets"]
EXCUSABLE = {"router_violations": ["routing", "drc"], "setup_wns_ps": ["slack"], "hold_wns_ps": ["slack"]}
REQUIRED = MUST_BE_ZERO + list(EXCUSABLE) + ["macros"]


def read_counts(path):
    counts = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 2:
            sys.exit(f"FAIL  {path}:{number}: unparsed line: {line.rstrip()}")
        try:
            counts[fields[0]] = float(fields[1])
        except ValueError:
            sys.exit(f"FAIL  {path}:{number}: unparsed value: {line.rstrip()}")
    missing = [name for name in REQUIRED if name not in counts]
    if missing:
        sys.exit(f"FAIL  {path}: missing counts {', '.join(missing)}")
    return counts


def pending_keys(path):
    keys = []
    for line in open(path):
        if line.strip() and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def is_pending(keys, level, check):
    for key in keys:
        parts = key.split(":")
        if len(parts) >= 2 and fnmatch.fnmatch(level, parts[0]) and parts[1] == check:
            return key
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--unmatched", required=True,
                        help="regular expression of the layout tool's warning for a constraint that matches nothing")
    args = parser.parse_args()

    results = os.path.join(args.build, args.level)
    counts_path = os.path.join(results, "reports", "8_final_checks.rpt")
    log_path = os.path.join(results, "8_final.log")
    for path in (counts_path, log_path, args.pending):
        if not os.path.isfile(path):
            sys.exit(f"FAIL  {args.level}: no {path}")

    counts = read_counts(counts_path)
    keys = pending_keys(args.pending)
    failed = False

    for name in MUST_BE_ZERO:
        ok = counts[name] == 0
        failed |= not ok
        print(f"{'PASS' if ok else 'FAIL'}  {args.level}: {name} {counts[name]:g}")

    if counts["macros"] <= 0:
        failed = True
        print(f"FAIL  {args.level}: no macro in the final database")

    unmatched = re.compile(args.unmatched)
    lines = [line.rstrip() for line in open(log_path) if unmatched.search(line)]
    failed |= bool(lines)
    print(f"{'PASS' if not lines else 'FAIL'}  {args.level}: constraints that match nothing {len(lines)}")
    for line in lines[:10]:
        print(f"        {line}")

    for name, checks in EXCUSABLE.items():
        value = counts[name]
        bad = value > 0 if name == "router_violations" else value < 0
        if not bad:
            print(f"PASS  {args.level}: {name} {value:g}")
            continue
        rows = [is_pending(keys, args.level, check) for check in checks]
        rows = [row for row in rows if row]
        if rows:
            print(f"OPEN  {args.level}: {name} {value:g}, listed as {rows[0]}")
        else:
            failed = True
            print(f"FAIL  {args.level}: {name} {value:g}, not listed in {args.pending}")

    print(f"{'FAIL' if failed else 'PASS'}  {args.level}: routed layout")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
