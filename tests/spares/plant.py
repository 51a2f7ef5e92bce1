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
    args = parser.parse_args()
    {"netlist-flop": netlist_flop, "unclock": unclock, "def-flop": def_flop}[args.command](args)


if __name__ == "__main__":
    main()
