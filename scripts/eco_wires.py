#!/usr/bin/env python3
# ============================================================================
# eco_wires.py : wires changed between two routed DEFs
# ============================================================================
"""Compares the routed wires of every net of two DEF files of one design.

Prints the nets whose wires changed, split into those named in a list of
nets that the change routed again and the others, and the layers and via
layers on which shapes were added or removed. Exits 1 if a net outside the
list changed or a layer outside --allowed-layers changed.
"""

import argparse
import re
import sys

SECTIONS = ("NETS", "SPECIALNETS")


def read_nets(path):
    """Net name to the set of its wire statements, for both net sections."""
    nets = {}
    section = None
    current = None
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                match = re.match(r"^(NETS|SPECIALNETS)\s+\d+\s*;", stripped)
                if match:
                    section = match.group(1)
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            match = re.match(r"^-\s+(\S+)", text)
            if not match:
                raise SystemExit(f"eco_wires: unparsed statement in {path}: {text[:80]}")
            current = (section, match.group(1))
            nets[current] = wire_shapes(text)
    if section is not None:
        raise SystemExit(f"eco_wires: {path} ends inside {section}")
    if not nets:
        raise SystemExit(f"eco_wires: no nets in {path}")
    return nets


def wire_shapes(text):
    """The routed shapes of one net statement, each as (layer, text)."""
    shapes = set()
    parts = re.split(r"\+\s*(ROUTED|FIXED|COVER|SHIELD\s+\S+|NOSHIELD)\b|\bNEW\b", text)
    for part in parts[1:]:
        if not part or part.strip() in ("ROUTED", "FIXED", "COVER", "NOSHIELD") or part.startswith("SHIELD"):
            continue
        part = part.split("+ USE")[0].split("+ PROPERTY")[0].strip().rstrip(";").strip()
        if not part:
            continue
        layer = part.split()[0]
        shapes.add((layer, " ".join(part.split())))
    return shapes


def via_layers(shape_text):
    """Via names in a shape, for the cut layers they stand on."""
    return [name for name in re.findall(r"\)\s+([A-Za-z_]\w*)", shape_text) if name != "RECT"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--routed", required=True, help="file of the nets that the change routed again")
    parser.add_argument("--allowed-layers", default="", help="comma-separated routing layers that may change")
    parser.add_argument("--out", help="report file")
    args = parser.parse_args()

    before = read_nets(args.before)
    after = read_nets(args.after)
    routed = {line.strip() for line in open(args.routed) if line.strip()}

    changed_routed, changed_other, layers, vias = [], [], set(), set()
    for key in sorted(set(before) | set(after)):
        old = before.get(key, set())
        new = after.get(key, set())
        if old == new:
            continue
        name = key[1].replace("\\", "")
        (changed_routed if name in routed or key[1] in routed else changed_other).append(key)
        for layer, text in old ^ new:
            layers.add(layer)
            vias.update(via_layers(text))

    allowed = {layer for layer in args.allowed_layers.split(",") if layer}
    lines = [
        f"nets compared              {len(set(before) | set(after))}",
        f"changed, routed by change  {len(changed_routed)}",
        f"changed, others            {len(changed_other)}",
        f"layers with changed wires  {' '.join(sorted(layers)) or 'none'}",
        f"vias in changed wires      {' '.join(sorted(vias)) or 'none'}",
    ]
    lines += [f"other net                  {section} {name}" for section, name in changed_other]
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)

    status = 0
    if changed_other:
        print(f"eco_wires: {len(changed_other)} nets outside the change have new wires")
        status = 1
    if allowed and layers - allowed:
        print(f"eco_wires: layers outside {sorted(allowed)} changed: {sorted(layers - allowed)}")
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
