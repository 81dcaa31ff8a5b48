#!/usr/bin/env python3
# ----------------------------------------------------------------------
# release_picture.py    Release tile with its spares and used spares
# ----------------------------------------------------------------------

import argparse
import hashlib
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import floorplan_picture as plan  # noqa: E402

# ----------------------------------------------------------------------
# Colours
# ----------------------------------------------------------------------

PART_FILL   = "#f4f4f4"
PART_FRAME  = "#404040"
PART_SPARE  = "#6baed6"
TOP_SPARE   = "#31a354"
PIN_SPARE   = "#fd8d3c"
USED_SPARE  = "#e7298a"

SET_NAME = re.compile(r"spare_(p\d+|tpin\d+|t\d+)_")

# Sets and used cells are drawn at least this many pixels wide, since a
# spare gate is narrower than a pixel of the tile
SET_PIXELS  = 4
USED_PIXELS = 7

# The inset around the used spares is enlarged to at most this height,
# and this share of the picture's width
INSET_PIXELS = 360
INSET_SHARE  = 0.45

# ----------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------


def spare_sets(design, macros):
    sets = defaultdict(list)
    for name, (macro, x, y, orient) in design["components"].items():
        match = SET_NAME.match(name)
        if match:
            sets[match.group(1)].append((name, plan.placed_box(macros, macro, x, y, orient)))
    return sets


def connections(design):
    pins = defaultdict(dict)
    for net, members in design["nets"].items():
        for owner, pin in members:
            if owner.startswith("spare_"):
                pins[owner][pin] = net
    return pins


# A spare is used when the net on any of its pins differs from the base's
def used_spares(base, revision):
    before = connections(base)
    after = connections(revision)
    missing = sorted(name for name in base["components"] if name.startswith("spare_")
                     and name not in revision["components"])
    if missing:
        raise SystemExit(f"release_picture: spares of the base missing in the revision: {missing[:5]}")
    return sorted(name for name in revision["components"] if name.startswith("spare_")
                  and before.get(name, {}) != after.get(name, {}))


def grown(box, least):
    x0, y0, x1, y1 = box
    dx = max(0.0, least - (x1 - x0)) / 2
    dy = max(0.0, least - (y1 - y0)) / 2
    return [x0 - dx, y0 - dy, x1 + dx, y1 + dy]


def bounds(boxes):
    return [min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes)]


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()[:12]

# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Release picture of a metal revision's routed tile.")
    parser.add_argument("def_file", metavar="DEF", help="final DEF of the revision's tile")
    parser.add_argument("png", metavar="PNG")
    parser.add_argument("--base", required=True, help="final DEF of the base's tile")
    parser.add_argument("--part-def", required=True, help="final DEF of the partition")
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--release", required=True)
    parser.add_argument("--grade", required=True)
    parser.add_argument("--layout", default="", help="run or commit that built the layouts, for the caption")
    parser.add_argument("--width", type=int, default=1200, help="width of the picture in pixels")
    args = parser.parse_args()

    for path in [args.def_file, args.base, args.part_def] + args.lef:
        if not Path(path).is_file():
            raise SystemExit(f"release_picture: no such file: {path}")

    macros = plan.read_lefs(args.lef)
    design = plan.read_def(args.def_file)
    base = plan.read_def(args.base)
    part = plan.read_def(args.part_def)
    for name, (macro, _, _, _) in list(design["components"].items()) + list(part["components"].items()):
        if macro not in macros:
            raise SystemExit(f"release_picture: no LEF for {macro} ({name})")

    used = used_spares(base, design)
    if not used:
        raise SystemExit("release_picture: no spare differs from the base's; "
                         "the revision's DEF is the base's or the DEFs do not belong together")

    blocks = [(name, macro, plan.placed_box(macros, macro, x, y, orient), orient)
              for name, (macro, x, y, orient) in sorted(design["components"].items())
              if macros[macro]["class"].startswith("BLOCK")]
    if not blocks:
        raise SystemExit(f"release_picture: {args.def_file} holds no partition")
    part_srams = [plan.placed_box(macros, macro, x, y, orient)
                  for macro, x, y, orient in part["components"].values()
                  if macro.startswith("fakeregfile")]
    part_sets = spare_sets(part, macros)
    top_sets = spare_sets(design, macros)
    if not part_sets or not top_sets:
        raise SystemExit("release_picture: no spare sets in the partition or the top")

    die = design["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    pixel = die_width / (args.width - 2 * plan.MARGIN)
    margin = plan.MARGIN * pixel
    line = plan.LINE * pixel
    picture = plan.Picture(pixel)

    # Layers, top first
    outline_layer = picture.layer(plan.OUTLINE, plan.OUTLINE, pattern=1, width=2)
    frame_layer = picture.layer(plan.OUTLINE, plan.OUTLINE, pattern=1, width=1)
    used_layer = picture.layer(USED_SPARE)
    pin_layer = picture.layer(PIN_SPARE)
    top_layer = picture.layer(TOP_SPARE)
    part_spare_layer = picture.layer(PART_SPARE)
    sram_layer = picture.layer(plan.SRAM_FILL, plan.SRAM_FRAME)
    block_layer = picture.layer(PART_FILL, PART_FRAME, width=2)

    # Partitions with their SRAMs and spare sets
    part_cells = sum(len(cells) for cells in part_sets.values())
    part_set_areas = []
    for name, macro, box, orient in blocks:
        size = macros[macro]["size"]
        picture.box(block_layer, box)
        for sram in part_srams:
            picture.box(sram_layer, plan.place(sram, box, size, orient))
        for cells in part_sets.values():
            placed = [plan.place(cell, box, size, orient) for _, cell in cells]
            for cell in placed:
                picture.box(part_spare_layer, cell)
            part_set_areas.append(bounds(placed))
        label = name.replace("u_part_", "")
        picture.text(label, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, halign=1, valign=1)

    # Spares of the top at their own size, for the inset
    top_cells = sum(len(cells) for set_name, cells in top_sets.items() if not set_name.startswith("tpin"))
    pin_cells = sum(len(cells) for set_name, cells in top_sets.items() if set_name.startswith("tpin"))
    boxes = {name: box for cells in top_sets.values() for name, box in cells}
    stray = [name for name in used if name not in boxes]
    if stray:
        raise SystemExit(f"release_picture: used spares outside the named sets: {stray[:5]}")
    used_sets = sorted({SET_NAME.match(name).group(1) for name in used})
    for set_name, cells in top_sets.items():
        for name, box in cells:
            layer = used_layer if name in used else pin_layer if set_name.startswith("tpin") else top_layer
            picture.box(layer, box)
    picture.box(outline_layer, die)

    # Inset of the sets that the revision used, framed on the tile
    window = bounds([cell for set_name in used_sets for _, cell in top_sets[set_name]])
    window = [max(die[0], window[0] - plan.INSET_SIDE), max(die[1], window[1] - plan.INSET_SIDE),
              min(die[2], window[2] + plan.INSET_SIDE), min(die[3], window[3] + plan.INSET_SIDE)]
    picture.box(frame_layer, window)
    magnification = max(1, int(min(INSET_PIXELS * pixel / (window[3] - window[1]),
                                   INSET_SHARE * die_width / (window[2] - window[0]))))
    picture.text(f"lgt_tile, release {args.release}: metal revision on grade {args.grade}, "
                 f"{die_width:.0f} x {die_height:.0f} um", die[0], die[3] + margin / 2, valign=1)
    top = die[1] - 2 * margin
    left = die[0]
    picture.text(f"Used spares, framed above, enlarged {magnification} times", left, top, valign=2)
    top -= line
    picture.copy(window, left, top, magnification)
    inset = [left, top - (window[3] - window[1]) * magnification,
             left + (window[2] - window[0]) * magnification, top]
    picture.box(frame_layer, inset)
    for set_name in used_sets:
        area = bounds([cell for _, cell in top_sets[set_name]])
        x = left + ((area[0] + area[2]) / 2 - window[0]) * magnification
        if set_name.startswith("tpin"):
            y = top - (window[3] - area[1]) * magnification - plan.CHAR * pixel / 2
            picture.text(set_name, x, y, halign=1, valign=0)
        else:
            y = top - (window[3] - area[3]) * magnification + plan.CHAR * pixel / 2
            picture.text(set_name, x, y, halign=1, valign=2)

    # Sets and used spares of the tile, grown to show at its scale
    for area in part_set_areas:
        picture.box(part_spare_layer, grown(area, SET_PIXELS * pixel))
    for set_name, cells in top_sets.items():
        layer = pin_layer if set_name.startswith("tpin") else top_layer
        picture.box(layer, grown(bounds([cell for _, cell in cells]), SET_PIXELS * pixel))
    for name in used:
        picture.box(used_layer, grown(boxes[name], USED_PIXELS * pixel))

    # Legend and notes beside the inset
    left = inset[2] + 2 * margin
    entries = [
        (block_layer, f"Partition lgt_part ({len(blocks)})"),
        (sram_layer, f"SRAM ({len(part_srams) * len(blocks)})"),
        (part_spare_layer, f"Partition spare set ({len(part_sets) * len(blocks)}, {part_cells * len(blocks):,} cells)"),
        (top_layer, f"Top spare set ({sum(not s.startswith('tpin') for s in top_sets)}, {top_cells} cells)"),
        (pin_layer, f"Pin spare and tie ({sum(s.startswith('tpin') for s in top_sets)}, {pin_cells} cells)"),
        (used_layer, f"Spare used by the revision ({len(used)})"),
    ]
    under = plan.legend(picture, entries, left, top, 1, 0) - margin
    layout = f", {args.layout}" if args.layout else ""
    notes = ["Partitions are marked by instance without u_part_. "
             "Sets and used spares are drawn larger than their cells so that they show at this scale. "
             "A spare is used when a net on one of its pins differs from the base's. "
             "The power grid, fill and the other cells are left out.",
             f"Generated by make GRADE={args.grade} release-picture (scripts/release_picture.py) from "
             f"the revision's {Path(args.def_file).name}, sha256 {digest(args.def_file)}, and the base's, "
             f"sha256 {digest(args.base)}{layout}."]
    captions = plan.wrap(notes, int((die[2] - left) / (plan.CHAR * pixel)))
    for index, caption in enumerate(captions):
        picture.text(caption, left, under - index * line)
    bottom = min(inset[1], under - len(captions) * line)
    frame = [die[0] - margin, bottom - margin, die[2] + margin, die[3] + margin + line / 2]
    width, height = picture.save(args.png, frame)

    print(f"{args.png}: {width} x {height} px; {len(used)} spares used in sets {', '.join(used_sets)}")
    for name in used:
        print(f"  {name}")


if __name__ == "__main__":
    main()
