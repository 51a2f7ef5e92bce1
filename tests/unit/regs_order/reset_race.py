#!/usr/bin/env python3
# Reset race check of the column-table access
import argparse
import json
import sys
from collections import deque

# Flops that decide one column-table access: group, name in release 1.5, name in release 1.6.
# Release 1.6 keeps the responses' valid flags in write_response and read_response
# and adds read_first, which decides whether a held read goes ahead of a write.
DECIDING = [
    ("channel", "accept", "accept"),
    ("channel", "aw_word", "aw_word"),
    ("channel", "w_data", "w_data"),
    ("channel", "ar_word", "ar_word"),
    ("channel", "write_wait", "write_wait"),
    ("channel", "read_wait", "read_wait"),
    ("channel", "aw_held", "aw_held"),
    ("channel", "w_held", "w_held"),
    ("channel", "ar_held", "ar_held"),
    ("channel", "s_axil_bvalid", "write_response"),
    ("channel", "s_axil_bresp", "s_axil_bresp"),
    ("channel", "s_axil_rvalid", "read_response"),
    ("channel", "s_axil_rresp", "s_axil_rresp"),
    ("channel", None, "read_first"),
    ("handshake", "table_state", "table_state"),
    ("handshake", "tbl_req", "tbl_req"),
    ("handshake", "tbl_write", "tbl_write"),
    ("handshake", "tbl_addr", "tbl_addr"),
    ("handshake", "tbl_wdata", "tbl_wdata"),
    ("handshake", "table_done", "table_done"),
    ("handshake", "table_error", "table_error"),
    ("handshake", "table_replaying", "table_replaying"),
    ("handshake", "table_rdata", "table_rdata"),
    ("control", "ctrl_enable", "ctrl_enable"),
]
RELEASES = ["1.5", "1.6"]

# Deciding flops that may sample one source on their own: each AXI4-Lite half is taken by one
# flop, so a register reset that falls at the edge can only decide whether that half is taken,
# as with any slave whose ready drops at once with the reset. No other deciding flop may read it.
SAMPLED_ALONE = {("accept", "aw_held"), ("accept", "w_held"), ("accept", "ar_held")}

# Top ports by their clock in the interface description
ASYNC_PORTS = {"rst_n", "cfg_rst_n"}
CLOCK_PORTS = {"clk", "cfg_clk"}
SYNC_PORTS = {"m_axis_tready", "s_axil_awaddr", "s_axil_awvalid", "s_axil_wdata", "s_axil_wstrb",
              "s_axil_wvalid", "s_axil_bready", "s_axil_araddr", "s_axil_arvalid", "s_axil_rready",
              "scan_en", "scan_in"}

FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe",
         "$dffsr", "$dffsre"}
LATCHES = {"$dlatch", "$adlatch", "$dlatchsr", "$sr"}
OTHER_STORAGE = {"$ff", "$anyinit"}

# Clock cells pass the clock from these pins in function mode
CLOCK_CELLS = {"sg13g2_slgcp_1": ["CLK"]}


def bit_value(parameter):
    return int(parameter, 2) if isinstance(parameter, str) else int(parameter)


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            design = json.load(handle)
        if top not in design["modules"]:
            raise SystemExit(f"reset_race: FAIL, no module {top} in {path}")
        module = design["modules"][top]
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.names = module["netnames"]
        self.blackboxes = {name for name, body in design["modules"].items()
                           if body.get("attributes", {}).get("blackbox")}

        # Map each bit to its driver and to a readable name
        self.driver = {}
        for port, body in self.ports.items():
            if body["direction"] == "input":
                for index, bit in enumerate(body["bits"]):
                    if isinstance(bit, int):
                        self.driver[bit] = ("port", port, index)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if directions.get(pin) == "output":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.driver[bit] = ("cell", name, pin)
        self.label = {}
        for name, body in sorted(self.names.items(), key=lambda item: (item[1].get("hide_name", 0), len(item[0]))):
            for index, bit in enumerate(body["bits"]):
                if isinstance(bit, int) and bit not in self.label:
                    width = len(body["bits"])
                    self.label[bit] = name if width == 1 else f"{name}[{index}]"
        self.clock_memo = {}
        self.root_memo = {}
        self.state_memo = {}

    def name_of(self, bit):
        return self.label.get(bit, f"net {bit}")

    def source_name(self, bit):
        # The name in the module that holds the flop, the deepest public one
        names = [f"{name}[{body['bits'].index(bit)}]" if len(body["bits"]) > 1 else name
                 for name, body in self.names.items() if bit in body["bits"] and "$" not in name]
        return max(names, key=lambda name: (name.count("."), -len(name))) if names else self.name_of(bit)

    def public(self, bit):
        name = self.label.get(bit)
        return name if name and "$" not in name else None

    def inputs_of(self, cell):
        directions = cell.get("port_directions", {})
        return [(pin, bits) for pin, bits in cell["connections"].items() if directions.get(pin) == "input"]

    def is_storage(self, cell):
        return cell["type"] in FLOPS or cell["type"] in LATCHES or cell["type"] in OTHER_STORAGE

    def is_combinational(self, cell):
        kind = cell["type"]
        return kind.startswith("$") and not self.is_storage(cell) and not kind.startswith("$mem")

    def async_pins(self, cell):
        # Pins and active levels of an asynchronous clear, set or load that is not tied off
        kind = cell["type"]
        parameters = cell["parameters"]
        pins = []
        if kind in ("$aldff", "$aldffe"):
            pins.append(("ALOAD", bit_value(parameters["ALOAD_POLARITY"])))
        elif kind in ("$adff", "$adffe"):
            pins.append(("ARST", bit_value(parameters["ARST_POLARITY"])))
        elif kind in ("$dffsr", "$dffsre"):
            pins.append(("SET", bit_value(parameters["SET_POLARITY"])))
            pins.append(("CLR", bit_value(parameters["CLR_POLARITY"])))
        live = []
        for pin, active in pins:
            bits = cell["connections"][pin]
            if all(bit in ("0", "1") and int(bit) != active for bit in bits):
                continue
            live.append((pin, active, tuple(bits)))
        return tuple(live)

    def clock_roots(self, bit):
        # Top ports or other origins of a clock net
        if bit in self.clock_memo:
            return self.clock_memo[bit]
        self.clock_memo[bit] = set()
        roots = set()
        source = self.driver.get(bit)
        if source is None:
            roots.add(f"undriven {self.name_of(bit)}")
        elif source[0] == "port":
            roots.add(source[1])
        else:
            cell = self.cells[source[1]]
            kind = cell["type"]
            if kind in CLOCK_CELLS:
                for pin in CLOCK_CELLS[kind]:
                    for item in cell["connections"][pin]:
                        roots |= self.clock_roots(item)
            elif kind == "sg13g2_mux2_2":
                select = cell["connections"]["S"][0]
                pins = {"0": ["A0"], "1": ["A1"]}.get(select, ["A0", "A1"])
                for pin in pins:
                    for item in cell["connections"][pin]:
                        roots |= self.clock_roots(item)
            elif self.is_combinational(cell):
                for _, bits in self.inputs_of(cell):
                    for item in bits:
                        if isinstance(item, int):
                            roots |= self.clock_roots(item)
            else:
                roots.add(f"{kind} {source[1]}")
        self.clock_memo[bit] = roots
        return roots

    def reset_roots(self, bit):
        # Top ports whose assertion reaches a reset net without a clock edge
        if bit in self.root_memo:
            return self.root_memo[bit]
        self.root_memo[bit] = set()
        roots = set()
        source = self.driver.get(bit)
        if source is None:
            roots.add(f"undriven {self.name_of(bit)}")
        elif source[0] == "port":
            roots.add(source[1])
        else:
            cell = self.cells[source[1]]
            if self.is_storage(cell):
                for pin, _, bits in self.async_pins(cell):
                    for item in bits:
                        if isinstance(item, int):
                            roots |= self.reset_roots(item)
            elif self.is_combinational(cell):
                for _, bits in self.inputs_of(cell):
                    for item in bits:
                        if isinstance(item, int):
                            roots |= self.reset_roots(item)
            else:
                roots.add(f"{cell['type']} {source[1]}")
        self.root_memo[bit] = roots
        return roots

    def is_reset_state(self, name):
        # A stage of a reset synchronizer: asynchronous clear, and data from constants or earlier stages
        if name in self.state_memo:
            return self.state_memo[name]
        self.state_memo[name] = False
        cell = self.cells[name]
        if cell["type"] not in FLOPS or not self.async_pins(cell):
            return False
        result = True
        for bit in cell["connections"]["D"]:
            while isinstance(bit, int):
                source = self.driver.get(bit)
                if source is None or source[0] != "cell":
                    result = False
                    break
                driver = self.cells[source[1]]
                if driver["type"] == "$buf":
                    bit = driver["connections"]["A"][driver["connections"]["Y"].index(bit)]
                    continue
                if source[1] != name and not self.is_reset_state(source[1]):
                    result = False
                break
        self.state_memo[name] = result
        return result


def find_flop(netlist, name):
    # The flop cells whose outputs make up the named register
    body = netlist.names.get(name)
    if body is None:
        return None, f"{name} is not in the design"
    cells = set()
    for bit in body["bits"]:
        source = netlist.driver.get(bit) if isinstance(bit, int) else None
        if source is None or source[0] != "cell" or not netlist.is_storage(netlist.cells[source[1]]):
            return None, f"{name} is not driven by a flop"
        cells.add(source[1])
    return sorted(cells), None


def classify(netlist, origin, deciding_groups):
    # Why a source of the fan-in can change between cfg_clk edges, or None if it can't
    if origin[0] == "port":
        port = origin[1]
        if port in ASYNC_PORTS:
            return "asynchronous input", {port}
        if port in SYNC_PORTS:
            return None, None
        if port in CLOCK_PORTS:
            return "clock used as data", {port}
        return "unclassified input", {port}
    name = origin[1]
    cell = netlist.cells[name]
    kind = cell["type"]
    if kind in LATCHES:
        return "latch", set()
    if kind in FLOPS:
        groups = netlist.async_pins(cell)
        if groups:
            if groups in deciding_groups:
                return None, None
            roots = set()
            for _, _, bits in groups:
                for bit in bits:
                    if isinstance(bit, int):
                        roots |= netlist.reset_roots(bit)
            if "rst_n" in roots and netlist.is_reset_state(name):
                return "core reset state", roots
            if "rst_n" in roots:
                return "flop cleared by the core reset", roots
            if "cfg_rst_n" in roots:
                return "flop cleared by the register reset", roots
            return "flop with an asynchronous clear or set", roots
        clocks = set()
        for bit in cell["connections"]["CLK"]:
            clocks |= netlist.clock_roots(bit)
        if clocks <= CLOCK_PORTS:
            return None, None
        return "flop on another clock", clocks
    return f"unclassified source {kind}", set()


def fan_in(netlist, flop_cells):
    # Sources of the one-cycle combinational fan-in, each with the shortest path to the flop
    start = []
    for name in flop_cells:
        cell = netlist.cells[name]
        for pin, bits in netlist.inputs_of(cell):
            if pin in ("CLK", "ALOAD", "AD", "ARST", "SET", "CLR"):
                continue
            start.extend(bit for bit in bits if isinstance(bit, int))
    parent = {bit: None for bit in start}
    queue = deque(start)
    sources = {}
    while queue:
        bit = queue.popleft()
        source = netlist.driver.get(bit)
        if source is None:
            sources.setdefault(("undriven", netlist.name_of(bit)), bit)
            continue
        if source[0] == "port":
            sources.setdefault(("port", source[1]), bit)
            continue
        cell = netlist.cells[source[1]]
        if not netlist.is_combinational(cell):
            sources.setdefault(("cell", source[1]), bit)
            continue
        for _, bits in netlist.inputs_of(cell):
            for item in bits:
                if isinstance(item, int) and item not in parent:
                    parent[item] = bit
                    queue.append(item)
    return sources, parent


def path_names(netlist, bit, parent, end):
    names = []
    while bit is not None:
        name = netlist.public(bit)
        if name and (not names or names[-1] != name):
            names.append(name)
        bit = parent[bit]
    if not names or names[-1] != end:
        names.append(end)
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="hsr_top")
    parser.add_argument("--instance", default="u_regs")
    parser.add_argument("--summary")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist, arguments.top)
    failures = 0
    findings = []

    # Take release 1.6's names once any name of its own is in the design
    own = [later for _, earlier, later in DECIDING if later != earlier]
    column = 2 if any(f"{arguments.instance}.{name}" in netlist.names for name in own) else 1
    print(f"reset_race: deciding flops by their release {RELEASES[column - 1]} names")

    # Check each deciding flop's fan-in
    for entry in DECIDING:
        group, register = entry[0], entry[column]
        if register is None:
            continue
        name = f"{arguments.instance}.{register}"
        cells, problem = find_flop(netlist, name)
        if problem:
            print(f"FAIL: {problem}")
            failures += 1
            continue
        deciding_groups = {netlist.async_pins(netlist.cells[cell]) for cell in cells}
        sources, parent = fan_in(netlist, cells)
        reported = 0
        for origin, bit in sorted(sources.items()):
            if origin[0] == "undriven":
                kind, roots = "undriven net", set()
            else:
                kind, roots = classify(netlist, origin, deciding_groups)
            if kind is None:
                continue
            label = netlist.source_name(bit) if origin[0] == "cell" else origin[1]
            route = path_names(netlist, bit, parent, name)
            if route[0] != label:
                route.insert(0, label)
            findings.append((kind, label.split("[")[0], sorted(roots), group, register, route))
            reported += 1
        print(f"{group} {register}: {len(sources)} sources, {reported} can change between cfg_clk edges")

    # Report the single samples apart, and each other source once with the deciding flops that it reaches
    allowed = [finding for finding in findings
               if (finding[1].removeprefix(f"{arguments.instance}."), finding[4]) in SAMPLED_ALONE]
    for kind, label, roots, group, register, route in allowed:
        print(f"allowed: {label} ({kind}) sampled alone by {register}, one flop for its half")
    findings = [finding for finding in findings if finding not in allowed]
    by_source = {}
    for kind, label, roots, group, register, route in findings:
        entry = by_source.setdefault((kind, label), {"roots": roots, "reached": [], "route": route})
        entry["reached"].append(register)
    for (kind, label), entry in sorted(by_source.items()):
        roots = ", ".join(entry["roots"]) or "none"
        print(f"FAIL: {label} ({kind}, from {roots}) reaches {' '.join(entry['reached'])}")
        print(f"      path: {' -> '.join(entry['route'])}")
        failures += 1

    if arguments.summary:
        with open(arguments.summary, "w") as handle:
            for kind, label, roots, group, register, route in findings:
                handle.write(f"{kind.replace(' ', '_')} {group} {register} {label}\n")

    if failures:
        print(f"reset_race: FAIL, {failures} problems")
        return 1
    print("reset_race: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
