#!/usr/bin/env python3
"""Break down a kept-hierarchy synthesis of the top by unit and by kind of cell."""
import re
import sys
from collections import defaultdict

stat_path, registers_path = sys.argv[1], sys.argv[2]


def sections(path):
    """Yield each module's path and its local cell lines from a Yosys stat report."""
    name, lines = None, []
    for line in open(path):
        match = re.match(r"^=== (.+) ===", line)
        if match:
            if name:
                yield name, lines
            name, lines = match.group(1), []
        elif name:
            lines.append(line)
    if name:
        yield name, lines


def unit_of(name):
    """Name the top-level unit that a module instance belongs to."""
    if "$" not in name:
        return name
    path = name.split("$", 1)[1]
    parts = path.split(".")
    return parts[1] if len(parts) > 1 else parts[0]


def kind_of(name):
    module = name.split("$", 1)[0]
    if module.startswith("scu_async_fifo"):
        return "fifo"
    if module.startswith(("scu_modmul", "scu_modadd", "scu_modsub")):
        return "arithmetic"
    return "other"


# Count cells, registers and gates of each unit from the mapped netlist
cells = defaultdict(lambda: defaultdict(int))
for name, lines in sections(stat_path):
    if name == "design hierarchy":
        continue
    unit, kind = unit_of(name), kind_of(name)
    for line in lines:
        match = re.match(r"^\s+(\d+)\s+\S+\s+(\S+)$", line)
        if not match:
            continue
        count, cell = int(match.group(1)), match.group(2)
        if cell == "cells":
            cells[unit]["cells"] += count
            cells[unit][kind] += count
        elif "DFF" in cell:
            cells[unit]["registers"] += count
        elif cell.startswith("ICG"):
            cells[unit]["gates"] += count

# Count registers that have an enable, before clock gating
for name, lines in sections(registers_path):
    if name == "design hierarchy":
        continue
    unit = unit_of(name)
    for line in lines:
        match = re.match(r"^\s+(\d+)\s+(\$_\S*DFF\S*)$", line)
        if match and "E" in match.group(2).split("_")[1]:
            cells[unit]["enabled"] += int(match.group(1))

# Print the table, largest unit first
columns = ["cells", "registers", "enabled", "gates", "fifo", "arithmetic", "other"]
print(f"{'unit':<16}" + "".join(f"{column:>11}" for column in columns))
total = defaultdict(int)
for unit in sorted(cells, key=lambda unit: -cells[unit]["cells"]):
    print(f"{unit:<16}" + "".join(f"{cells[unit][column]:>11,}" for column in columns))
    for column in columns:
        total[column] += cells[unit][column]
print(f"{'total':<16}" + "".join(f"{total[column]:>11,}" for column in columns))
