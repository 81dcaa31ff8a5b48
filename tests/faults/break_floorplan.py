#!/usr/bin/env python3
# ----------------------------------------------------------------------
# break_floorplan.py    Placed DEF with four floorplan faults
# ----------------------------------------------------------------------

import argparse
import re
import sys

# The faults, by level: a pin on the wrong edge, a mirrored macro, a
# chain that skips one flop, and a signal wire above the top layer.
FAULTS = {
    "lgt_part": {"pin": "code_in[0]", "macro_orient": ("N", "FN"), "macro": "fakeregfile_128x64",
                 "layer": "M7"},
    "lgt_tile": {"pin": "wc_data[0]", "macro_orient": ("FN", "N"), "macro": "lgt_part",
                 "layer": "M8"},
}


def statements(lines, start, end):
    """Index ranges of the statements between two section lines."""
    ranges = []
    first = None
    for index in range(start + 1, end):
        if first is None and lines[index].lstrip().startswith("- "):
            first = index
        if first is not None and lines[index].rstrip().endswith(";"):
            ranges.append((first, index))
            first = None
    return ranges


def section(lines, name):
    start = next(i for i, line in enumerate(lines) if line.startswith(f"{name} "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith(f"END {name}"))
    return start, end


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--expect", required=True, help="file for the lines that the check must print")
    args = parser.parse_args()

    with open(args.source) as stream:
        lines = stream.readlines()
    design = next(line.split()[1] for line in lines if line.startswith("DESIGN "))
    fault = FAULTS[design]
    die = [int(v) for v in re.findall(r"-?\d+", next(l for l in lines if l.startswith("DIEAREA")))]
    expect = []

    # Pin moved to the middle of the north edge (south edge at the top)
    start, end = section(lines, "PINS")
    for first, last in statements(lines, start, end):
        if lines[first].split()[1] != fault["pin"]:
            continue
        for index in range(first, last + 1):
            match = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", lines[index])
            if match:
                y = die[3] - 16
                lines[index] = lines[index].replace(match.group(0),
                                                    f"+ {match.group(1)} ( {die[2] // 2} {y} ) {match.group(4)}")
                break
        else:
            sys.exit(f"break_floorplan: {fault['pin']} has no placement")
        expect.append(f"pin sides: {fault['pin']} on the north edge")
        break
    else:
        sys.exit(f"break_floorplan: no pin {fault['pin']}")

    # One macro mirrored
    start, end = section(lines, "COMPONENTS")
    old, new = fault["macro_orient"]
    for index in range(start + 1, end):
        words = lines[index].split()
        if len(words) > 2 and words[2] == fault["macro"] and words[-2] == old:
            lines[index] = re.sub(rf" {old} ;", f" {new} ;", lines[index])
            name = words[1]
            expect.append(f"macro orientation: {name}")
            break
    else:
        sys.exit(f"break_floorplan: no {fault['macro']} in {old}")

    # Chain bypasses one flop: the net into flop B takes the scan input
    # of the flop after B, and B keeps an open scan input.
    start, end = section(lines, "NETS")
    nets = statements(lines, start, end)
    text = {first: "".join(lines[first:last + 1]) for first, last in nets}
    qn_net = {}
    for first, _ in nets:
        for owner in re.findall(r"\( (\S+) QN \)", text[first]):
            qn_net[owner] = first
    links = [(first, last) for first, last in nets
             if re.search(r"\( (\S+) QN \)", text[first]) and re.search(r"\( (\S+) SI \)", text[first])]
    skipped = None
    for first, last in links[len(links) // 2:]:
        body = text[first]
        for flop in re.findall(r"\( (\S+) SI \)", body):
            following = qn_net.get(flop)
            if following is None:
                continue
            successors = re.findall(r"\( (\S+) SI \)", text[following])
            if len(successors) != 1:
                continue
            after = successors[0]
            term = f"( {flop} SI )"
            moved = f"( {after} SI )"
            lines[first:last + 1] = [l.replace(term, moved) for l in lines[first:last + 1]]
            f_first, f_last = next(r for r in nets if r[0] == following)
            lines[f_first:f_last + 1] = [l.replace(moved, "") for l in lines[f_first:f_last + 1]]
            skipped = flop
            break
        if skipped:
            break
    if skipped is None:
        sys.exit("break_floorplan: no chain link between two scan flops")
    expect.append(f"scan chains: {skipped} is a scan flop on no chain")

    # Wire above the top layer on the first net
    first, last = nets[0]
    net_name = lines[first].split()[1]
    lines[last] = lines[last].rstrip().rstrip(";").rstrip() + \
        f" + ROUTED {fault['layer']} ( 1000 1000 ) ( 2000 * ) ;\n"
    expect.append(f"routing layers: net {net_name} is routed on {fault['layer']}")

    with open(args.target, "w") as stream:
        stream.writelines(lines)
    with open(args.expect, "w") as stream:
        stream.write("\n".join(expect) + "\n")
    print("\n".join(f"fault: {line}" for line in expect))


if __name__ == "__main__":
    main()
