#!/usr/bin/env python3
"""Compare the final netlists of the signed-off releases with their recorded MD5 sums."""
import argparse
import hashlib
import sys


def version(text):
    return tuple(int(part) for part in text.split("."))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("record")
    parser.add_argument("--release", required=True, help="check the records of this release and the ones before it")
    parser.add_argument("--levels", nargs="+", help="check only these levels, every one of which must have a record")
    args = parser.parse_args()

    with open(args.record) as stream:
        lines = [line.rstrip("\n") for line in stream if line.strip()]
    if not lines or lines[0].split("\t") != ["release", "level", "netlist", "md5"]:
        print(f"released-md5: {args.record} lacks its header line")
        return 1
    checked = 0
    failed = 0
    recorded_levels = set()
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 4:
            print(f"released-md5: unparsed line in {args.record}: {line}")
            return 1
        release, level, netlist, recorded = fields
        if version(release) > version(args.release):
            continue
        if args.levels and level not in args.levels:
            continue
        recorded_levels.add(level)
        try:
            with open(netlist, "rb") as stream:
                found = hashlib.md5(stream.read()).hexdigest()
        except OSError as error:
            print(f"released-md5: release {release} {level}: {netlist} can't be read ({error.strerror})")
            failed += 1
            continue
        checked += 1
        if found == recorded:
            print(f"released-md5: release {release} {level}: {netlist} {found}, as recorded")
        else:
            print(f"released-md5: release {release} {level}: {netlist} {found}, FAIL against the recorded {recorded}")
            failed += 1
    for level in sorted(set(args.levels or []) - recorded_levels):
        print(f"released-md5: {level} has no record up to release {args.release}")
        failed += 1
    if checked == 0 and failed == 0:
        print(f"released-md5: {args.record} holds no release up to {args.release}")
        return 1
    if failed:
        print(f"released-md5: FAIL, {failed} netlists differ from their records or are missing")
        return 1
    print(f"released-md5: {checked} netlists equal their records")
    return 0


if __name__ == "__main__":
    sys.exit(main())
