"""DEF and LEF reading for metal-only ECOs"""
import re

SECTIONS = ("VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "FILLS", "NONDEFAULTRULES",
            "REGIONS", "GROUPS", "STYLES", "PROPERTYDEFINITIONS", "PINPROPERTIES", "SLOTS", "SCANCHAINS")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
WIRE_TYPES = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD")


class DefError(Exception):
    pass


class Tech:
    def __init__(self):
        self.units = 1000
        self.layers = []
        self.layer_type = {}
        self.width = {}
        self.spacing = {}
        self.vias = {}
        self.macros = {}

    def order(self, layer):
        return self.layers.index(layer) if layer in self.layers else len(self.layers)


class Via:
    def __init__(self, name, shapes, tech):
        self.name = name
        self.shapes = shapes
        routing = [layer for layer, _ in shapes if tech.layer_type.get(layer) == "ROUTING"]
        metals = sorted(set(routing), key=tech.order)
        self.bottom = metals[0] if metals else None
        self.top = metals[-1] if metals else None
        cuts = [layer for layer, _ in shapes if tech.layer_type.get(layer) == "CUT"]
        self.cut = cuts[0] if cuts else None


class Macro:
    def __init__(self, name):
        self.name = name
        self.width = 0
        self.height = 0
        self.pins = {}


# LEF tokens, with strings and comments removed
def _lef_tokens(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise DefError(f"cannot read LEF {path}: {error}")
    text = re.sub(r'"[^"]*"', '""', text)
    text = re.sub(r"#[^\n]*", "", text)
    return text.replace(";", " ; ").split()


def _statement(tokens, index):
    end = tokens.index(";", index)
    return tokens[index:end], end + 1


def _skip_block(tokens, index, name):
    while index < len(tokens) - 1:
        if tokens[index] == "END" and tokens[index + 1] == name:
            return index + 2
        index += 1
    raise DefError(f"LEF block {name} has no END")


def read_lef(paths, tech=None):
    tech = tech or Tech()
    for path in paths:
        tokens = _lef_tokens(path)
        index = 0
        while index < len(tokens):
            word = tokens[index]
            if word == "LAYER":
                index = _lef_layer(tech, tokens, index + 1)
            elif word == "VIA":
                index = _lef_via(tech, tokens, index + 1)
            elif word == "MACRO":
                index = _lef_macro(tech, tokens, index + 1)
            elif word in ("VIARULE", "SITE", "NONDEFAULTRULE"):
                index = _skip_block(tokens, index + 2, tokens[index + 1])
            elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                index = _skip_block(tokens, index + 1, word)
            elif word == "END":
                index += 2
            else:
                _, index = _statement(tokens, index)
    return tech


def _microns(tech, value):
    return int(round(float(value) * tech.units))


def _lef_layer(tech, tokens, index):
    name = tokens[index]
    index += 1
    while not (tokens[index] == "END" and tokens[index + 1] == name):
        words, index = _statement(tokens, index)
        if words[0] == "TYPE":
            tech.layer_type[name] = words[1]
        elif words[0] == "WIDTH" and len(words) == 2 and name not in tech.width:
            tech.width[name] = _microns(tech, words[1])
        elif words[0] == "SPACING" and len(words) == 2 and name not in tech.spacing:
            tech.spacing[name] = _microns(tech, words[1])
    if name not in tech.layers:
        tech.layers.append(name)
    return index + 2


def _lef_via(tech, tokens, index):
    name = tokens[index]
    index += 1
    if tokens[index] in ("DEFAULT", "Default"):
        index += 1
    shapes = []
    layer = None
    while not (tokens[index] == "END" and tokens[index + 1] == name):
        words, index = _statement(tokens, index)
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            values = [_microns(tech, value) for value in words[-4:]]
            shapes.append((layer, _box(*values)))
    tech.vias[name] = Via(name, shapes, tech)
    return index + 2


def _lef_macro(tech, tokens, index):
    macro = Macro(tokens[index])
    index += 1
    while not (tokens[index] == "END" and tokens[index + 1] == macro.name):
        if tokens[index] == "PIN":
            index = _lef_pin(tech, macro, tokens, index + 1)
        elif tokens[index] == "OBS":
            while tokens[index] != "END":
                index += 1
            index += 1
        else:
            words, index = _statement(tokens, index)
            if words[0] == "SIZE":
                macro.width = _microns(tech, words[1])
                macro.height = _microns(tech, words[3])
    tech.macros[macro.name] = macro
    return index + 2


def _lef_pin(tech, macro, tokens, index):
    name = tokens[index]
    index += 1
    shapes = []
    while not (tokens[index] == "END" and tokens[index + 1] == name):
        if tokens[index] == "PORT":
            index += 1
            layer = None
            while tokens[index] != "END":
                words, index = _statement(tokens, index)
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    values = [_microns(tech, value) for value in words[-4:]]
                    shapes.append((layer, _box(*values)))
                elif words[0] == "POLYGON":
                    values = [_microns(tech, value) for value in words[1:]]
                    xs, ys = values[0::2], values[1::2]
                    shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
            index += 1
        else:
            _, index = _statement(tokens, index)
    macro.pins[name] = shapes
    return index + 2


def _box(x1, y1, x2, y2):
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def place_box(box, x, y, orient, width, height):
    """Map a box in a master's frame to the die, for a placement at (x, y)."""
    x1, y1, x2, y2 = box
    corners = []
    for px, py in ((x1, y1), (x2, y2)):
        if orient == "N":
            corners.append((px, py))
        elif orient == "S":
            corners.append((width - px, height - py))
        elif orient == "FN":
            corners.append((width - px, py))
        elif orient == "FS":
            corners.append((px, height - py))
        elif orient == "W":
            corners.append((height - py, px))
        elif orient == "E":
            corners.append((py, width - px))
        elif orient == "FW":
            corners.append((py, px))
        elif orient == "FE":
            corners.append((height - py, width - px))
        else:
            raise DefError(f"unknown orientation {orient}")
    (ax, ay), (bx, by) = corners
    return (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))


class Net:
    def __init__(self, name, special):
        self.name = name
        self.special = special
        self.connections = []
        self.attributes = []
        self.elements = []
        self.has_rule = False


class Component:
    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient


class Design:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.sections = {}
        self.starts = {}
        self.section_order = []
        self.units = 1000
        self.vias = {}
        self.components = {}
        self.nets = {}
        self.special_nets = {}
        self.pins = {}


def _statements(lines):
    """Split a section's body into token lists, one a statement."""
    tokens = " ".join(lines).split()
    statements = []
    start = 0
    for index, token in enumerate(tokens):
        if token == ";":
            statements.append(tokens[start:index])
            start = index + 1
    if tokens[start:]:
        raise DefError("statement without ';' at the end of a section")
    return statements


def read_def(path, tech, report=print):
    """Read a DEF into its sections, components and nets; wiring is kept as elements."""
    design = Design(path)
    try:
        handle = open(path)
    except OSError as error:
        raise DefError(f"cannot read DEF {path}: {error}")
    with handle:
        section = None
        body = []
        for line in handle:
            words = line.split()
            if section is None:
                if words and words[0] in SECTIONS and len(words) >= 2 and words[-1] == ";":
                    section = words[0]
                    design.starts[section] = line
                    body = []
                    design.section_order.append(section)
                    design.header.append(f"@{section}")
                    continue
                design.header.append(line)
                if words[:2] == ["UNITS", "DISTANCE"]:
                    design.units = int(words[3])
            elif words[:2] == ["END", section]:
                design.sections[section] = body
                section = None
            else:
                body.append(line)
    if section is not None:
        raise DefError(f"{path}: section {section} has no END")
    if not any(line.startswith("END DESIGN") for line in design.header):
        raise DefError(f"{path}: no END DESIGN, the file is cut short")
    if design.units != tech.units:
        raise DefError(f"{path}: {design.units} units a micron, the reader handles {tech.units}")
    report(f"read {path}: sections {' '.join(design.section_order)}")

    for statement in _statements(design.sections.get("VIAS", [])):
        via = _def_via(statement, tech)
        design.vias[via.name] = via
    for statement in _statements(design.sections.get("COMPONENTS", [])):
        component = _def_component(statement)
        design.components[component.name] = component
    for statement in _statements(design.sections.get("PINS", [])):
        pin = _def_pin(statement)
        design.pins[pin.name] = pin
    all_vias = dict(tech.vias)
    all_vias.update(design.vias)
    for key, special in (("SPECIALNETS", True), ("NETS", False)):
        target = design.special_nets if special else design.nets
        for statement in _statements(design.sections.get(key, [])):
            net = _def_net(statement, special, all_vias, tech)
            target[net.name] = net
    design.all_vias = all_vias
    return design


def _def_via(words, tech):
    name = words[1]
    shapes = []
    params = {}
    index = 2
    while index < len(words):
        if words[index] == "+":
            key = words[index + 1]
            index += 2
            if key == "RECT":
                layer = words[index]
                x1, y1 = int(words[index + 2]), int(words[index + 3])
                x2, y2 = int(words[index + 6]), int(words[index + 7])
                shapes.append((layer, _box(x1, y1, x2, y2)))
                index += 9
            else:
                values = []
                while index < len(words) and words[index] != "+":
                    values.append(words[index])
                    index += 1
                params[key] = values
        else:
            index += 1
    if "VIARULE" in params:
        shapes = _generated_via(name, params)
    return Via(name, shapes, tech)


def _generated_via(name, params):
    cut_x, cut_y = map(int, params["CUTSIZE"])
    bottom, cut, top = params["LAYERS"]
    space_x, space_y = map(int, params["CUTSPACING"])
    bottom_x, bottom_y, top_x, top_y = map(int, params["ENCLOSURE"])
    rows, columns = map(int, params.get("ROWCOL", ["1", "1"]))
    origin_x, origin_y = map(int, params.get("ORIGIN", ["0", "0"]))
    offsets = list(map(int, params.get("OFFSET", ["0", "0", "0", "0"])))
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    half_x, half_y = width / 2, height / 2

    def around(enclosure_x, enclosure_y, offset_x, offset_y):
        return (origin_x + offset_x - half_x - enclosure_x, origin_y + offset_y - half_y - enclosure_y,
                origin_x + offset_x + half_x + enclosure_x, origin_y + offset_y + half_y + enclosure_y)

    return [(bottom, around(bottom_x, bottom_y, offsets[0], offsets[1])),
            (cut, around(0, 0, 0, 0)),
            (top, around(top_x, top_y, offsets[2], offsets[3]))]


class Pin:
    def __init__(self, name):
        self.name = name
        self.net = None
        self.shapes = []


def _pin_point(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x)}[orient]


def _def_pin(words):
    """Read a port: its net and its shapes on the die, one (layer, box) a shape."""
    pin = Pin(words[1])
    boxes = []
    index = 2
    while index < len(words):
        if words[index] != "+":
            index += 1
            continue
        key = words[index + 1]
        if key == "NET":
            pin.net = words[index + 2]
            index += 3
        elif key == "LAYER":
            layer = words[index + 2]
            start = words.index("(", index)
            x1, y1 = int(words[start + 1]), int(words[start + 2])
            x2, y2 = int(words[start + 5]), int(words[start + 6])
            boxes.append((layer, (x1, y1, x2, y2)))
            index = start + 8
        elif key in ("PLACED", "FIXED", "COVER"):
            x, y, orient = int(words[index + 3]), int(words[index + 4]), words[index + 6]
            for layer, (x1, y1, x2, y2) in boxes:
                (ax, ay), (bx, by) = _pin_point(x1, y1, orient), _pin_point(x2, y2, orient)
                pin.shapes.append((layer, _box(x + ax, y + ay, x + bx, y + by)))
            boxes = []
            index += 7
        elif key == "POLYGON":
            raise DefError(f"pin {pin.name}: polygon ports are not handled")
        else:
            index += 2
    return pin


def _def_component(words):
    name, master = words[1], words[2]
    status, x, y, orient = "UNPLACED", None, None, None
    for index, word in enumerate(words):
        if word == "+" and words[index + 1] in ("PLACED", "FIXED", "COVER"):
            status = words[index + 1]
            x, y = int(words[index + 3]), int(words[index + 4])
            orient = words[index + 6]
    return Component(name, master, status, x, y, orient)


def _def_net(words, special, vias, tech):
    net = Net(words[1], special)
    net.words = words
    index = 2
    while index < len(words) and words[index] == "(":
        end = words.index(")", index)
        net.connections.append(tuple(words[index + 1:end]))
        index = end + 1
    while index < len(words):
        if words[index] != "+":
            raise DefError(f"net {net.name}: unexpected '{words[index]}'")
        key = words[index + 1]
        if key in WIRE_TYPES:
            index = _wiring(net, words, index + 2, key, vias, tech)
        else:
            end = index + 2
            while end < len(words) and words[end] != "+":
                end += 1
            net.attributes.append(words[index:end])
            if key == "NONDEFAULTRULE":
                net.has_rule = True
            index = end
    return net


SPECIAL_OPTIONS = ("SHAPE", "STYLE", "MASK")


def _point(words, index, previous):
    end = words.index(")", index)
    values = words[index + 1:end]
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    ext = int(values[2]) if len(values) > 2 else None
    return (x, y, ext), end + 1


def _wiring(net, words, index, wire_type, vias, tech):
    """Turn a net's wiring into elements: ('seg', layer, width, p1, p2), ('via', name, x, y), ('rect', layer, box)."""
    special = net.special
    layer = None
    width = None
    previous = None
    shape = None

    def start(position):
        nonlocal layer, width, previous, shape
        layer = words[position]
        position += 1
        previous = None
        shape = None
        if special:
            width = int(words[position])
            position += 1
        else:
            width = tech.width.get(layer)
            if width is None:
                raise DefError(f"net {net.name}: no width for layer {layer}")
        return position

    index = start(index)
    while index < len(words):
        word = words[index]
        if word == "+":
            key = words[index + 1]
            if not special or key not in SPECIAL_OPTIONS + ("RECT", "POLYGON", "VIA"):
                break
            if key == "SHAPE":
                shape = words[index + 2]
                index += 3
            elif key in ("STYLE", "MASK"):
                index += 3
            elif key == "RECT":
                rect_layer = words[index + 2]
                (x1, y1, _), after = _point(words, index + 3, (0, 0))
                (x2, y2, _), after = _point(words, after, (x1, y1))
                net.elements.append(("rect", rect_layer, _box(x1, y1, x2, y2), wire_type, shape, None))
                index = after
            else:
                raise DefError(f"net {net.name}: special wiring with + {key} is not handled")
        elif word == "NEW":
            index = start(index + 1)
        elif word == "(":
            point, index = _point(words, index, previous or (0, 0))
            if previous is not None:
                net.elements.append(("seg", layer, width, previous, point, wire_type, shape))
            previous = point
        elif word == "VIRTUAL":
            point, index = _point(words, index + 1, previous or (0, 0))
            previous = point
        elif word == "RECT":
            end = words.index(")", index)
            dx1, dy1, dx2, dy2 = map(int, words[index + 2:end])
            x, y = previous[0], previous[1]
            net.elements.append(("rect", layer, _box(x + dx1, y + dy1, x + dx2, y + dy2), wire_type, shape, (x, y)))
            index = end + 1
        elif word in ("MASK", "TAPERRULE", "STYLE"):
            index += 2
        elif word == "TAPER":
            index += 1
        elif word in vias:
            via = vias[word]
            index += 1
            if index < len(words) and words[index] in ORIENTS:
                raise DefError(f"net {net.name}: rotated via {word} is not handled")
            columns = rows = 1
            step_x = step_y = 0
            if index < len(words) and words[index] == "DO":
                columns, rows = int(words[index + 1]), int(words[index + 3])
                step_x, step_y = int(words[index + 5]), int(words[index + 6])
                index += 7
            for column in range(columns):
                for row in range(rows):
                    net.elements.append(("via", word, previous[0] + column * step_x, previous[1] + row * step_y,
                                         layer, wire_type, shape))
            if layer == via.bottom:
                layer = via.top
            elif layer == via.top:
                layer = via.bottom
            if not special:
                width = tech.width.get(layer)
            previous = (previous[0], previous[1], None)
        else:
            raise DefError(f"net {net.name}: unknown wiring word '{word}'")
    return index


def segment_box(element, special):
    _, layer, width, (x1, y1, e1), (x2, y2, e2), _, _ = element
    default = 0 if special else width / 2
    e1 = default if e1 is None else e1
    e2 = default if e2 is None else e2
    half = width / 2
    if x1 == x2 and y1 == y2:
        extension = max(e1, e2)
        return layer, (x1 - max(half, extension), y1 - max(half, extension),
                       x1 + max(half, extension), y1 + max(half, extension))
    if y1 == y2:
        (low, low_ext), (high, high_ext) = sorted(((x1, e1), (x2, e2)))
        return layer, (low - low_ext, y1 - half, high + high_ext, y1 + half)
    if x1 == x2:
        (low, low_ext), (high, high_ext) = sorted(((y1, e1), (y2, e2)))
        return layer, (x1 - half, low - low_ext, x1 + half, high + high_ext)
    raise DefError(f"diagonal segment on {layer} from ({x1} {y1}) to ({x2} {y2})")


def net_shapes(net, vias):
    """List (layer, box, kind) for every drawn shape of a net; kind is seg, rect or the via's name."""
    shapes = []
    for element in net.elements:
        kind = element[0]
        if kind == "seg":
            layer, box = segment_box(element, net.special)
            shapes.append((layer, box, "seg"))
        elif kind == "rect":
            shapes.append((element[1], element[2], "rect"))
        else:
            _, name, x, y = element[:4]
            for layer, (x1, y1, x2, y2) in vias[name].shapes:
                shapes.append((layer, (x + x1, y + y1, x + x2, y + y2), name))
    return shapes


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def subtract(box, boxes):
    """Split box into the pieces that no box of boxes overlaps."""
    pieces = [box]
    for other in boxes:
        remaining = []
        for piece in pieces:
            if not overlaps(piece, other):
                remaining.append(piece)
                continue
            x1, y1, x2, y2 = piece
            ox1, oy1, ox2, oy2 = other
            if y1 < oy1:
                remaining.append((x1, y1, x2, oy1))
            if oy2 < y2:
                remaining.append((x1, oy2, x2, y2))
            middle_low, middle_high = max(y1, oy1), min(y2, oy2)
            if x1 < ox1:
                remaining.append((x1, middle_low, ox1, middle_high))
            if ox2 < x2:
                remaining.append((ox2, middle_low, x2, middle_high))
        pieces = remaining
        if not pieces:
            break
    return pieces


def covered(box, boxes):
    """Whether the union of boxes holds box entirely."""
    return not subtract(box, boxes)


# Wiring connectivity
# Shapes join where they overlap or abut on one routing layer, since the mask merges them; a via joins its own
# layers.
def touches(box, other):
    return box[0] <= other[2] and other[0] <= box[2] and box[1] <= other[3] and other[1] <= box[3]


def element_key(element):
    """Name a wiring element by its geometry alone, so that equal shapes of two designs match."""
    if element[0] == "seg":
        return element[:5]
    if element[0] == "via":
        return element[:4]
    return element[:3]


def element_shapes(element, vias, special, tech):
    """List an element's (layer, box) shapes on routing and cut layers."""
    if element[0] == "seg":
        return [segment_box(element, special)]
    if element[0] == "rect":
        return [(element[1], element[2])]
    _, name, x, y = element[:4]
    return [(layer, (x + x1, y + y1, x + x2, y + y2)) for layer, (x1, y1, x2, y2) in vias[name].shapes
            if tech.layer_type.get(layer) in ("ROUTING", "CUT")]


def terminal_shapes(design, tech, connection):
    """List the (layer, box) shapes of an instance pin or a port on the die."""
    inst, pin = connection
    if inst == "PIN":
        port = design.pins.get(pin)
        return list(port.shapes) if port else []
    component = design.components.get(inst)
    if component is None or component.x is None:
        return []
    macro = tech.macros.get(component.master)
    if macro is None:
        return []
    return [(layer, place_box(box, component.x, component.y, component.orient, macro.width, macro.height))
            for layer, box in macro.pins.get(pin, []) if tech.layer_type.get(layer) == "ROUTING"]


class _Grid:
    """Bucket boxes by layer and tile, so that overlaps are found without comparing every pair."""

    def __init__(self, tile=2000):
        self.tile = tile
        self.buckets = {}

    def _tiles(self, box):
        x1, y1, x2, y2 = (int(value // self.tile) for value in box)
        return [(x, y) for x in range(x1, x2 + 1) for y in range(y1, y2 + 1)]

    def add(self, layer, box, owner):
        for tile in self._tiles(box):
            self.buckets.setdefault((layer, tile), []).append((box, owner))

    def find(self, layer, box):
        found = set()
        for tile in self._tiles(box):
            for other, owner in self.buckets.get((layer, tile), []):
                if touches(box, other):
                    found.add(owner)
        return found


def wiring_graph(elements, vias, special, tech):
    """Return each element's shapes and the indices of the elements that it touches."""
    shapes = [element_shapes(element, vias, special, tech) for element in elements]
    grid = _Grid()
    for index, element_boxes in enumerate(shapes):
        for layer, box in element_boxes:
            if tech.layer_type.get(layer) == "ROUTING":
                grid.add(layer, box, index)
    neighbours = []
    for index, element_boxes in enumerate(shapes):
        touching = set()
        for layer, box in element_boxes:
            if tech.layer_type.get(layer) == "ROUTING":
                touching |= grid.find(layer, box)
        touching.discard(index)
        neighbours.append(touching)
    return shapes, neighbours


def touching_terminals(shapes, terminals):
    """Map each element index to the terminals (name: shapes) that it overlaps on a routing layer."""
    grid = _Grid()
    for name, boxes in terminals.items():
        for layer, box in boxes:
            grid.add(layer, box, name)
    touched = []
    for element_boxes in shapes:
        found = set()
        for layer, box in element_boxes:
            found |= grid.find(layer, box)
        touched.append(found)
    return touched


def connectivity(elements, vias, special, tech, terminals):
    """Group the terminals by the wiring that joins them.

    Returns the terminal groups, one a connected piece of wiring or a lone terminal, and the number of wiring
    pieces that touch no terminal.
    """
    shapes, neighbours = wiring_graph(elements, vias, special, tech)
    touched = touching_terminals(shapes, terminals)
    parent = list(range(len(elements)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for index, others in enumerate(neighbours):
        for other in others:
            parent[root(index)] = root(other)
    # A terminal joins every element that touches it
    owner = {}
    for index, names in enumerate(touched):
        for name in names:
            if name in owner:
                parent[root(index)] = root(owner[name])
            else:
                owner[name] = index
    groups = {}
    for name in terminals:
        key = root(owner[name]) if name in owner else ("alone", name)
        groups.setdefault(key, []).append(name)
    floating = {root(index) for index in range(len(elements))} - set(groups)
    return list(groups.values()), len(floating)


def _blocks(count, edges):
    """Split a graph into its biconnected blocks; each block is a set of vertices (Tarjan, without recursion)."""
    adjacent = [[] for _ in range(count)]
    for a, b in edges:
        adjacent[a].append(b)
        adjacent[b].append(a)
    order = [0] * count
    low = [0] * count
    seen = [False] * count
    blocks = []
    clock = 1
    for root in range(count):
        if seen[root]:
            continue
        seen[root] = True
        order[root] = low[root] = clock
        clock += 1
        if not adjacent[root]:
            blocks.append({root})
            continue
        stack = [(root, -1, iter(adjacent[root]))]
        edge_stack = []
        while stack:
            vertex, parent, others = stack[-1]
            advanced = False
            for other in others:
                if not seen[other]:
                    seen[other] = True
                    order[other] = low[other] = clock
                    clock += 1
                    edge_stack.append((vertex, other))
                    stack.append((other, vertex, iter(adjacent[other])))
                    advanced = True
                    break
                if other != parent and order[other] < order[vertex]:
                    low[vertex] = min(low[vertex], order[other])
                    edge_stack.append((vertex, other))
            if advanced:
                continue
            stack.pop()
            if parent >= 0:
                low[parent] = min(low[parent], low[vertex])
                if low[vertex] >= order[parent]:
                    block = set()
                    while edge_stack:
                        edge = edge_stack.pop()
                        block.update(edge)
                        if edge == (parent, vertex):
                            break
                    blocks.append(block)
    return blocks


def _core(count, edges, terminals):
    """Find the vertices that lie on a simple path between two terminals, or that touch the only terminal."""
    blocks = _blocks(count, edges)
    membership = {}
    for index, block in enumerate(blocks):
        for vertex in block:
            membership.setdefault(vertex, set()).add(index)
    cuts = {vertex for vertex, owners in membership.items() if len(owners) > 1}
    # Prune the block-cut tree down to the part that spans the terminals
    links = {("block", index): {("cut", vertex) for vertex in block if vertex in cuts}
             for index, block in enumerate(blocks)}
    for vertex in cuts:
        links[("cut", vertex)] = {("block", index) for index in membership[vertex]}

    def holds_terminal(node):
        kind, value = node
        return value in terminals if kind == "cut" else bool(blocks[value] & terminals)

    live = set(links)
    queue = [node for node in links if len(links[node]) <= 1 and not holds_terminal(node)]
    while queue:
        node = queue.pop()
        if node not in live or holds_terminal(node):
            continue
        if len([other for other in links[node] if other in live]) > 1:
            continue
        live.discard(node)
        queue.extend(other for other in links[node] if other in live)
    core = set()
    for kind, value in live:
        core |= blocks[value] if kind == "block" else {value}
    return core


def element_movable(element, vias, movable):
    """Whether an element lies on the movable layers; a via counts by its cut layer alone."""
    if element[0] == "via":
        return vias[element[1]].cut in movable
    return element[1] in movable


def stub_elements(elements, vias, special, tech, terminals, cut, movable):
    """Find the wiring that serves only the cut terminals.

    The core is the wiring on a simple path between two remaining terminals (or, with one left, that touches it).
    The stub is every element outside the core that joins a cut terminal through other such elements; an element
    outside the movable layers (a via by its cut) is never part of it. Returns the stub's indices and the cut terminals
    that kept wiring still touches.
    """
    shapes, neighbours = wiring_graph(elements, vias, special, tech)
    touched = touching_terminals(shapes, terminals)
    remaining = [name for name in terminals if name not in cut]
    number = {name: len(elements) + index for index, name in enumerate(remaining)}
    edges = [(index, other) for index, others in enumerate(neighbours) for other in others if index < other]
    edges += [(index, number[name]) for index, names in enumerate(touched) for name in names if name in number]
    core = _core(len(elements) + len(remaining), edges, set(number.values()))
    fixed = [not element_movable(element, vias, movable) for element in elements]
    stub = set()
    starts = [index for index, names in enumerate(touched) if names & set(cut)]
    while starts:
        index = starts.pop()
        if index in stub or index in core or fixed[index]:
            continue
        stub.add(index)
        starts.extend(other for other in neighbours[index] if other not in stub)
    still = sorted({name for index, names in enumerate(touched) if index not in stub for name in names if name in cut})
    return stub, still


class Plan:
    """How a touched net is routed: whole, or with its old wiring kept, extended to new pins and cut from old."""

    def __init__(self, name):
        self.name = name
        self.keep = False
        self.extend = False
        self.cuts = []


def read_touched(path):
    """Read a touched-nets file: NET (rerouted whole), 'extend NET' or 'cut NET INST/PIN' (a port is PIN/NAME)."""
    plans = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise DefError(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if len(words) == 1:
            plans.setdefault(words[0], Plan(words[0]))
        elif words[0] == "extend" and len(words) == 2:
            plan = plans.setdefault(words[1], Plan(words[1]))
            plan.keep = plan.extend = True
        elif words[0] == "cut" and len(words) == 3 and "/" in words[2]:
            plan = plans.setdefault(words[1], Plan(words[1]))
            plan.keep = True
            inst, pin = words[2].rsplit("/", 1)
            if (inst, pin) not in plan.cuts:
                plan.cuts.append((inst, pin))
        else:
            raise DefError(f"{path} line {number}: '{line.strip()}' is neither NET, 'extend NET' nor "
                           f"'cut NET INST/PIN'")
    return plans
