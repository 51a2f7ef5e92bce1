#!/usr/bin/env python3
"""Scan chain tracer"""

import argparse
import json
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
SCAN_FLOP = re.compile(r"sg13g2_sdf")
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")

# Spare cells are known by their leaf name, spare_<cluster>_<cell>. The cluster id (letters, then
# digits) is required, so that a functional register whose name starts with spare_ is still counted.
SPARE = re.compile(r"spare_[A-Za-z]+\d+_")


class TraceError(Exception):
    pass


def fail(message):
    print(f"trace: FAIL {message}", flush=True)
    sys.exit(1)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def is_spare(name):
    return SPARE.match(re.split(r"[/.]", name)[-1]) is not None


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.loads = {}

    # Expand a connection into nets, most significant first
    def bits(self, tokens):
        if not tokens:
            return []
        if tokens[0] == "{":
            parts, depth, current = [], 0, []
            for token in tokens[1:-1]:
                if token == "," and depth == 0:
                    parts.append(current)
                    current = []
                    continue
                depth += (token == "{") - (token == "}")
                current.append(token)
            parts.append(current)
            return [bit for part in parts for bit in self.bits(part)]
        if "'" in tokens[0]:
            return [f"const:{tokens[0]}"]
        name = plain(tokens[0])
        if len(tokens) == 4 and tokens[1] == "[":
            return [f"{name}[{tokens[2]}]"]
        if name in self.ports and self.ports[name][1] is not None:
            msb, lsb = self.ports[name][1]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    # Index the loads that a scan path can take
    def index(self, blocks):
        for instance, (cell, pins) in self.instances.items():
            if SCAN_FLOP.match(cell):
                inputs = ["SCD"]
            elif BUFFER.match(cell) or INVERTER.match(cell):
                inputs = ["A"]
            elif cell in blocks:
                inputs = [pin for pin in pins if pin.startswith("scan_in[")]
            else:
                continue
            for pin in inputs:
                net = pins.get(pin)
                if net is not None:
                    self.loads.setdefault(net, []).append((instance, pin))

    def scan_flops(self):
        return [name for name, (cell, _) in self.instances.items() if SCAN_FLOP.match(cell) and not is_spare(name)]

    def spare_flops(self):
        return [name for name, (cell, _) in self.instances.items() if SCAN_FLOP.match(cell) and is_spare(name)]


def read_netlist(path, top):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(plain(tokens[position + 1]))
        position = tokens.index(";", position) + 1
        while tokens[position] != "endmodule":
            end = tokens.index(";", position)
            statement = tokens[position:end]
            position = end + 1
            keyword = statement[0]
            if keyword in ("input", "output", "inout", "wire"):
                width = None
                names = statement[1:]
                if names and names[0] == "[":
                    width = (int(names[1]), int(names[3]))
                    names = names[5:]
                for name in names:
                    if name != "," and keyword != "wire":
                        module.ports[plain(name)] = (keyword, width)
            elif keyword == "assign":
                raise TraceError(f"{path}: assign statements are not read")
            elif len(statement) > 2 and statement[2] == "(":
                pins = {}
                cursor = 3
                while cursor < len(statement) and statement[cursor] == ".":
                    pin = plain(statement[cursor + 1])
                    depth, start = 0, cursor + 3
                    cursor = start
                    while depth > 0 or statement[cursor] != ")":
                        depth += (statement[cursor] in "({") - (statement[cursor] in ")}")
                        cursor += 1
                    pins[pin] = statement[start:cursor]
                    cursor += 2
                module.instances[plain(statement[1])] = (plain(statement[0]), pins)
        modules[module.name] = module
        position += 1
    if top not in modules:
        raise TraceError(f"{path}: no module {top}")
    module = modules[top]

    # Resolve pin expressions to nets once the port widths are known
    for name, (cell, pins) in module.instances.items():
        resolved = {}
        for pin, expression in pins.items():
            nets = module.bits(expression)
            if len(nets) == 1:
                resolved[pin] = nets[0]
            else:
                for offset, net in enumerate(reversed(nets)):
                    resolved[f"{pin}[{offset}]"] = net
        module.instances[name] = (cell, resolved)
    return module


def follow(module, net):
    """Next scan element on a net through buffers and inverters: a flop, a block input or scan_out"""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inverted = pending.pop()
        if (current, inverted) in seen:
            continue
        seen.add((current, inverted))
        if current.startswith("scan_out[") and module.ports.get("scan_out", ("",))[0] == "output":
            found.append(("port", current, None, inverted))
        for instance, pin in module.loads.get(current, []):
            cell, pins = module.instances[instance]
            if SCAN_FLOP.match(cell):
                found.append(("flop", instance, None, inverted))
            elif BUFFER.match(cell):
                if "X" in pins:
                    pending.append((pins["X"], inverted))
            elif INVERTER.match(cell):
                if "Y" in pins:
                    pending.append((pins["Y"], 1 - inverted))
            else:
                found.append(("block", instance, pin, inverted))
    unique = list(dict.fromkeys(found))
    if len(unique) != 1:
        listed = ", ".join(f"{kind} {name}" for kind, name, _, _ in unique) or "nothing"
        raise TraceError(f"net {net} leads to {listed}")
    return unique[0]


def trace(module, head, blocks, limit):
    """Walk one chain from an input port bit; return its flops, the parity at each SCD and the end"""
    flops = []
    parity = 0
    net = head
    while True:
        kind, name, pin, inverted = follow(module, net)
        parity ^= inverted
        if kind == "port":
            return flops, parity, name
        if kind == "flop":
            if len(flops) > limit:
                raise TraceError(f"chain from {head} loops")
            flops.append((name, parity))
            net = module.instances[name][1].get("Q")
            if net is None:
                raise TraceError(f"{name} has no Q connection")
            continue
        cell, pins = module.instances[name]
        index = int(pin[len("scan_in["):-1])
        inner_flops, inner_parity = blocks[cell][index]
        flops.extend((f"{name}/{flop}", parity ^ bit) for flop, bit in inner_flops)
        parity ^= inner_parity
        net = pins.get(f"scan_out[{index}]")
        if net is None:
            raise TraceError(f"{name}.scan_out[{index}] is not connected")


def trace_level(module, blocks):
    """Trace every chain of a level; return (flops with their parity, parity at scan_out) by index"""
    width = module.ports.get("scan_in", (None, None))[1]
    if width is None:
        raise TraceError(f"{module.name} has no scan_in bus")
    count = abs(width[0] - width[1]) + 1
    chains = []
    for index in range(count):
        flops, parity, end = trace(module, f"scan_in[{index}]", blocks, len(module.instances))
        if end != f"scan_out[{index}]":
            raise TraceError(f"chain {index} ends on {end}, not on scan_out[{index}]")
        chains.append((flops, parity))
    return chains


def write_include(path, level, chains):
    lines = [f"// Scan chains of {level}, written by trace_chains.py", ""]
    lengths = [len(flops) for flops, _ in chains]
    lines.append(f"localparam int CHAINS = {len(chains)};")
    lines.append("localparam int LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};")
    lines.append("localparam bit OUT_INVERTED [CHAINS] = '{" + ", ".join(str(parity) for _, parity in chains) + "};")
    lines.append(f"localparam int MAX_LENGTH = {max(lengths)};")
    lines.append("")

    # Flop Q and the parity at its SCD, bit p being position p from scan_in
    for index, (flops, _) in enumerate(chains):
        bits = "".join(str(parity) for _, parity in reversed(flops))
        lines.append(f"localparam bit [{len(flops) - 1}:0] STATE_INVERTED_{index} = {len(flops)}'b{bits};")
        lines.append(f"wire [{len(flops) - 1}:0] chain_state_{index};")
    lines.append("")
    for index, (flops, _) in enumerate(chains):
        for position, (flop, _) in enumerate(flops):
            lines.append(f"assign chain_state_{index}[{position}] = {reference(flop)};")
    lines.append("")

    for name, table in (("chain_state", "chain_state_"), ("state_inverted", "STATE_INVERTED_")):
        kind = "logic" if name == "chain_state" else "bit"
        lines.append(f"function automatic {kind} {name}(int chain, int position);")
        lines.append("  case (chain)")
        for index in range(len(chains)):
            lines.append(f"    {index}: return {table}{index}[position];")
        lines.append("    default: return 1'bx;" if kind == "logic" else "    default: return 1'b0;")
        lines.append("  endcase")
        lines.append("endfunction")
        lines.append("")
    Path(path).write_text("\n".join(lines))


def reference(path):
    """Simulator path of a flop's Q below the testbench's dut, escaping names with special characters"""
    parts = []
    for part in path.split("/"):
        if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", part):
            parts.append(part)
        else:
            parts.append(f"\\{part} ")
    return "dut." + ".".join(parts) + ".Q"


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a placed netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST")
    parser.add_argument("--out", required=True, help="folder for chains.json and chains.svh")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        # Trace each block first, so that its chains can be spliced into the level above
        blocks = {}
        block_flops = {}
        block_spares = {}
        for item in args.block:
            name, netlist = item.split("=", 1)
            print(f"trace: reading block {name} from {netlist}", flush=True)
            block = read_netlist(netlist, name)
            block.index({})
            blocks[name] = dict(enumerate(trace_level(block, {})))
            block_flops[name] = block.scan_flops()
            block_spares[name] = len(block.spare_flops())

        print(f"trace: reading {args.top} from {args.netlist}", flush=True)
        module = read_netlist(args.netlist, args.top)
        module.index(blocks)
        chains = trace_level(module, blocks)
    except TraceError as error:
        fail(str(error))

    # Every scan flop but the spares must sit on exactly one chain
    own = set(module.scan_flops())
    scan_flops = set(own)
    own_spares = len(module.spare_flops())
    block_spare_count = 0
    for instance, (cell, _) in module.instances.items():
        scan_flops.update(f"{instance}/{flop}" for flop in block_flops.get(cell, []))
        block_spare_count += block_spares.get(cell, 0)
    expected = len(scan_flops)
    paths = [flop for flops, _ in chains for flop, _ in flops]
    chained_spares = [flop for flop in paths if is_spare(flop)]
    if chained_spares:
        fail(f"{len(chained_spares)} spare flops sit on chains, such as {chained_spares[0]}")
    if len(set(paths)) != len(paths):
        fail("a flop sits on more than one chain")
    if len(paths) != expected:
        unchained = sorted(scan_flops - set(paths))
        example = f", {len(unchained)} on no chain such as {unchained[0]}" if unchained else ""
        fail(f"{len(paths)} flops on chains, {expected} scan flops in the netlist{example}")

    print(f"trace: {own_spares + block_spare_count} spare flops left out by name "
          f"({own_spares} own, {block_spare_count} in blocks)")
    print(f"trace: {args.top} has {len(chains)} chains holding all {expected} scan flops")
    records = []
    for index, (flops, parity) in enumerate(chains):
        local = sum(1 for flop, _ in flops if flop in own)
        detail = f" ({local} own, {len(flops) - local} in blocks)" if local < len(flops) else ""
        inverted = ", inverted at scan_out" if parity else ""
        print(f"trace: chain {index} scan_in[{index}] to scan_out[{index}]: {len(flops)} flops{detail}{inverted}")
        records.append({"chain": index, "length": len(flops), "own": local, "out_inverted": parity,
                        "flops": [flop for flop, _ in flops], "inverted": [bit for _, bit in flops]})

    (out / "chains.json").write_text(json.dumps({"top": args.top, "chains": records}, indent=1) + "\n")
    write_include(out / "chains.svh", args.top, chains)
    print(f"trace: wrote {out / 'chains.json'} and {out / 'chains.svh'}")


if __name__ == "__main__":
    main()
