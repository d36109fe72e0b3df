#!/usr/bin/env python3
# ============================================================================
# scan_trace.py : scan chain lengths and inversion from a netlist
# ============================================================================

import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", re.M)
SCAN_FLOP = re.compile(r"^SDFH\w+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINVDC)\w*_ASAP7_75t_\w+$")
SKIPPED = {"module", "input", "output", "wire", "assign", "inout"}


def net_name(text):
    text = text.strip()
    return text if not text.startswith("\\") else text.split()[0]


def bits(text):
    """Nets of a connection, least significant bit first."""
    text = text.strip()
    if text.startswith("{"):
        return [net_name(item) for item in reversed(text[1:-1].split(","))]
    return [net_name(text)]


def read_netlist(path, module):
    """Drivers of nets and the instances of one module's body."""
    text = open(path).read()
    start = re.search(rf"^module\s+{re.escape(module)}\b", text, re.M)
    if not start:
        sys.exit(f"scan_trace: no module {module} in {path}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    drivers = {}
    instances = {}
    flops = 0
    for match in STATEMENT.finditer(body):
        master, name = match.group(1), net_name(match.group(2))
        if master in SKIPPED:
            continue
        pins = {pin: bits(value) for pin, value in CONNECTION.findall(match.group(3))}
        instances[name] = (master, pins)
        if SCAN_FLOP.match(master):
            flops += 1
            if "QN" in pins:
                drivers[pins["QN"][0]] = name
        elif (BUFFER.match(master) or INVERTER.match(master)) and "Y" in pins:
            drivers[pins["Y"][0]] = name
        elif "scan_out" in pins:
            for index, net in enumerate(pins["scan_out"]):
                drivers[net] = (name, index)
    for target, source in ASSIGN.findall(body):
        drivers[net_name(target)] = ("assign", net_name(source))
    return drivers, instances, flops


def trace(drivers, instances, chain, partitions):
    """Flops, inversion, partition chains and own flops, from scan_out back to scan_in."""
    net, flops, inverted, visited, through, own = f"scan_out[{chain}]", 0, 0, set(), [], 0
    while net != f"scan_in[{chain}]":
        if net in visited:
            raise ValueError(f"chain {chain} loops at {net}")
        visited.add(net)
        driver = drivers.get(net)
        if driver is None:
            raise ValueError(f"chain {chain}: net {net} has no buffer, inverter, scan flop or partition driver")
        if isinstance(driver, tuple) and driver[0] == "assign":
            net = driver[1]
            continue
        if isinstance(driver, tuple):
            name, index = driver
            master, pins = instances[name]
            if master not in partitions:
                raise ValueError(f"chain {chain}: {name} ({master}) has no traced chains")
            length, invert = partitions[master][index]
            flops += length
            inverted ^= invert
            through.append(f"{name}:{index}")
            net = pins["scan_in"][index]
            continue
        master, pins = instances[driver]
        if SCAN_FLOP.match(master):
            flops += 1
            own += 1
            inverted ^= 1
            net = pins["SI"][0]
        else:
            inverted ^= 1 if INVERTER.match(master) else 0
            net = pins["A"][0]
    return flops, inverted, through, own


def trace_module(path, module, chains, partitions):
    drivers, instances, total = read_netlist(path, module)
    results = [trace(drivers, instances, chain, partitions) for chain in range(chains)]
    outside = total - sum(result[3] for result in results)
    if outside != 0:
        raise ValueError(f"{module}: {outside} of {total} scan flops lie outside the chains")
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--partition", nargs=3, metavar=("NETLIST", "MODULE", "CHAINS"),
                        help="hardened partition instantiated by the level")
    parser.add_argument("--out", required=True, help="plusargs for the testbench")
    args = parser.parse_args()

    partitions = {}
    try:
        if args.partition:
            path, module, chains = args.partition
            partitions[module] = [result[:2] for result in trace_module(path, module, int(chains), {})]
        results = trace_module(args.netlist, args.top, args.chains, partitions)
    except (ValueError, KeyError) as error:
        sys.exit(f"scan_trace: {error}")

    with open(args.out, "w") as out:
        for chain, (length, inverted, through, _) in enumerate(results):
            out.write(f"+scan_length{chain}={length} +scan_invert{chain}={inverted}\n")
            print(f"scan_trace: {args.top} chain {chain}: {length} flops, "
                  f"{'inverting' if inverted else 'not inverting'}"
                  f"{', through ' + ' '.join(through) if through else ''}")


if __name__ == "__main__":
    main()
