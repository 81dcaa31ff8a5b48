#!/usr/bin/env python3
# ----------------------------------------------------------------------
# thin_activity.py    SAIF copy with every other cell left out
# ----------------------------------------------------------------------

import re
import sys


def depth_change(line):
    text = re.sub(r"\\.", "", line)
    return text.count("(") - text.count(")")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: thin_activity.py SAIF SCOPE COPY")
    scope = sys.argv[2].split("/")
    stack = []
    depth = 0
    skip_from = None
    children = 0
    dropped = 0
    with open(sys.argv[1]) as source, open(sys.argv[3], "w") as copy:
        for line in source:
            match = re.match(r"\s*\(INSTANCE\s+(\S+)", line)
            if match and skip_from is None:
                names = [name for name, _ in stack]
                if names == scope:
                    children += 1
                    if children % 2 == 0:
                        skip_from = depth
                        dropped += 1
                stack.append((match.group(1).replace("\\", ""), depth))
            elif match:
                stack.append((match.group(1), depth))
            if skip_from is None:
                copy.write(line)
            depth += depth_change(line)
            while stack and depth <= stack[-1][1]:
                stack.pop()
            if skip_from is not None and depth <= skip_from:
                skip_from = None
    if dropped == 0:
        sys.exit(f"thin_activity: no cells under {sys.argv[2]} in {sys.argv[1]}")
    print(f"thin_activity: {dropped} of {children} cells of {sys.argv[2]} left out")


if __name__ == "__main__":
    main()
