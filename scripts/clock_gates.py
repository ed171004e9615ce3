#!/usr/bin/env python3
# Clock gate groups of a synthesized netlist
"""Reads Yosys JSON netlists around the clockgate pass.

exclude: lists the registers with an enable whose combinational fan-in reaches a data input port, as a Yosys
selection file, so that synthesis leaves them ungated.
report: lists each inserted gate with its clock, enable and registers, and writes a Yosys script that names each
gate after its registers.
"""

import argparse
import collections
import json
import os
import re
import sys

# Ports that never reach an enable in function: the clocks, and the scan and test controls, which are held in
# functional mode
STATIC_INPUTS = {"ref_clk", "net_clk", "reg_clk", "scan_en", "scan_in", "test_mode"}
GATE = "ICGx1_ASAP7_75t_R"


def is_register(cell_type):
    return cell_type.startswith("$_") and "DFF" in cell_type


def net_names(module):
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in names or (names[bit][0] == "$" and name[0] != "$")):
                names[bit] = name
    return names


def exclude(args):
    module = json.load(open(args.netlist))["modules"][args.top]

    # Mark the data input ports' bits
    port_bits = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input" and name not in STATIC_INPUTS:
            for bit in port["bits"]:
                if isinstance(bit, int):
                    port_bits[bit] = name

    # Map each bit to the inputs of the combinational cell that drives it
    drivers = {}
    for cell in module["cells"].values():
        kind = cell["type"]
        if is_register(kind) or not kind.startswith("$_"):
            continue
        inputs = [bit for port, bits in cell["connections"].items()
                  if cell["port_directions"][port] == "input" for bit in bits if isinstance(bit, int)]
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "output":
                for bit in bits:
                    drivers[bit] = inputs

    # Find the ports in each enable's combinational fan-in
    reached = {}

    def ports_of(bit):
        if bit in reached:
            return reached[bit]
        found = set()
        stack = [bit]
        seen = {bit}
        while stack:
            current = stack.pop()
            if current in port_bits:
                found.add(port_bits[current])
            for source in drivers.get(current, []):
                if source not in seen:
                    seen.add(source)
                    stack.append(source)
        reached[bit] = found
        return found

    excluded = collections.defaultdict(list)
    for name, cell in module["cells"].items():
        if not is_register(cell["type"]) or "E" not in cell["connections"]:
            continue
        enable = cell["connections"]["E"][0]
        if not isinstance(enable, int):
            continue
        ports = ports_of(enable)
        if ports:
            excluded[tuple(sorted(ports))].append(name)

    with open(args.selection, "w") as selection:
        for ports, cells in sorted(excluded.items()):
            for cell in sorted(cells):
                selection.write(f"{args.top}/{cell}\n")
    total = sum(len(cells) for cells in excluded.values())
    print(f"clock_gates: {total} registers keep their enable multiplexer, since their enable comes from an input port")
    for ports, cells in sorted(excluded.items()):
        prefix = os.path.commonprefix([cell.split("$")[0] for cell in cells])
        print(f"clock_gates:   {len(cells):5d} {prefix or '(mixed)'}* from {', '.join(ports)}")


def gate_name(prefix, used):
    # Cut the registers' common prefix back to a whole name or index
    base = prefix.split("$")[0]
    if base.count("[") > base.count("]"):
        base = base[:base.rfind("[")]
    base = re.sub(r"[._]+$", "", base)
    base = re.sub(r"[^A-Za-z0-9_.\[\]]", "_", base)
    base = f"{base}.clock_gate" if base else "clock_gate"
    name = base
    index = 1
    while name in used:
        name = f"{base}_{index}"
        index += 1
    used.add(name)
    return name


def report(args):
    design = json.load(open(args.netlist))["modules"]
    lines = []
    renames = []
    totals = collections.Counter()
    gates = collections.Counter()
    for module_name, module in sorted(design.items()):
        cells = module.get("cells", {})
        if not any(cell["type"] == GATE for cell in cells.values()):
            continue
        names = net_names(module)
        loads = collections.defaultdict(list)
        for name, cell in cells.items():
            if is_register(cell["type"]):
                loads[cell["connections"]["C"][0]].append(name)
        used = set()
        for name, cell in sorted(cells.items()):
            if cell["type"] != GATE:
                continue
            registers = sorted(loads[cell["connections"]["GCLK"][0]])
            if not registers:
                sys.exit(f"clock_gates: {name} drives no register")
            prefix = os.path.commonprefix([register.split("$")[0] for register in registers])
            clock = names.get(cell["connections"]["CLK"][0], "?")
            instance = module_name.split("$", 1)[1].split(".", 1)[1] if "$" in module_name else ""
            if instance:
                clock = f"{instance}/{clock}"
            enable = names.get(cell["connections"]["ENA"][0], "?")
            new_name = gate_name(prefix, used)
            renames.append(f"cd {module_name}\nrename {name} {new_name}\ncd ..\n")
            totals[clock] += len(registers)
            gates[clock] += 1
            shown = f"{instance}.{new_name}" if instance else new_name
            lines.append((clock, shown, len(registers), enable, registers[0], registers[-1]))

    with open(args.out, "w") as out:
        out.write("# Clock gates inserted by synthesis, written by scripts/clock_gates.py\n")
        out.write(f"{'clock':10s} {'gate':56s} {'registers':>9s}  enable, first and last register\n")
        for clock, name, count, enable, first, last in lines:
            out.write(f"{clock:10s} {name:56s} {count:9d}  {enable} | {first} .. {last}\n")
        for clock in sorted(totals):
            out.write(f"total {clock}: {gates[clock]} gates, {totals[clock]} registers\n")
    with open(args.rename, "w") as script:
        script.writelines(renames)
    for clock in sorted(totals):
        print(f"clock_gates: {clock}: {gates[clock]} gates of {totals[clock]} registers")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    find = commands.add_parser("exclude")
    find.add_argument("netlist")
    find.add_argument("selection")
    find.add_argument("--top", required=True)
    listing = commands.add_parser("report")
    listing.add_argument("netlist")
    listing.add_argument("out")
    listing.add_argument("rename")
    args = parser.parse_args()
    {"exclude": exclude, "report": report}[args.command](args)


if __name__ == "__main__":
    main()
