#!/usr/bin/env python3
# ----------------------------------------------------------------------
# drc_part_in_tile.py    Partition windows covered inside the tile's draws
# ----------------------------------------------------------------------

# The tile's GDS holds the partition's GDS in eight instances, so a tile
# window drawn over an instance runs the deck on the partition's shapes
# there. A partition window that no partition run drew counts as covered
# when the tile's drawn windows, taken back into the partition through
# every instance, cover it.

import argparse
import math
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import drc_windows  # noqa: E402

PLACEMENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)")


def drawn(folders):
    """Grid windows drawn by the runs, and the die."""
    grid, covered = None, set()
    for folder in folders:
        ran, count, _, _ = drc_windows.report_notes(folder)
        die, found = drc_windows.windows(folder)
        if len(found) != ran:
            sys.exit(f"drc_part_in_tile: {folder} ran on {ran} windows but holds {len(found)} window files")
        columns, rows = math.ceil(die.width() / 10 - 1e-9), math.ceil(die.height() / 10 - 1e-9)
        if columns * rows != count:
            sys.exit(f"drc_part_in_tile: {columns} x {rows} windows do not make the {count} of {folder}")
        grid = (columns, rows, die.width() / columns, die.height() / rows)
        for number, (across, along) in found.items():
            if across.empty() or along.empty():
                sys.exit(f"drc_part_in_tile: window {number} of {folder} has no wiring to place it by")
            covered.add((int(across.center().x // grid[2]), int(along.center().y // grid[3])))
    return grid, covered


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--part", nargs="+", required=True, help="drc output folders of the partition")
    parser.add_argument("--tile", nargs="+", required=True, help="drc output folders of the tile")
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--master", default="lgt_part")
    args = parser.parse_args()

    part_grid, part_drawn = drawn(args.part)
    tile_grid, tile_drawn = drawn(args.tile)

    instances = []
    with open(args.tile_def) as handle:
        for line in handle:
            match = PLACEMENT.match(line)
            if match and match.group(2) == args.master:
                instances.append((match.group(1), int(match.group(3)) / 1000, int(match.group(4)) / 1000,
                                  match.group(5)))
    if not instances:
        sys.exit(f"drc_part_in_tile: no instance of {args.master} in {args.tile_def}")

    scale = 1000
    region = db.Region()
    for column, row in tile_drawn:
        region.insert(db.Box(int(column * tile_grid[2] * scale), int(row * tile_grid[3] * scale),
                             int((column + 1) * tile_grid[2] * scale), int((row + 1) * tile_grid[3] * scale)))
    region.merge()

    # Drawn area in partition coordinates: the partition's own draws, and
    # each instance's share of the tile's draws
    width, height = part_grid[0] * part_grid[2], part_grid[1] * part_grid[3]
    outline = db.Region(db.Box(0, 0, int(width * scale), int(height * scale)))
    checked = db.Region()
    for column, row in part_drawn:
        checked.insert(db.Box(int(column * part_grid[2] * scale), int(row * part_grid[3] * scale),
                              int((column + 1) * part_grid[2] * scale), int((row + 1) * part_grid[3] * scale)))
    for name, x0, y0, orientation in instances:
        if orientation in ("N", "S"):
            transform = db.ICplxTrans(1.0, 0.0, False, int(-x0 * scale), int(-y0 * scale))
        elif orientation == "FN":
            # x' = width - (x - x0): a mirror about the y axis, then a shift
            transform = db.ICplxTrans(1.0, 180.0, True, int((x0 + width) * scale), int(-y0 * scale))
        else:
            sys.exit(f"drc_part_in_tile: orientation {orientation} of {name} not handled")
        checked += region.transformed(transform) & outline
    checked.merge()

    left = sorted(set((c, r) for c in range(part_grid[0]) for r in range(part_grid[1])) - part_drawn)
    print(f"partition: {len(part_drawn)} of {part_grid[0] * part_grid[1]} windows drawn by {len(args.part)} runs")
    print(f"tile: {len(tile_drawn)} of {tile_grid[0] * tile_grid[1]} windows drawn by {len(args.tile)} runs")
    missing = []
    for column, row in left:
        box = db.Box(int(column * part_grid[2] * scale), int(row * part_grid[3] * scale),
                     int((column + 1) * part_grid[2] * scale), int((row + 1) * part_grid[3] * scale))
        rest = db.Region(box) - checked
        corner = f"({column * part_grid[2]:.1f}, {row * part_grid[3]:.1f})"
        if rest.is_empty():
            print(f"partition window at {corner} um: covered by the tile's draws over the instances")
        else:
            print(f"partition window at {corner} um: NOT COVERED, {rest.area() / scale ** 2:.1f} um2 undrawn")
            missing.append(corner)
    undrawn = (outline - checked).area() / scale ** 2
    print(f"undrawn area of the partition: {undrawn:.1f} of {width * height:.1f} um2")
    print()
    if missing:
        print(f"NOT COVERED: {len(missing)} partition windows in neither the partition's nor the tile's draws")
        return 1
    print("COVERED: every partition window drawn by a partition run or by the tile's runs over its instances")
    return 0


if __name__ == "__main__":
    sys.exit(main())
