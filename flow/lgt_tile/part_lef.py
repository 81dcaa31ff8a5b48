# ----------------------------------------------------------------------
# part_lef.py    Layout copy of the partition LEF, pins opened
# ----------------------------------------------------------------------

"""Writes the copy of a block's LEF that the top's layout reads. Where an
obstruction reaches past the block's outline (its supply straps and rails
end a little outside it), it is opened around every signal pin on that
edge and layer, from the pin's inner end outwards and by the clearance on
either side, so that the top's wires can reach the pin along its track.
The block's own layout keeps at least the spacing rule from its pins, so
nothing but the pin lies in an opening.

Usage: part_lef.py LEF OUT [--clearance UM]
"""

import argparse
import re
import sys


def number(text):
    return float(text)


def pins_and_size(lines):
    size = None
    pins = []
    pin = None
    layer = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (number(words[1]), number(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT" and pin not in ("VDD", "VSS"):
            pins.append((layer, tuple(number(word) for word in words[1:5])))
    if size is None:
        sys.exit("part_lef: the LEF has no SIZE")
    return size, pins


def subtract(rect, holes):
    """Rectangles that cover rect less the holes, cut in columns."""
    x0, y0, x1, y1 = rect
    holes = [(max(hx0, x0), max(hy0, y0), min(hx1, x1), min(hy1, y1))
             for hx0, hy0, hx1, hy1 in holes if hx0 < x1 and hx1 > x0 and hy0 < y1 and hy1 > y0]
    edges = sorted({x0, x1} | {value for hole in holes for value in (hole[0], hole[2])})
    pieces = []
    for left, right in zip(edges, edges[1:]):
        spans = [(y0, y1)]
        for hx0, hy0, hx1, hy1 in holes:
            if hx0 >= right or hx1 <= left:
                continue
            kept = []
            for low, high in spans:
                if hy1 <= low or hy0 >= high:
                    kept.append((low, high))
                    continue
                if hy0 > low:
                    kept.append((low, hy0))
                if hy1 < high:
                    kept.append((hy1, high))
            spans = kept
        pieces.extend((left, low, right, high) for low, high in spans)
    return pieces


def pin_holes(layer, rect, size, pins, clearance):
    """Openings in an obstruction for the pins on the edges that it
    reaches past: each pin widened by the clearance, from its inner end
    out to the obstruction's edge."""
    x0, y0, x1, y1 = rect
    width, height = size
    holes = []
    for pin_layer, (px0, py0, px1, py1) in pins:
        if pin_layer != layer:
            continue
        if py1 >= height and y1 > height:
            holes.append((px0 - clearance, py0, px1 + clearance, y1))
        elif py0 <= 0.0 and y0 < 0.0:
            holes.append((px0 - clearance, y0, px1 + clearance, py1))
        elif px0 <= 0.0 and x0 < 0.0:
            holes.append((x0, py0 - clearance, px1, py1 + clearance))
        elif px1 >= width and x1 > width:
            holes.append((px0, py0 - clearance, x1, py1 + clearance))
    return holes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef")
    parser.add_argument("out")
    parser.add_argument("--clearance", type=float, default=0.072)
    args = parser.parse_args()

    with open(args.lef) as source:
        lines = source.read().split("\n")
    size, pins = pins_and_size(lines)

    output = []
    in_obstruction = False
    layer = None
    opened = 0
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obstruction = True
        elif in_obstruction and words[:1] == ["END"]:
            in_obstruction = False
        elif in_obstruction and words[:1] == ["LAYER"]:
            layer = words[1]
        elif in_obstruction and words[:1] == ["RECT"]:
            rect = tuple(number(word) for word in words[1:5])
            holes = pin_holes(layer, rect, size, pins, args.clearance)
            if not holes:
                output.append(line)
                continue
            rects = subtract(rect, holes)
            opened += len(holes)
            indent = re.match(r"\s*", line).group(0)
            for piece in rects:
                output.append(indent + "RECT " + " ".join(f"{value:.4f}".rstrip("0").rstrip(".")
                                                           for value in piece) + " ;")
            continue
        output.append(line)

    with open(args.out, "w") as target:
        target.write("\n".join(output))
    print(f"part_lef: {args.out}, {opened} pins opened in the obstructions")


if __name__ == "__main__":
    main()
