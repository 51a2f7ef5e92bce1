#!/usr/bin/env python3
"""Layers whose wiring changed between two DEF files."""
import argparse
import collections
import sys

ROUTING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class DefError(Exception):
    pass


def read_lef(path, vias, routing):
    """Layers of each via that a LEF file defines, and its routing layers."""
    via = None
    layer = None
    properties = False
    with open(path) as stream:
        for line in stream:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            keyword = words[0].upper()
            if keyword == "PROPERTYDEFINITIONS" or keyword == "END" and words[1:2] == ["PROPERTYDEFINITIONS"]:
                properties = keyword == "PROPERTYDEFINITIONS"
            elif properties:
                continue
            elif keyword == "VIA" and len(words) > 1 and via is None and layer is None:
                via = words[1]
                vias[via] = []
            elif keyword == "LAYER" and len(words) > 1:
                if via is not None:
                    vias[via].append(words[1])
                elif layer is None:
                    layer = words[1]
            elif keyword == "TYPE" and layer is not None and words[1].upper() == "ROUTING":
                routing.add(layer)
            elif keyword == "END" and len(words) > 1 and words[1] in (via, layer):
                via = None
                layer = None


def statements(path, section):
    """Statements of one DEF section as lists of words."""
    inside = False
    words = []
    with open(path) as stream:
        for line in stream:
            if not inside:
                parts = line.split()
                inside = bool(parts) and parts[0] == section
                continue
            parts = line.replace(";", " ; ").split()
            if parts[:2] == ["END", section]:
                if words:
                    raise DefError(f"{path}: {section} ends inside a statement")
                return
            for word in parts:
                if word == ";":
                    yield words
                    words = []
                else:
                    words.append(word)
    if inside:
        raise DefError(f"{path}: {section} has no END")


def def_vias(path):
    """Layers of each via that the DEF's VIAS section defines."""
    vias = {}
    for words in statements(path, "VIAS"):
        name = words[1]
        layers = []
        for k, word in enumerate(words):
            if word == "+" and words[k + 1] == "LAYERS":
                layers += words[k + 2:k + 5]
            elif word == "+" and words[k + 1] in ("RECT", "POLYGON"):
                layers.append(words[k + 2])
        vias[name] = layers
    return vias


class Net:
    """Shapes of one net by layer, each as a text that is equal for equal geometry."""

    def __init__(self, vias, routing):
        self.vias = vias
        self.routing = routing
        self.shapes = collections.defaultdict(list)

    def add(self, layer, text):
        self.shapes[layer].append(text)

    def add_via(self, name, x, y, orient):
        if name not in self.vias:
            raise DefError(f"via {name} is defined in no DEF or LEF given")
        for layer in self.vias[name]:
            self.shapes[layer].append(f"via {name} {x} {y} {orient}")
        return self.vias[name]


def read_point(words, k, last):
    """A point ( x y [ext] ) at words[k], with * for the coordinate of the last point."""
    if words[k] != "(":
        raise DefError(f"expected '(' at '{' '.join(words[k:k + 4])}'")
    end = words.index(")", k)
    values = words[k + 1:end]
    if len(values) not in (2, 3):
        raise DefError(f"unparsed point '{' '.join(words[k:end + 1])}'")
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    ext = values[2] if len(values) == 3 else ""
    return (x, y, ext), end + 1


def read_path(net, words, k, special):
    """One path from its layer on: segments, vias and patches. Returns the index after it."""
    layer = words[k]
    k += 1
    width = ""
    if special:
        width = words[k]
        k += 1
    last = None
    while k < len(words):
        word = words[k]
        if word == "(":
            point, k = read_point(words, k, last)
            if last is not None:
                ends = sorted([last, point])
                net.add(layer, f"wire {width} {ends[0][0]} {ends[0][1]} {ends[0][2]} {ends[1][0]} {ends[1][1]} {ends[1][2]}")
            last = point
        elif word == "NEW" or word == "+" and words[k + 1] not in ("SHAPE", "STYLE"):
            return k
        elif word == "+":
            k += 3
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            k += 2
        elif word == "TAPER":
            k += 1
        elif word == "VIRTUAL":
            last, k = read_point(words, k + 1, last)
        elif word == "RECT":
            values = [int(value) for value in words[k + 2:k + 6]]
            net.add(layer, f"patch {last[0] + values[0]} {last[1] + values[1]} {last[0] + values[2]} {last[1] + values[3]}")
            k += 7
        else:
            if last is None:
                raise DefError(f"via {word} before any point")
            orient = "N"
            if k + 1 < len(words) and words[k + 1] in ORIENTS:
                orient = words[k + 1]
                k += 1
            layers = net.add_via(word, last[0], last[1], orient)
            metals = [name for name in layers if name != layer and name in net.routing]
            if len(metals) != 1 or layer not in layers:
                raise DefError(f"via {word} does not join {layer} to one other routing layer")
            layer = metals[0]
            k += 1
    return k


def read_nets(path, section, vias, routing):
    """Shapes by layer of every net of a NETS or SPECIALNETS section."""
    nets = {}
    special = section == "SPECIALNETS"
    for words in statements(path, section):
        if not words or words[0] != "-":
            raise DefError(f"{path}: unparsed {section} statement '{' '.join(words[:6])}'")
        name = words[1]
        net = nets.setdefault(name, Net(vias, routing))
        k = 2
        while k < len(words):
            try:
                if words[k] == "+" and words[k + 1] in ROUTING or words[k] == "NEW":
                    k = read_path(net, words, k + (2 if words[k] == "+" else 1), special)
                elif words[k] == "+" and words[k + 1] == "RECT" and special:
                    values = words[k + 3:k + 11]
                    net.add(words[k + 2], f"rect {values[1]} {values[2]} {values[5]} {values[6]}")
                    k += 11
                elif words[k] == "+" and words[k + 1] == "POLYGON" and special:
                    end = k + 3
                    while end < len(words) and words[end] == "(":
                        end = words.index(")", end) + 1
                    net.add(words[k + 2], "polygon " + " ".join(words[k + 3:end]))
                    k = end
                elif words[k] == "+" and words[k + 1] == "VIA" and special:
                    via = words[k + 2]
                    k += 3
                    orient = "N"
                    if words[k] in ORIENTS:
                        orient = words[k]
                        k += 1
                    last = None
                    while k < len(words) and words[k] == "(":
                        last, k = read_point(words, k, last)
                        net.add_via(via, last[0], last[1], orient)
                else:
                    k += 1
            except (IndexError, ValueError, TypeError) as error:
                raise DefError(f"{path}: unparsed wiring of {name} near '{' '.join(words[k:k + 8])}' ({error})")
            except DefError as error:
                raise DefError(f"{path}: net {name}: {error}")
    return nets


def read_def(path, lef_via_layers, routing):
    vias = dict(lef_via_layers)
    vias.update(def_vias(path))
    shapes = {}
    for section in ("SPECIALNETS", "NETS"):
        found = read_nets(path, section, vias, routing)
        if section == "NETS" and not found:
            raise DefError(f"{path}: no NETS section")
        for name, net in found.items():
            for layer, items in net.shapes.items():
                shapes.setdefault((layer, name), collections.Counter()).update(items)
    if not shapes:
        raise DefError(f"{path}: no wiring")
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--lef", action="append", required=True, help="LEF file with the layers and vias that the DEFs use")
    parser.add_argument("--allow", nargs="+", required=True, help="layers that may change")
    parser.add_argument("--report", help="file for every changed layer with all its nets")
    args = parser.parse_args()

    try:
        lef_via_layers = {}
        routing = set()
        for path in args.lef:
            read_lef(path, lef_via_layers, routing)
        if not routing:
            raise DefError(f"no routing layer in {' '.join(args.lef)}")
        print(f"layer_changes: reading {args.start}", flush=True)
        start = read_def(args.start, lef_via_layers, routing)
        print(f"layer_changes: reading {args.final}", flush=True)
        final = read_def(args.final, lef_via_layers, routing)
    except (OSError, DefError, IndexError, ValueError) as error:
        print(f"layer_changes: ERROR, {error}")
        return 2

    changed = collections.defaultdict(list)
    for key in sorted(set(start) | set(final)):
        if start.get(key, collections.Counter()) != final.get(key, collections.Counter()):
            changed[key[0]].append(key[1])
    layers = sorted(changed)
    for layer in layers:
        nets = sorted(changed[layer])
        shown = " ".join(nets[:12]) + (" ..." if len(nets) > 12 else "")
        print(f"layer_changes: {layer} changed on {len(nets)} nets: {shown}")
    if args.report:
        try:
            with open(args.report, "w") as report:
                for layer in layers:
                    report.write(f"{layer} {' '.join(sorted(changed[layer]))}\n")
        except OSError as error:
            print(f"layer_changes: ERROR, {error}")
            return 2
    outside = [layer for layer in layers if layer not in args.allow]
    print(f"layer_changes: changed layers {' '.join(layers) or 'none'}, allowed {' '.join(args.allow)}")
    if outside:
        print(f"layer_changes: FAIL, {' '.join(outside)} changed outside the allowed layers")
        return 1
    print("layer_changes: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
