#!/usr/bin/env python3
"""Functional copy of a placed or routed netlist"""

import argparse
import re
import sys


def remove_port(text, module, port):
    header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(module), text, re.S)
    if not header:
        sys.exit(f"functional_netlist: no module {module}")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"functional_netlist: {module} has no port {port}")
    names.remove(port)
    text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]

    # Keep the net under its old name so that its drivers stay connected
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(port), re.M)
    text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text, count=1)
    if count != 1:
        sys.exit(f"functional_netlist: no output declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser(description="Take scan ports off a netlist")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[], metavar="PORT")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()

    for port in arguments.remove_port:
        text = remove_port(text, arguments.top, port)
        print(f"functional_netlist: removed output {port}")

    with open(arguments.output, "w") as result:
        result.write(text)


if __name__ == "__main__":
    main()
