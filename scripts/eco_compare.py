#!/usr/bin/env python3
"""Metal-only ECO compare"""
import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_def import (DefError, covered, connectivity, element_key, element_movable, element_shapes,  # noqa: E402
                     net_shapes, overlaps, place_box, read_def, read_lef, read_touched, terminal_shapes,
                     touching_terminals, wiring_graph, _Grid)

SHOWN = 10


def report(message):
    print(f"eco_compare: {message}", flush=True)


def error_exit(message):
    print(f"eco_compare: ERROR: {message}", file=sys.stderr, flush=True)
    sys.exit(2)


def def_of(path, folder):
    """Return a DEF for the input, writing one from a database with OpenROAD."""
    if not os.path.isfile(path):
        error_exit(f"cannot read {path}")
    if not path.endswith(".odb"):
        return path
    target = os.path.join(folder, os.path.basename(path) + ".def")
    script = os.path.join(folder, "write_def.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {{{path}}}\nwrite_def {{{target}}}\n")
    report(f"writing the DEF of {path}")
    command = os.environ.get("OPENROAD", "openroad").split() + ["-no_init", "-exit", script]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(target):
        error_exit(f"OpenROAD could not write the DEF of {path}: {result.stdout[-500:]}{result.stderr[-500:]}")
    return target


def pin_shapes(design, tech, net, layer):
    boxes = []
    for inst, pin in net.connections:
        component = design.components.get(inst)
        if component is None or component.x is None:
            continue
        macro = tech.macros.get(component.master)
        if macro is None:
            continue
        for pin_layer, box in macro.pins.get(pin, []):
            if pin_layer == layer:
                boxes.append(place_box(box, component.x, component.y, component.orient, macro.width, macro.height))
    return boxes


def layer_range(tech, text):
    bottom, top = text.split("-")
    return tech.layers[tech.order(bottom):tech.order(top) + 1]


def show(label, items, forbidden):
    items = list(items)
    if not items:
        return 0
    report(f"{label}: {len(items)}{' (forbidden)' if forbidden else ''}")
    for item in items[:SHOWN]:
        print(f"    {item}")
    if len(items) > SHOWN:
        print(f"    ... {len(items) - SHOWN} more")
    return len(items) if forbidden else 0


def compare_components(before, after):
    names_before, names_after = set(before.components), set(after.components)
    added = sorted(names_after - names_before)
    removed = sorted(names_before - names_after)
    moved, resized = [], []
    for name in sorted(names_before & names_after):
        old, new = before.components[name], after.components[name]
        if old.master != new.master:
            resized.append(f"{name}: {old.master} -> {new.master}")
        if (old.status, old.x, old.y, old.orient) != (new.status, new.x, new.y, new.orient):
            moved.append(f"{name}: {old.status} ({old.x} {old.y}) {old.orient} -> "
                         f"{new.status} ({new.x} {new.y}) {new.orient}")
    fill = sum(1 for component in after.components.values() if component.master.startswith(("FILLER", "DECAP")))
    report(f"components: {len(names_before)} before, {len(names_after)} after, {fill} of them fill and decap")
    count = show("cells added", [f"{name} {after.components[name].master}" for name in added], True)
    count += show("cells removed", [f"{name} {before.components[name].master}" for name in removed], True)
    count += show("cells moved", moved, True)
    count += show("cells resized", resized, True)
    return count


def compare_blockages(before, after, touched):
    """Count the blockage changes other than an opened reservation of a cell that a touched net now reaches.

    The base obstructs M2 over each open revision tie's output for the cell itself (LAYER M2 + COMPONENT), and the
    ECO removes that obstruction once it connects the cell.
    """
    def statements(design):
        text = " ".join(line.strip() for line in design.sections.get("BLOCKAGES", []))
        return Counter(" ".join(statement.split()) for statement in text.split(";") if statement.strip())

    old, new = statements(before), statements(after)
    connected = {inst for name in (touched or ()) if name in after.nets
                 for inst, _ in after.nets[name].connections}
    opened, other = [], list((new - old).elements())
    for statement in (old - new).elements():
        match = re.match(r"^- LAYER \S+ \+ COMPONENT (\S+) RECT", statement)
        if match and match.group(1) in connected:
            opened.append(statement)
        else:
            other.append(statement)
    show("reserved M2 opened at a connected cell", opened, False)
    return show("blockages added or removed", other, True)


def compare_sections(before, after, touched=None):
    count = 0
    header_before = [line for line in before.header if not line.startswith("@")]
    header_after = [line for line in after.header if not line.startswith("@")]
    if header_before != header_after:
        changed = [line.strip() for line in set(header_before) ^ set(header_after)]
        count += show("header lines (die, rows, tracks) differing", changed, True)
    for section in sorted(set(before.sections) | set(after.sections)):
        if section in ("COMPONENTS", "NETS", "SPECIALNETS"):
            continue
        if section == "BLOCKAGES":
            count += compare_blockages(before, after, touched)
            continue
        if before.sections.get(section) != after.sections.get(section):
            if section == "VIAS":
                new_vias = sorted(set(after.vias) - set(before.vias))
                lost_vias = sorted(set(before.vias) - set(after.vias))
                report(f"via definitions: {len(new_vias)} added, {len(lost_vias)} removed (their uses are "
                       f"judged below by layer)")
            else:
                count += show(f"section {section} differs", [section], True)
    return count


def net_table(design):
    table = {}
    for name, net in design.special_nets.items():
        table[("special", name)] = net
    for name, net in design.nets.items():
        table[("regular", name)] = net
    return table


def judge_kept(before, after, tech, plans, allowed):
    """A net that keeps its wiring may lose only elements on the allowed layers that hang from its cut pins."""
    lost_elsewhere, extended_lost, cut_lines = [], [], []
    for plan in plans.values():
        if not plan.keep:
            continue
        old, new = before.nets.get(plan.name), after.nets.get(plan.name)
        if old is None or new is None:
            lost_elsewhere.append(f"{plan.name}: missing {'before' if old is None else 'after'}")
            continue
        remaining = Counter(element_key(element) for element in new.elements)
        removed = []
        for element in old.elements:
            key = element_key(element)
            if remaining[key]:
                remaining[key] -= 1
            else:
                removed.append(element)
        if not removed:
            continue
        if not plan.cuts:
            extended_lost += [f"{plan.name}: {describe(element)}" for element in removed]
            continue
        # Removed wiring must join a cut pin through removed wiring alone
        cuts = {connection: terminal_shapes(before, tech, connection) for connection in plan.cuts}
        shapes, neighbours = wiring_graph(removed, before.all_vias, False, tech)
        touched = touching_terminals(shapes, cuts)
        reached = set()
        starts = [index for index, names in enumerate(touched) if names]
        while starts:
            index = starts.pop()
            if index not in reached:
                reached.add(index)
                starts.extend(neighbours[index] - reached)
        for index, element in enumerate(removed):
            if not element_movable(element, before.all_vias, allowed):
                cut_lines.append(f"{plan.name}: {describe(element)} is on a held layer")
            elif index not in reached:
                cut_lines.append(f"{plan.name}: {describe(element)} does not hang from "
                                 f"{' '.join('/'.join(connection) for connection in plan.cuts)}")
        report(f"{plan.name}: {len(removed)} old elements removed, {len(reached)} of them hang from its cut pins")
    count = show("kept nets missing", lost_elsewhere, True)
    count += show("old wiring removed from nets that are extended only", extended_lost, True)
    count += show("old wiring removed beyond the stubs of the cut pins", cut_lines, True)
    return count


def describe(element):
    if element[0] == "via":
        return f"via {element[1]} at ({element[2]} {element[3]})"
    if element[0] == "seg":
        return f"{element[1]} wire ({element[3][0]} {element[3][1]}) to ({element[4][0]} {element[4][1]})"
    return f"{element[1]} patch {element[2]}"


def judge_connections(before, after, tech, plans):
    """Each touched net must join all its pins, and its wiring may touch no pin or wiring of another net."""
    opens, shorts, pieces = [], [], []
    owners = {}
    for name, net in after.nets.items():
        for connection in net.connections:
            owners[connection] = name
    for name in sorted(plans):
        net = after.nets.get(name)
        if net is None:
            continue
        terminals = {connection: terminal_shapes(after, tech, connection) for connection in net.connections}
        groups, floating = connectivity(net.elements, after.all_vias, False, tech, terminals)
        if len(groups) > 1:
            opens.append(f"{name}: {len(groups)} pieces, " +
                         "; ".join(" ".join("/".join(connection) for connection in group[:4]) for group in groups[:4]))
        if floating:
            pieces.append(f"{name}: {floating} wiring pieces touch no pin")
    # Pins of other nets and unconnected pins that touched wiring overlaps
    grid = _Grid()
    for name in plans:
        net = after.nets.get(name)
        if net is None:
            continue
        for element in net.elements:
            for layer, box in element_shapes(element, after.all_vias, False, tech):
                if tech.layer_type.get(layer) == "ROUTING":
                    grid.add(layer, box, name)
    tiles = {tile for _, tile in grid.buckets}
    grid_layers = {layer for layer, _ in grid.buckets}
    for inst, component in after.components.items():
        macro = tech.macros.get(component.master)
        if component.x is None or macro is None:
            continue
        # Check a cell only where it meets touched wiring, and every macro
        size = max(macro.width, macro.height)
        spanned = {(x, y) for x in range(component.x // grid.tile, (component.x + size) // grid.tile + 1)
                   for y in range(component.y // grid.tile, (component.y + size) // grid.tile + 1)}
        if size <= grid.tile * 4 and not spanned & tiles:
            continue
        for pin in macro.pins:
            owner = owners.get((inst, pin))
            for layer, box in terminal_shapes(after, tech, (inst, pin)):
                for name in grid.find(layer, box):
                    if name != owner:
                        shorts.append(f"{name} touches {inst}/{pin} of {owner or 'no net'} on {layer}")
    # Wiring of other nets that touched wiring overlaps on a routing layer
    for table, special in ((after.nets, False), (after.special_nets, True)):
        for name, net in table.items():
            for element in net.elements:
                if element[0] == "via":
                    via = after.all_vias[element[1]]
                    if via.bottom not in grid_layers and via.top not in grid_layers:
                        continue
                elif element[1] not in grid_layers:
                    continue
                for layer, box in element_shapes(element, after.all_vias, special, tech):
                    for owner in grid.find(layer, box) - ({name} if not special else set()):
                        shorts.append(f"{owner} touches {'special ' if special else ''}net {name} on {layer}")
    for port, pin in after.pins.items():
        for layer, box in pin.shapes:
            for name in grid.find(layer, box):
                if name != pin.net:
                    shorts.append(f"{name} touches port {port} of {pin.net or 'no net'} on {layer}")
    count = show("touched nets open", opens, True)
    count += show("touched nets with wiring that reaches no pin", pieces, False)
    count += show("touched wiring on pins or wiring of other nets", sorted(set(shorts)), True)
    return count


def main():
    parser = argparse.ArgumentParser(description="Compare two DEFs or databases for a metal-only ECO.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--lef", nargs="+", help="technology, cell and macro LEFs (default: TECH_LEF, CELL_LEFS "
                                                 "and MACRO_LEFS)")
    parser.add_argument("--allowed", default="V1-M4", help="layers that may change, bottom-top (default V1-M4)")
    parser.add_argument("--keepout", default="u_pll:10000:M1-M5",
                        help="INSTANCE:HALO:LAYERS in which no shape may be added (halo in DEF units)")
    parser.add_argument("--touched", help="file of the nets that the edit touched (NET, 'extend NET' or "
                                           "'cut NET INST/PIN'); any other changed net fails, and a net that "
                                           "is extended or cut may lose only the wiring that served its cut pins")
    parser.add_argument("--strict-m1", action="store_true",
                        help="fail on every via pad or patch added or removed on M1, also where the M1 mask stays "
                             "as it was")
    arguments = parser.parse_args()

    lefs = arguments.lef
    if not lefs:
        try:
            lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ.get("MACRO_LEFS",
                                                                                            "").split()
        except KeyError as missing:
            error_exit(f"no --lef given and {missing} is not set")
    for path in lefs:
        if not os.path.isfile(path):
            error_exit(f"cannot read LEF {path}")

    for path in (arguments.before, arguments.after):
        if not os.path.isfile(path):
            error_exit(f"cannot read {path}")

    with tempfile.TemporaryDirectory() as folder:
        try:
            tech = read_lef(lefs)
            report(f"read {len(lefs)} LEFs: {len(tech.layers)} layers, {len(tech.vias)} vias, "
                   f"{len(tech.macros)} masters")
            before = read_def(def_of(os.path.abspath(arguments.before), folder), tech, report)
            after = read_def(def_of(os.path.abspath(arguments.after), folder), tech, report)
        except DefError as error:
            error_exit(str(error))
        except (ValueError, IndexError, KeyError) as error:
            error_exit(f"malformed input: {error!r}")
    if not before.components or not (before.nets or before.special_nets):
        error_exit(f"{arguments.before} has no components or no nets")

    allowed = set(layer_range(tech, arguments.allowed))
    forbidden_layers = [layer for layer in tech.layers
                        if tech.layer_type.get(layer) in ("ROUTING", "CUT") and layer not in allowed]
    report(f"layers that may change: {' '.join(layer for layer in tech.layers if layer in allowed)}")
    report(f"layers held: {' '.join(forbidden_layers)}")
    touched, plans = None, {}
    if arguments.touched:
        if not os.path.isfile(arguments.touched):
            error_exit(f"cannot read {arguments.touched}")
        try:
            plans = read_touched(arguments.touched)
        except DefError as error:
            error_exit(str(error))
        touched = set(plans)
        kept = [plan for plan in plans.values() if plan.keep]
        report(f"{len(touched)} nets listed as touched: {len(touched) - len(kept)} rerouted whole, "
               f"{sum(plan.extend for plan in kept)} extended, {sum(len(plan.cuts) for plan in kept)} pins cut")

    forbidden = compare_sections(before, after, touched)
    forbidden += compare_components(before, after)

    # Connections
    table_before, table_after = net_table(before), net_table(after)
    keys = sorted(set(table_before) | set(table_after))
    rewired = set()
    for key in keys:
        old, new = table_before.get(key), table_after.get(key)
        if old is None or new is None or sorted(old.connections) != sorted(new.connections):
            rewired.add(key)
    report(f"nets: {len(before.nets)} regular and {len(before.special_nets)} special before, "
           f"{len(after.nets)} and {len(after.special_nets)} after")
    show("nets whose connections changed", [f"{kind} {name}" for kind, name in sorted(rewired)], False)

    # Wiring, net by net and layer by layer
    keepout_name, halo, keepout_layers = arguments.keepout.split(":")
    keepout_box = None
    component = after.components.get(keepout_name)
    if component is not None:
        macro = tech.macros.get(component.master)
        if macro is None:
            error_exit(f"no LEF for {component.master}, the master of {keepout_name}")
        x1, y1, x2, y2 = place_box((0, 0, macro.width, macro.height), component.x, component.y,
                                   component.orient, macro.width, macro.height)
        halo = int(halo)
        keepout_box = (x1 - halo, y1 - halo, x2 + halo, y2 + halo)
        report(f"keep-out {keepout_name} with its halo: {keepout_box} on {keepout_layers}")
    else:
        report(f"keep-out instance {keepout_name} is not in the design; no keep-out is checked")
    keepout_layers = set(layer_range(tech, keepout_layers))
    pad_layer = tech.layers[min(tech.order(layer) for layer in allowed) - 1]

    rerouted, held_rerouted, unlisted, layer_changes, pads, keepout_hits = [], [], [], [], [], []
    pad_changes = []
    changes_by_layer = Counter()
    for key in keys:
        old, new = table_before.get(key), table_after.get(key)
        if old is not None and new is not None and old.elements == new.elements:
            continue
        shapes_old = Counter((layer, box, kind) for layer, box, kind in
                             (net_shapes(old, before.all_vias) if old else []))
        shapes_new = Counter((layer, box, kind) for layer, box, kind in
                             (net_shapes(new, after.all_vias) if new else []))
        if shapes_old == shapes_new:
            continue
        added, removed = shapes_new - shapes_old, shapes_old - shapes_new
        kind, name = key
        per_layer = Counter()
        for (layer, _, _), number in added.items():
            per_layer[(layer, "+")] += number
        for (layer, _, _), number in removed.items():
            per_layer[(layer, "-")] += number
        summary = " ".join(f"{layer} +{per_layer[(layer, '+')]} -{per_layer[(layer, '-')]}"
                           for layer in tech.layers if per_layer[(layer, "+")] or per_layer[(layer, "-")])
        rerouted.append(f"{kind} {name}: {summary}")
        for (layer, sign), number in per_layer.items():
            changes_by_layer[layer] += number
        if key not in rewired:
            held_rerouted.append(f"{kind} {name}: {summary}")
        if touched is not None and name not in touched:
            unlisted.append(f"{kind} {name}")
        for sign, shapes, design, net in (("+", added, after, new), ("-", removed, before, old)):
            for (layer, box, shape_kind), number in shapes.items():
                if sign == "+" and keepout_box and layer in keepout_layers and overlaps(box, keepout_box):
                    keepout_hits.append(f"{name}: {layer} {shape_kind} {box}")
                if layer not in forbidden_layers:
                    continue
                text = f"{name}: {sign}{number} {layer} {shape_kind} {box}"
                if layer == pad_layer:
                    pad_changes.append((sign, text, box, pin_shapes(design, tech, net, layer)))
                else:
                    layer_changes.append(text)

    # Judge via pads and patches on the layer below the lowest allowed cut by the mask they leave
    # A shape that is added or removed leaves the mask as it was where the pin's own metal, or wiring of the
    # other design, covers it.
    mask_changes = []
    if pad_changes:
        wiring = {}
        for sign, design, table in (("+", before, table_before), ("-", after, table_after)):
            wiring[sign] = [box for net in table.values() for layer, box, _ in net_shapes(net, design.all_vias)
                            if layer == pad_layer]
        for sign, text, box, pins in pad_changes:
            other = [shape for shape in wiring[sign] if overlaps(shape, box)]
            if covered(box, pins + other):
                pads.append(text)
            else:
                mask_changes.append(text)

    report(f"nets whose wiring changed: {len(rerouted)}")
    for line in rerouted[:50]:
        print(f"    {line}")
    if len(rerouted) > 50:
        print(f"    ... {len(rerouted) - 50} more")
    report("changed shapes by layer: " + (" ".join(f"{layer} {changes_by_layer[layer]}" for layer in tech.layers
                                                   if changes_by_layer[layer]) or "none"))
    forbidden += show("nets rerouted whose connections did not change", held_rerouted, True)
    if touched is not None:
        forbidden += show("nets changed that the edit did not list", unlisted, True)
    forbidden += show("shapes changed on held layers", layer_changes, True)
    forbidden += show(f"shapes changed on {pad_layer} that change its mask", mask_changes, True)
    forbidden += show(f"shapes changed on {pad_layer} that leave its mask as it was", pads, arguments.strict_m1)
    forbidden += show("shapes added in the keep-out", keepout_hits, True)
    forbidden += judge_kept(before, after, tech, plans, allowed)
    forbidden += judge_connections(before, after, tech, plans)

    if forbidden:
        report(f"FAIL: {forbidden} forbidden changes")
        sys.exit(1)
    report("PASS: only allowed changes")


if __name__ == "__main__":
    main()
