#!/usr/bin/env python3
"""Bad copies of a netlist, SPEF or DEF for the spare checks"""

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"plant: {message}")


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def module_end(text, top):
    """Offset of the endmodule that closes a module"""
    match = re.search(r"^\s*module\s+\\?%s\b" % re.escape(top), text, re.M)
    if not match:
        fail(f"no module {top}")
    end = re.compile(r"^\s*endmodule\b", re.M).search(text, match.end())
    if not end:
        fail(f"module {top} has no endmodule")
    return end.start()


def instance_span(text, name):
    """Start and end of an instance statement, found by its name"""
    match = re.search(r"\s" + re.escape(verilog_name(name)) + r"\s*\(", text)
    if not match:
        fail(f"no instance {name}")
    return match.start(), text.index(");", match.end()) + 2


# Add a scan flop with every input on a new tie-low cell, as a spare flop is tied
def netlist_flop(args):
    text = Path(args.netlist).read_text()
    end = module_end(text, args.top)
    tie = f"{args.name}_plant_tie"
    statement = (f" wire {verilog_name(tie)};\n"
                 f" sg13g2_tielo {verilog_name(tie + '_cell')} (.L_LO({verilog_name(tie)}));\n"
                 f" sg13g2_sdfrbpq_1 {verilog_name(args.name)} (.Q(),\n"
                 + "".join(f"    .{pin}({verilog_name(tie)}),\n" for pin in ("CLK", "RESET_B", "SCD", "D"))
                 + f"    .SCE({verilog_name(tie)}));\n")
    Path(args.out).write_text(text[:end] + statement + text[end:])
    print(f"plant: added scan flop {args.name} to {args.top}, on no chain, in {args.out}")
    if not args.spef:
        return
    if not args.spef_out:
        fail("--spef needs --spef-out")

    # Give the new tie net a small star of wire, so that the annotation stays whole
    pins = ("CLK", "RESET_B", "SCD", "D", "SCE")
    driver = f"{tie}_cell:L_LO"
    lines = [f"*D_NET {tie} 0.001", "*CONN", f"*I {driver} O *D sg13g2_tielo"]
    lines += [f"*I {args.name}:{pin} I *D sg13g2_sdfrbpq_1" for pin in pins]
    lines += ["*CAP", f"1 {driver} 0.001", "*RES"]
    lines += [f"{index} {driver} {args.name}:{pin} 1.0" for index, pin in enumerate(pins, 1)]
    lines += ["*END", ""]
    spef = Path(args.spef).read_text()
    Path(args.spef_out).write_text(spef.rstrip("\n") + "\n\n" + "\n".join(lines))
    print(f"plant: added net {tie} to {args.spef_out}")


# Take a flop's clock pin off its net, and give it another name in the netlist and the SPEF
def unclock(args):
    text = Path(args.netlist).read_text()
    start, end = instance_span(text, args.instance)
    body, count = re.subn(r"\.CLK\((.*?)\)(\s*[,)])", r".CLK()\2", text[start:end], count=1, flags=re.S)
    if count != 1:
        fail(f"{args.instance} has no CLK connection")
    if args.rename:
        body = body.replace(verilog_name(args.instance), verilog_name(args.rename), 1)
    text = text[:start] + body + text[end:]
    Path(args.out).write_text(text)
    print(f"plant: CLK of {args.instance} left open in {args.out}")
    if not args.rename:
        return
    if not args.spef or not args.spef_out:
        fail("a rename needs --spef and --spef-out")

    # SPEF escapes the bus and hierarchy characters of a name
    escaped = re.sub(r"([\[\]$.])", r"\\\1", args.instance)
    renamed = re.sub(r"([\[\]$.])", r"\\\1", args.rename)
    spef = Path(args.spef).read_text()
    spef, count = re.subn(r"^(\*\d+ )%s$" % re.escape(escaped), lambda match: match.group(1) + renamed,
                          spef, count=1, flags=re.M)
    if count != 1:
        fail(f"{args.instance} is not in the name map of {args.spef}")
    Path(args.spef_out).write_text(spef)
    print(f"plant: {args.instance} renamed {args.rename} in {args.out} and {args.spef_out}")


# Add a scan flop on top of the first placed one
def def_flop(args):
    lines = Path(args.def_file).read_text().splitlines(keepends=True)
    inside = False
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["COMPONENTS"]:
            inside = True
            header = index
            count = int(words[1])
        elif words[:2] == ["END", "COMPONENTS"]:
            fail("no placed sg13g2_sdfrbpq_1 in the COMPONENTS section")
        elif inside and words[:1] == ["-"] and words[2:3] == ["sg13g2_sdfrbpq_1"] and "PLACED" in words:
            place = line[line.index("+"):].strip()
            break
    else:
        fail(f"no COMPONENTS section in {args.def_file}")
    name = re.sub(r"([\[\]])", r"\\\1", args.name)
    lines[header] = f"COMPONENTS {count + 1} ;\n"
    lines.insert(index, f"    - {name} sg13g2_sdfrbpq_1 {place}\n")
    if args.sce:
        # Join SCE to a net by adding the pin to the net's first line
        section = False
        for index, line in enumerate(lines):
            words = line.split()
            if words[:1] == ["NETS"]:
                section = True
            elif section and words[:2] == ["-", args.sce]:
                lines[index] = line.replace(f"- {args.sce} ", f"- {args.sce} ( {name} SCE ) ", 1)
                break
        else:
            fail(f"no net {args.sce} in the NETS section")
    Path(args.out).write_text("".join(lines))
    joined = f" with SCE on {args.sce}" if args.sce else ", unconnected"
    print(f"plant: added scan flop {args.name}{joined}, in {args.out}")


# Sizes and output pins of the macros in LEF files, in um
def read_lefs(paths):
    sizes = {}
    outputs = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
                outputs.setdefault(macro, set())
            elif macro and words[:1] == ["SIZE"] and macro not in sizes:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:1] == ["PIN"]:
                pin = words[1]
            elif macro and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                outputs[macro].add(pin)
            elif macro and words[:1] == ["END"] and words[1:2] == [macro]:
                macro = None
    return sizes, outputs


# Components, layer blockages and, when asked, net connections of a DEF
def read_def(path, nets=False):
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    design = {"components": {}, "blockages": [], "pins": {}, "nets": {}, "lines": []}
    section = None
    net = None
    collecting = False
    with open(path) as source:
        for index, line in enumerate(source):
            design["lines"].append(line)
            words = line.split()
            if words[:1] == ["UNITS"]:
                design["dbu"] = int(words[3])
            elif words[:1] in (["COMPONENTS"], ["BLOCKAGES"], ["NETS"]):
                section = words[0]
            elif words[:1] == ["END"]:
                section = None
            elif section == "COMPONENTS" and words[:1] == ["-"]:
                match = placed.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    design["components"][name] = (master, int(x), int(y), orient, index)
            elif section == "BLOCKAGES" and words[:2] == ["-", "LAYER"] and "RECT" in words:
                numbers = [int(word) for word in re.findall(r"-?\d+", line[line.index("RECT"):])[:4]]
                design["blockages"].append((words[2], numbers))
            elif section == "NETS" and nets:
                if words[:1] == ["-"]:
                    net = words[1]
                    collecting = True
                    design["nets"][net] = []
                if collecting:
                    head = line.split("+")[0].split(";")[0]
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        design["nets"][net].append((inst, pin))
                        design["pins"][(inst, pin)] = net
                    if "+" in line or ";" in line:
                        collecting = False
    if "dbu" not in design:
        fail(f"{path} has no UNITS line")
    return design


def box_of(design, sizes, name):
    master, x, y, orient, _ = design["components"][name]
    if master not in sizes:
        fail(f"no size of {master} in the LEF files")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    dbu = design["dbu"]
    return (x, y, x + round(width * dbu), y + round(height * dbu))


def overlaps(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def grown(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


# Capture registers: flops whose D a PHY output reaches through buffers and hold delays
def capture_registers(design, phy, outputs):
    nets = [design["pins"][(phy, pin)] for pin in sorted(outputs) if (phy, pin) in design["pins"]]
    registers = set()
    for _ in range(16):
        following = []
        for net in nets:
            for inst, pin in design["nets"].get(net, []):
                master = design["components"].get(inst, ("",))[0]
                if re.match(r"sg13g2_(buf|dlygate)", master) and pin == "A" and (inst, "X") in design["pins"]:
                    following.append(design["pins"][(inst, "X")])
                elif re.match(r"sg13g2_\w*df", master) and pin == "D":
                    registers.add(inst)
        nets = following
    return sorted(registers)


# One box a row from the first to the last register in it, widened by the reach
def register_spans(design, sizes, registers, reach):
    rows = {}
    for register in registers:
        box = box_of(design, sizes, register)
        low, high = rows.get((box[1], box[3]), (box[0], box[2]))
        rows[(box[1], box[3])] = (min(low, box[0]), max(high, box[2]))
    return [(low - reach, y1, high + reach, y2) for (y1, y2), (low, high) in rows.items()]


# Move the spare inverter nearest a forbidden area into it
def def_move(args):
    sizes, outputs = read_lefs(args.lef)
    design = read_def(args.def_file, nets=args.into in ("phy-keepout", "capture-span"))
    dbu = design["dbu"]
    inverter = sizes.get("sg13g2_inv_2")
    if not inverter:
        fail("no size of sg13g2_inv_2 in the LEF files")
    width, height = round(inverter[0] * dbu), round(inverter[1] * dbu)
    phy = design["components"].get("u_phy")
    if not phy:
        fail(f"no u_phy in {args.def_file}")
    phy_box = box_of(design, sizes, "u_phy")
    keepout = grown(phy_box, round(args.phy_keepout * dbu))
    obstructions = [numbers for _, numbers in design["blockages"]]

    # Pick the spot, a lower left corner and an orientation
    orient = "N"
    if args.into == "obstruction":
        if not obstructions:
            fail(f"no layer blockage in {args.def_file}")
        box = obstructions[0]
        spot = ((box[0] + box[2] - width) // 2, (box[1] + box[3] - height) // 2)
        where = f"the obstruction {box[0] / dbu:g} {box[1] / dbu:g} {box[2] / dbu:g} {box[3] / dbu:g} um"
    elif args.into == "channel":
        slices = sorted((name for name in design["components"] if re.fullmatch(r"u_slice\d+", name)),
                        key=lambda name: design["components"][name][1])
        if len(slices) < 2:
            fail(f"{len(slices)} slices in {args.def_file}")
        west = box_of(design, sizes, slices[len(slices) // 2 - 1])
        east = box_of(design, sizes, slices[len(slices) // 2])
        spot = ((west[2] + east[0] - width) // 2, (max(west[1], east[1]) + min(west[3], east[3]) - height) // 2)
        where = f"the channel west of {slices[len(slices) // 2]}, {(east[0] - west[2]) / dbu:g} um wide"
    elif args.into == "phy-keepout":
        # Step out from the middle of the band east of the PHY for a spot off the PHY, its
        # obstructions and the capture rows
        registers = capture_registers(design, "u_phy", outputs.get(phy[0], set()))
        avoid = obstructions + [phy_box] + register_spans(design, sizes, registers, round(args.reach * dbu))
        step = max(1, dbu // 50)
        middle = (phy_box[1] + phy_box[3] - height) // 2
        free = []
        for y in sorted(range(phy_box[1], phy_box[3] - height + 1, height), key=lambda y: abs(y - middle)):
            free = [(x, y) for x in range(phy_box[2], keepout[2] - width + 1, step)
                    if not any(overlaps((x, y, x + width, y + height), box) for box in avoid)]
            if free:
                break
        if not free:
            fail("no spot east of the PHY in its keep-out is off the PHY, its obstructions and the capture rows")
        spot = free[len(free) // 2]
        where = f"the {args.phy_keepout:g} um keep-out east of u_phy, off its obstructions and the capture rows"
    else:
        registers = capture_registers(design, "u_phy", outputs.get(phy[0], set()))
        print(f"plant: {len(registers)} capture registers behind the outputs of u_phy")
        gap = round(args.gap * dbu)
        for register in registers:
            box = box_of(design, sizes, register)
            spot = (box[2] + gap, box[1])
            cell = (spot[0], spot[1], spot[0] + width, spot[1] + height)
            if not any(overlaps(cell, other) for other in obstructions + [keepout]):
                orient = design["components"][register][3]
                break
        else:
            fail("no capture register leaves room beside it off the PHY keep-out")
        where = f"the row of capture register {register}, {args.gap:g} um east of it"

    # Take the spare inverter nearest the spot
    spares = [name for name, (master, *_) in design["components"].items()
              if master == "sg13g2_inv_2" and re.match(r"spare_[A-Za-z]+\d+_", name.split("/")[-1].split(".")[-1])]
    if not spares:
        fail(f"no spare sg13g2_inv_2 in {args.def_file}")
    name = min(spares, key=lambda name: abs(design["components"][name][1] - spot[0])
               + abs(design["components"][name][2] - spot[1]))
    _, x, y, _, index = design["components"][name]
    lines = design["lines"]
    lines[index], count = re.subn(r"\(\s*-?\d+\s+-?\d+\s*\)\s+\S+", f"( {spot[0]} {spot[1]} ) {orient}", lines[index], count=1)
    if count != 1:
        fail(f"can't place {name} in '{lines[index].strip()}'")
    Path(args.out).write_text("".join(lines))
    print(f"plant: moved {name} from ({x / dbu:g}, {y / dbu:g}) to ({spot[0] / dbu:g}, {spot[1] / dbu:g}) um, "
          f"into {where}, in {args.out}")


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist, SPEF or DEF with one planted fault")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("netlist-flop", help="add a tied-off scan flop on no chain")
    command.add_argument("--netlist", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--name", required=True)
    command.add_argument("--spef", help="SPEF to copy with the new tie net added")
    command.add_argument("--spef-out")
    command.add_argument("--out", required=True)
    command = commands.add_parser("unclock", help="leave a flop's CLK open")
    command.add_argument("--netlist", required=True)
    command.add_argument("--instance", required=True)
    command.add_argument("--rename")
    command.add_argument("--spef")
    command.add_argument("--spef-out")
    command.add_argument("--out", required=True)
    command = commands.add_parser("def-flop", help="add a scan flop to a DEF, unconnected or on one net")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--name", required=True)
    command.add_argument("--sce", help="net to join the flop's SCE pin to")
    command.add_argument("--out", required=True)
    command = commands.add_parser("def-move", help="move a spare inverter into a forbidden area of the top")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--into", required=True, choices=("obstruction", "channel", "phy-keepout", "capture-span"))
    command.add_argument("--lef", action="append", required=True, help="cell, PHY and slice LEF files")
    command.add_argument("--phy-keepout", type=float, required=True, help="um")
    command.add_argument("--reach", type=float, required=True, help="um each side of the capture registers")
    command.add_argument("--gap", type=float, default=5.0, help="um east of the capture register")
    command.add_argument("--out", required=True)
    args = parser.parse_args()
    {"netlist-flop": netlist_flop, "unclock": unclock, "def-flop": def_flop, "def-move": def_move}[args.command](args)


if __name__ == "__main__":
    main()
