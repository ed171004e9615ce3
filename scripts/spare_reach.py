# Spare cell reach
# Usage: openroad -no_init -exit -threads 4 -python scripts/spare_reach.py DATABASE REPORT [LABEL]
import os
import re
import sys

import numpy
import odb

# Distances run between cell centres and are Manhattan, as routing is. A logic cell is every placed standard cell
# that is not physical-only (fill, tap, decap, endcap), not a spare or spare tie, and not a macro. A cell lies
# beyond the limit when the nearest unused spare of at least one kind is farther than the limit.
LIMIT_UM = 30.0
REGION_BIN_UM = 20.0

KINDS = [
    ("flop", "flip-flop"),
    ("nand", "NAND2"),
    ("nor", "NOR2"),
    ("inv", "inverter"),
    ("buf", "buffer"),
    ("aoi", "AOI22"),
]
SPARE_CELL = re.compile(r"^(spare_\d+_\d+)_(flop|nand|nor|inv|buf|aoi)\d+$")
SPARE_TIE = re.compile(r"^(spare_\d+_\d+)_(low|high)$")
PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP")
PHYSICAL_MASTERS = re.compile(r"^(FILL|DECAP|TAPCELL)")
HIERARCHY = re.compile(r"(?<!\\)[./]")


def fail(message):
    sys.stdout.flush()
    sys.exit(f"spare-reach: FAILED, {message}")


def unit_of(name):
    # Clock tree cells sit at the top although their names carry the dotted path of the net they drive
    if name.startswith(("clkbuf_", "clkload")):
        return "(top)"
    parts = HIERARCHY.split(name, maxsplit=1)
    if len(parts) == 1:
        return "(top)"
    return parts[0].replace("\\", "")


if len(sys.argv) < 3:
    fail("usage: spare_reach.py DATABASE REPORT [LABEL]")
database_file, report_file = sys.argv[1], sys.argv[2]
label = sys.argv[3] if len(sys.argv) > 3 else database_file

# Read the database
if not os.path.isfile(database_file):
    fail(f"{database_file} does not exist")
if not os.access(database_file, os.R_OK):
    fail(f"{database_file} is not readable")
print(f"spare-reach: reading {database_file}", flush=True)
database = odb.dbDatabase.create()
odb.read_db(database, database_file)
chip = database.getChip()
block = chip.getBlock() if chip else None
if block is None:
    fail(f"{database_file} holds no block")
microns = block.getDbUnitsPerMicron()

# Sort the placed cells
logic_names = []
logic_centres = []
spares = {kind: [] for kind, _ in KINDS}
groups = set()
left_out = {"physical-only": 0, "macro": 0, "unplaced": 0}
for inst in block.getInsts():
    master = inst.getMaster()
    name = inst.getName()
    if master.isBlock() or not master.isCore():
        left_out["macro"] += 1
        continue
    if master.getType().startswith(PHYSICAL_TYPES) or PHYSICAL_MASTERS.match(master.getName()):
        left_out["physical-only"] += 1
        continue
    if not inst.isPlaced():
        left_out["unplaced"] += 1
        continue
    box = inst.getBBox()
    centre = ((box.xMin() + box.xMax()) / 2 / microns, (box.yMin() + box.yMax()) / 2 / microns)
    tie = SPARE_TIE.match(name)
    if tie:
        groups.add(tie.group(1))
        continue
    spare = SPARE_CELL.match(name)
    if not spare:
        logic_names.append(name)
        logic_centres.append(centre)
        continue
    group, kind = spare.groups()
    groups.add(group)
    low_net = block.findNet(f"{group}_low_net")
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    unused = low_net is not None and len(inputs) > 0 and all(iterm.getNet() == low_net for iterm in inputs)
    spares[kind].append((name, centre, unused))

total_spares = sum(len(cells) for cells in spares.values())
free_spares = sum(unused for cells in spares.values() for _, _, unused in cells)
print(f"spare-reach: {label}: {len(logic_names)} logic cells, {len(groups)} spare groups, "
      f"{free_spares} of {total_spares} spare cells unused", flush=True)
print("spare-reach: left out: " + ", ".join(f"{count} {what}" for what, count in left_out.items()), flush=True)
if not logic_names:
    fail(f"{label} has no placed logic cell")
if not groups:
    fail(f"{label} has no spare group")
for kind, title in KINDS:
    if not any(unused for _, _, unused in spares[kind]):
        fail(f"{label} has no unused {title} spare left ({len(spares[kind])} placed)")

# Measure the nearest unused spare of each kind from every logic cell
logic = numpy.array(logic_centres)
nearest = {}
results = []
for kind, title in KINDS:
    free = [(name, centre) for name, centre, unused in spares[kind] if unused]
    points = numpy.array([centre for _, centre in free])
    distance = numpy.empty(len(logic))
    index = numpy.empty(len(logic), dtype=int)
    for start in range(0, len(logic), 4096):
        chunk = logic[start:start + 4096]
        gaps = numpy.abs(chunk[:, None, 0] - points[None, :, 0]) + numpy.abs(chunk[:, None, 1] - points[None, :, 1])
        index[start:start + 4096] = gaps.argmin(axis=1)
        distance[start:start + 4096] = gaps[numpy.arange(len(chunk)), index[start:start + 4096]]
    worst = int(distance.argmax())
    nearest[kind] = distance
    results.append((title, len(free), len(spares[kind]), distance[worst], logic_names[worst], logic[worst],
                    free[index[worst]][0]))
    print(f"spare-reach: {title}: {len(free)} unused, largest distance {distance[worst]:.1f} um "
          f"at {logic_names[worst]}", flush=True)

# Group the logic beyond the limit by unit
reach = numpy.max(numpy.stack([nearest[kind] for kind, _ in KINDS]), axis=0)
beyond = numpy.nonzero(reach > LIMIT_UM)[0]
units = {}
for i in beyond:
    units.setdefault(unit_of(logic_names[i]), []).append(i)
print(f"spare-reach: {len(beyond)} logic cells beyond {LIMIT_UM:.0f} um of an unused spare of some kind, "
      f"units: {', '.join(sorted(units)) or 'none'}", flush=True)

# Join the bins of those cells into regions
# Bins that touch, corners included, form one region, so cells less than one bin apart always share a region.
bins = {}
for i in beyond:
    key = (int(logic[i][0] // REGION_BIN_UM), int(logic[i][1] // REGION_BIN_UM))
    bins.setdefault(key, []).append(i)
regions = []
seen = set()
for key in sorted(bins):
    if key in seen:
        continue
    seen.add(key)
    queue = [key]
    members = []
    while queue:
        column, row = queue.pop()
        members.extend(bins[(column, row)])
        for step_x in (-1, 0, 1):
            for step_y in (-1, 0, 1):
                neighbour = (column + step_x, row + step_y)
                if neighbour in bins and neighbour not in seen:
                    seen.add(neighbour)
                    queue.append(neighbour)
    regions.append(numpy.array(members))
regions.sort(key=lambda members: -len(members))
print(f"spare-reach: regions of them: {len(regions)}", flush=True)


def box(indices):
    points = logic[indices]
    return "({:.1f}, {:.1f}) to ({:.1f}, {:.1f})".format(*points.min(axis=0), *points.max(axis=0))


# Write the report
lines = [
    f"Spare reach of {label} ({block.getName()}, {database_file})",
    "",
    "Manhattan distance between cell centres, from every placed logic cell to the nearest unused spare of each kind.",
    f"Logic cells: {len(logic_names)}. Spare groups: {len(groups)}. Unused spare cells: {free_spares} of {total_spares}.",
    "",
    f"{'Kind':<10} {'Unused':>11} {'Largest (um)':>13} {'Cells beyond':>13}  {'Cell (centre, um)':<60} "
    "Nearest unused spare",
]
for (kind, _), (title, free_count, count, distance, name, centre, spare) in zip(KINDS, results):
    where = f"{name} ({centre[0]:.1f}, {centre[1]:.1f})"
    far = int((nearest[kind] > LIMIT_UM).sum())
    lines.append(f"{title:<10} {f'{free_count} of {count}':>11} {distance:>13.1f} {far:>13}  {where:<60} {spare}")
lines.append("")
if len(beyond) == 0:
    lines.append(f"No logic cell lies beyond {LIMIT_UM:.0f} um of an unused spare of any kind.")
else:
    lines.append(f"Logic beyond {LIMIT_UM:.0f} um of the nearest unused spare of at least one kind: {len(beyond)} cells.")
    lines.append("")
    lines.append(f"{'Unit':<24} {'Cells':>6} {'Farthest (um)':>14}  Bounding box (um)")
    for unit, indices in sorted(units.items(), key=lambda item: -len(item[1])):
        lines.append(f"{unit:<24} {len(indices):>6} {reach[indices].max():>14.1f}  {box(indices)}")
    lines.append("")
    lines.append(f"Regions ({REGION_BIN_UM:.0f} um bins that touch):")
    lines.append("")
    lines.append(f"{'Bounding box (um)':<34} {'Cells':>6} {'Farthest (um)':>14}  {'Kinds beyond':<48} Units")
    for members in regions:
        kinds = [title for kind, title in KINDS if nearest[kind][members].max() > LIMIT_UM]
        counts = {}
        for i in members:
            unit = unit_of(logic_names[i])
            counts[unit] = counts.get(unit, 0) + 1
        names = ", ".join(f"{unit} {count}" for unit, count in sorted(counts.items(), key=lambda item: -item[1]))
        lines.append(f"{box(members):<34} {len(members):>6} {reach[members].max():>14.1f}  {', '.join(kinds):<48} {names}")
os.makedirs(os.path.dirname(os.path.abspath(report_file)), exist_ok=True)
with open(report_file, "w") as report:
    report.write("\n".join(lines) + "\n")
print(f"spare-reach: {label} written to {report_file}", flush=True)
