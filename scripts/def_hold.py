#!/usr/bin/env python3
# ----------------------------------------------------------------------
# def_hold.py    Holds or frees the routed nets of a DEF
# ----------------------------------------------------------------------

# The router leaves fixed wires as they are, but may move routed ones to
# make way. The wiring of every net that is not listed becomes FIXED.
# Only the NETS section is changed.

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Hold the routed nets of a DEF")
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--hold", metavar="NETS", required=True, help="file of the nets to leave free, one a line")
    args = parser.parse_args()

    text = open(args.input).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS")
    if start < 0 or end < start:
        sys.exit(f"def_hold: no NETS section in {args.input}")
    body = text[start:end]

    free = set(open(args.hold).read().split())
    seen = set()
    count = 0

    def hold(match):
        nonlocal count
        block = match.group(0)
        name = match.group(1).replace("\\", "")
        if name in free:
            seen.add(name)
            if "+ FIXED" in block:
                sys.exit(f"def_hold: {name} already has fixed wiring")
            return block
        if "+ FIXED" in block:
            sys.exit(f"def_hold: {name} already has fixed wiring; the input is held already")
        count += block.count("+ ROUTED")
        return block.replace("+ ROUTED", "+ FIXED")

    body = re.sub(r"\n    - (\S+) .*?;(?=\n)", hold, body, flags=re.S)
    missing = free - seen
    if missing:
        sys.exit(f"def_hold: {len(missing)} listed nets are not in the DEF, such as {sorted(missing)[0]}")

    with open(args.output, "w") as out:
        out.write(text[:start] + body + text[end:])
    print(f"def_hold: {count} nets held in {args.output}")


if __name__ == "__main__":
    main()
