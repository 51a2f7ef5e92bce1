#!/usr/bin/env python3
# Functional ECO plan from two synthesized netlists
#
# Takes the fan-in cones of the registers that the patch changes, and of the registers that
# it adds, from the patched synthesis. Each net is keyed by the structure of its cone, down to
# registers, macros and ports by name, with buffers and inverter pairs looked through. A net
# whose key the released layout's netlist already has is taken from its driver there, and
# every other gate is copied as a new cell.

import argparse
import fnmatch
import hashlib
import re
import sys

sys.setrecursionlimit(100000)

SEQUENTIAL = re.compile(r"^sg13g2_(s?dfrbpq?|slgcp|dlh|dll|sdfbbp|dfrbp)")
BUFFER = re.compile(r"^sg13g2_buf_[0-9]+$")
INVERTER = re.compile(r"^sg13g2_inv_[0-9]+$")
TIE = {"sg13g2_tiehi": 1, "sg13g2_tielo": 0}


def progress(text):
    print(f"eco: {text}", flush=True)


# Read pin directions of every cell and macro from Liberty
def read_directions(paths):
    directions = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = None
        for line in open(path, errors="replace"):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                directions.setdefault(cell, {})
                cell_depth = depth
            match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]$]+)\"?\s*\)", line)
            if match and cell:
                pin = match.group(2)
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and cell and pin:
                directions[cell].setdefault(pin, match.group(1))
            depth += line.count("{") - line.count("}")
            if cell_depth is not None and depth <= cell_depth:
                cell = None
                pin = None
                cell_depth = None
    return directions


# Split a netlist into statements, keeping escaped names whole
def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    current = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end] + " ")
            index = end
            continue
        if char == ";":
            yield "".join(current).strip()
            current = []
        else:
            current.append(char)
        index += 1


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


# Expand a connection into bit nets, most significant first
def bits(expression, widths):
    expression = expression.strip()
    if expression == "":
        return []
    if expression.startswith("{"):
        inner = expression[1:-1]
        parts = []
        depth = 0
        start = 0
        for position, char in enumerate(inner):
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
            elif char == "," and depth == 0:
                parts.append(inner[start:position])
                start = position + 1
        parts.append(inner[start:])
        result = []
        for part in parts:
            result.extend(bits(part, widths))
        return result
    match = re.match(r"^(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)$", expression)
    if match:
        size = int(match.group(1))
        value = int(match.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10}[match.group(2)])
        return [f"1'b{(value >> k) & 1}" for k in range(size - 1, -1, -1)]
    if expression.startswith("\\"):
        return [clean(expression)]
    match = re.match(r"^([\w$]+)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]$", expression)
    if match:
        high, low = int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{match.group(1)}[{k}]" for k in range(high, low + step, step)]
    match = re.match(r"^([\w$]+)\s*\[\s*(\d+)\s*\]$", expression)
    if match:
        return [f"{match.group(1)}[{match.group(2)}]"]
    if expression in widths:
        high, low = widths[expression]
        return [f"{expression}[{k}]" for k in range(high, low - 1, -1)]
    return [expression]


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}
        self.pins = {}
        self.inputs = set()
        self.outputs = set()
        widths = {}
        text = open(path).read()
        for statement in statements(text):
            words = statement.split()
            if not words:
                continue
            keyword = words[0]
            if keyword in ("module", "endmodule", "assign"):
                if keyword == "assign":
                    raise SystemExit(f"eco: {path} has an assign statement, which this reader does not take")
                continue
            if keyword in ("input", "output", "wire"):
                match = re.match(r"^(input|output|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
                for name in match.group(5).split(","):
                    name = clean(name)
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        widths[name] = (high, low)
                        names = [f"{name}[{k}]" for k in range(min(high, low), max(high, low) + 1)]
                    else:
                        names = [name]
                    if keyword == "input":
                        self.inputs.update(names)
                    elif keyword == "output":
                        self.outputs.update(names)
                continue
            match = re.match(r"^([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", statement, re.S)
            if not match:
                raise SystemExit(f"eco: can't read statement in {path}: {statement[:120]}")
            master, name, body = match.group(1), clean(match.group(2)), match.group(3)
            self.cells[name] = master
            connections = {}
            for pin, expression in re.findall(r"\.([\w$]+)\s*\(((?:[^()\\]|\\\S+\s)*)\)", body):
                nets = bits(expression, widths)
                if len(nets) == 1:
                    connections[pin] = nets[0]
                else:
                    for k, net in enumerate(nets):
                        connections[f"{pin}[{len(nets) - 1 - k}]"] = net
            self.pins[name] = connections
        self.directions = directions
        self.driver = {}
        for name, connections in self.pins.items():
            for pin, net in connections.items():
                if self.direction(name, pin) == "output":
                    self.driver[net] = (name, pin)
        self.digests = {}
        self.inverse = {}

    def direction(self, inst, pin):
        table = self.directions.get(self.cells[inst], {})
        if pin in table:
            return table[pin]
        base = re.sub(r"\[\d+\]$", "", pin)
        if base in table:
            return table[base]
        raise SystemExit(f"eco: no direction for {self.cells[inst]}/{pin}")

    def kind(self, inst):
        master = self.cells[inst]
        if not master.startswith("sg13g2_") or SEQUENTIAL.match(master):
            return "boundary"
        if master in TIE:
            return "tie"
        if BUFFER.match(master):
            return "buffer"
        return "gate"

    def input_pins(self, inst):
        return sorted(pin for pin in self.pins[inst] if self.direction(inst, pin) == "input")

    # Key a net by the structure of its cone
    def digest(self, net):
        if net in self.digests:
            return self.digests[net]
        if net.startswith("1'b"):
            key = "const " + net
        elif net not in self.driver:
            key = ("port " if net in self.inputs else "open ") + net
        else:
            inst, pin = self.driver[net]
            kind = self.kind(inst)
            if kind == "boundary":
                key = f"reg {inst} {pin}"
            elif kind == "tie":
                key = f"const 1'b{TIE[self.cells[inst]]}"
            elif kind == "buffer":
                key = self.digest(self.pins[inst]["A"])
                self.digests[net] = key
                return key
            elif INVERTER.match(self.cells[inst]):
                # An inverter pair stands for a buffer
                inner = self.digest(self.pins[inst]["A"])
                if inner in self.inverse:
                    key = self.inverse[inner]
                else:
                    key = hashlib.sha1(f"not {inner}".encode()).hexdigest()
                    self.inverse[key] = inner
            else:
                function = re.sub(r"_\d+$", "", self.cells[inst])
                parts = [f"{pin}:{function}"]
                for input_pin in self.input_pins(inst):
                    parts.append(f"{input_pin}={self.digest(self.pins[inst][input_pin])}")
                key = hashlib.sha1(" ".join(parts).encode()).hexdigest()
        self.digests[net] = key
        return key

    # Every register, macro and output port input, with the key of what drives it
    def endpoints(self):
        result = {}
        for inst in self.cells:
            if self.kind(inst) != "boundary":
                continue
            for pin in self.input_pins(inst):
                result[(inst, pin)] = self.digest(self.pins[inst][pin])
        for port in self.outputs:
            result[("port", port)] = self.digest(port)
        return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--layout", required=True, help="netlist of the released layout")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--changed", action="append", required=True, help="registers whose next state the patch changes")
    args = parser.parse_args()

    directions = read_directions(args.lib)
    released = Netlist(args.released, directions)
    patched = Netlist(args.patched, directions)
    layout = Netlist(args.layout, directions)
    progress(f"read {len(released.cells)} released, {len(patched.cells)} patched and {len(layout.cells)} layout cells")

    # Take the registers that the patch changes, and every register that it adds. A whole new
    # synthesis restructures logic far from the change, so the cones are not compared to find them.
    old_ends = released.endpoints()
    new_ends = patched.endpoints()
    added = sorted(end for end in new_ends if end not in old_ends)
    gone = sorted(end for end in old_ends if end not in new_ends)
    new_registers = sorted({inst for inst, pin in added if inst != "port"})
    gone_registers = sorted({inst for inst, pin in gone if inst != "port"})
    changed = sorted((inst, "D") for inst in patched.cells
                     if inst not in new_registers and any(fnmatch.fnmatchcase(inst, pattern) for pattern in args.changed))
    if not changed:
        raise SystemExit("eco: no register matches the changed patterns")
    for inst, pin in changed:
        if (inst, pin) not in new_ends:
            raise SystemExit(f"eco: {inst} has no {pin} input")
    progress(f"{len(changed)} registers changed, {len(new_registers)} added, {len(gone_registers)} removed")
    for inst in gone_registers:
        if inst in layout.cells:
            raise SystemExit(f"eco: register {inst} is gone from the patched netlist; this plan does not remove registers")

    # Index the layout's nets by key, buffers skipped. The layout's repairs insert inverters and
    # restructure gates, so a gate is reused only for the function it has in the layout.
    reuse = {}
    for net, (inst, pin) in layout.driver.items():
        if layout.kind(inst) in ("gate", "boundary"):
            reuse.setdefault(layout.digest(net), (inst, pin))

    # Resolve each patched net to a layout pin or a new cell
    plan = []
    resolved = {}
    counter = {"cell": 0}
    reused = set()

    def resolve(net):
        if net in resolved:
            return resolved[net]
        if net.startswith("1'b"):
            raise SystemExit(f"eco: constant {net} in a patched cone; this plan has no tie cells")
        if net not in patched.driver:
            if net not in patched.inputs:
                raise SystemExit(f"eco: patched net {net} has no driver")
            result = f"port {net}"
        else:
            inst, pin = patched.driver[net]
            kind = patched.kind(inst)
            key = patched.digest(net)
            if kind == "buffer":
                result = resolve(patched.pins[inst]["A"])
            elif kind == "tie":
                raise SystemExit(f"eco: tie cell {inst} in a patched cone; this plan has no tie cells")
            elif kind == "boundary":
                if inst not in layout.cells and inst not in new_registers:
                    raise SystemExit(f"eco: {inst} is neither in the layout nor a new register")
                result = f"pin {inst} {pin}"
            elif key in reuse:
                old_inst, old_pin = reuse[key]
                reused.add(old_inst)
                result = f"pin {old_inst} {old_pin}"
            else:
                counter["cell"] += 1
                cell = f"eco_cell_{counter['cell']}"
                out_net = f"eco_net_{counter['cell']}"
                resolved[net] = f"net {out_net}"
                plan.append(f"cell {cell} {patched.cells[inst]} {inst}")
                plan.append(f"connect {cell} {pin} net {out_net}")
                for input_pin in patched.input_pins(inst):
                    plan.append(f"connect {cell} {input_pin} {resolve(patched.pins[inst][input_pin])}")
                return resolved[net]
        resolved[net] = result
        return result

    # New registers, as their scan twins
    for inst in new_registers:
        master = patched.cells[inst]
        match = re.match(r"^sg13g2_dfrbp(q?)_(\d)$", master)
        if not match:
            raise SystemExit(f"eco: new register {inst} is a {master}, which has no scan twin here")
        plan.append(f"register {inst} sg13g2_sdfrbp{match.group(1)}_{match.group(2)}")

    # Rewire every changed or new register input, and every changed output port
    for inst, pin in changed + added:
        net = patched.pins[inst][pin] if inst != "port" else pin
        if inst == "port":
            raise SystemExit(f"eco: output port {pin} changed; this plan does not rewire ports")
        if pin in ("CLK", "RESET_B"):
            if inst in new_registers:
                # The stage puts new registers on the clock tree and reset of a neighbour
                plan.append(f"follow {inst} {pin} {patched.pins[inst][pin]}")
                continue
            raise SystemExit(f"eco: the {pin} cone of {inst} changed; this plan keeps clocks and resets")
        plan.append(f"drive {inst} {pin} {resolve(net)}")

    with open(args.plan, "w") as handle:
        handle.write("\n".join(plan) + "\n")

    # Neighbours of each new register: released registers on the same clock and reset nets
    neighbours = {}
    for inst in new_registers:
        clock = patched.pins[inst].get("CLK")
        reset = patched.pins[inst].get("RESET_B")
        candidates = [other for other in patched.cells
                      if other in layout.cells and patched.kind(other) == "boundary"
                      and patched.pins[other].get("CLK") == clock and patched.pins[other].get("RESET_B") == reset]
        prefix = re.sub(r"\[\d+\].*$", "", inst)
        candidates.sort(key=lambda other: (not other.startswith(prefix), -len(_common(other, inst)), other))
        if not candidates:
            raise SystemExit(f"eco: new register {inst} has no released neighbour on its clock and reset")
        neighbours[inst] = candidates[0]
    with open(args.plan, "a") as handle:
        for inst, other in neighbours.items():
            handle.write(f"neighbour {inst} {other}\n")

    cells = sum(1 for line in plan if line.startswith("cell "))
    with open(args.summary, "w") as handle:
        handle.write(f"endpoints_changed {len(changed)}\n")
        handle.write(f"registers_added {len(new_registers)}\n")
        handle.write(f"gates_added {cells}\n")
        handle.write(f"released_gates_reused {len(reused)}\n")
        for end in changed:
            handle.write(f"changed {end[0]} {end[1]}\n")
        for inst in new_registers:
            handle.write(f"added {inst} next_to {neighbours[inst]}\n")
    progress(f"plan: {len(new_registers)} new registers, {cells} new gates, {len(reused)} released gates reused")


def _common(first, second):
    length = 0
    for a, b in zip(first, second):
        if a != b:
            break
        length += 1
    return first[:length]


if __name__ == "__main__":
    main()
