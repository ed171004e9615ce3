# Router rule check: judge the markers of three tilings
# Usage: openroad -no_init -exit -python scripts/route_check.py LEVEL DATABASE STAGE_FOLDER SUMMARY REPORT...
# Each REPORT is a check_drc report of scripts/route_check.tcl, with its tiles' edges in REPORT.grid.
import collections
import hashlib
import os
import re
import sys

import odb

# A marker within this distance of its own run's tile edge may be the checker's and not the layout's
EDGE_MARGIN = 0.05
# Another run judges the same place when the place lies at least this far from that run's tile edges
CLEAR_MARGIN = 0.2


def fail(message):
    print(f"route-check: FAILED: {message}")
    sys.exit(1)


def read_report(path):
    """Markers as (rule, layer, box in um, sources); any line that does not fit the report's form is an error."""
    if not os.path.isfile(path):
        fail(f"no report {path}")
    lines = [line for line in open(path).read().split("\n") if line.strip()]
    if len(lines) % 3:
        fail(f"{path} has {len(lines)} lines, not three a marker")
    markers = []
    for index in range(0, len(lines), 3):
        kind, sources, bbox = lines[index:index + 3]
        found = re.fullmatch(r"\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", bbox)
        if not kind.startswith("violation type: ") or not sources.strip().startswith("srcs:") or not found:
            fail(f"cannot read the marker at line {index + 1} of {path}")
        box = tuple(float(value) for value in found.groups()[:4])
        markers.append((kind.split(":", 1)[1].strip(), found.group(5), box, sources.split(":", 1)[1].split()))
    return markers


def read_grid(path):
    if not os.path.isfile(path):
        fail(f"no tile record {path}")
    found = re.fullmatch(r"dbu (\S+) x (\S+) (\S+) y (\S+) (\S+) tile (\S+) edge (\S+)", open(path).read().strip())
    if not found:
        fail(f"cannot read the tile record {path}")
    dbu, x_origin, x_step, y_origin, y_step, tile, edge = (float(value) for value in found.groups())
    return dict(x=(x_origin / dbu, x_step / dbu), y=(y_origin / dbu, y_step / dbu), tile=tile, edge=edge)


def edge_distance(low, high, axis, grid):
    """Distance in um from the span low..high to the nearest tile edge across this axis."""
    origin, step = grid[axis]
    period = grid["tile"] * step
    first = origin + grid["edge"] * step
    below = first + period * ((low - first) // period)
    best = float("inf")
    for line in (below, below + period, below + 2 * period):
        if low <= line <= high:
            return 0.0
        best = min(best, abs(line - low), abs(line - high))
    return best


def distance_to_edges(box, grid):
    return min(edge_distance(box[0], box[2], "x", grid), edge_distance(box[1], box[3], "y", grid))


def overlaps(first, second, margin):
    return (first[0] - margin <= second[2] and second[0] - margin <= first[2]
            and first[1] - margin <= second[3] and second[1] - margin <= first[3])


def stage_chain(folder):
    """The databases that scripts/eco.sh went through: route, each round's output, the threshold swap."""
    log = os.path.join(folder, "final.log")
    if not os.path.isfile(log):
        fail(f"no {log}, so the stages cannot be told apart")
    chain = ["route"]
    last = None
    for line in open(log):
        if found := re.match(r"eco: round (\d+) on (\S+)$", line.strip()):
            chain.append(f"eco_{found.group(1)}")
        elif line.startswith("eco: threshold swap on "):
            chain.append("eco_vt")
        elif found := re.match(r"eco: writing the final files from (\S+)$", line.strip()):
            last = found.group(1)
    if last is None or last != chain[-1]:
        fail(f"{log} does not end the chain {' '.join(chain)} with the database it copied")
    return chain


def signatures(path, nets, insts, required=False):
    """A digest of each net's wiring (patches included) and each instance's place in one database.

    With required set, a net or instance that the database does not hold is an error, so that a name this script
    misreads cannot pass as drawn by the route stage.
    """
    if not os.path.isfile(path):
        fail(f"no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    found = {}
    for name in nets:
        net = block.findNet(name)
        if net is None and required:
            fail(f"{path} has no net {name}")
        wire = net.getWire() if net else None
        if wire is None:
            found["net:" + name] = None
            continue
        data = [(wire.getOpcode(index), wire.getData(index)) for index in range(wire.length())]
        found["net:" + name] = hashlib.sha1(repr(data).encode()).hexdigest()
    for name in insts:
        inst = block.findInst(name)
        if inst is None and required:
            fail(f"{path} has no instance {name}")
        found["inst:" + name] = None if inst is None else (inst.getMaster().getName(), tuple(inst.getLocation()),
                                                           inst.getOrient())
    odb.dbDatabase.destroy(database)
    return found


def main():
    if len(sys.argv) < 7:
        fail("usage: route_check.py LEVEL DATABASE STAGE_FOLDER SUMMARY REPORT REPORT...")
    level, database, folder, summary_path = sys.argv[1:5]
    runs = [(path, read_report(path), read_grid(path + ".grid")) for path in sys.argv[5:]]

    # Judge each marker
    # A marker away from its own run's tile edges is the layout's. One at an edge is the checker's only when a run
    # that sees the same place away from its edges reports nothing of that layer there.
    judged = []
    unexplained = []
    for number, (path, markers, grid) in enumerate(runs):
        for rule, layer, box, sources in markers:
            if distance_to_edges(box, grid) > EDGE_MARGIN:
                verdict = "away from a tile edge"
            else:
                clear = [other for other in range(len(runs))
                         if other != number and distance_to_edges(box, runs[other][2]) >= CLEAR_MARGIN]
                if not clear:
                    verdict = "no run judges this place away from a tile edge"
                elif any(found[1] == layer and overlaps(found[2], box, EDGE_MARGIN)
                         for other in clear for found in runs[other][1]):
                    verdict = "seen away from a tile edge too"
                else:
                    verdict = "tile edge"
            judged.append((number, rule, layer, box, sources, verdict))
            if verdict != "tile edge":
                unexplained.append((number, rule, layer, box, sources, verdict))

    # Find the stage that last drew each marker's sources
    chain = stage_chain(folder)
    nets = sorted({source[4:] for entry in judged for source in entry[4] if source.startswith("net:")})
    insts = sorted({source[5:] for entry in judged for source in entry[4] if source.startswith("inst:")})
    print(f"route-check: {level}: tracing {len(nets)} nets and {len(insts)} instances through {' '.join(chain)}")
    final = signatures(database, nets, insts, required=True)
    drawn = {}
    later = final
    later_name = "final"
    for stage in reversed(chain):
        found = signatures(os.path.join(folder, stage + ".odb"), nets, insts)
        for key, value in found.items():
            if key not in drawn and value != later[key]:
                drawn[key] = later_name
        later = found
        later_name = stage
    for key in final:
        drawn.setdefault(key, "route")

    def stage_of(sources):
        keys = [source for source in sources if source.split(":", 1)[0] in ("net", "inst")]
        stages = [drawn[key] for key in keys if key in drawn]
        order = chain + ["final"]
        return max(stages, key=order.index) if stages else "unknown"

    # Summarize the first run, which has the tiles as built, and list whatever is not explained
    lines = [f"# route-check of {level}: {database}", "# run rule layer stage verdict count"]
    counts = collections.Counter((number, rule, layer, stage_of(sources), verdict)
                                 for number, rule, layer, box, sources, verdict in judged)
    for (number, rule, layer, stage, verdict), count in sorted(counts.items()):
        lines.append(f"{number} {rule.replace(' ', '_')} {layer} {stage} {verdict.replace(' ', '_')} {count}")
    for number, rule, layer, box, sources, verdict in unexplained:
        lines.append(f"unexplained {number} {rule.replace(' ', '_')} {layer} {' '.join(map(str, box))} "
                     f"{stage_of(sources)} {','.join(sources)} {verdict.replace(' ', '_')}")
    with open(summary_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for number, (path, markers, grid) in enumerate(runs):
        print(f"route-check: {level}: run {number} ({os.path.basename(path)}) has {len(markers)} markers")
    first = collections.Counter((rule, layer, stage_of(sources), verdict)
                                for number, rule, layer, box, sources, verdict in judged if number == 0)
    for (rule, layer, stage, verdict), count in sorted(first.items()):
        print(f"route-check: {level}: {count:4d} {rule} on {layer}, drawn by {stage}: {verdict}")
    distinct = collections.defaultdict(list)
    for number, rule, layer, box, sources, verdict in unexplained:
        distinct[(rule, layer, box, tuple(sources))].append(f"{number} ({verdict})")
    for (rule, layer, box, sources), seen in distinct.items():
        print(f"route-check: {level}: unexplained {rule} on {layer} at ({box[0]} {box[1]}) - ({box[2]} {box[3]}), "
              f"drawn by {stage_of(sources)}, in runs {', '.join(seen)}; {' '.join(sources)}")
    if distinct:
        fail(f"{level}: {len(distinct)} markers are not explained by the tile-edge rule; see {summary_path}")
    print(f"route-check: {level}: PASS, every marker lies at a tile edge and vanishes when the tiles move")


main()
