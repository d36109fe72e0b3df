#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : floorplan and scan targets of a placed level
# ============================================================================

import argparse
import glob
import math
import os
import re
import sys
from collections import defaultdict

ORIENT = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
          "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINVDC)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDFH\w+_ASAP7_75t_\w+$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
TOLERANCE_PCT = 1.0
SLVT_LIMIT_PCT = 28.0


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_settings(paths):
    settings = {}
    for path in paths:
        lines = iter(open(path))
        for line in lines:
            match = re.match(r"^set\s+([A-Z][A-Z0-9_]*)\s+(.*?)\s*$", line)
            if match:
                value = match.group(2)
                # A braced list may run over lines.
                while value.startswith("{") and value.count("{") > value.count("}"):
                    value += " " + next(lines, "}").strip()
                if value.startswith("{") and value.endswith("}"):
                    value = value[1:-1]
                settings[match.group(1)] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            # Sites are read like macros, by their own name.
            if (len(words) >= 2 and words[0] == "MACRO") or (words[:1] == ["SITE"] and len(words) == 2):
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": defaultdict(list), "rows": [], "special_layers": set()}
    section = None
    buffer = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["dbu"] = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            design["die"] = numbers[:4]
        elif words[0] == "ROW":
            design["rows"].append((int(words[3]), int(words[4]), int(words[7]), float(words[11])))
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = words[0]
            buffer = ""
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section:
            buffer += " " + line.strip()
            if buffer.rstrip().endswith(";"):
                parse_statement(design, section, buffer.strip())
                buffer = ""
    return design


def parse_statement(design, section, text):
    if not text.startswith("-"):
        return
    words = text.split()
    name = words[1]
    if section == "COMPONENTS":
        master = words[2]
        match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        design["components"][name] = {
            "master": master,
            "status": match.group(1) if match else "UNPLACED",
            "x": int(match.group(2)) if match else None,
            "y": int(match.group(3)) if match else None,
            "orient": match.group(4) if match else None,
        }
    elif section == "PINS":
        pin = {"direction": None, "use": "SIGNAL", "layers": set(), "x": None, "y": None}
        match = re.search(r"\+ DIRECTION (\w+)", text)
        pin["direction"] = match.group(1) if match else None
        match = re.search(r"\+ USE (\w+)", text)
        pin["use"] = match.group(1) if match else "SIGNAL"
        pin["layers"] = set(re.findall(r"\+ LAYER (\w+)", text))
        match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
        if match:
            pin["x"], pin["y"] = int(match.group(2)), int(match.group(3))
        design["pins"][name] = pin
    elif section == "NETS":
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0]):
            design["nets"][name].append((instance, pin))
    elif section == "SPECIALNETS":
        design["special_layers"] |= set(re.findall(r"\+ (?:ROUTED|FIXED|SHIELD)?\s*(M\d+)", text))
        design["special_layers"] |= set(re.findall(r"NEW (M\d+)", text))


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, label, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {label:<28} {detail}")
        if not ok:
            self.failures += 1


def box_of(component, sizes, dbu):
    width, height = sizes[component["master"]]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["x"] / dbu, component["y"] / dbu
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def utilization(report, level, settings, floorplan, placed, sizes):
    dbu = floorplan["dbu"]
    die = [v / dbu for v in floorplan["die"]]
    space = float(settings["CORE_SPACE"])
    core = (die[0] + space, die[1] + space, die[2] - space, die[3] - space)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    for design, stage in ((floorplan, "floorplan"), (placed, "placement")):
        area = 0.0
        for component in design["components"].values():
            if PHYSICAL.match(component["master"]):
                continue
            width, height = sizes[component["master"]]
            area += width * height
        percent = 100.0 * area / core_area
        if stage == "floorplan" and "CORE_UTILIZATION" in settings:
            target = float(settings["CORE_UTILIZATION"])
            report.check(abs(percent - target) <= TOLERANCE_PCT, "utilization",
                         f"{percent:.1f}% of the core at the floorplan with scan flops, target {target:.0f}%")
        else:
            print(f"INFO  utilization at {stage:<14} {percent:.1f}% of the core ({core_area:.0f} um2)")


def keep_outs(report, settings, placed, sizes):
    dbu = placed["dbu"]
    halo_x, halo_y = float(settings["MACRO_ROWS_HALO_X"]), float(settings["MACRO_ROWS_HALO_Y"])
    macros = [box_of(c, sizes, dbu) for c in placed["components"].values()
              if c["master"] in sizes and sizes[c["master"]][1] > 10]
    bad = 0
    for x, y, sites, step in placed["rows"]:
        row = (x / dbu, y / dbu, (x + sites * step) / dbu, y / dbu + 0.27)
        for box in macros:
            grown = (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
            if overlaps(row, grown):
                bad += 1
    report.check(bad == 0 and macros, "keep-outs",
                 f"{len(macros)} macros, {bad} rows inside a {halo_x:g} x {halo_y:g} um halo")


def partition_macros(report, placed, sizes):
    dbu = placed["dbu"]
    die = [v / dbu for v in placed["die"]]
    memories = sorted((c["x"], name, c) for name, c in placed["components"].items()
                      if c["master"] == "fakeram_256x128")
    ok = len(memories) == 6
    for index, (_, name, component) in enumerate(memories):
        expected = "N" if index % 2 == 0 else "FN"
        box = box_of(component, sizes, dbu)
        ok = ok and component["orient"] == expected and die[3] - box[3] < 2.0
        if index % 2 == 1:
            left = box_of(memories[index - 1][2], sizes, dbu)
            ok = ok and abs(left[2] - box[0]) < 0.01
    report.check(ok, "channel memory macros",
                 f"{len(memories)} in back-to-back pairs along the far edge, pins facing the channels")

    buffers = [(name, c) for name, c in placed["components"].items() if c["master"] == "fakeram7_64x256"]
    lanes = {match.group(1) for name, _ in buffers for match in [re.search(r"u_lane([01])", name)] if match}
    ok = len(buffers) == 2 * len(lanes) and "0" in lanes
    for name, component in buffers:
        box = box_of(component, sizes, dbu)
        if "u_lane0" in name:
            ok = ok and component["orient"] == "FN" and box[0] - die[0] < 2.0
        elif "u_lane1" in name:
            ok = ok and component["orient"] == "N" and die[2] - box[2] < 2.0
        else:
            ok = False
        ok = ok and box[1] - die[1] < 60.0
    report.check(ok, "lane buffer macros",
                 f"{len(buffers)} for {len(lanes)} lanes on the lanes' outer edges near the pin edge, pins facing the lane")


def top_macros(report, placed, sizes):
    dbu = placed["dbu"]
    die = [v / dbu for v in placed["die"]]
    partitions = [(name, c) for name, c in placed["components"].items() if c["master"] == "mdet_part"]
    ok = len(partitions) == 4
    for name, component in partitions:
        box = box_of(component, sizes, dbu)
        north = box[3] > (die[3] / 2)
        ok = ok and component["orient"] == ("N" if north else "FS")
    report.check(ok, "partition orientation", f"{len(partitions)} partitions, north R0 and south MX")

    delay = [(name, c) for name, c in placed["components"].items() if c["master"] == "fakeram_256x64"]
    ok = len(delay) == 4
    for name, component in delay:
        box = box_of(component, sizes, dbu)
        ok = ok and component["orient"] == "N" and die[2] - box[2] < 35.0
    report.check(ok, "delay buffer macros", f"{len(delay)} in the east column, pins facing west")


def pin_sides(report, level, settings, placed, sizes):
    dbu = placed["dbu"]
    die = [v / dbu for v in placed["die"]]
    misplaced = []
    signals = {name: pin for name, pin in placed["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    middle = (die[0] + die[2]) / 2
    if level == "mdet_part":
        for name, pin in signals.items():
            x, y = pin["x"] / dbu, pin["y"] / dbu
            if y > 1.0:
                misplaced.append(name)
            elif name == "clk":
                if abs(x - middle) > 2.0:
                    misplaced.append(name)
            elif (pin["direction"] == "INPUT") != (x < middle):
                misplaced.append(name)
        rule = "spine edge, inputs west, outputs east, clock in the middle"
    else:
        partition_width = sizes["mdet_part"][0]
        channel_left = float(settings["WEST_COLUMN"]) + partition_width
        channel_right = channel_left + float(settings["CHANNEL"])
        for name, pin in signals.items():
            x, y = pin["x"] / dbu, pin["y"] / dbu
            base = name.split("[")[0]
            if base.startswith(("rxv_", "chest_")):
                ok = x < 1.0
            elif base.startswith("llr_"):
                ok = x > die[2] - 1.0
            else:
                ok = y < 1.0 and channel_left - 1.0 <= x <= channel_right + 1.0
                if base in ("clk", "rst_n"):
                    ok = ok and abs(x - (channel_left + channel_right) / 2) < 2.0
            if not ok:
                misplaced.append(name)
        rule = "vectors and estimates west, soft bits east, the rest south in the channel"
    report.check(not misplaced and signals, "pin sides",
                 f"{len(signals)} pins: {rule}" + (f"; misplaced {misplaced[:5]}" if misplaced else ""))


def routing_layers(report, level, settings, placed):
    expected = "M6" if level == "mdet_part" else "M7"
    top_layer = settings.get("MAX_ROUTING_LAYER")
    report.check(top_layer == expected, "routing layers",
                 f"signal layers up to {top_layer}, required {expected}")
    layer_number = int(expected[1:])
    high = [name for name, pin in placed["pins"].items()
            if pin["use"] not in ("POWER", "GROUND") and any(int(l[1:]) > layer_number for l in pin["layers"])]
    report.check(not high, "signal pin layers", f"no signal pin above {expected}" + (f"; found {high[:5]}" if high else ""))
    if level == "mdet_part":
        supply = {name: pin["layers"] for name, pin in placed["pins"].items() if pin["use"] in ("POWER", "GROUND")}
        ok = set(supply) == {"VDD", "VSS"} and all(layers == {"M6"} for layers in supply.values())
        report.check(ok, "supply pins", f"VDD and VSS pins on M6 only: {dict((k, sorted(v)) for k, v in supply.items())}")
    else:
        layers = placed["special_layers"]
        ok = {"M7", "M8", "M9"} <= layers and settings.get("SUPPLY_TOP_LAYER") == "M9"
        report.check(ok, "supply layers", f"grid on {sorted(layers, key=lambda l: int(l[1:]))}, straps up to M9")


def slvt_share(report, placed):
    cells = [c["master"] for c in placed["components"].values()
             if "_ASAP7_75t_" in c["master"] and not PHYSICAL.match(c["master"])]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    percent = 100.0 * slvt / max(1, len(cells))
    report.check(percent <= SLVT_LIMIT_PCT, "SLVT share", f"{percent:.1f}% of {len(cells)} cells, at most {SLVT_LIMIT_PCT:.0f}%")


def scan_chains(report, level, settings, placed):
    loads = defaultdict(list)
    net_of = {}
    for net, terms in placed["nets"].items():
        for instance, pin in terms:
            net_of[(instance, pin)] = net
            loads[net].append((instance, pin))
    components = placed["components"]

    def successors(net):
        found, seen, frontier = [], set(), [net]
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in loads[current]:
                if instance == "PIN":
                    if pin.startswith("scan_out["):
                        found.append(("port", pin))
                    continue
                master = components[instance]["master"]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", instance))
                elif master == "mdet_part" and pin.startswith("scan_in["):
                    found.append(("partition", (instance, pin)))
                elif PASS_THROUGH.match(master) and pin == "A":
                    output = net_of.get((instance, "Y"))
                    if output:
                        frontier.append(output)
        return found

    chains = int(settings["SCAN_CHAINS"])
    flops = {name for name, c in components.items() if SCAN_FLOP.match(c["master"])}
    visited = set()
    lengths = []
    problems = []
    first_stage, second_stage = settings["SCAN_SYNC_STAGES"].split()
    synchronizers = {name: name.replace(first_stage, second_stage) for name in flops
                     if first_stage in name and name.replace(first_stage, second_stage) in flops}
    for chain in range(chains):
        port = f"scan_in[{chain}]"
        net = net_of.get(("PIN", port))
        length, last, ended = 0, None, False
        while net and not ended:
            steps = successors(net)
            if len(steps) != 1:
                problems.append(f"chain {chain} branches or stops after {last or port} ({len(steps)} successors)")
                break
            kind, item = steps[0]
            if kind == "flop":
                if item in visited:
                    problems.append(f"chain {chain} revisits {item}")
                    break
                if last in synchronizers and item != synchronizers[last]:
                    problems.append(f"chain {chain} leaves synchronizer stage {last} for {item}")
                visited.add(item)
                length += 1
                last = item
                net = net_of.get((item, "QN"))
            elif kind == "partition":
                instance, pin = item
                net = net_of.get((instance, pin.replace("scan_in", "scan_out")))
                length += 0
            else:
                ended = item == f"scan_out[{chain}]"
                if not ended:
                    problems.append(f"chain {chain} ends on {item}")
        if not ended and not any(p.startswith(f"chain {chain} ") for p in problems):
            problems.append(f"chain {chain} does not reach scan_out[{chain}]")
        if last in synchronizers:
            problems.append(f"chain {chain} ends on a synchronizer's first stage {last}")
        lengths.append(length)
    missing = len(flops - visited)
    report.check(not problems and missing == 0, "scan chains",
                 f"{chains} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
                 f"{missing} of {len(flops)} scan flops outside them, {len(synchronizers)} synchronizers in step"
                 + (f"; {problems[:3]}" if problems else ""))

    enable = settings.get("SCAN_ENABLE_PORT", "scan_en")
    start = net_of.get(("PIN", enable))
    reached, seen, frontier, widest = set(), set(), [start] if start else [], 0
    while frontier:
        current = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        widest = max(widest, len(loads[current]))
        for instance, pin in loads[current]:
            if instance == "PIN":
                continue
            master = components[instance]["master"]
            if SCAN_FLOP.match(master) and pin == "SE":
                reached.add(instance)
            elif PASS_THROUGH.match(master) and pin == "A" and net_of.get((instance, "Y")):
                frontier.append(net_of[(instance, "Y")])
    report.check(reached == flops and len(seen) > 1, "scan enable tree",
                 f"{len(reached)} of {len(flops)} SE pins over {len(seen)} nets, widest {widest} pins")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["mdet_part", "shrike_mdet"])
    parser.add_argument("--floorplan", help="DEF after the scan swap")
    parser.add_argument("--placed", help="DEF after placement")
    parser.add_argument("--build", default="build", help="folder of the flow's results")
    args = parser.parse_args()

    results = os.path.join(args.build, args.level)
    floorplan_def = args.floorplan or os.path.join(results, "2_scan_swap.def")
    placed_def = args.placed or os.path.join(results, "4_place.def")
    settings = read_settings(["flow/settings.tcl", f"flow/{args.level}/settings.tcl"])

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(platform, name + ".lef") for name in ("fakeram_256x128", "fakeram7_64x256", "fakeram_256x64")]
    if args.level == "shrike_mdet":
        lefs.append(os.path.join(args.build, "mdet_part", "views", "mdet_part.lef"))
    for path in lefs + [floorplan_def, placed_def]:
        if not os.path.exists(path):
            print(f"FAIL  missing input {path}")
            return 1
    sizes = read_lef_sizes(lefs)

    floorplan = read_def(floorplan_def)
    placed = read_def(placed_def)
    unknown = sorted({c["master"] for c in placed["components"].values() if c["master"] not in sizes})
    if unknown:
        print(f"FAIL  masters without a LEF size: {unknown[:5]}")
        return 1

    report = Report()
    unplaced = [name for name, c in placed["components"].items() if c["status"] == "UNPLACED"]
    report.check(not unplaced, "placed", f"{len(placed['components'])} instances, {len(unplaced)} unplaced")
    if args.level == "mdet_part":
        utilization(report, args.level, settings, floorplan, placed, sizes)
        partition_macros(report, placed, sizes)
    else:
        top_macros(report, placed, sizes)
    keep_outs(report, settings, placed, sizes)
    pin_sides(report, args.level, settings, placed, sizes)
    routing_layers(report, args.level, settings, placed)
    slvt_share(report, placed)
    scan_chains(report, args.level, settings, placed)

    print(f"{args.level}: {'FLOORPLAN CHECK PASS' if report.failures == 0 else f'FLOORPLAN CHECK FAIL ({report.failures})'}")
    return 0 if report.failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
