# ============================================================================
# power_units.py : workload power of a power run, summed by unit
# ============================================================================

import argparse, collections, json, math, re, sys, tomllib

HEAD = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
INST = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
NET = re.compile(r"\\\S+|(?<!['\w])[A-Za-z_][\w$]*(?:\[\d+\])?")
OUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rd_out"}
NUMBER = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?")
SEQ = re.compile(r"(DFF|SDF|ICG|DHL|DLL|ASYNC_DFF)")
COPIES = "(partition copies)"
SPARES = "(spares)"
FIGURES = {"power_mw": "total", "macro_power_mw": "macro", "sequential_power_mw": "registers", "clock_power_mw": "clock",
           "combinational_power_mw": "other", "leakage_power_mw": "leakage"}
COLS = ["macro", "registers", "clock", "other", "leakage", "total"]
fail = lambda text: sys.exit(f"power_units: FAIL  {text}")


def read_table(path):
    """[(instance, cell, leakage W, total W)], or a failure on the first line that does not read."""
    lines = open(path).read().splitlines()
    if len(lines) < 2 or lines[0].split("\t") != HEAD:
        fail(f"{path}: empty, no rows, or a header other than: {' '.join(HEAD)}")
    for number, row in enumerate(rows := [line.split("\t") for line in lines[1:]], 2):
        if len(row) != 6 or not all(NUMBER.fullmatch(x) for x in row[2:]):
            fail(f"{path}:{number}: not an instance, a cell and 4 numbers: {lines[number - 1][:100]!r}")
    return [(row[0], row[1], float(row[4]), float(row[5])) for row in rows]


# A named cell belongs to its first DEPTH levels of hierarchy, and a spare
# cell (spare_*) to the spares, before any vote. An anonymous cell takes the
# majority unit of the mapped loads on its outputs, else of any cell on its
# nets, breadth first from the named ones. A clock or hold buffer that serves
# mainly spare flops is thus counted with the spares, as their cost. A clock-tree cell is neither
# register nor macro, and is named clkbuf* or clkload* or drives a clknet*
# net or a clock pin.
def read_netlist(path, depth):
    """{instance: unit}, the clock-tree cells, the cells without signal pins."""
    cells, on_net, clock_nets = {}, collections.defaultdict(list), set()
    for master, name, body in INST.findall(open(path).read()):
        name, pins = name.replace("\\", ""), [(pin, net) for pin, text in PIN.findall(body) for net in NET.findall(text)]
        for pin, net in pins:
            on_net[net].append(name)
        clock_nets |= {net for pin, net in pins if pin in ("CLK", "clk") or net.startswith("clknet")}
        if master != "module":
            cells[name] = (master, pins)
    unit = {n: ".".join(n.split(".")[:-1][:depth]) or "(own logic)" for n in cells if "." in n or "$" in n}
    unit |= {n: COPIES for n, (m, _) in cells.items() if not re.search(r"_ASAP7_|^fakeram", m)}
    unit |= {n: SPARES for n in cells if n.startswith("spare_")}
    clock = {n for n, (m, pins) in cells.items() if not SEQ.match(m) and not m.startswith("fakeram")
             and (n.startswith(("clkbuf", "clkload")) or any(p in OUTS and net in clock_nets for p, net in pins))}
    todo = {n for n, (_, pins) in cells.items() if n not in unit and pins}
    vote = lambda n, loads_only: collections.Counter(unit[o] for p, net in cells[n][1] if p in OUTS or not loads_only
                                                     for o in on_net[net] if unit.get(o, COPIES) != COPIES)
    for loads_only in (True, False):  # each round votes with the units of the rounds before
        while new := {n: votes.most_common(1)[0][0] for n in todo if (votes := vote(n, loads_only))}:
            unit |= new
            todo -= new.keys()
    return unit, clock, {n for n, (_, pins) in cells.items() if not pins}


def units(tsv, netlist, depth):
    """{unit: Counter of cells and mW by column}, and the rows."""
    rows = read_table(tsv)
    unit, clock, pinless = read_netlist(netlist, depth)
    sums = collections.defaultdict(collections.Counter)
    for name, master, leak, total in rows:
        key = unit.get(name) or ("(no signal pins)" if name in pinless else "(unmapped)")
        kind = "macro" if master.startswith("fakeram") or key == COPIES else \
            "registers" if SEQ.match(master) else "clock" if name in clock else "other"
        sums[key].update({"cells": 1, kind: total * 1e3, "leakage": leak * 1e3, "total": total * 1e3})
    sums["total"] = collections.Counter({c: sum(s[c] for s in list(sums.values())) for c in ["cells"] + COLS})
    if abs(sums["total"]["total"] - (file_mw := sum(row[3] for row in rows) * 1e3)) > 1e-3:
        fail(f"{tsv}: the units sum to {sums['total']['total']:.6f} mW, the file to {file_mw:.6f} mW")
    return sums, rows


def grid(head, rows):
    """reStructuredText grid table."""
    text = [[f"{x:.3f}" if isinstance(x, float) else str(x) for x in row] for row in [head] + rows]
    width = [max(len(row[i]) for row in text) for i in range(len(head))]
    rule = lambda c: "+" + "+".join(c * (w + 2) for w in width) + "+"
    line = lambda row: "| " + " | ".join(x.ljust(w) if i == 0 else x.rjust(w) for i, (x, w) in enumerate(zip(row, width))) + " |"
    return "\n".join([rule("-"), line(text[0]), rule("=")] + [part for row in text[1:] for part in (line(row), rule("-"))])


def main():
    cli = argparse.ArgumentParser(description="Power of a power run's instances.tsv, summed by unit, in mW.")
    cli.add_argument("tsv")
    cli.add_argument("netlist", help="the level's final.v")
    cli.add_argument("--depth", type=int, default=2)
    cli.add_argument("--compare", nargs=2, metavar=("OTHER_TSV", "OTHER_NETLIST"), help="another build, e.g. a release")
    cli.add_argument("--report", help="the run's report.json: its power_mw must agree within 0.5 %%")
    cli.add_argument("--limits", help="the level's limits.toml, whose power.macro_mw the report adds per macro")
    cli.add_argument("--block", action="append", default=[], metavar="MASTER=REPORT", help="a hardened block's own report.json")
    args = cli.parse_args()
    sums, rows = units(args.tsv, args.netlist, args.depth)
    order = sorted(sums, key=lambda u: (u == "total", -sums[u]["total"]))
    print(f"Power by unit (mW), {args.tsv}\n")
    print(grid(["unit", "cells"] + COLS, [[u, sums[u]["cells"]] + [float(sums[u][c]) for c in COLS] for u in order])
          + "\n\nmacro + registers + clock + other = total; leakage is a part of them")
    if args.compare:
        other, _ = units(*args.compare, args.depth)
        both = sorted(sums.keys() | other.keys(), key=lambda u: (u == "total", -max(sums[u]["total"], other[u]["total"])))
        print(f"\nDifference by unit (mW), this run less {args.compare[0]}\n")
        print(grid(["unit", "cells", "cells other", "total", "total other", "difference"], [[u, sums[u]["cells"], other[u]["cells"]]
                   + [float(x) for x in (sums[u]["total"], other[u]["total"], sums[u]["total"] - other[u]["total"])] for u in both]))
    if args.report:
        report = json.load(open(args.report)).get("figures", {})
        if not isinstance(report.get("power_mw"), (int, float)) or not report["power_mw"] > 0:
            fail(f"{args.report}: no power_mw figure")
        stated = tomllib.load(open(args.limits, "rb")).get("power", {}).get("macro_mw", {}) if args.limits else {}
        stated |= {m: json.load(open(r))["figures"]["power_mw"] for m, r in (b.split("=", 1) for b in args.block)}
        added = sum(stated.get(master, 0.0) for _, master, _, _ in rows)
        mine = {figure: sums["total"][c] + added * (c in ("total", "macro")) for figure, c in FIGURES.items()}
        print(f"\nThe report's figures, {args.report}, beside this table's;\npower and macro include {added:.3f} mW stated for "
              f"{', '.join(f'{m} ({v:.4g} mW)' for m, v in sorted(stated.items())) or 'no macro'} per copy\n")
        print(grid(["figure", "report", "this table"], [[k, float(report.get(k, math.nan)), float(v)] for k, v in mine.items()]))
        off = abs(mine["power_mw"] - report["power_mw"]) / report["power_mw"] * 100
        if not off <= 0.5:
            fail(f"the total {mine['power_mw']:.3f} mW is {off:.2f} % off the report's {report['power_mw']:.3f} mW (0.5 % at most)")
        print(f"\nPASS  the total {mine['power_mw']:.3f} mW is within {off:.3f} % of the report's power_mw")


if __name__ == "__main__":
    main()
