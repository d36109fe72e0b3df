#!/usr/bin/env python3
# ============================================================================
# soc_bound.py : SoC bound for ports timed without clock latency
# ============================================================================

import argparse
import csv
import math
import sys

COLUMNS = ["port", "clock", "bound", "slack"]


class InputError(Exception):
    pass


def read_bounds(path):
    """Slack of each port and clock under a bound that ignores clock latency."""
    try:
        with open(path) as file:
            reader = csv.DictReader(file, delimiter="\t")
            if reader.fieldnames != COLUMNS:
                raise InputError(f"{path}: columns {reader.fieldnames}, expected {COLUMNS}")
            rows = {}
            for number, row in enumerate(reader, start=2):
                if None in row or None in row.values():
                    raise InputError(f"{path}:{number}: unparsed line")
                try:
                    rows[(row["port"], row["clock"])] = (float(row["bound"]), float(row["slack"]))
                except ValueError:
                    raise InputError(f"{path}:{number}: unparsed number")
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    return rows


def table(header, rows):
    widths = [max(len(str(value)) for value in column) for column in zip(header, *rows)]
    return ["  ".join(f"{value!s:<{width}}" for value, width in zip(row, widths)).rstrip() for row in [header, *rows]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", nargs="+", required=True, help="mode_corner of each pair, such as func_ss")
    parser.add_argument("--flat", required=True, help="folder of CASE.flat.bound.txt")
    parser.add_argument("--model", required=True, help="folder of CASE.model.bound.txt")
    parser.add_argument("--stated", type=float, required=True, help="bound that the integration notes give the SoC, ps")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows, needed = [], {}
    try:
        for case in args.cases:
            flat = read_bounds(f"{args.flat}/{case}.flat.bound.txt")
            model = read_bounds(f"{args.model}/{case}.model.bound.txt")
            if set(flat) != set(model):
                raise InputError(f"{case}: ports and clocks differ, flat {sorted(flat)}, model {sorted(model)}")
            for key in sorted(flat):
                (bound, theirs), (model_bound, ours) = flat[key], model[key]
                if bound != model_bound:
                    raise InputError(f"{case} {key[0]}: bound {bound:g} flat, {model_bound:g} on the model")
                excess = ours - theirs
                needed[key[0]] = min(needed.get(key[0], math.inf), bound - excess)
                rows.append([*case.split("_"), *key, f"{bound:g}", f"{ours:.2f}", f"{theirs:.2f}", f"{excess:+.2f}"])
    except InputError as error:
        print(f"FAIL  SoC bound: {error}")
        return 1
    if not rows:
        print("FAIL  SoC bound: no port is bounded without clock latency, but the integration notes state a bound")
        return 1

    # The model's slack under the bound exceeds flat timing's by the clock
    # insertion delay that its arcs hold. The bound less the largest excess
    # leaves the model no more slack than the block has at any corner.
    soc_bound = math.floor(min(needed.values()))
    verdict = "PASS" if args.stated <= soc_bound else "FAIL"
    lines = [
        "SoC bound for the ports that the block's SDC bounds without clock latency",
        "",
        "Each port is timed under its bound as written, flat and on the model alone. The model's",
        "check arcs hold the block's clock insertion delay, so its slack exceeds flat timing's.",
        "Excess is model minus flat slack in ps. The SoC bound, to be set with -ignore_clock_latency",
        "on the model's pins, is the bound less the largest excess, rounded down to a whole ps.",
        "",
    ]
    lines += table(["mode", "corner", "port", "clock", "bound", "model", "flat", "excess"], rows)
    lines += [
        "",
        *table(["port", "needed"], [[port, f"{value:.2f}"] for port, value in sorted(needed.items())]),
        "",
        f"SoC bound: {soc_bound} ps; stated in the integration notes: {args.stated:g} ps",
        f"result: {verdict}",
    ]
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")

    print(f"{verdict}  SoC bound: {soc_bound} ps found, {args.stated:g} ps stated, see {args.out}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
