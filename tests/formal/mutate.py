#!/usr/bin/env python3
# Mutant copy of an RTL module

import argparse
import sys

parser = argparse.ArgumentParser(description="Write a renamed copy of a module with one text substitution")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--module", required=True, help="module name in the source")
parser.add_argument("--rename", required=True, help="module name in the copy")
parser.add_argument("--find", required=True)
parser.add_argument("--replace", required=True)
parser.add_argument("--count", type=int, default=1, help="occurrences of --find that the source must hold")
options = parser.parse_args()

with open(options.source) as source:
    text = source.read()


# Stop unless a pattern occurs exactly as often as expected
def require(pattern, expected):
    found = text.count(pattern)
    if found != expected:
        sys.exit(f"mutate: '{pattern}' occurs {found} times in {options.source}, expected {expected}")


header = f"module {options.module} "
require(header, 1)
require(options.find, options.count)

text = text.replace(header, f"module {options.rename} ")
text = text.replace(options.find, options.replace)

with open(options.target, "w") as target:
    target.write(text)

print(f"mutate: {options.target}: {options.count} x '{options.find}' -> '{options.replace}'")
