#!/usr/bin/env python3
"""Bad copies of a scanned netlist"""

import argparse
import json
import re
import sys
from pathlib import Path


def instance_span(text, name):
    """Start and end of an instance statement, found by its name"""
    escaped = re.escape("\\" + name + " ") if not re.fullmatch(r"[A-Za-z_]\w*", name) else re.escape(name) + r"\b"
    match = re.search(r"\s" + escaped + r"\s*\(", text)
    if not match:
        sys.exit(f"break_chain: no instance {name}")
    return match.start(), text.index(");", match.end()) + 2


def get_pin(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(r"\.%s\((.*?)\)\s*[,)]" % pin, text[start:end], re.S)
    if not match:
        sys.exit(f"break_chain: {name} has no {pin} connection")
    # An escaped name ends only at white space, so keep one behind it
    net = match.group(1).strip()
    return net + " " if net.startswith("\\") else net


def set_pin(text, name, pin, expression):
    start, end = instance_span(text, name)
    body = text[start:end]
    body, count = re.subn(r"\.%s\((.*?)\)(\s*[,)])" % pin, lambda match: f".{pin}({expression}){match.group(2)}",
                          body, count=1, flags=re.S)
    if count != 1:
        sys.exit(f"break_chain: {name} has no {pin} connection")
    return text[:start] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist with one chain broken")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chains.json of the good netlist")
    parser.add_argument("--fault", required=True, choices=["swap", "cut"])
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--position", type=int, required=True)
    parser.add_argument("--other", type=int, help="second position for a swap")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    flops = json.loads(Path(args.chains).read_text())["chains"][args.chain]["flops"]
    if any("/" in flop for flop in flops[args.position:(args.other or args.position) + 2]):
        sys.exit("break_chain: the positions must name flops of this netlist, not of a block")
    text = Path(args.netlist).read_text()

    if args.fault == "cut":
        # Leave the scan input open, which the scan mux passes on as an unknown
        victim = flops[args.position]
        text = set_pin(text, victim, "SCD", "")
        print(f"break_chain: cut SCD of chain {args.chain} position {args.position} ({victim})")
    else:
        # Exchange two flops: each takes the other's scan input, and their successors follow
        first, second = sorted((args.position, args.other))
        if second <= first + 1 or second + 1 >= len(flops):
            sys.exit("break_chain: a swap needs two flops apart, neither the last")
        names = [flops[first], flops[first + 1], flops[second], flops[second + 1]]
        nets = [get_pin(text, name, "SCD") for name in names]
        for name, net in zip(names, [nets[2], nets[3], nets[0], nets[1]]):
            text = set_pin(text, name, "SCD", net)
        print(f"break_chain: swapped chain {args.chain} positions {first} and {second} ({names[0]}, {names[2]})")

    Path(args.out).write_text(text)
    print(f"break_chain: wrote {args.out}")


if __name__ == "__main__":
    main()
