#!/usr/bin/env python3
# Bad copies of a routed DEF

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Write a copy of a DEF with one fault in a PHY supply")
parser.add_argument("fault", choices=["narrow", "drop-net", "drop-pin", "drop-vias"])
parser.add_argument("net")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--layer", default="TopMetal1")
parser.add_argument("--width", default="1640")
options = parser.parse_args()

section = None
inside = False
changed = 0
with open(options.source) as source, open(options.target, "w") as target:
    for line in source:
        words = line.split()
        if words and words[0] in ("PINS", "SPECIALNETS"):
            section = words[0]
        elif words[:1] == ["END"]:
            section = None
        if section and words[:2] == ["-", options.net]:
            inside = (section == "SPECIALNETS" and options.fault != "drop-pin") or \
                (section == "PINS" and options.fault == "drop-pin")
        if inside:
            ends = line.rstrip().endswith(";")
            if options.fault in ("drop-net", "drop-pin"):
                changed += 1
                line = ""
            elif options.fault == "narrow":
                narrowed = re.sub(rf"\b({options.layer}) [1-9]\d* \+ SHAPE", rf"\1 {options.width} + SHAPE", line, count=1)
                if narrowed != line and not changed:
                    changed += 1
                    line = narrowed
            elif options.fault == "drop-vias":
                cut = re.sub(r"NEW \S+ 0 \+ SHAPE \S+ \( [-\d*]+ [-\d*]+ \) \S+", "", line)
                if cut != line:
                    changed += 1
                    line = cut if cut.strip() else ""
                    if ends and not line.rstrip().endswith(";"):
                        line = line.rstrip("\n") + " ;\n"
            if ends:
                inside = False
        target.write(line)

print(f"make_bad: {options.fault} {options.net}, {changed} lines changed in {options.target}")
sys.exit(0 if changed else 1)
