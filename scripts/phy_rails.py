#!/usr/bin/env python3
# PHY supply rail drop

import argparse
import math
import os
import re
import sys

# Keep the solve on one thread, because the vector library would otherwise take every core
for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np  # noqa: E402

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class Failure(Exception):
    pass


def say(message):
    print(f"phy-rails: {message}", flush=True)


def rotate(x, y, orient):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x),
    }[orient]


def rotate_rect(rect, orient):
    x1, y1 = rotate(rect[0], rect[1], orient)
    x2, y2 = rotate(rect[2], rect[3], orient)
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


# LEF reading

def lef_tokens(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Failure(f"can't read {path} ({error.strerror})")
    text = re.sub(r"#[^\n]*", "", text)
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


def block_end(tokens, start, name):
    for index in range(start, len(tokens) - 1):
        if tokens[index].upper() == "END" and tokens[index + 1] == name:
            return index
    raise Failure(f"LEF block {name} has no END")


def statements(tokens):
    current = []
    for token in tokens:
        if token == ";":
            if current:
                yield current
            current = []
        else:
            current.append(token)
    if current:
        yield current


def read_layer(name, tokens, layers):
    layer = {"name": name, "type": None, "rpersq": None, "resistance": None, "dc_density": None}
    for statement in statements(tokens):
        keyword = statement[0].upper()
        if keyword == "TYPE":
            layer["type"] = statement[1].upper()
        elif keyword == "RESISTANCE" and len(statement) >= 3 and statement[1].upper() == "RPERSQ":
            layer["rpersq"] = float(statement[2])
        elif keyword == "RESISTANCE" and len(statement) == 2:
            layer["resistance"] = float(statement[1])
        elif keyword == "DCCURRENTDENSITY" and len(statement) == 3 and statement[1].upper() == "AVERAGE":
            layer["dc_density"] = float(statement[2])
    layers[name] = layer


def shapes_of(tokens, owner):
    """Read LAYER and RECT statements into (layer, rect) pairs."""
    shapes = []
    layer = None
    for statement in statements(tokens):
        for index, token in enumerate(statement):
            keyword = token.upper()
            if keyword == "LAYER":
                layer = statement[index + 1]
            elif keyword == "RECT":
                shapes.append((layer, tuple(float(value) for value in statement[-4:])))
            elif keyword == "POLYGON":
                raise Failure(f"{owner} has a polygon, which this script does not read")
    return shapes


def read_via(name, tokens, vias):
    resistance = None
    for statement in statements(tokens):
        if "RESISTANCE" in (token.upper() for token in statement):
            resistance = float(statement[-1])
    vias[name] = {"name": name, "resistance": resistance, "shapes": shapes_of(tokens, f"via {name}")}


def read_macro(name, tokens, macros):
    macro = {"size": None, "origin": (0.0, 0.0), "pins": {}}
    index = 0
    while index < len(tokens):
        token = tokens[index].upper()
        if token == "PIN":
            pin = tokens[index + 1]
            end = block_end(tokens, index + 2, pin)
            macro["pins"][pin] = shapes_of(tokens[index + 2:end], f"pin {pin} of {name}")
            index = end + 2
            continue
        if token == "SIZE":
            macro["size"] = (float(tokens[index + 1]), float(tokens[index + 3]))
        elif token == "ORIGIN":
            macro["origin"] = (float(tokens[index + 1]), float(tokens[index + 2]))
        elif token == "OBS":
            while tokens[index].upper() != "END":
                index += 1
        index += 1
    macros[name] = macro


def read_lef(path, layers, vias, macros):
    tokens = lef_tokens(path)
    index = 0
    while index < len(tokens):
        token = tokens[index].upper()
        if token in ("LAYER", "VIA", "VIARULE", "MACRO", "SITE", "NONDEFAULTRULE") and index + 1 < len(tokens):
            name = tokens[index + 1]
            end = block_end(tokens, index + 2, name)
            body = tokens[index + 2:end]
            if token == "LAYER":
                read_layer(name, body, layers)
            elif token == "VIA":
                read_via(name, body, vias)
            elif token == "MACRO":
                read_macro(name, body, macros)
            index = end + 2
        elif token in ("UNITS", "PROPERTYDEFINITIONS"):
            index = block_end(tokens, index + 1, token) + 2
        else:
            index += 1


# DEF reading

def def_statements(path, wanted):
    """Yield (section, tokens) for statements of the wanted sections and names."""
    section = None
    current = None
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"can't read {path} ({error.strerror})")
    with handle:
        for line in handle:
            stripped = line.strip()
            if current is None:
                words = stripped.split()
                if not words:
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                if words[0] == "UNITS" and section is None:
                    yield words[0], re.findall(r"[^\s;()]+", stripped)
                    continue
                if section is None and words[0] in wanted:
                    section = words[0]
                    continue
                if section is None or words[0] != "-":
                    continue
                if wanted[section] is not None and words[1] not in wanted[section]:
                    if not stripped.endswith(";"):
                        current = False
                    continue
                current = []
            if current is not False:
                current.extend(re.findall(r'"[^"]*"|[()*;]|[^\s()*;]+', stripped))
            if stripped.endswith(";"):
                if current:
                    yield section, current
                current = None


def point(tokens, index, previous):
    """Read ( x y [ext] ) at index, where * repeats the previous value."""
    values = []
    index += 1
    while tokens[index] != ")":
        values.append(tokens[index])
        index += 1
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    return (x, y), index + 1


def read_def_via(tokens):
    name = tokens[1]
    via = {"name": name, "shapes": [], "rule": None}
    index = 2
    params = {}
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            keyword = tokens[index + 1]
            if keyword == "RECT":
                layer = tokens[index + 2]
                first, after = point(tokens, index + 3, (0, 0))
                second, index = point(tokens, after, first)
                via["shapes"].append((layer, (min(first[0], second[0]), min(first[1], second[1]),
                                              max(first[0], second[0]), max(first[1], second[1]))))
                continue
            if keyword == "POLYGON":
                raise Failure(f"DEF via {name} has a polygon, which this script does not read")
            if keyword == "PATTERN":
                raise Failure(f"DEF via {name} leaves cuts out by a pattern, which this script does not read")
            values = []
            index += 2
            while index < len(tokens) and tokens[index] not in ("+", ";"):
                values.append(tokens[index])
                index += 1
            params[keyword] = values
            continue
        index += 1
    if "VIARULE" in params:
        via["rule"] = params["VIARULE"][0]
        bottom, cut, top = params["LAYERS"]
        cut_x, cut_y = (int(value) for value in params["CUTSIZE"])
        space_x, space_y = (int(value) for value in params["CUTSPACING"])
        enclose = [int(value) for value in params["ENCLOSURE"]]
        rows, columns = (int(value) for value in params["ROWCOL"])
        origin = [int(value) for value in params.get("ORIGIN", ["0", "0"])]
        offset = [int(value) for value in params.get("OFFSET", ["0", "0", "0", "0"])]
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        left = origin[0] - width // 2
        low = origin[1] - height // 2
        for row in range(rows):
            for column in range(columns):
                x = left + column * (cut_x + space_x)
                y = low + row * (cut_y + space_y)
                via["shapes"].append((cut, (x, y, x + cut_x, y + cut_y)))
        array = (left, low, left + width, low + height)
        via["shapes"].append((bottom, (array[0] - enclose[0] + offset[0], array[1] - enclose[1] + offset[1],
                                       array[2] + enclose[0] + offset[0], array[3] + enclose[1] + offset[1])))
        via["shapes"].append((top, (array[0] - enclose[2] + offset[2], array[1] - enclose[3] + offset[3],
                                    array[2] + enclose[2] + offset[2], array[3] + enclose[3] + offset[3])))
    return via


def read_pin_statement(tokens):
    net = None
    ports = []
    shapes = None
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            index += 1
            continue
        keyword = tokens[index + 1]
        if keyword == "NET":
            net = tokens[index + 2]
            index += 3
        elif keyword == "PORT":
            if shapes is not None:
                ports.append(shapes)
            shapes = {"rects": [], "place": None}
            index += 2
        elif keyword == "LAYER":
            if shapes is None:
                shapes = {"rects": [], "place": None}
            layer = tokens[index + 2]
            index += 3
            while tokens[index] != "(":
                index += 1
            first, index = point(tokens, index, (0, 0))
            second, index = point(tokens, index, first)
            shapes["rects"].append((layer, (min(first[0], second[0]), min(first[1], second[1]),
                                            max(first[0], second[0]), max(first[1], second[1]))))
        elif keyword == "POLYGON":
            raise Failure(f"pin {tokens[1]} has a polygon, which this script does not read")
        elif keyword in ("FIXED", "PLACED", "COVER"):
            if shapes is None:
                shapes = {"rects": [], "place": None}
            location, index = point(tokens, index + 2, (0, 0))
            shapes["place"] = (location, tokens[index])
            index += 1
        else:
            index += 2
    if shapes is not None:
        ports.append(shapes)
    boxes = []
    for port in ports:
        if port["place"] is None:
            continue
        (x, y), orient = port["place"]
        for layer, rect in port["rects"]:
            moved = rotate_rect(rect, orient)
            boxes.append((layer, (moved[0] + x, moved[1] + y, moved[2] + x, moved[3] + y)))
    return net, boxes


def read_special_net(tokens):
    """Return the net's connections, wire rectangles and via placements."""
    connections = []
    wires = []
    placed_vias = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        connections.append((tokens[index + 1], tokens[index + 2]))
        index += 4
    layer = None
    width = 0
    previous = None
    while index < len(tokens):
        token = tokens[index]
        if token == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            index += 2
            if tokens[index - 1] == "SHIELD":
                index += 1
            layer, width, previous = tokens[index], int(tokens[index + 1]), None
            index += 2
        elif token == "NEW":
            layer, width, previous = tokens[index + 1], int(tokens[index + 2]), None
            index += 3
        elif token == "+" and tokens[index + 1] == "RECT":
            rect_layer = tokens[index + 2]
            first, after = point(tokens, index + 3, (0, 0))
            second, index = point(tokens, after, first)
            wires.append((rect_layer, (min(first[0], second[0]), min(first[1], second[1]),
                                       max(first[0], second[0]), max(first[1], second[1]))))
        elif token == "+" and tokens[index + 1] == "POLYGON":
            raise Failure(f"{tokens[1]} has a polygon, which this script does not read")
        elif token == "+" and tokens[index + 1] in ("SHAPE", "MASK", "USE", "SOURCE", "WEIGHT",
                                                    "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE"):
            index += 3
        elif token == "+":
            raise Failure(f"{tokens[1]} has + {tokens[index + 1]}, which this script does not read")
        elif token == "(" and layer is not None:
            here, index = point(tokens, index, previous or (0, 0))
            if previous is not None and width > 0:
                if here[0] != previous[0] and here[1] != previous[1]:
                    raise Failure(f"{tokens[1]} has a diagonal wire, which this script does not read")
                half = width // 2
                if here[1] == previous[1]:
                    rect = (min(here[0], previous[0]), here[1] - half, max(here[0], previous[0]), here[1] + half)
                else:
                    rect = (here[0] - half, min(here[1], previous[1]), here[0] + half, max(here[1], previous[1]))
                wires.append((layer, rect))
            previous = here
        elif token == "MASK":
            index += 2
        elif previous is not None and token not in ("+", ";", "NEW", "(", ")"):
            orient = "N"
            count = (1, 1, 0, 0)
            name = token
            index += 1
            if index < len(tokens) and tokens[index] in ORIENTS:
                orient = tokens[index]
                index += 1
            if index < len(tokens) and tokens[index] == "DO":
                count = (int(tokens[index + 1]), int(tokens[index + 3]), int(tokens[index + 5]), int(tokens[index + 6]))
                index += 7
            for column in range(count[0]):
                for row in range(count[1]):
                    placed_vias.append((name, (previous[0] + column * count[2], previous[1] + row * count[3]), orient))
        else:
            index += 1
    return connections, wires, placed_vias


def read_def(path, nets, instance):
    design = {"units": None, "vias": {}, "component": None, "pins": {}, "nets": {}}
    wanted = {"VIAS": None, "COMPONENTS": {instance}, "PINS": None, "SPECIALNETS": set(nets)}
    for section, tokens in def_statements(path, wanted):
        if section == "UNITS":
            design["units"] = int(tokens[-1])
        elif section == "VIAS":
            via = read_def_via(tokens)
            design["vias"][via["name"]] = via
        elif section == "COMPONENTS":
            index = tokens.index("(")
            location, index = point(tokens, index, (0, 0))
            design["component"] = {"master": tokens[2], "location": location, "orient": tokens[index]}
        elif section == "PINS":
            net, boxes = read_pin_statement(tokens)
            if net in nets:
                design["pins"].setdefault(net, []).extend(boxes)
        elif section == "SPECIALNETS":
            design["nets"][tokens[1]] = read_special_net(tokens)
    if design["units"] is None:
        raise Failure(f"{path} gives no distance units")
    return design


# Resistive mesh

def grid_lines(edges, step):
    """Cut the span at every shape edge and then into pieces no longer than step."""
    edges = sorted(set(edges))
    lines = [edges[0]]
    for low, high in zip(edges, edges[1:]):
        pieces = max(1, math.ceil((high - low) / step))
        for piece in range(1, pieces):
            lines.append(low + (high - low) * piece / pieces)
        lines.append(high)
    return np.array(lines, dtype=float)


class Mesh:
    """Nodes are the cells of a rectilinear grid over each layer's shapes. A lateral edge
    between neighbouring cells keeps the sheet conductance times the shared side, and the
    half lengths of both cells, and a via edge keeps the conductance of its cuts."""

    def __init__(self):
        self.count = 0
        self.layers = {}
        self.edges = []

    def add_layer(self, layer, rects, rpersq, step):
        xs = grid_lines([value for rect in rects for value in (rect[0], rect[2])], step)
        ys = grid_lines([value for rect in rects for value in (rect[1], rect[3])], step)
        covered = np.zeros((len(xs) - 1, len(ys) - 1), dtype=bool)
        for rect in rects:
            i1, i2 = np.searchsorted(xs, [rect[0], rect[2]])
            j1, j2 = np.searchsorted(ys, [rect[1], rect[3]])
            covered[i1:i2, j1:j2] = True
        index = np.full(covered.shape, -1, dtype=np.int64)
        index[covered] = np.arange(self.count, self.count + covered.sum())
        self.count += int(covered.sum())
        self.layers[layer] = (xs, ys, index)
        widths = np.diff(xs)
        heights = np.diff(ys)
        sheet = 1.0 / rpersq

        # Join neighbours along x, then along y
        both = covered[:-1, :] & covered[1:, :]
        i, j = np.nonzero(both)
        self.edges.append((index[i, j], index[i + 1, j], sheet * heights[j], widths[i] / 2, widths[i + 1] / 2))
        both = covered[:, :-1] & covered[:, 1:]
        i, j = np.nonzero(both)
        self.edges.append((index[i, j], index[i, j + 1], sheet * widths[i], heights[j] / 2, heights[j + 1] / 2))

    def cell(self, layer, x, y):
        if layer not in self.layers:
            return -1
        xs, ys, index = self.layers[layer]
        i = np.searchsorted(xs, x) - 1
        j = np.searchsorted(ys, y) - 1
        if i < 0 or j < 0 or i >= index.shape[0] or j >= index.shape[1]:
            return -1
        return int(index[i, j])

    def cells_within(self, layer, rect):
        if layer not in self.layers:
            return np.array([], dtype=np.int64)
        xs, ys, index = self.layers[layer]
        centre_x = (xs[:-1] + xs[1:]) / 2
        centre_y = (ys[:-1] + ys[1:]) / 2
        inside_x = (centre_x > rect[0]) & (centre_x < rect[2])
        inside_y = (centre_y > rect[1]) & (centre_y < rect[3])
        found = index[np.ix_(inside_x, inside_y)]
        return found[found >= 0]


def solve(mesh, source_nodes, sink_nodes, current):
    """Tie the source cells to 0 V, merge the sink cells into one node that draws the current,
    and solve G v = i by conjugate gradients with a diagonal preconditioner. A pin's edge is
    its potential, so a lateral edge from a pin cell counts only the half length of the other cell."""
    first, second, sheet, half_first, half_second = (np.concatenate(column) for column in zip(*mesh.edges))
    terminal = np.zeros(mesh.count, dtype=bool)
    terminal[sink_nodes] = True
    terminal[source_nodes] = True
    lateral = half_first + half_second > 0
    length = np.where(terminal[first], 0.0, half_first) + np.where(terminal[second], 0.0, half_second)
    if np.any(lateral & (length == 0) & (np.isin(first, sink_nodes) != np.isin(second, sink_nodes))):
        raise Failure("a block pin touches the PHY pin")
    conductance = np.where(lateral, sheet / np.where(length > 0, length, 1.0), sheet)

    # Renumber: ground is -1, the sink is one node
    label = np.arange(mesh.count)
    sink = mesh.count
    label[sink_nodes] = sink
    label[source_nodes] = -1
    first, second = label[first], label[second]
    keep = first != second
    first, second, conductance = first[keep], second[keep], conductance[keep]

    # Keep the nodes that reach ground, and see that the sink is one of them
    size = mesh.count + 2
    parent = np.arange(size)

    def root(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    ground = mesh.count + 1
    for one, other in zip(np.where(first < 0, ground, first), np.where(second < 0, ground, second)):
        one, other = root(one), root(other)
        if one != other:
            parent[one] = other
    if root(sink) != root(ground):
        return None
    roots = np.array([root(node) for node in range(size)])
    live = np.nonzero(roots == roots[ground])[0]
    live = live[live != ground]
    number = np.full(size, -1)
    number[live] = np.arange(len(live))
    start = np.where(first < 0, -1, number[np.where(first < 0, 0, first)])
    finish = np.where(second < 0, -1, number[np.where(second < 0, 0, second)])
    used = (start >= 0) | (finish >= 0)
    start, finish, conductance = start[used], finish[used], conductance[used]
    n = len(live)
    diagonal = np.bincount(start[start >= 0], weights=conductance[start >= 0], minlength=n) + \
        np.bincount(finish[finish >= 0], weights=conductance[finish >= 0], minlength=n)
    inner = (start >= 0) & (finish >= 0)
    inner_start, inner_finish, inner_conductance = start[inner], finish[inner], conductance[inner]

    def apply(vector):
        return diagonal * vector \
            - np.bincount(inner_start, weights=inner_conductance * vector[inner_finish], minlength=n) \
            - np.bincount(inner_finish, weights=inner_conductance * vector[inner_start], minlength=n)

    # Conjugate gradients
    load = np.zeros(n)
    load[number[sink]] = current
    voltage = np.zeros(n)
    residual = load.copy()
    scaled = residual / diagonal
    direction = scaled.copy()
    rho = residual @ scaled
    for step in range(20 * n + 100):
        product = apply(direction)
        alpha = rho / (direction @ product)
        voltage += alpha * direction
        residual -= alpha * product
        if np.linalg.norm(residual) < 1e-10 * current:
            break
        scaled = residual / diagonal
        rho_next = residual @ scaled
        direction = scaled + (rho_next / rho) * direction
        rho = rho_next
    else:
        raise Failure("the solve did not converge")

    # Check the current that reaches ground
    grounded = np.where(start < 0, finish, np.where(finish < 0, start, -1))
    returned = float(np.sum(conductance[grounded >= 0] * voltage[grounded[grounded >= 0]]))
    return float(voltage[number[sink]]), returned, n, step + 1


# One rail

def measure(name, design, layers, vias, macros, options):
    units = design["units"]
    if name not in design["nets"]:
        raise Failure(f"{name} has no special route")
    connections, wires, placed = design["nets"][name]
    if not wires and not placed:
        raise Failure(f"{name} has no special route")

    # Find the PHY pin
    component = design["component"]
    if component is None:
        raise Failure(f"instance {options.instance} is missing")
    macro = macros.get(component["master"])
    if macro is None:
        raise Failure(f"no LEF gives macro {component['master']}")
    if name not in macro["pins"] or not macro["pins"][name]:
        raise Failure(f"{component['master']} has no {name} pin")
    joined = any(pin == name and instance in ("*", options.instance) for instance, pin in connections)
    if not joined:
        raise Failure(f"{name} does not connect {options.instance}/{name}")
    width, height = macro["size"]
    (x, y), orient = component["location"], component["orient"]
    box = rotate_rect((0, 0, width * units, height * units), orient)
    phy_pin = []
    for layer, rect in macro["pins"][name]:
        origin_x, origin_y = macro["origin"]
        local = [round((rect[0] + origin_x) * units), round((rect[1] + origin_y) * units),
                 round((rect[2] + origin_x) * units), round((rect[3] + origin_y) * units)]
        moved = rotate_rect(local, orient)
        phy_pin.append((layer, (moved[0] - box[0] + x, moved[1] - box[1] + y,
                                moved[2] - box[0] + x, moved[3] - box[1] + y)))

    # Find the block pin
    block_pin = design["pins"].get(name, [])
    if not block_pin:
        raise Failure(f"{name} has no block pin")

    # Gather shapes by layer, and the cuts of every via
    shapes = {}
    for layer, rect in wires:
        shapes.setdefault(layer, []).append(rect)
    for layer, rect in block_pin:
        shapes.setdefault(layer, []).append(rect)
    cuts = []
    cut_counts = {}
    for via_name, (vx, vy), orient in placed:
        via = design["vias"].get(via_name) or vias.get(via_name)
        if via is None:
            raise Failure(f"{name} uses via {via_name}, which neither the DEF nor the LEF defines")
        scale = 1 if via_name in design["vias"] else units
        cut_shapes = [layer for layer, _ in via["shapes"] if layers.get(layer, {}).get("type") == "CUT"]
        if not cut_shapes:
            raise Failure(f"via {via_name} has no cut layer that the technology LEF defines")
        cut_layer = cut_shapes[0]
        for layer, rect in via["shapes"]:
            moved = rotate_rect([round(value * scale) for value in rect], orient)
            moved = (moved[0] + vx, moved[1] + vy, moved[2] + vx, moved[3] + vy)
            if layer == cut_layer:
                cuts.append((via_name, cut_layer, moved))
            else:
                shapes.setdefault(layer, []).append(moved)
        cut_counts.setdefault(cut_layer, []).append(len(cut_shapes))

    # Read each layer's resistance
    for layer in shapes:
        if layers.get(layer, {}).get("rpersq") is None:
            raise Failure(f"{name} runs on {layer}, whose sheet resistance the technology LEF does not give")
    cut_resistance = {}
    for via_name, cut_layer, _ in cuts:
        via = design["vias"].get(via_name) or vias.get(via_name)
        value = layers[cut_layer].get("resistance")
        if value is None and via.get("resistance") is not None:
            value = via["resistance"] * sum(1 for layer, _ in via["shapes"] if layer == cut_layer)
        if value is None:
            raise Failure(f"{name} has {cut_layer} cuts, whose resistance the technology LEF does not give")
        cut_resistance[cut_layer] = value

    # Build the mesh, then join the layers through the cuts
    mesh = Mesh()
    step = options.step * units
    for layer, rects in shapes.items():
        mesh.add_layer(layer, rects, layers[layer]["rpersq"], step)
    order = [layer for layer in layers if layers[layer]["type"] in ("ROUTING", "CUT")]
    joined_cuts = 0
    above = {lower: upper for lower, upper in zip(order, order[1:])}
    below = {upper: lower for lower, upper in zip(order, order[1:])}
    first, second, conductance = [], [], []
    for via_name, cut_layer, rect in cuts:
        centre = ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
        lower = mesh.cell(below.get(cut_layer), *centre)
        upper = mesh.cell(above.get(cut_layer), *centre)
        if lower >= 0 and upper >= 0:
            first.append(lower)
            second.append(upper)
            conductance.append(1.0 / cut_resistance[cut_layer])
            joined_cuts += 1
    if first:
        zero = np.zeros(len(first))
        mesh.edges.append((np.array(first), np.array(second), np.array(conductance), zero, zero))

    # Tie the block pin to ground and merge the PHY pin into the sink
    source = np.concatenate([mesh.cells_within(layer, rect) for layer, rect in block_pin])
    sink = np.concatenate([mesh.cells_within(layer, rect) for layer, rect in phy_pin] or [np.array([], dtype=np.int64)])
    if len(source) == 0:
        raise Failure(f"{name} route does not reach its block pin")
    if len(sink) == 0:
        raise Failure(f"{name} route does not reach {options.instance}/{name}")
    if np.intersect1d(source, sink).size:
        raise Failure(f"{name} block pin overlaps {options.instance}/{name}, so the drop can't be measured")
    result = solve(mesh, source, sink, options.current / 1000.0)
    if result is None:
        raise Failure(f"{name} route is open between its block pin and {options.instance}/{name}")
    drop, returned, nodes, iterations = result
    say(f"{name}: {len(wires)} wires, {len(placed)} vias ({joined_cuts} cuts joined), "
        f"{nodes} nodes, {iterations} iterations, {1000 * returned:.3f} mA returned at the block pin")

    # Note the narrowest wire on each layer and the fewest cuts of each via layer
    narrowest = {}
    for layer, rect in wires:
        size = min(rect[2] - rect[0], rect[3] - rect[1]) / units
        narrowest[layer] = min(size, narrowest.get(layer, size))
    density = [(layer, size, "um") for layer, size in narrowest.items()]
    for cut_layer, counts in cut_counts.items():
        density.append((cut_layer, min(counts), "cut"))
    return drop, density


def main():
    parser = argparse.ArgumentParser(description="Static drop of the PHY supply rails at the top")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--instance", default="u_phy")
    parser.add_argument("--nets", nargs="+", default=["VDDRX", "VSSRX"])
    parser.add_argument("--current", type=float, default=10.0, help="mA drawn at the PHY pin")
    parser.add_argument("--supply", type=float, default=1.2, help="V")
    parser.add_argument("--share", type=float, default=1.5, help="percent of the supply for the top")
    parser.add_argument("--step", type=float, default=1.0, help="largest mesh cell, um")
    options = parser.parse_args()

    limit = 1000 * options.supply * options.share / 100
    layers, vias, macros = {}, {}, {}
    failures = []
    try:
        say(f"reading {options.tech_lef}")
        read_lef(options.tech_lef, layers, vias, macros)
        for path in options.lef:
            say(f"reading {path}")
            read_lef(path, layers, vias, macros)
        say(f"reading {options.def_file}")
        design = read_def(options.def_file, options.nets, options.instance)
    except (Failure, ValueError, IndexError, KeyError) as error:
        say(f"FAILED, {error}")
        return 1

    results = {}
    for name in options.nets:
        try:
            drop, density = measure(name, design, layers, vias, macros, options)
        except (Failure, ValueError, IndexError, KeyError) as error:
            failures.append(str(error))
            say(f"{name}: {error}")
            continue
        millivolts = 1000 * drop
        percent = 100 * drop / options.supply
        verdict = "PASS" if millivolts <= limit else "FAIL"
        if verdict == "FAIL":
            failures.append(f"{name} drops {millivolts:.2f} mV, over the {limit:.1f} mV limit")
        results[name] = (millivolts, percent, verdict, density)

    # Drops against the top's share
    if results:
        say(f"drop from the block pin to {options.instance} at {options.current:g} mA, "
            f"limit {limit:.1f} mV ({options.share:g}% of {options.supply:g} V)")
        say(f"{'rail':<8}{'drop (mV)':>11}{'drop (%)':>10}  verdict")
        for name, (millivolts, percent, verdict, _) in results.items():
            say(f"{name:<8}{millivolts:>11.3f}{percent:>10.3f}  {verdict}")

    # Current density against the kit's figures. The process specification gives the LEF's
    # figures for 105 C, those of the cut layers per via, and none for 125 C.
    if results:
        say(f"current density at {options.current:g} mA on the narrowest shape of each layer")
        say(f"{'rail':<8}{'layer':<11}{'narrowest':>12}{'density':>16}{'LEF limit (105 C)':>20}  125 C limit")
        for name, (_, _, _, density) in results.items():
            for layer, size, unit in sorted(density, key=lambda item: list(layers).index(item[0])):
                figure = layers[layer].get("dc_density")
                per = "mA/um" if unit == "um" else "mA/cut"
                shown = f"{size:.2f} um" if unit == "um" else f"{size} cuts"
                value = f"{options.current / size:.4f} {per}"
                kit = f"{figure:g} {per}" if figure is not None else "not given"
                say(f"{name:<8}{layer:<11}{shown:>12}{value:>16}{kit:>20}  none in the kit")
        say("the kit gives no DC current limit at 125 C, so density at 125 C is not checked")

    if failures:
        for failure in failures:
            say(f"FAILED, {failure}")
        return 1
    say("PASS, " + ", ".join(f"{name} {results[name][0]:.2f} mV" for name in results))
    return 0


if __name__ == "__main__":
    sys.exit(main())
