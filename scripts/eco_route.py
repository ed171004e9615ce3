#!/usr/bin/env python3
"""Metal-only ECO routing"""
import argparse
import math
import os
import re
import subprocess
import sys
import time
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_def import (DefError, connectivity, covered, element_key, element_shapes, net_shapes,  # noqa: E402
                     overlaps, place_box, read_def, read_lef, read_touched, stub_elements, subtract,
                     terminal_shapes, touches, touching_terminals, wiring_graph)

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_SCRIPT = os.path.join(REPOSITORY, "flow", "eco_route.tcl")
COMPARE_SCRIPT = os.path.join(REPOSITORY, "scripts", "eco_compare.py")


def report(message):
    print(f"eco_route: {message}", flush=True)


def fail(message):
    print(f"eco_route: FAILED: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def lef_paths():
    try:
        return [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ.get("MACRO_LEFS", "").split()
    except KeyError as missing:
        fail(f"{missing} is not set; give the level's TECH_LEF, CELL_LEFS and MACRO_LEFS")


def run_openroad(stage, work, log_name, extra):
    environment = dict(os.environ, ECO_STAGE=stage, ECO_WORK=work, **extra)
    threads = os.environ.get("THREADS", "4")
    command = os.environ.get("OPENROAD", "openroad").split() + ["-no_init", "-exit", "-threads", threads,
                                                                FLOW_SCRIPT]
    log_path = os.path.join(work, log_name)
    report(f"{stage}: {' '.join(command)} > {log_path}")
    start = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment, cwd=REPOSITORY)
    text = open(log_path).read()
    for line in text.splitlines():
        if line.startswith("eco_route:") or "[ERROR" in line:
            print(f"  {line}", flush=True)
    if result.returncode != 0 or "[ERROR" in text:
        fail(f"{stage} stage exited with {result.returncode}; see {log_path}")
    report(f"{stage}: done in {time.time() - start:.0f} s")
    return text


# Check that the touched nets can be routed on the allowed layers alone
def check_touched(design, touched, tech, bottom, top):
    low, high = tech.order(bottom), tech.order(top)
    allowed_cuts = {layer for layer in tech.layers[low - 1:high] if tech.layer_type.get(layer) == "CUT"}
    problems = []
    for name in touched:
        net = design.nets.get(name)
        if net is None:
            problems.append(f"{name} is not a regular net of the edited design")
            continue
        for element in net.elements:
            if element[0] == "via":
                via = design.all_vias[element[1]]
                if via.cut not in allowed_cuts:
                    problems.append(f"{name} has a {element[1]} at ({element[2]} {element[3]}), which rerouting removes")
            elif not low <= tech.order(element[1]) <= high:
                problems.append(f"{name} has wiring on {element[1]}, which rerouting removes")
        for inst, pin in net.connections:
            if inst == "PIN":
                continue
            master = tech.macros.get(design.components[inst].master)
            layers = {layer for layer, _ in master.pins.get(pin, [])} if master else set()
            if layers and not any(low - 2 <= tech.order(layer) <= high for layer in layers):
                problems.append(f"{name} reaches {inst}/{pin} on {' '.join(sorted(layers))} only")
    return problems


def check_ports(design, touched, tech, bottom, top):
    low, high = tech.order(bottom), tech.order(top)
    problems = []
    for line in " ".join(design.sections.get("PINS", [])).split(";"):
        words = line.split()
        if "NET" not in words:
            continue
        net = words[words.index("NET") + 1]
        if net not in touched:
            continue
        layers = [words[index + 1] for index, word in enumerate(words) if word == "LAYER"]
        if not any(low <= tech.order(layer) <= high for layer in layers):
            problems.append(f"{net} has its port on {' '.join(layers)}, above the allowed layers")
    return problems


def special_statement(net, elements=None, connections=None):
    """Write a held net as a special net, its shapes as special wiring of the same extent."""
    connections = " ".join(f"( {' '.join(connection)} )"
                           for connection in (net.connections if connections is None else connections))
    attributes = " ".join(" ".join(words) for words in net.attributes if words[1] in ("USE", "SOURCE"))
    lines = [f"    - {net.name} {connections} {attributes}".rstrip()]
    keyword = "+ ROUTED"
    for element in (net.elements if elements is None else elements):
        kind = element[0]
        if kind == "seg":
            _, layer, width, (x1, y1, e1), (x2, y2, e2) = element[:5]
            e1 = width // 2 if e1 is None else e1
            e2 = width // 2 if e2 is None else e2
            lines.append(f"      {keyword} {layer} {width} ( {x1} {y1} {e1} ) ( {x2} {y2} {e2} )")
        elif kind == "via":
            _, name, x, y, layer = element[:5]
            lines.append(f"      {keyword} {layer} 0 ( {x} {y} ) {name}")
        else:
            _, layer, (x1, y1, x2, y2) = element[:3]
            x1, y1, x2, y2 = math.floor(x1), math.floor(y1), math.ceil(x2), math.ceil(y2)
            # A patch with two odd sides is held one unit taller, since a wire's width must be even here
            if (x2 - x1) % 2 and (y2 - y1) % 2:
                y2 += 1
            width, height = x2 - x1, y2 - y1
            if height % 2 == 0:
                middle = (y1 + y2) // 2
                lines.append(f"      {keyword} {layer} {height} ( {x1} {middle} 0 ) ( {x2} {middle} 0 )")
            elif width % 2 == 0:
                middle = (x1 + x2) // 2
                lines.append(f"      {keyword} {layer} {width} ( {middle} {y1} 0 ) ( {middle} {y2} 0 )")
            else:
                raise DefError(f"net {net.name}: patch {x1} {y1} {x2} {y2} has no even side")
        keyword = "NEW"
    return "\n".join(lines) + " ;\n"


def regular_statement(net, name=None, connections=None):
    connections = " ".join(f"( {' '.join(connection)} )"
                           for connection in (net.connections if connections is None else connections))
    attributes = " ".join(" ".join(words) for words in net.attributes)
    return f"    - {name or net.name} {connections} {attributes}".rstrip() + " ;\n"


def widen_blockages(lines, margins):
    """Widen each layer blockage of the design by its layer's margin; return the lines and the count widened."""
    widened, count = [], 0
    for line in lines:
        match = re.match(r"(\s*- LAYER (\S+) RECT )\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)(\s*;\s*)$", line)
        if match and match.group(2) in margins:
            margin = margins[match.group(2)]
            x1, y1, x2, y2 = (int(match.group(index)) for index in range(3, 7))
            line = (f"{match.group(1)}( {x1 - margin} {y1 - margin} ) ( {x2 + margin} {y2 + margin} )"
                    f"{match.group(7)}")
            count += 1
        widened.append(line)
    return widened, count


def write_scratch(design, touched, path, blockages=(), kept=(), ports=(), margins=None):
    """Write the scratch DEF: held nets special, touched nets regular.

    kept lists (net, elements, connections) for touched nets whose old wiring stays, written as special nets;
    touched holds the regular statements to route, ports the temporary port statements and blockages
    (layer, box) pairs. margins widens the design's own layer blockages on the named layers.
    """
    kept_names = {net.name for net, _, _ in kept}
    held = [net for name, net in design.nets.items() if name not in touched and name not in kept_names]

    # Leave out a supply's regular statement, which lists pins joined without the special flag
    # The special statement of the same name holds the supply's wiring, and a second one would merge into it.
    doubled = [net for net in held if net.name in design.special_nets]
    wired = [net.name for net in doubled if net.elements]
    if wired:
        raise DefError(f"nets with both a special and a wired regular statement: {' '.join(wired[:5])}")
    held = [net for net in held if net.name not in design.special_nets]
    ruled = [net.name for net in held if net.has_rule] + [net.name for net, _, _ in kept if net.has_rule]
    if ruled:
        raise DefError(f"held nets with a non-default rule lose its spacing when made special: {' '.join(ruled[:5])}")
    if "SPECIALNETS" not in design.sections:
        raise DefError("the design has no SPECIALNETS section")
    with open(path, "w") as out:
        for line in design.header:
            if not line.startswith("@"):
                out.write(line)
                continue
            section = line[1:]
            if section == "SPECIALNETS":
                out.write(f"SPECIALNETS {len(design.special_nets) + len(held) + len(kept)} ;\n")
                out.writelines(design.sections[section])
                for net in held:
                    out.write(special_statement(net))
                for net, elements, connections in kept:
                    out.write(special_statement(net, elements, connections))
            elif section == "NETS":
                out.write(f"NETS {len(touched)} ;\n")
                out.writelines(touched.values())
            elif section == "PINS" and ports:
                count = int(design.starts[section].split()[1]) + len(ports)
                out.write(f"PINS {count} ;\n")
                out.writelines(design.sections[section])
                out.writelines(ports)
            elif section == "BLOCKAGES" and (blockages or margins):
                count = int(design.starts[section].split()[1]) + len(blockages)
                out.write(f"BLOCKAGES {count} ;\n")
                out.writelines(widen_blockages(design.sections[section], margins or {})[0])
                for layer, (x1, y1, x2, y2) in blockages:
                    out.write(f"    - LAYER {layer} RECT ( {int(x1)} {int(y1)} ) ( {int(x2)} {int(y2)} ) ;\n")
            else:
                out.write(design.starts[section])
                out.writelines(design.sections[section])
            out.write(f"END {section}\n")
    return len(held)


def pin_vias(design, routed_pins, old_elements, tech, bottom):
    """Find old vias onto the routed pins below the bottom layer, each listed under the pin's scratch net.

    Returns the held vias and every routed pin's shapes on the pad layer.
    """
    pad_layer = tech.layers[tech.order(bottom) - 2]
    pins = []
    for owner, (inst, pin) in routed_pins:
        if inst == "PIN":
            continue
        component = design.components[inst]
        macro = tech.macros[component.master]
        boxes = [place_box(box, component.x, component.y, component.orient, macro.width, macro.height)
                 for layer, box in macro.pins.get(pin, []) if layer == pad_layer]
        pins.append((owner, boxes))
    kept = []
    for element in old_elements:
        if element[0] != "via" or design.all_vias[element[1]].bottom != pad_layer:
            continue
        _, via_name, x, y = element[:4]
        via = design.all_vias[via_name]
        cut = [box for layer, box in via.shapes if layer == via.cut][0]
        cut = (x + cut[0], y + cut[1], x + cut[2], y + cut[3])
        found = [(owner, boxes) for owner, boxes in pins if any(overlaps(box, cut) for box in boxes)]
        if len(found) == 1:
            kept.append((found[0][0], via_name, x, y, pad_layer, cut, found[0][1]))
    return kept, pins


def access_via(tech, cut_layer, pad_layer):
    """Return the cut and pad boxes of the technology's smallest via from the pad layer through the cut layer."""
    choices = []
    for via in tech.vias.values():
        if via.cut != cut_layer or via.bottom != pad_layer:
            continue
        cut = [box for layer, box in via.shapes if layer == cut_layer][0]
        pad = [box for layer, box in via.shapes if layer == pad_layer][0]
        choices.append(((pad[2] - pad[0]) * (pad[3] - pad[1]), via.name, cut, pad))
    if not choices:
        raise DefError(f"the technology has no via from {pad_layer} through {cut_layer}")
    return min(choices)[2:]


def access_blockages(kept, pins, tech, bottom):
    """Block the cut layer around each touched pin except where an access via keeps the pad layer as it was.

    A cut may stand where the pin's old via stood, or inside a pin shape shrunk by the via's pad enclosure.
    Each such place is left open by exactly the cut spacing, so that a cut anywhere else near the pin comes
    closer than that to a blockage. A pin without either is left open, with a margin. Returns the blockages
    and the number of pins left open.
    """
    pad_layer = tech.layers[tech.order(bottom) - 2]
    cut_layer = tech.layers[tech.order(bottom) - 1]
    spacing = tech.spacing.get(cut_layer, tech.width.get(cut_layer, 0))
    cut, pad = access_via(tech, cut_layer, pad_layer)
    enclosure = (cut[0] - pad[0], cut[1] - pad[1], pad[2] - cut[2], pad[3] - cut[3])
    cut_width, cut_height = cut[2] - cut[0], cut[3] - cut[1]
    margin = max(cut_width, cut_height) + spacing

    def grown(box, amount):
        return (box[0] - amount, box[1] - amount, box[2] + amount, box[3] + amount)

    # Find the places where a cut may stand
    places = [cut_box for *_, cut_box, _ in kept]
    held = {box for *_, boxes in kept for box in boxes}
    open_pins = []
    for owner, boxes in pins:
        inner = [(x1 + enclosure[0], y1 + enclosure[1], x2 - enclosure[2], y2 - enclosure[3])
                 for x1, y1, x2, y2 in boxes]
        inner = [box for box in inner if box[2] - box[0] >= cut_width and box[3] - box[1] >= cut_height]
        places += inner
        if not inner and not held & set(boxes):
            open_pins.append(boxes)
    holes = [grown(box, spacing) for box in places]
    holes += [grown(box, margin) for boxes in open_pins for box in boxes]

    # Block the rest of each pin's surroundings
    blockages = []
    for box in sorted({box for _, boxes in pins for box in boxes}):
        blockages.extend((cut_layer, piece) for piece in subtract(grown(box, margin), holes))
    return blockages, len(open_pins)


def keepout_margins(tech, bottom, top):
    """Give each routing layer's keep-out margin: one spacing of that layer.

    A wire on the track next to a blockage's edge is legal, but the pads of its vias reach across the track
    and break the spacing to the blockage on the neighbouring layers. The router keeps trying that track, so
    the scratch design holds new wiring one spacing further off.
    """
    low, high = tech.order(bottom), tech.order(top)
    return {layer: tech.spacing.get(layer, tech.width.get(layer, 0)) for layer in tech.layers[low:high + 1]
            if tech.layer_type.get(layer) == "ROUTING"}


def write_routes(routes, path):
    """Write the wiring to splice: 'net NAME' replaces a net's wiring, 'append NAME' adds to it."""
    with open(path, "w") as out:
        for command, name, elements in routes:
            out.write(f"{'clear' if command == 'net' and not elements else command} {name}\n")
            for element in elements:
                kind = element[0]
                if kind == "seg":
                    _, layer, _, first, second, wire_type = element[:6]
                    out.write(f"path {layer} {wire_type}\n")
                    for x, y, ext in (first, second):
                        out.write(f"point {x} {y}{'' if ext is None else f' {ext}'}\n")
                elif kind == "via":
                    _, via, x, y, layer, wire_type = element[:6]
                    out.write(f"path {layer} {wire_type}\npoint {x} {y}\nvia {via}\n")
                else:
                    _, layer, (x1, y1, x2, y2), wire_type, _, (x, y) = element
                    offsets = " ".join(str(int(round(value))) for value in (x1 - x, y1 - y, x2 - x, y2 - y))
                    out.write(f"path {layer} {wire_type}\npoint {x} {y}\nrect {offsets}\n")


def net_geometry(design, names, special):
    table = design.special_nets if special else design.nets
    return {name: sorted(net_shapes(table[name], design.all_vias)) for name in names}


def wiring_words(net):
    """Return a net's statement from its first wiring keyword on."""
    for index in range(len(net.words) - 1):
        if net.words[index] == "+" and net.words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            return net.words[index:]
    return []


def terminals_of(design, tech, connections):
    return {connection: terminal_shapes(design, tech, connection) for connection in connections}


def plan_kept(plan, before, edited, tech, movable):
    """Cut a kept net's old wiring back from the pins that it lost; return its kept elements and new pins."""
    old, new = before.nets.get(plan.name), edited.nets[plan.name]
    if old is None or not old.elements:
        raise DefError(f"{plan.name} has no old wiring to keep; list it alone to route it whole")
    if [element_key(element) for element in old.elements] != [element_key(element) for element in new.elements]:
        raise DefError(f"the edit changed the wiring of {plan.name}, whose old wiring is to be kept")
    lost = [connection for connection in old.connections if connection not in new.connections]
    gained = [connection for connection in new.connections if connection not in old.connections]
    undeclared = [connection for connection in lost if connection not in plan.cuts]
    stray = [connection for connection in plan.cuts if connection not in lost]
    if undeclared or stray:
        raise DefError(f"{plan.name}: pins lost {' '.join('/'.join(c) for c in lost) or 'none'}, cuts declared "
                       f"{' '.join('/'.join(c) for c in plan.cuts) or 'none'}")
    if bool(gained) != plan.extend:
        raise DefError(f"{plan.name}: pins gained {' '.join('/'.join(c) for c in gained) or 'none'}, "
                       f"{'but' if plan.extend else 'and'} the net is "
                       f"{'' if plan.extend else 'not '}listed as extended")
    stub, still = set(), []
    if lost:
        terminals = terminals_of(before, tech, old.connections)
        terminals.update(terminals_of(edited, tech, gained))
        stub, still = stub_elements(old.elements, before.all_vias, False, tech, terminals, lost, movable)
        if still:
            pins = " ".join("/".join(connection) for connection in still)
            raise DefError(f"{plan.name}: wiring on held layers still reaches the cut pins {pins}")
    kept = [element for index, element in enumerate(old.elements) if index not in stub]
    removed = [element for index, element in enumerate(old.elements) if index in stub]
    return kept, removed, gained


def avoid_blockages(path, tech, bottom, top):
    """Read the places that new wiring must keep off: one line a place, LAYER X Y [HALF] in micrometres.

    Each becomes a blockage of 2 HALF (0.1 um by default) a side on that layer. The detailed router checks no
    corner spacing against held wiring, so a corner that sign-off's routing check finds is named here and routed
    around in the next run.
    """
    if not path:
        return []
    low, high = tech.order(bottom), tech.order(top)
    places = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) not in (3, 4) or words[0] not in tech.layers or not low <= tech.order(words[0]) <= high:
                raise DefError(f"{path}:{number}: expected LAYER X Y [HALF] with a layer from {bottom} to {top}")
            x, y = float(words[1]), float(words[2])
            half = float(words[3]) if len(words) == 4 else 0.1
            box = tuple(int(round(value * tech.units)) for value in (x - half, y - half, x + half, y + half))
            places.append((words[0], box))
    report(f"keeping new wiring off {len(places)} places named in {path}")
    return places


def choose_target(elements, design, tech, gained, remaining, bottom, top):
    """Pick the kept wiring nearest the new pins that the router can reach, as a port on one layer.

    The port covers the whole piece of the net's wiring on that layer, so that it touches no held shape of the
    same net there. Returns the distance, the port's layer and shapes, the elements that the port replaces, and
    the shapes of those elements on other layers.
    """
    low, high = tech.order(bottom), tech.order(top)
    shapes, neighbours = wiring_graph(elements, design.all_vias, False, tech)
    # Only wiring that still reaches an old pin can serve
    touched = touching_terminals(shapes, terminals_of(design, tech, remaining))
    reached = set()
    starts = [index for index, names in enumerate(touched) if names]
    while starts:
        index = starts.pop()
        if index not in reached:
            reached.add(index)
            starts.extend(neighbours[index] - reached)
    points = [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
              for connection in gained for _, box in terminal_shapes(design, tech, connection)]
    x = sum(point[0] for point in points) / len(points)
    y = sum(point[1] for point in points) / len(points)
    best = None
    for index in sorted(reached):
        for layer, box in shapes[index]:
            if tech.layer_type.get(layer) != "ROUTING" or not low <= tech.order(layer) <= high:
                continue
            rank = 0 if elements[index][0] == "seg" else 1
            distance = abs((box[0] + box[2]) / 2 - x) + abs((box[1] + box[3]) / 2 - y)
            if best is None or (rank, distance) < best[:2]:
                best = (rank, distance, index, layer)
    if best is None:
        return None
    _, distance, index, layer = best
    # Gather the wiring on that layer that the target joins there
    piece = {index}
    starts = [index]
    while starts:
        current = starts.pop()
        boxes = [box for shape_layer, box in shapes[current] if shape_layer == layer]
        for other in neighbours[current] - piece:
            if any(touches(box, other_box) for box in boxes
                   for shape_layer, other_box in shapes[other] if shape_layer == layer):
                piece.add(other)
                starts.append(other)
    port = [(layer, box) for member in sorted(piece) for shape_layer, box in shapes[member] if shape_layer == layer]
    others = [(shape_layer, box) for member in sorted(piece) for shape_layer, box in shapes[member]
              if shape_layer != layer]
    return distance, layer, port, piece, others


def port_statement(name, net, boxes):
    layers = "\n".join(f"        + LAYER {layer} ( {math.floor(x1)} {math.floor(y1)} ) "
                       f"( {math.ceil(x2)} {math.ceil(y2)} )" for layer, (x1, y1, x2, y2) in boxes)
    return (f"    - {name} + NET {net} + DIRECTION INOUT + USE SIGNAL\n      + PORT\n{layers}\n"
            f"        + FIXED ( 0 0 ) N ;\n")


DRC_BBOX = re.compile(r"\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)\s*$")


def read_drc_report(path):
    """Read the detailed router's rule report: a list of (type, layer, box in um, sources), one a marker.

    The report repeats three lines a marker ('violation type:', 'srcs:', 'bbox = ( ) - ( ) on Layer'); any other
    line, or a marker cut short, is an error, so that a report this reader does not understand never reads as clean.
    """
    if not os.path.isfile(path):
        raise DefError(f"no rule report at {path}")
    lines = [line.rstrip("\n") for line in open(path) if line.strip()]
    if len(lines) % 3:
        raise DefError(f"{path}: {len(lines)} lines, not three a marker")
    markers = []
    for index in range(0, len(lines), 3):
        kind, sources, bbox = lines[index:index + 3]
        found = DRC_BBOX.match(bbox)
        if not kind.strip().startswith("violation type:") or not sources.strip().startswith("srcs:") or not found:
            raise DefError(f"{path}: cannot read the marker at line {index + 1}: {kind!r} {sources!r} {bbox!r}")
        box = tuple(round(float(value), 3) for value in found.groups()[:4])
        markers.append((kind.split(":", 1)[1].strip(), found.group(5), box, sources.split(":", 1)[1].strip()))
    return markers


def check_window(work, before_db, after_db, window):
    """Fail on any rule marker in WINDOW (DEF units) of the spliced database that the input does not have."""
    found = {}
    for label, path in (("input", before_db), ("output", after_db)):
        report_path = os.path.join(work, f"check_{label}.rpt")
        run_openroad("check", work, f"check_{label}.log", {"ECO_CHECK_DB": path, "ECO_CHECK_REPORT": report_path,
                                                          "ECO_CHECK_WINDOW": " ".join(str(v) for v in window)})
        try:
            found[label] = read_drc_report(report_path)
        except DefError as error:
            fail(str(error))
    old = Counter((kind, layer, box) for kind, layer, box, _ in found["input"])
    new = []
    for marker in found["output"]:
        key = marker[:3]
        if old[key]:
            old[key] -= 1
        else:
            new.append(marker)
    report(f"check_drc in ({' '.join(str(v) for v in window)}): {len(found['input'])} markers in the input, "
           f"{len(found['output'])} in the output, {len(new)} new")
    for kind, layer, box, sources in new:
        report(f"  new marker: {kind} on {layer} at ({box[0]} {box[1]}) - ({box[2]} {box[3]}): {sources}")
    if new:
        fail(f"{len(new)} new rule markers in the ECO's window; see {work}/check_output.rpt")


def check_again(arguments):
    """Run the rule check of the route alone, on the base and a routed ECO that may have been changed since."""
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    for path in (arguments.input, arguments.output):
        if not path.endswith(".odb") or not os.path.isfile(path):
            fail(f"cannot read the database {path}")
    text = arguments.window
    if text is None:
        saved = os.path.join(work, "check_window.txt")
        if not os.path.isfile(saved):
            fail(f"no --window given and {saved} does not exist")
        text = open(saved).read()
    try:
        window = tuple(int(value) for value in text.split())
    except ValueError:
        window = ()
    if len(window) != 4 or window[0] >= window[2] or window[1] >= window[3]:
        fail(f"the check window '{text.strip()}' is not X1 Y1 X2 Y2 in DEF units")
    check_window(work, os.path.abspath(arguments.input), os.path.abspath(arguments.output), window)
    report("PASS: no new rule marker")


def main():
    parser = argparse.ArgumentParser(description="Route the nets that an edit script touched, holding every other wire, "
                                                 "or run the rule check of a routed ECO again.")
    commands = parser.add_subparsers(dest="command", required=True)
    checker = commands.add_parser("check", help="compare the rule markers of two databases in the new wiring's window")
    checker.add_argument("input", help="the base's routed database (.odb)")
    checker.add_argument("output", help="the ECO's routed database (.odb)")
    checker.add_argument("--work", required=True, help="folder for the check's files")
    checker.add_argument("--window", help="X1 Y1 X2 Y2 in DEF units (default: the window that the route wrote to "
                                          "WORK/check_window.txt)")
    router = commands.add_parser("route", help="edit, route, splice, check and compare")
    router.add_argument("input", help="routed database (.odb) or its DEF")
    router.add_argument("edit", help="OpenROAD Tcl script that edits connections and writes the touched nets to "
                                     "$::env(ECO_TOUCHED_NETS): a line NET reroutes it whole, 'extend NET' keeps its "
                                     "wiring and joins its new pins to it, 'cut NET INST/PIN' removes the wiring "
                                     "that served that pin alone (a port is PIN/NAME)")
    router.add_argument("output", help="routed database to write (.odb); its DEF is written beside it")
    router.add_argument("--work", help="folder for the stage files (default: beside the output)")
    router.add_argument("--layers", default="M2-M4", help="routing layers, bottom-top (default M2-M4)")
    router.add_argument("--free-access", action="store_true",
                        help="let the router choose every pin access; by default each touched pin is reached "
                             "through the via that it had before")
    router.add_argument("--avoid", help="file of places that new wiring keeps off (LAYER X Y [HALF], in um)")
    router.add_argument("--keep-high", action="store_true",
                        help="keep the old wiring of a net listed alone whose wiring or port lies above the "
                             "routing layers, and extend and cut it as its connections changed")
    arguments = parser.parse_args()
    if arguments.command == "check":
        check_again(arguments)
        return

    output = os.path.abspath(arguments.output)
    work = os.path.abspath(arguments.work or os.path.join(os.path.dirname(output), "eco_route_work"))
    os.makedirs(work, exist_ok=True)
    bottom, top = arguments.layers.split("-")
    for path in (arguments.input, arguments.edit):
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
    lefs = lef_paths()
    touched_file = os.path.join(work, "touched_nets.txt")
    started = time.time()

    # Edit the connections
    input_path = os.path.abspath(arguments.input)
    run_openroad("edit", work, "edit.log", {"ECO_INPUT": input_path, "ECO_EDIT": os.path.abspath(arguments.edit),
                                           "ECO_TOUCHED_NETS": touched_file})
    before = os.path.join(work, "input.def") if input_path.endswith(".odb") else input_path

    # Decide each touched net's plan
    try:
        plans = read_touched(touched_file)
        tech = read_lef(lefs)
        edited = read_def(os.path.join(work, "edited.def"), tech, report)
        original = read_def(before, tech, report)
        low, high = tech.order(bottom), tech.order(top)
        movable = set(tech.layers[low - 1:high + 1])
        for name, plan in plans.items():
            if name not in edited.nets:
                fail(f"touched net {name} is not a regular net of the edited design")
            if plan.keep or not arguments.keep_high or name not in original.nets:
                continue
            if check_touched(edited, [name], tech, bottom, top) + check_ports(edited, [name], tech, bottom, top):
                old, new = original.nets[name].connections, edited.nets[name].connections
                plan.keep = True
                plan.extend = any(connection not in old for connection in new)
                plan.cuts = [connection for connection in old if connection not in new]
                report(f"{name} has wiring above {top}: kept, {'extended, ' if plan.extend else ''}"
                       f"{len(plan.cuts)} pins cut")
        unlisted = sorted(name for name, net in edited.nets.items() if name not in plans and
                          (name not in original.nets or
                           sorted(net.connections) != sorted(original.nets[name].connections)))
        if unlisted:
            fail(f"the edit changed the connections of {len(unlisted)} nets that it did not list: "
                 f"{' '.join(unlisted[:10])}")
        whole = [name for name, plan in plans.items() if not plan.keep]
        kept_plans = [plan for plan in plans.values() if plan.keep]
        report(f"{len(plans)} touched nets: {len(whole)} rerouted whole, "
               f"{sum(plan.extend for plan in kept_plans)} extended, "
               f"{sum(len(plan.cuts) for plan in kept_plans)} pins cut")
        for plan in kept_plans:
            words = (["extend"] if plan.extend else []) + [f"cut {'/'.join(c)}" for c in plan.cuts]
            report(f"  {plan.name}: {', '.join(words)}")

        problems = check_touched(edited, whole, tech, bottom, top) + check_ports(edited, whole, tech, bottom, top)
        if problems:
            for problem in problems:
                report(problem)
            fail(f"{len(problems)} problems: the touched nets cannot be rerouted on {bottom} to {top} alone")

        # Cut the kept nets and pick a target for each new connection
        scratch_nets, kept_specials, ports, routed_pins, old_vias, layout = {}, [], [], [], [], {}
        target_blockages = []
        for name in whole:
            scratch_nets[name] = regular_statement(edited.nets[name])
            if len(edited.nets[name].connections) > 1:
                routed_pins += [(name, connection) for connection in edited.nets[name].connections]
            old_vias += edited.nets[name].elements
        for number, plan in enumerate(kept_plans, 1):
            net = edited.nets[plan.name]
            kept, removed, gained = plan_kept(plan, original, edited, tech, movable)
            layout[plan.name] = {"kept": kept, "removed": removed, "gained": gained, "scratch": None}
            old_vias += removed
            if removed:
                by_layer = Counter(element[1] for element in removed)
                summary = " ".join(f"{kind} {count}" for kind, count in sorted(by_layer.items()))
                report(f"{plan.name}: cut {len(removed)} old elements ({summary})")
            remaining = [connection for connection in net.connections if connection not in gained]
            scratch_elements = kept
            if gained:
                target = choose_target(kept, edited, tech, gained, remaining, bottom, top)
                if target is None:
                    fail(f"{plan.name} keeps no wiring on {bottom} to {top} that reaches its old pins")
                distance, layer, port, piece, others = target
                scratch_name, port_name = f"eco_extend_{number}", f"eco_target_{number}"
                report(f"{plan.name}: {len(gained)} new pins routed as {scratch_name} to {port_name}, {len(port)} "
                       f"kept {layer} shapes of {len(piece)} elements, {distance / tech.units:.2f} um from them")
                # The port stands in for the target's wiring on its layer; the via pads of that wiring on
                # other layers stay as held patches and their cuts as blockages
                scratch_elements = [element for index, element in enumerate(kept) if index not in piece]
                for other_layer, box in others:
                    if tech.layer_type.get(other_layer) == "CUT":
                        target_blockages.append((other_layer, box))
                    else:
                        scratch_elements.append(("rect", other_layer, box, "ROUTED", None, None))
                ports.append(port_statement(port_name, scratch_name, port))
                scratch_nets[scratch_name] = regular_statement(net, scratch_name, gained + [("PIN", port_name)])
                routed_pins += [(scratch_name, connection) for connection in gained]
                layout[plan.name]["scratch"] = scratch_name
            kept_specials.append((net, scratch_elements, remaining))

        # Find removed via pads that reach past their pins, since losing them would change the pad layer
        pad_layer = tech.layers[tech.order(bottom) - 2]
        owners = {connection: name for name, net in edited.nets.items() for connection in net.connections}
        removed_vias = [(name, element) for name in whole if name in original.nets
                        for element in original.nets[name].elements]
        removed_vias += [(plan.name, element) for plan in kept_plans for element in layout[plan.name]["removed"]]
        held_pads = []
        for name, element in removed_vias:
            if element[0] != "via" or original.all_vias[element[1]].bottom != pad_layer:
                continue
            pad = [box for layer, box in element_shapes(element, original.all_vias, False, tech)
                   if layer == pad_layer][0]
            for connection in original.nets[name].connections:
                pins = [box for layer, box in terminal_shapes(original, tech, connection) if layer == pad_layer]
                if not any(overlaps(pad, box) for box in pins) or covered(pad, pins):
                    continue
                owner = owners.get(connection)
                if owner not in plans:
                    fail(f"changing the wiring of {name} removes a {pad_layer} via pad that reaches past "
                         f"{'/'.join(connection)}; "
                         f"the edit must connect the pin to a listed net "
                         f"{'(it is on ' + owner + ')' if owner else '(a net of its own will do)'} so that "
                         f"the pad can stay on it")
                held_pads.append((owner, pad, (element[2], element[3]), connection))

        # Make every held net special in a scratch DEF
        scratch = os.path.join(work, "scratch.def")
        vias, blockages = [], []
        if not arguments.free_access:
            vias, access_pins = pin_vias(edited, routed_pins, old_vias, tech, bottom)
            blockages, open_pins = access_blockages(vias, access_pins, tech, bottom)
            report(f"{len(vias)} old vias onto pins found; each pin is reached where the {pad_layer} pad of a via "
                   f"stays on it, with {len(blockages)} {tech.layers[tech.order(bottom) - 1]} blockages around; "
                   f"{open_pins} of {len(access_pins)} pins left open")
        blockages += target_blockages
        blockages += avoid_blockages(arguments.avoid, tech, bottom, top)
        margins = keepout_margins(tech, bottom, top)
        widened = widen_blockages(edited.sections.get("BLOCKAGES", []), margins)[1]
        report(f"holding new wiring off {widened} layer blockages by one spacing "
               f"({' '.join(f'{layer} {value}' for layer, value in margins.items())})")
        held = write_scratch(edited, scratch_nets, scratch, blockages, kept_specials, ports, margins)
        report(f"wrote {scratch}: {held} held nets and {len(kept_specials)} kept nets made special, "
               f"{len(scratch_nets)} nets to route")
    except DefError as error:
        fail(str(error))

    # Route the touched nets
    routed_names = list(scratch_nets)
    if routed_names:
        log = run_openroad("route", work, "route.log", {"ECO_BOTTOM_LAYER": bottom, "ECO_TOP_LAYER": top})
        missing = [line for line in log.splitlines() if "DRT-1231" in line]
        if missing:
            fail(f"{len(missing)} pins have no access point with a via inside their own "
                 f"{tech.layers[tech.order(bottom) - 2]}; see {work}/route.log")
        counts = re.findall(r"Number of violations = (\d+)", log)
        if not counts:
            fail("detailed_route reported no violation count")
        report(f"detailed_route: {counts[-1]} violations after {len(counts)} iterations")
        if int(counts[-1]) != 0:
            fail(f"detailed_route left {counts[-1]} violations; see {work}/scratch_drc.rpt")

    # Confirm the router kept every held shape, then write the wiring to splice
    try:
        commands, final = {}, {}
        if routed_names:
            routed = read_def(os.path.join(work, "routed.def"), tech, report)
            scratch_design = read_def(scratch, tech, report)
            held_names = [name for name in scratch_design.special_nets]
            changed = [name for name in held_names
                       if name not in routed.special_nets or
                       net_geometry(scratch_design, [name], True) != net_geometry(routed, [name], True)]
            if changed:
                fail(f"{len(changed)} held nets differ after routing in the scratch design: {' '.join(changed[:10])}")
            report(f"scratch routing kept all {len(held_names)} special nets' shapes")
            moved_ports = [name for name in scratch_design.pins
                           if sorted(scratch_design.pins[name].shapes) != sorted(routed.pins[name].shapes)]
            if moved_ports:
                fail(f"the router moved ports: {' '.join(moved_ports[:10])}")
            for name in whole:
                if not routed.nets[name].elements and len(edited.nets[name].connections) > 1:
                    fail(f"the router left {name} without wiring")
                commands[name] = "net"
                final[name] = [(element, routed.all_vias) for element in routed.nets[name].elements]
            if vias:
                reused = sum(1 for owner, via, x, y, *_ in vias
                             if any(element[:4] == ("via", via, x, y) for element in routed.nets[owner].elements))
                report(f"the router reused {reused} of the {len(vias)} old vias onto pins")
        for plan in kept_plans:
            parts = layout[plan.name]
            new = routed.nets[parts["scratch"]].elements if parts["scratch"] else []
            if parts["scratch"] and not new:
                fail(f"the router left {parts['scratch']} without wiring")
            parts["new"] = new
            commands[plan.name] = "net" if parts["removed"] else "append"
            final[plan.name] = ([(element, original.all_vias) for element in parts["kept"]] if parts["removed"] else [])
            final[plan.name] += [(element, routed.all_vias) for element in new]

        # Hold each cut via pad that reaches past its pin, as a patch of the net that now owns the pin
        for owner, box, point, connection in held_pads:
            pins = [pin_box for layer, pin_box in terminal_shapes(edited, tech, connection) if layer == pad_layer]
            wiring = [shape for element, table in final[owner]
                      for layer, shape in element_shapes(element, table, False, tech) if layer == pad_layer]
            if wiring and covered(box, pins + wiring):
                continue
            final[owner].append((("rect", pad_layer, box, "ROUTED", None, point), None))
            report(f"{owner}: holds the {pad_layer} pad of the old via at ({point[0]} {point[1]}) on "
                   f"{'/'.join(connection)} as a patch")
        routes = []
        for name, elements in final.items():
            command = commands[name]
            if command == "append" and not elements:
                continue
            routes.append((command, name, [element for element, _ in elements]))
        write_routes(routes, os.path.join(work, "routes.txt"))
    except DefError as error:
        fail(str(error))

    # Splice the new wiring into the edited database
    run_openroad("splice", work, "splice.log", {"ECO_OUTPUT": output})
    after = os.path.splitext(output)[0] + ".def"
    report(f"wrote {output} and {after}")

    # Confirm that the database holds the intended wiring and that every touched net is connected
    try:
        spliced = read_def(after, tech, report)
        differing = []
        for name, elements in final.items():
            expected = Counter(shape for element, table in elements
                               for shape in element_shapes(element, table, False, tech))
            if commands[name] == "append":
                expected += Counter(shape for element in original.nets[name].elements
                                    for shape in element_shapes(element, original.all_vias, False, tech))
                old_words = wiring_words(original.nets[name])
                if wiring_words(spliced.nets[name])[:len(old_words)] != old_words:
                    differing.append(name)
                    continue
            found = Counter(shape for element in spliced.nets[name].elements
                            for shape in element_shapes(element, spliced.all_vias, False, tech))
            if found != expected:
                differing.append(name)
        if differing:
            fail(f"the spliced wiring of {' '.join(differing)} differs from the intended")
        report(f"the spliced wiring of all {len(final)} written nets is as intended; the old wiring of extended "
               f"nets that lost no pin is unchanged word for word")
        opens = []
        for name in plans:
            net = spliced.nets[name]
            groups, floating = connectivity(net.elements, spliced.all_vias, False, tech,
                                            terminals_of(spliced, tech, net.connections))
            state = "connected" if len(groups) <= 1 else f"OPEN, {len(groups)} pieces"
            report(f"  {name}: {len(net.connections)} pins {state}"
                   f"{f', {floating} wiring pieces reach no pin' if floating else ''}")
            if len(groups) > 1:
                opens.append(name)
    except DefError as error:
        fail(str(error))
    if opens:
        fail(f"{len(opens)} touched nets are open after the splice: {' '.join(opens)}")

    # Check the rules over the new wiring's window, against the same window of the input
    # The route stage's router held the other nets as special wiring, and a corner between new and held wiring
    # passed it; the check reads both databases whole.
    if input_path.endswith(".odb") and final:
        shapes = [shape for elements in final.values() for element, table in elements
                  for _, shape in element_shapes(element, table, False, tech)]
        margin = 2 * spliced.units
        window = (min(box[0] for box in shapes) - margin, min(box[1] for box in shapes) - margin,
                  max(box[2] for box in shapes) + margin, max(box[3] for box in shapes) + margin)
        with open(os.path.join(work, "check_window.txt"), "w") as handle:
            handle.write(" ".join(str(int(value)) for value in window) + "\n")
        check_window(work, input_path, output, window)
    else:
        fail("the rule check needs the input as a database and some new wiring")

    # Compare with the input
    command = [sys.executable, COMPARE_SCRIPT, before, after, "--touched", touched_file]
    report(f"compare: {' '.join(command)}")
    result = subprocess.run(command)
    if result.returncode != 0:
        fail("the compare found forbidden changes")
    report(f"PASS in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
