#!/usr/bin/env python3
# ----------------------------------------------------------------------
# break_floorplan.py    Placed or routed DEF with floorplan faults
# ----------------------------------------------------------------------

import argparse
import re
import sys

# Wire faults of a routed top: a code wire across the first west channel
# moved to M5, a jog of one track in an activation wire there, a wire of
# a slab net dropped into that channel, the clock drop of one partition
# moved 20 um down over the partition, and the longest M6 and M7 wires of
# the trunk net above its buffer moved to M4 and M5.
WIRE_FAULTS = {"channel": ("u_part_w1", "u_part_w0"), "code": "code_in[20]", "act": "act_in[30]",
               "slab_net": ("u_part_w0", "code_in[1]"), "drop": "u_part_w2",
               "bus_layer": "M5", "slab_layer": "M7", "trunk_layer": "M4", "cross_layer": "M5",
               "drop_shift": 20000}

# The faults, by level: a pin on the wrong edge, a mirrored macro, a
# chain that skips one flop, a signal wire above the top layer, and the
# bus plan broken by a repeater moved 70 um away from its wire, a through
# pin three tracks off its slot (partition) and a filler or tap cell in a
# channel (top).
FAULTS = {
    "lgt_part": {"pin": "code_in[0]", "macro_orient": ("N", "FN"), "macro": "fakeregfile_128x64",
                 "layer": "M7", "repeater": ("PIN", "code_out[0]", "through repeaters"),
                 "slot_pin": ("psum_in[0]", 3 * 64, "sum slots")},
    "lgt_tile": {"pin": "wc_data[0]", "macro_orient": ("FN", "N"), "macro": "lgt_part",
                 "layer": "M8", "repeater": ("u_part_w0", "code_in[0]", "bus hops"),
                 "channel": "channels", "wires": WIRE_FAULTS},
}
PLACEMENT = r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)"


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


def net_of(nets, text, *terms):
    """Line range and name of the net that holds every term."""
    for first, last in nets:
        if all(f"( {owner} {pin} )" in text[first] for owner, pin in terms):
            return first, last, text[first].split()[1]
    sys.exit(f"break_floorplan: no net on {', '.join(' '.join(term) for term in terms)}")


def replace(lines, first, last, old, new):
    for index in range(first, last + 1):
        if old in lines[index]:
            lines[index] = lines[index].replace(old, new, 1)
            return
    sys.exit(f"break_floorplan: '{old}' not found in lines {first + 1} to {last + 1}")


def wire_faults(lines, nets, text, plan, routed):
    """Plants the wire faults in a routed DEF. A placed one takes none,
    and the check must say that it skipped its wire checks."""
    wired = sum(1 for first, _ in nets if "+ ROUTED" in text[first])
    if wired * 2 <= len(nets):
        if routed:
            sys.exit(f"break_floorplan: the DEF is given as routed, but only {wired} of {len(nets)} nets have wires")
        print(f"break_floorplan: {wired} of {len(nets)} nets have wires, so no wire faults")
        return ["skip  channel wires", "skip  clock strip"]
    expect = []
    outer, inner = plan["channel"]
    run = r"ROUTED (M\d) \( (-?\d+) (-?\d+) \) \( (-?\d+) \* \)"

    # Code wire on another layer
    pin = plan["code"]
    first, last, name = net_of(nets, text, (outer, pin), (inner, pin.replace("_in", "_out")))
    match = re.search(run, text[first])
    if not match:
        sys.exit(f"break_floorplan: net {name} is not one straight run")
    replace(lines, first, last, f"ROUTED {match.group(1)} ", f"ROUTED {plan['bus_layer']} ")
    middle = (int(match.group(2)) + int(match.group(4))) // 2
    expect.append(f"channel wires: net {name}: wire on {plan['bus_layer']}")

    # Jog of one track in the middle of the channel
    pin = plan["act"]
    first, last, name = net_of(nets, text, (outer, pin), (inner, pin.replace("_in", "_out")))
    match = re.search(run, text[first])
    if not match:
        sys.exit(f"break_floorplan: net {name} is not one straight run")
    layer, x1, y, x2 = match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4))
    replace(lines, first, last, match.group(0),
            f"ROUTED {layer} ( {x1} {y} ) ( {(x1 + x2) // 2} * ) ( * {y + 48} ) ( {x2} * )")
    expect.append(f"channel wires: net {name}: jogs over 2 tracks")

    # Slab net through the channel
    first, last, name = net_of(nets, text, plan["slab_net"])
    lines[last] = lines[last].rstrip().rstrip(";").rstrip() + \
        f" NEW {plan['slab_layer']} ( {middle} 20000 ) ( * 30000 ) ;\n"
    expect.append(f"channel wires: net {name}: wire on {plan['slab_layer']} in the channel between")

    # Clock drop moved down over its partition, below the strip
    first, last, drop = net_of(nets, text, (plan["drop"], "clk"))
    buffer = next(o for o, _ in re.findall(r"\( (\S+) (\S+) \)", text[first]) if o != plan["drop"])
    shift = plan["drop_shift"]
    for index in range(first, last + 1):
        lines[index] = re.sub(r"(?<!RECT )\( (-?\d+|\*) (-?\d+) ",
                              lambda m: f"( {m.group(1)} {int(m.group(2)) - shift} ", lines[index])
    expect.append(f"clock strip: net {drop}: below the strip")

    # Longest M6 run of the trunk net into the drop's buffer moved to M4
    first, last, trunk = net_of(nets, text, (buffer, "A"))
    runs = [(abs(int(m.group(4)) - int(m.group(2))), m.group(0))
            for m in re.finditer(r"(ROUTED|NEW) M6 \( (-?\d+) (-?\d+) \) \( (-?\d+) \* \)", text[first])]
    if not runs:
        sys.exit(f"break_floorplan: net {trunk} has no M6 run")
    old = max(runs)[1]
    replace(lines, first, last, old, old.replace(" M6 ", f" {plan['trunk_layer']} ", 1))
    expect.append(f"clock strip: net {trunk}: on {plan['trunk_layer']} along the strip")

    # A wire across the strip on M5 in the middle of that run, 1 um long
    match = re.search(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) \* \)", old)
    x, y = (int(match.group(1)) + int(match.group(3))) // 2, int(match.group(2))
    lines[last] = lines[last].rstrip().rstrip(";").rstrip() + \
        f" NEW {plan['cross_layer']} ( {x} {y} ) ( * {y + 1000} ) ;\n"
    expect.append(f"clock strip: net {trunk}: on {plan['cross_layer']} across the strip")

    # The drop's buffer moved 80 um south, away from the buffer that drives it
    index = next((i for i, line in enumerate(lines) if line.lstrip().startswith(f"- {buffer} ")
                  and re.search(PLACEMENT, line)), None)
    if index is None:
        sys.exit(f"break_floorplan: no placed component {buffer}")
    match = re.search(PLACEMENT, lines[index])
    lines[index] = lines[index].replace(match.group(0), f"+ {match.group(1)} ( {match.group(2)} "
                                        f"{int(match.group(3)) - 80000} ) {match.group(4)}")
    expect.append(f"clock strip: net {trunk}: ")
    expect.append(f"to {buffer} A, over 60 um")
    return expect


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--expect", required=True, help="file for the lines that the check must print")
    parser.add_argument("--routed", action="store_true", help="the DEF is routed and takes the wire faults")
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
            match = re.search(PLACEMENT, lines[index])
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

    # Through bit: the output buffer of code_out[0] takes another cell
    if design == "lgt_part":
        term = "( PIN code_out[0] )"
        first, last = next(((f, l) for f, l in nets if term in text[f]), (None, None))
        if first is None:
            sys.exit("break_floorplan: no net on code_out[0]")
        owner = next((o for o, _ in re.findall(r"\( (\S+) (\S+) \)", text[first]) if o != "PIN"), None)
        start, end = section(lines, "COMPONENTS")
        for index in range(start + 1, end):
            words = lines[index].split()
            if len(words) > 2 and words[0] == "-" and words[1] == owner:
                other = "BUFx4f_ASAP7_75t_SL" if words[2] == "BUFx8_ASAP7_75t_SL" else "BUFx8_ASAP7_75t_SL"
                lines[index] = lines[index].replace(f" {words[2]} ", f" {other} ", 1)
                break
        else:
            sys.exit(f"break_floorplan: no component {owner}")
        expect.append(f"{other}), not the port buffers")

    # Bus plan: the cell that drives a bus pin moves 70 um, inside the die
    # and away from the far end of the net's wire (the pin, whose shape a
    # macro pin has only in its LEF)
    owner, pin, check = fault["repeater"]
    term = f"( {owner} {pin} )"
    first, last = next(((f, l) for f, l in nets if term in text[f]), (None, None))
    if first is None:
        sys.exit(f"break_floorplan: no net on {owner} {pin}")
    net_name = lines[first].split()[1]
    drivers = [o for o, _ in re.findall(r"\( (\S+) (\S+) \)", text[first]) if o not in ("PIN", owner)]
    if not drivers:
        sys.exit(f"break_floorplan: net {net_name} has no cell on it")
    start, end = section(lines, "COMPONENTS")
    for index in range(start + 1, end):
        words = lines[index].split()
        if len(words) > 1 and words[0] == "-" and words[1] == drivers[0]:
            match = re.search(PLACEMENT, lines[index])
            if not match:
                sys.exit(f"break_floorplan: {drivers[0]} is not placed")
            x, y = int(match.group(2)), int(match.group(3))
            points = []
            wire = re.sub(r"RECT \([^)]*\)", "", text[first])
            for px, py in re.findall(r"\( (-?\d+|\*) (-?\d+|\*) \)", wire):
                last_x, last_y = points[-1] if points else (x, y)
                points.append((last_x if px == "*" else int(px), last_y if py == "*" else int(py)))
            far = max(points or [(x, y)], key=lambda p: abs(p[0] - x) + abs(p[1] - y))
            steps = [(dx, sy * (70000 - abs(dx))) for dx in (-70000, -45000, -25000, 0, 25000, 45000, 70000)
                     for sy in (-1, 1)]
            moves = [(x + dx, y + dy) for dx, dy in steps
                     if die[0] + 2000 < x + dx < die[2] - 2000 and die[1] + 2000 < y + dy < die[3] - 2000]
            if not moves:
                sys.exit(f"break_floorplan: no room to move {drivers[0]}")
            x, y = max(moves, key=lambda p: abs(p[0] - far[0]) + abs(p[1] - far[1]))
            lines[index] = lines[index].replace(match.group(0),
                                                f"+ {match.group(1)} ( {x} {y} ) {match.group(4)}")
            break
    else:
        sys.exit(f"break_floorplan: no component {drivers[0]}")
    expect.append(f"{check}: net {net_name}: ")

    # Through pin moved up by some tracks
    if "slot_pin" in fault:
        name, shift, check = fault["slot_pin"]
        start, end = section(lines, "PINS")
        for first, last in statements(lines, start, end):
            if lines[first].split()[1] != name:
                continue
            for index in range(first, last + 1):
                match = re.search(PLACEMENT, lines[index])
                if match:
                    y = int(match.group(3)) + shift
                    lines[index] = lines[index].replace(
                        match.group(0), f"+ {match.group(1)} ( {match.group(2)} {y} ) {match.group(4)}")
                    break
            break
        else:
            sys.exit(f"break_floorplan: no pin {name}")
        expect.append(f"{check}: {name} at y = ")

    # Filler in a channel, below the tie cell that stands over it
    if "channel" in fault:
        start, end = section(lines, "COMPONENTS")
        components = [(i, lines[i].split()) for i in range(start + 1, end) if lines[i].lstrip().startswith("- ")]
        def origin_x(index):
            match = re.search(PLACEMENT, lines[index])
            return int(match.group(2)) if match else None

        parts = [origin_x(i) for i, w in components if w[2] == fault["macro"]]
        # The partition-edge ties, which stand over the channels; spare
        # sets have ties of their own in the slab
        ties = [origin_x(i) for i, w in components if w[2].startswith("TIELO") and w[1].startswith("tie_")]
        tie_x = next((x for x in ties if x is not None and min(parts) < x < max(parts)), None)
        # A filler of a finished layout, or a tap cell of a placed one
        filler = next(((i, w) for i, w in components if w[2].startswith("FILLER_")), None)
        if filler is None:
            filler = next(((i, w) for i, w in components if w[2].startswith("TAPCELL_")), None)
        if tie_x is None or filler is None:
            sys.exit("break_floorplan: no tie cell over a channel, or no filler or tap cell")
        index, words = filler
        match = re.search(PLACEMENT, lines[index])
        lines[index] = lines[index].replace(match.group(0),
                                            f"+ {match.group(1)} ( {tie_x} {(die[1] + die[3]) // 2} ) N")
        expect.append(f"{fault['channel']}: {words[1]} ({words[2]}) stands in the channel")

    if "wires" in fault:
        expect += wire_faults(lines, nets, text, fault["wires"], args.routed)

    with open(args.target, "w") as stream:
        stream.writelines(lines)
    with open(args.expect, "w") as stream:
        stream.write("\n".join(expect) + "\n")
    print("\n".join(f"fault: {line}" for line in expect))


if __name__ == "__main__":
    main()
