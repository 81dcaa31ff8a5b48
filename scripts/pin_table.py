#!/usr/bin/env python3
# ----------------------------------------------------------------------
# pin_table.py    Pin table of a block from its LEF or DEF
# ----------------------------------------------------------------------

import argparse
import hashlib
import os
import re
import sys
from collections import defaultdict

EDGES        = ("face", "south", "north", "west", "east", "inside")
EDGE_LIMIT   = 0.1
ORIENTATIONS = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []


# ----------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------

def read_lef(text, macro):
    macros = re.findall(r"^MACRO\s+(\S+)", text, re.M)
    if not macros:
        raise ValueError("no MACRO in the LEF")
    if macro is None:
        if len(macros) > 1:
            raise ValueError(f"{len(macros)} macros in the LEF, name one with --macro")
        macro = macros[0]
    match = re.search(rf"^MACRO\s+{re.escape(macro)}\s*$(.*?)^END\s+{re.escape(macro)}\s*$",
                      text, re.S | re.M)
    if not match:
        raise ValueError(f"no macro {macro} in the LEF")
    body = match.group(1)

    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise ValueError(f"macro {macro} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))

    pins = []
    blocks = re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M)
    for name, block in blocks:
        pin = Pin(name)
        layer = None
        in_port = False
        for line in block.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "DIRECTION":
                pin.direction = words[1]
            elif keyword == "USE":
                pin.use = words[1]
            elif keyword in ("SHAPE", "ANTENNAMODEL") or keyword.startswith("ANTENNA"):
                continue
            elif keyword == "PORT":
                in_port = True
            elif keyword == "END" and in_port:
                in_port = False
            elif keyword == "LAYER" and in_port:
                layer = words[1]
            elif keyword == "RECT" and in_port and layer:
                numbers = [float(word) for word in words[1:] if word != "MASK"]
                if len(numbers) != 4:
                    raise ValueError(f"pin {name}: unreadable RECT: {line.strip()}")
                pin.shapes.append((layer, tuple(numbers)))
            else:
                raise ValueError(f"pin {name}: unparsed line: {line.strip()}")
        pins.append(pin)

    declared = len(re.findall(r"^\s*PIN\s+\S+\s*$", body, re.M))
    if declared != len(pins):
        raise ValueError(f"{declared} PIN statements, {len(pins)} read whole")
    return macro, width, height, pins


# ----------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------

def read_def(text):
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.S | re.M)
    if not (design and units and die and section):
        raise ValueError("the DEF lacks DESIGN, UNITS, a rectangular DIEAREA or PINS")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    width, height = (x1 - x0) / scale, (y1 - y0) / scale

    pins = []
    for statement in section.group(2).split(";"):
        tokens = statement.replace("(", " ").replace(")", " ").split()
        if not tokens:
            continue
        if tokens[0] != "-":
            raise ValueError(f"unparsed PINS statement: {statement.strip()[:60]}")
        pin = Pin(tokens[1])
        port = []
        ports = []
        index = 2
        while index < len(tokens):
            if tokens[index] != "+":
                raise ValueError(f"pin {pin.name}: unparsed token {tokens[index]}")
            keyword = tokens[index + 1]
            if keyword in ("NET", "DIRECTION", "USE"):
                value = tokens[index + 2]
                if keyword == "DIRECTION":
                    pin.direction = value
                elif keyword == "USE":
                    pin.use = value
                index += 3
            elif keyword == "SPECIAL":
                index += 2
            elif keyword == "PORT":
                if port:
                    raise ValueError(f"pin {pin.name}: a PORT without a placement")
                index += 2
            elif keyword == "LAYER":
                values = tokens[index + 3:index + 7]
                port.append((tokens[index + 2], tuple(int(value) for value in values)))
                index += 7
            elif keyword in ("PLACED", "FIXED", "COVER"):
                x, y, orientation = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 4]
                if orientation not in ORIENTATIONS:
                    raise ValueError(f"pin {pin.name}: orientation {orientation}")
                ports.append((port, x, y, ORIENTATIONS[orientation]))
                port = []
                index += 5
            else:
                raise ValueError(f"pin {pin.name}: unparsed keyword {keyword}")
        if port:
            raise ValueError(f"pin {pin.name}: shapes without a placement")
        for shapes, x, y, turn in ports:
            for layer, (ax, ay, bx, by) in shapes:
                corners = [turn(ax, ay), turn(bx, by)]
                xs = [(x + cx - x0) / scale for cx, _ in corners]
                ys = [(y + cy - y0) / scale for _, cy in corners]
                pin.shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
        pins.append(pin)

    declared = int(section.group(1))
    if declared != len(pins):
        raise ValueError(f"PINS {declared}, {len(pins)} pins read")
    return design.group(1), width, height, pins


# ----------------------------------------------------------------------
# Edges and groups
# ----------------------------------------------------------------------

def edge_of(shape, width, height):
    """Edge that a shape touches, with its centre along that edge. A
    shape that runs over half the block's height is a strap on the face."""
    x0, y0, x1, y1 = shape
    centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
    if y1 - y0 > height / 2:
        return "face", centre_x
    gaps = {"south": y0, "north": height - y1, "west": x0, "east": width - x1}
    edge = min(gaps, key=gaps.get)
    if gaps[edge] > EDGE_LIMIT:
        return "inside", centre_x
    return edge, centre_x if edge in ("south", "north") else centre_y


def split_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def bit_ranges(bits):
    bits = sorted(bits)
    runs = []
    start = previous = bits[0]
    for bit in bits[1:]:
        if bit != previous + 1:
            runs.append((start, previous))
            start = bit
        previous = bit
    runs.append((start, previous))
    return ", ".join(f"[{high}:{low}]" if high != low else f"[{low}]" for low, high in reversed(runs))


def span(positions):
    low, high = min(positions), max(positions)
    return f"{low:.1f}" if abs(high - low) < 0.05 else f"{low:.1f} to {high:.1f}"


def layer_key(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return (0, int(match.group(1))) if match else (1, layer)


def signal_rows(pins, width, height):
    groups = defaultdict(lambda: {"bits": [], "layers": set(), "positions": [], "directions": set()})
    for pin in pins:
        if pin.use in ("POWER", "GROUND"):
            continue
        if not pin.shapes:
            raise ValueError(f"pin {pin.name} has no shape")
        base, bit = split_name(pin.name)
        edges = set()
        for layer, shape in pin.shapes:
            edge, position = edge_of(shape, width, height)
            edges.add(edge)
            group = groups[(base, edge)]
            group["layers"].add(layer)
            group["positions"].append(position)
            group["directions"].add((pin.direction or "-").lower())
        for edge in edges:
            if bit is not None:
                groups[(base, edge)]["bits"].append(bit)

    rows = []
    for (base, edge), group in groups.items():
        name = base + (bit_ranges(group["bits"]) if group["bits"] else "")
        count = len(set(group["bits"])) or 1
        rows.append(((EDGES.index(edge), name.lower()),
                     (name, "/".join(sorted(group["directions"])), str(count), edge,
                      ", ".join(sorted(group["layers"], key=layer_key)), span(group["positions"]))))
    rows.sort(key=lambda row: row[0])
    return [row[1] for row in rows]


def supply_rows(pins, width, height):
    groups = defaultdict(list)
    for pin in pins:
        if pin.use not in ("POWER", "GROUND"):
            continue
        if not pin.shapes:
            raise ValueError(f"supply pin {pin.name} has no shape")
        for layer, shape in pin.shapes:
            edge, position = edge_of(shape, width, height)
            groups[(pin.name, edge, layer)].append(position)

    rows = []
    for (name, edge, layer), positions in groups.items():
        rows.append(((name, EDGES.index(edge), layer_key(layer)),
                     (name, edge, layer, str(len(positions)), span(positions))))
    rows.sort(key=lambda row: row[0])
    return [row[1] for row in rows]


# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(header[column]), *(len(row[column]) for row in rows)) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def write_table(source, target, name, width, height, pins, digest):
    signals = signal_rows(pins, width, height)
    supplies = supply_rows(pins, width, height)
    if not signals:
        raise ValueError("no signal pins")
    signal_count = sum(1 for pin in pins if pin.use not in ("POWER", "GROUND"))
    kind = "abstract" if source.endswith(".lef") else "final DEF"

    lines = [
        ".. " + "-" * 70,
        f".. {os.path.basename(target)}    Generated by scripts/pin_table.py (make pin-table)",
        ".. " + "-" * 70,
        "",
        f".. Written from the {kind} {os.path.basename(source)} (sha256 {digest[:16]}).",
        ".. Edits are lost at the next make pin-table.",
        "",
        f"The {signal_count} signal pins of ``{name}`` are listed below, from its {kind}.",
        "A bus takes one row for each edge that it uses, with its bit range. The",
        "position is the span of the pin centres, from the west edge for pins on",
        "the north and south edges and from the south edge for pins on the west",
        "and east edges.",
        "",
    ]
    lines += table(("Port", "Dir", "Pins", "Edge", "Layers", "Position (um)"), signals)
    if supplies:
        lines += [
            "",
            "The supply pins are listed below by edge and layer. Straps that run",
            "over more than half the height of the block are listed with the edge",
            "face, and their position is the span of the strap centres from the west",
            "edge. Shapes on an edge are the ends of the supply wires at the boundary.",
            "",
        ]
        lines += table(("Supply", "Edge", "Layer", "Shapes", "Position (um)"), supplies)
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Writes the pin table of a block as RST.")
    parser.add_argument("source", help="abstract LEF or final DEF of the block")
    parser.add_argument("--macro", help="macro to read when the LEF holds several")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        with open(args.source, "rb") as handle:
            data = handle.read()
        text = data.decode()
        if args.source.endswith(".def"):
            name, width, height, pins = read_def(text)
        elif args.source.endswith(".lef"):
            name, width, height, pins = read_lef(text, args.macro)
        else:
            raise ValueError("the source must be a .lef or a .def file")
        result = write_table(args.source, args.output, name, width, height, pins, hashlib.sha256(data).hexdigest())
    except (OSError, ValueError, IndexError) as error:
        print(f"pin_table: {args.source}: {error}", file=sys.stderr)
        return 1

    temporary = args.output + ".new"
    with open(temporary, "w") as handle:
        handle.write(result)
    os.replace(temporary, args.output)
    print(f"pin_table: {len(pins)} pins of {name} from {args.source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
