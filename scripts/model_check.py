#!/usr/bin/env python3
# ============================================================================
# model_check.py : block timing model against flat timing, port by port
# ============================================================================

import argparse
import csv
import sys

COLUMNS = ["port", "direction", "clock", "far", "check", "slack", "start_cell", "end_cell", "start", "end"]
TABLE = ["mode", "corner", "port", "clock", "far", "check", "model", "flat", "diff", "status", "note"]
DIFF, STATUS, NOTE = TABLE.index("diff"), TABLE.index("status"), TABLE.index("note")
SRAM_PREFIX = "fakeram"
SRAM_CORNER = "tt"


class InputError(Exception):
    pass


def read_ports(path):
    """Worst slack of each port, clock, far end and check, with the cells at the path's ends."""
    try:
        with open(path) as file:
            reader = csv.DictReader(file, delimiter="\t")
            if reader.fieldnames != COLUMNS:
                raise InputError(f"{path}: columns {reader.fieldnames}, expected {COLUMNS}")
            rows = {}
            for number, row in enumerate(reader, start=2):
                if None in row or None in row.values():
                    raise InputError(f"{path}:{number}: unparsed line")
                value = row["slack"]
                if value not in ("clock", "none"):
                    try:
                        row["slack"] = float(value)
                    except ValueError:
                        raise InputError(f"{path}:{number}: unparsed slack {value!r}")
                rows[(row["port"], row["clock"], row["far"], row["check"])] = row
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    if not rows:
        raise InputError(f"{path}: no ports")
    return rows


def compare(case, flat, model, tolerance):
    """One row a port, clock, far end and check, with status ok, clock, untimed or FAIL."""
    mode, corner = case.split("_")
    rows = []
    for key in sorted(set(flat) | set(model), key=lambda key: (key[0], key[1], key[2], key[3] != "setup")):
        head = [mode, corner, *key]
        if key not in flat or key not in model:
            side = "model" if key not in flat else "flat timing"
            rows.append(head + ["-", "-", "-", "FAIL", f"only in {side}"])
            continue
        ours, theirs = model[key]["slack"], flat[key]["slack"]
        ends = (flat[key]["start_cell"], flat[key]["end_cell"])
        basis = "estimate" if corner != SRAM_CORNER and any(cell.startswith(SRAM_PREFIX) for cell in ends) else ""
        if isinstance(ours, float) and isinstance(theirs, float):
            difference = ours - theirs
            status = "ok" if abs(difference) <= tolerance else "FAIL"
            rows.append(head + [f"{ours:.2f}", f"{theirs:.2f}", f"{difference:+.2f}", status, basis])
        elif ours == theirs:
            rows.append(head + [ours, theirs, "-", "clock" if ours == "clock" else "untimed", ""])
        else:
            shown = [f"{value:.2f}" if isinstance(value, float) else value for value in (ours, theirs)]
            rows.append(head + [*shown, "-", "FAIL", "timed on one side only"])
    return rows


def summary(case, rows):
    compared = [row for row in rows if row[DIFF] != "-"]
    worst = max((abs(float(row[DIFF])) for row in compared), default=0.0)
    untimed = sum(1 for row in rows if row[STATUS] == "untimed")
    failed = sum(1 for row in rows if row[STATUS] == "FAIL")
    estimates = sum(1 for row in rows if row[NOTE] == "estimate")
    return [*case.split("_"), len(rows), len(compared), untimed, f"{worst:.2f}", failed, estimates]


def table(header, rows):
    widths = [max(len(str(value)) for value in column) for column in zip(header, *rows)]
    lines = ["  ".join(f"{value!s:<{width}}" for value, width in zip(row, widths)).rstrip() for row in [header, *rows]]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", nargs="+", required=True, help="mode_corner of each pair, such as func_ss")
    parser.add_argument("--flat", required=True, help="folder of CASE.flat.txt")
    parser.add_argument("--model", required=True, help="folder of CASE.model.txt")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference that passes, ps")
    parser.add_argument("--build", default="", help="layout that was measured, for the table's head")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    details, totals = [], []
    try:
        for case in args.cases:
            flat = read_ports(f"{args.flat}/{case}.flat.txt")
            model = read_ports(f"{args.model}/{case}.model.txt")
            rows = compare(case, flat, model, args.tolerance)
            details += rows
            totals.append(summary(case, rows))
    except InputError as error:
        print(f"FAIL  model check: {error}")
        return 1

    failed = [row for row in details if row[STATUS] == "FAIL"]
    verdict = "FAIL" if failed else "PASS"
    head = ["mode", "corner", "rows", "compared", "untimed", "worst |diff|", "failed", "estimates"]
    lines = [
        f"Timing model of shrike_mdet against flat timing{' of ' + args.build if args.build else ''}",
        "",
        "The worst path of each port for each clock, late (setup) and early (hold), is timed twice",
        "under the mode's SDC: on the routed block flat and on the model alone. Paths whose far end",
        "is another port (far = port) are kept apart from those that end or start inside the block",
        f"(far = inside). The difference is model minus flat slack in ps, and a difference beyond {args.tolerance:g}",
        "ps fails. A positive difference is an optimistic model. Estimate marks a path that starts",
        "or ends at an SRAM macro, whose view is typical only, at SS and FF. Rows that are untimed",
        "on both sides are counted but not listed.",
        "",
    ]
    lines += table(head, totals)
    lines.append("")
    if failed:
        lines.append("Failed rows")
        lines += table(TABLE, failed)
        lines.append("")
    lines.append("All timed rows")
    lines += table(TABLE, [row for row in details if row[STATUS] != "untimed"])
    lines += ["", f"result: {verdict}"]
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")

    for line in table(head, totals):
        print(line)
    for row in failed[:20]:
        print("FAIL  " + " ".join(str(value) for value in row[:STATUS]) + (f" ({row[NOTE]})" if row[NOTE] else ""))
    if len(failed) > 20:
        print(f"FAIL  ... {len(failed) - 20} more rows in {args.out}")
    print(f"{verdict}  model check: {len(failed)} rows beyond {args.tolerance:g} ps, see {args.out}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
