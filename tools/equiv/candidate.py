#!/usr/bin/env python3
# ============================================================================
# candidate.py : netlist copy for the equivalence check
# ============================================================================

import argparse
import fnmatch
import re
import sys


def fail(message):
    sys.exit(f"candidate: {message}")


# ----------------------------------------------------------------------------
# Verilog pieces
# ----------------------------------------------------------------------------
def closing_paren(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    fail(f"no closing parenthesis after offset {start}")


def instance_span(text, module, name):
    pattern = re.compile(rf"^\s*{re.escape(module)}\s+\\?{re.escape(name)}\s*\(", re.M)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        fail(f"{len(matches)} instances {name} of {module}")
    start = matches[0].end() - 1
    return start, closing_paren(text, start)


def pin_span(text, start, end, pin):
    match = re.compile(rf"\.{re.escape(pin)}\s*\(").search(text, start, end)
    if not match:
        fail(f"no pin {pin} between offsets {start} and {end}")
    open_at = match.end() - 1
    return open_at, closing_paren(text, open_at)


def instances_of(text, module):
    return re.findall(rf"^\s*{re.escape(module)}\s+(\\?\S+)\s*\(", text, re.M)


# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
def drop_output(text, port):
    header = re.search(r"\bmodule\s+\S+\s*\(", text)
    close = closing_paren(text, header.end() - 1)
    ports = [item.strip() for item in text[header.end():close].split(",")]
    if port not in ports:
        fail(f"no port {port} in the module header")
    kept = ",\n    ".join(item for item in ports if item != port)
    text = text[:header.end()] + kept + text[close:]

    declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", re.M)
    text, count = declaration.subn(rf"\1wire\2{port};", text, count=1)
    if count != 1:
        fail(f"no output declaration of {port}")
    return text


def rewire_box_pin(text, reference, module, pin):
    names = instances_of(text, module)
    if not names:
        fail(f"no instance of {module}")
    for name in names:
        ref_start, ref_end = instance_span(reference, module, name.lstrip("\\"))
        ref_open, ref_close = pin_span(reference, ref_start, ref_end, pin)
        source = reference[ref_open + 1:ref_close].strip()
        port = re.fullmatch(r"([A-Za-z_]\w*)(\[\d+(:\d+)?\])?", source)
        if not port or not re.search(rf"^\s*input\s+(\[[^\]]*\]\s*)?{port.group(1)}\s*;", text, re.M):
            fail(f"{name}.{pin} is joined to {source} in the reference, not to an input port")
        start, end = instance_span(text, module, name.lstrip("\\"))
        pin_open, pin_close = pin_span(text, start, end, pin)
        text = text[:pin_open + 1] + source + text[pin_close:]
    return text, len(names)


# The fault test: the first cell of one master, or one named instance, takes
# another master of the same pins.
def swap_cell(text, change):
    old, new = change.split("=")
    match = re.search(rf"^(\s*){re.escape(old)}(\s+)(\\?\S+)", text, re.M)
    if not match:
        match = re.search(rf"^(\s*)\w+(\s+)(\\?{re.escape(old)})\s*\(", text, re.M)
    if not match:
        fail(f"no cell or instance {old} to swap")
    start = match.start() + len(match.group(1))
    master = text[start:match.start(2)]
    print(f"candidate: {match.group(3)} swapped from {master} to {new}")
    return text[:start] + new + text[match.start(2):]


# A changed netlist's spare flops take the names of the synthesized registers
# that they implement, so that the search pairs them as it pairs the rest.
# The proof itself does not rest on the names.
def rename_registers(text, mapping, record):
    instances = {}
    for line in open(record):
        fields = line.rstrip("\n").split("\t")
        if len(fields) >= 3:
            instances[fields[0]] = fields[2]
    for line in open(mapping):
        if not line.strip() or line.startswith("#"):
            continue
        spare, register = line.split()
        if register not in instances:
            fail(f"{register} is not a register of the synthesized netlist")
        pattern = rf"^(\s*\w+\s+){re.escape(spare)}(\s*\()"
        if len(re.findall(pattern, text, re.M)) != 1:
            fail(f"no single instance {spare} to rename")
        text = re.sub(pattern, lambda match: f"{match.group(1)}\\{instances[register]} {match.group(2)}", text, flags=re.M)
        print(f"candidate: {spare} renamed {instances[register]}")
    return text


# Fill, tap and decap cells are dropped by name in the job, so each must be
# free of connections, or a real cell could hide behind the pattern.
def check_dropped(text, patterns):
    count = 0
    for match in re.finditer(r"^\s*([A-Za-z]\w*)\s+\\?\S+\s*\(([^;]*)\)\s*;", text, re.M):
        if any(fnmatch.fnmatch(match.group(1), pattern) for pattern in patterns):
            if match.group(2).strip():
                fail(f"a {match.group(1)} cell has connections")
            count += 1
    return count


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--drop-output", action="append", default=[])
parser.add_argument("--reference")
parser.add_argument("--box-pin", action="append", default=[], help="MODULE/PIN")
parser.add_argument("--dropped-cells", nargs="*", default=[])
parser.add_argument("--swap", help="CELL=NEW_CELL")
parser.add_argument("--rename", help="file of spare instances and the RTL registers that they implement")
parser.add_argument("--registers", help="synthesis's register record, RTL name to instance")
args = parser.parse_args()

text = open(args.netlist).read()
for port in args.drop_output:
    text = drop_output(text, port)
    print(f"candidate: output {port} taken off")

if args.box_pin:
    reference = open(args.reference).read()
    for item in args.box_pin:
        module, pin = item.split("/")
        text, count = rewire_box_pin(text, reference, module, pin)
        print(f"candidate: {pin} of {count} {module} instances joined as in the reference")

if args.dropped_cells:
    print(f"candidate: {check_dropped(text, args.dropped_cells)} unconnected physical cells")

if args.rename:
    text = rename_registers(text, args.rename, args.registers)

if args.swap:
    text = swap_cell(text, args.swap)

open(args.output, "w").write(text)
