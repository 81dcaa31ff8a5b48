#!/usr/bin/env python3
# ----------------------------------------------------------------------
# remove_ports.py    Netlist copy with output ports made wires
# ----------------------------------------------------------------------
"""Copy a flat Verilog netlist, with the named output ports of its top
module turned into plain wires. Their drivers stay, so every other port
of the copy is driven exactly as in the original."""

import argparse
import re
import sys


def remove_ports(text, top, ports):
    start = re.search(r"^module\s+%s\s*\(" % re.escape(top), text, re.M)
    if not start:
        raise ValueError(f"no module {top}")
    close = text.index(");", start.end())
    names = [name.strip() for name in text[start.end():close].split(",")]

    body_end = text.find("\nendmodule", close)
    body = text[close:body_end]
    for port in ports:
        if port not in names:
            raise ValueError(f"{top} has no port {port}")
        names.remove(port)
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(port), re.M)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body)
        if count != 1:
            raise ValueError(f"{top}: {count} output declarations of {port}, not 1")

    header = text[:start.end()] + ",\n    ".join(names)
    return header + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    try:
        text = remove_ports(text, args.top, args.port)
    except ValueError as error:
        sys.exit(f"remove_ports: {error}")
    with open(args.out, "w") as out:
        out.write(text)
    print(f"remove_ports: {', '.join(args.port)} of {args.top} made wires in {args.out}")


if __name__ == "__main__":
    main()
