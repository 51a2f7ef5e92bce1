#!/usr/bin/env python3
"""Functional copy of a placed netlist"""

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


def connect_pin(text, instance, pin, expression):
    start = re.search(r"\s%s\s*\(" % re.escape(instance), text)
    if not start:
        sys.exit(f"functional_netlist: no instance {instance}")
    end = text.index(");", start.end())
    body = text[start.end():end]

    # Replace the whole connection of the pin, which may span several lines
    opening = re.search(r"\.%s\s*\(" % re.escape(pin), body)
    if not opening:
        sys.exit(f"functional_netlist: {instance} has no pin {pin}")
    depth = 1
    position = opening.end()
    while depth:
        depth += {"(": 1, ")": -1}.get(body[position], 0)
        position += 1
    body = body[:opening.end()] + expression + body[position - 1:]
    return text[:start.end()] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Take scan ports off a netlist and reconnect scan pins")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[], metavar="PORT")
    parser.add_argument("--connect", action="append", default=[], metavar="INSTANCE.PIN=EXPRESSION")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()

    for port in arguments.remove_port:
        text = remove_port(text, arguments.top, port)
        print(f"functional_netlist: removed output {port}")

    for item in arguments.connect:
        target, expression = item.split("=", 1)
        instance, pin = target.rsplit(".", 1)
        text = connect_pin(text, instance, pin, expression)
        print(f"functional_netlist: {instance}.{pin} now on {expression}")

    with open(arguments.output, "w") as result:
        result.write(text)


if __name__ == "__main__":
    main()
