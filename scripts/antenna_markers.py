#!/usr/bin/env python3
"""Count the markers of a KLayout report database"""

import argparse
import sys
import xml.etree.ElementTree as ElementTree


def main():
    parser = argparse.ArgumentParser(description="Fail on any marker in a KLayout report database")
    parser.add_argument("report")
    arguments = parser.parse_args()

    # Read the categories and the items under them
    try:
        root = ElementTree.parse(arguments.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"antenna: cannot read {arguments.report}: {error}")
    categories = [node.findtext("name") for node in root.iterfind(".//categories/category")]
    if not categories:
        sys.exit(f"antenna: {arguments.report} names no rule")
    counts = dict.fromkeys(categories, 0)
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        if category not in counts:
            sys.exit(f"antenna: marker under unknown rule {category}")
        counts[category] += 1

    # Report each rule with markers
    for name, count in counts.items():
        if count:
            print(f"antenna: {name} {count} markers")
    total = sum(counts.values())
    print(f"antenna: {len(counts)} rules, {total} markers in {arguments.report}")
    sys.exit(1 if total else 0)


if __name__ == "__main__":
    main()
