#!/usr/bin/env python3
# ============================================================================
# def_splice.py : routed nets of one DEF into another
# ============================================================================
"""Writes BASE with the NETS statements of the listed nets taken from ROUTED.

Every listed net must be a regular net of both files, so that held nets,
which the routing session turned into special nets, are never taken from it.
"""

import argparse
import re
import sys


def statements(lines):
    """Yields (net name or None, text) for the NETS section, and None for the rest."""
    section = False
    buffer = []
    for line in lines:
        stripped = line.strip()
        if not section:
            yield None, line
            if re.match(r"^NETS\s+\d+\s*;", stripped):
                section = True
            continue
        if stripped.startswith("END NETS"):
            section = False
            yield None, line
            continue
        buffer.append(line)
        if stripped.endswith(";"):
            text = "".join(buffer)
            buffer = []
            match = re.match(r"^\s*-\s+(\S+)", text)
            if not match:
                raise SystemExit(f"def_splice: unparsed statement: {text[:80]}")
            yield match.group(1), text
    if buffer or section:
        raise SystemExit("def_splice: the NETS section does not end")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base")
    parser.add_argument("routed")
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    wanted = {line.strip() for line in open(args.nets) if line.strip()}
    keys = {name: name for name in wanted}
    keys.update({name.replace("[", "\\[").replace("]", "\\]"): name for name in wanted})

    routed = {}
    with open(args.routed) as handle:
        for name, text in statements(handle):
            if name in keys:
                routed[keys[name]] = text
    missing = wanted - set(routed)
    if missing:
        raise SystemExit(f"def_splice: {len(missing)} nets are not regular nets of {args.routed}: {sorted(missing)[:5]}")

    taken = set()
    with open(args.base) as handle, open(args.out, "w") as out:
        for name, text in statements(handle):
            if name in keys:
                out.write(routed[keys[name]])
                taken.add(keys[name])
            else:
                out.write(text)
    if taken != wanted:
        raise SystemExit(f"def_splice: {len(wanted - taken)} nets are not in {args.base}")
    print(f"def_splice: {len(taken)} nets taken from {args.routed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
