#!/usr/bin/env python3
"""Compare two abstracts of one block.

Exit 0 when everything but the pins' antenna figures is byte-equal, and print
how many antenna lines differ and on which pins. Exit 1 on any other
difference, and 2 on a file that can't be read.
"""
import argparse
import sys


def split(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        print(f"lef: FAIL, {error}")
        sys.exit(2)
    geometry, antenna = [], {}
    pin = None
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"] and len(words) == 2:
            pin = words[1]
        if words and words[0].startswith("ANTENNA"):
            antenna.setdefault(pin, []).append(line.strip())
        else:
            geometry.append(line)
    if not geometry:
        print(f"lef: FAIL, {path} is empty")
        sys.exit(2)
    return lines, geometry, antenna


parser = argparse.ArgumentParser()
parser.add_argument("reference")
parser.add_argument("candidate")
parser.add_argument("--report")
arguments = parser.parse_args()

print(f"lef: {arguments.candidate} against {arguments.reference}")
reference_lines, reference_geometry, reference_antenna = split(arguments.reference)
candidate_lines, candidate_geometry, candidate_antenna = split(arguments.candidate)

if reference_lines == candidate_lines:
    print("lef: PASS, byte-equal")
    sys.exit(0)

# Geometry first
if reference_geometry != candidate_geometry:
    for number, (old, new) in enumerate(zip(reference_geometry, candidate_geometry)):
        if old != new:
            print(f"lef: FAIL, geometry differs at line {number + 1} without antenna lines: '{old.strip()}' against '{new.strip()}'")
            break
    else:
        print(f"lef: FAIL, geometry differs in length: {len(reference_geometry)} against {len(candidate_geometry)} lines")
    sys.exit(1)

# Then the antenna figures, pin by pin
pins = sorted(set(reference_antenna) | set(candidate_antenna), key=str)
changed = [pin for pin in pins if reference_antenna.get(pin) != candidate_antenna.get(pin)]
if arguments.report:
    with open(arguments.report, "w") as report:
        for pin in changed:
            report.write(f"{pin}\n")
            for line in reference_antenna.get(pin, []):
                report.write(f"  - {line}\n")
            for line in candidate_antenna.get(pin, []):
                report.write(f"  + {line}\n")
print(f"lef: geometry byte-equal ({len(candidate_geometry)} lines)")
print(f"lef: MISS, not byte-equal: antenna figures differ on {len(changed)} of {len(pins)} pins"
      + (f", listed in {arguments.report}" if arguments.report else ""))
sys.exit(0)
