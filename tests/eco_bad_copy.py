#!/usr/bin/env python3
"""Bad copies of an ECO's netlist and DEF"""
import argparse
import re
import sys


def report(message):
    print(f"eco-bad-copy: {message}", flush=True)


def fail(message):
    print(f"eco-bad-copy: FAILED: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "


# Instances of a structural netlist: (start, end, master, name) for each statement
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def move_pin(arguments):
    """Move one pin of one instance to another net."""
    text = open(arguments.source).read()
    body = text[text.index(";") + 1:]
    offset = len(text) - len(body)
    found = []
    for match in INSTANCE.finditer(body):
        master, name = match.group(1), match.group(2).lstrip("\\").strip()
        if master in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        if arguments.instance and not re.search(arguments.instance, name):
            continue
        for pin in PIN.finditer(match.group(3)):
            net = pin.group(2).lstrip("\\").strip()
            if arguments.pin and pin.group(1) != arguments.pin:
                continue
            if arguments.on and net != arguments.on:
                continue
            if pin.group(1) in ("H", "L") and master.startswith("TIE"):
                continue
            start = offset + match.start(3) + pin.start()
            found.append((name, pin.group(1), net, start, offset + match.start(3) + pin.end()))
    if len(found) != 1:
        shown = ", ".join(f"{name}.{pin} on {net}" for name, pin, net, *_ in found[:5])
        fail(f"{len(found)} pins match in {arguments.source}, one expected{': ' + shown if shown else ''}")
    name, pin, net, start, end = found[0]
    if net == arguments.to:
        fail(f"{name}.{pin} is on {net} already")
    text = text[:start] + f".{pin}({verilog_name(arguments.to)})" + text[end:]
    open(arguments.copy, "w").write(text)
    report(f"{name}.{pin} moved from {net} to {arguments.to} in {arguments.copy}")


def touched_nets(path):
    names = set()
    for line in open(path):
        words = line.split()
        if words:
            names.add((words[0] if len(words) == 1 else words[1]).replace("\\", ""))
    return names


def move_wire(arguments):
    """Move the first segment on a layer of the first regular net that the ECO did not touch."""
    text = open(arguments.source).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    touched = touched_nets(arguments.touched)
    segment = re.compile(rf"(NEW|ROUTED|FIXED) {arguments.layer} \( (-?\d+) (-?\d+|\*)( -?\d+)? \) \( (-?\d+|\*) ")
    position = start
    while True:
        head = text.find("\n    - ", position, end)
        if head < 0:
            fail(f"no untouched net has a {arguments.layer} segment in {arguments.source}")
        tail = text.find(";", head)
        name = text[head + 7:].split(None, 1)[0].replace("\\", "")
        match = segment.search(text, head, tail)
        if match and name not in touched:
            break
        position = tail
    edits = [(match.start(2), match.end(2), int(match.group(2)) + arguments.shift)]
    if match.group(5) != "*":
        edits.append((match.start(5), match.end(5), int(match.group(5)) + arguments.shift))
    for first, last, value in reversed(edits):
        text = text[:first] + str(value) + text[last:]
    open(arguments.copy, "w").write(text)
    report(f"{name}: {arguments.layer} segment at x {match.group(2)} moved by {arguments.shift} in {arguments.copy}")


def copy_cell(arguments):
    """Add a copy of the first component whose name matches, beside it and under a new name."""
    text = open(arguments.source).read()
    match = re.search(rf"^ *- ({arguments.pattern}) .*$", text, re.M)
    if not match:
        fail(f"no component matches {arguments.pattern} in {arguments.source}")
    count = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    name = match.group(1)
    line = match.group(0).replace(f"- {name} ", f"- {name}_copy ", 1)
    text = text[:match.end()] + "\n" + line + text[match.end():]
    text = text.replace(count.group(0), f"COMPONENTS {int(count.group(1)) + 1} ;", 1)
    open(arguments.copy, "w").write(text)
    report(f"{name} copied as {name}_copy in {arguments.copy}")


def main():
    parser = argparse.ArgumentParser(description="Write a bad copy of an ECO's netlist or DEF.")
    commands = parser.add_subparsers(dest="command", required=True)
    pin = commands.add_parser("pin", help="move exactly one matching pin of the netlist to another net")
    pin.add_argument("source")
    pin.add_argument("copy")
    pin.add_argument("--to", required=True, help="net that the pin moves to")
    pin.add_argument("--on", help="net that the pin is on now")
    pin.add_argument("--pin", help="pin name")
    pin.add_argument("--instance", help="regular expression of the instance name")
    wire = commands.add_parser("wire", help="move one routed segment of a net that the ECO did not touch")
    wire.add_argument("source")
    wire.add_argument("copy")
    wire.add_argument("--layer", required=True)
    wire.add_argument("--shift", type=int, default=80, help="DEF units along x")
    wire.add_argument("--touched", required=True, help="touched-nets file of the ECO")
    cell = commands.add_parser("cell", help="add a copy of a component")
    cell.add_argument("source")
    cell.add_argument("copy")
    cell.add_argument("--pattern", required=True, help="regular expression of the component name")
    arguments = parser.parse_args()
    {"pin": move_pin, "wire": move_wire, "cell": copy_cell}[arguments.command](arguments)


if __name__ == "__main__":
    main()
