#!/usr/bin/env python3
# ----------------------------------------------------------------------
# break_chain.py    Netlist copy with a broken chain and memory
# ----------------------------------------------------------------------

import re
import sys


def main():
    if len(sys.argv) not in (3, 5) or (len(sys.argv) == 5 and sys.argv[3] != "--flop"):
        sys.exit("usage: break_chain.py NETLIST COPY [--flop INSTANCE]")
    text = open(sys.argv[1]).read()

    # The scan flop in the middle of the netlist loses its scan input
    flops = list(re.finditer(r"^\s*SDF\w+\s+(\S+)\s*\((.*?)\);", text, re.S | re.M))
    if not flops:
        sys.exit(f"break_chain: no scan flops in {sys.argv[1]}")
    flop = flops[len(flops) // 2]

    # or the named one, such as a flop that an ECO added to a chain
    if len(sys.argv) == 5:
        named = [match for match in flops if match.group(1).lstrip("\\") == sys.argv[4].replace("\\", "")]
        if not named:
            sys.exit(f"break_chain: no scan flop {sys.argv[4]} in {sys.argv[1]}")
        flop = named[0]
    body = flop.group(2)
    broken = re.sub(r"\.SI\([^()]*\)", ".SI(1'b0)", body, count=1)
    if broken == body:
        sys.exit(f"break_chain: {flop.group(1)} has no SI connection")

    start, end = flop.span(2)
    text = text[:start] + broken + text[end:]
    print(f"fault: SI of {flop.group(1)} tied low")

    # The first table memory, where the netlist has one, reads in shift
    memory = re.search(r"^\s*fakeregfile_128x64\s+(\S+)\s*\((.*?)\);", text, re.S | re.M)
    if memory:
        body = memory.group(2)
        broken = re.sub(r"\.ren_in\([^()]*\)", ".ren_in(1'b1)", body, count=1)
        if broken == body:
            sys.exit(f"break_chain: {memory.group(1)} has no ren_in connection")
        start, end = memory.span(2)
        text = text[:start] + broken + text[end:]
        print(f"fault: ren_in of {memory.group(1)} tied high")

    open(sys.argv[2], "w").write(text)


if __name__ == "__main__":
    main()
