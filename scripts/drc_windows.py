#!/usr/bin/env python3
# ----------------------------------------------------------------------
# drc_windows.py    Die windows covered by sampled DRC runs
# ----------------------------------------------------------------------

# The sign-off deck checks a large die on a sample of 10 um windows and
# writes the clip of each window as drc/windowN.gds. A window is known by
# the extent of its clipped horizontal and vertical wiring; the die is cut
# into ceil(width / 10) by ceil(height / 10) equal windows, and the count
# must equal the one that the report gives.

import argparse
import glob
import json
import math
import os
import re
import sys

import klayout.db as db

BOUNDARY = 235
HORIZONTAL = (20, 40, 60)
VERTICAL = (30, 50, 70)
SLACK_UM = 1.5


def report_notes(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        sys.exit(f"drc_windows: no report in {folder}")
    with open(path) as handle:
        report = json.load(handle)
    drc = report["checks"].get("drc")
    if drc is None or drc["status"] not in ("pass", "fail"):
        sys.exit(f"drc_windows: {folder} holds no drc result")
    for note in drc["notes"]:
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if match:
            markers = drc["figures"].get("drc_violations", {}).get("value")
            return int(match.group(1)), int(match.group(2)), drc["status"], markers
    sys.exit(f"drc_windows: {folder} does not say how many windows the deck ran on")


def windows(folder):
    files = glob.glob(os.path.join(folder, "drc", "window*.gds"))
    found = {}
    die = None
    for path in files:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        boundary = layout.find_layer(BOUNDARY, 0)
        if boundary is None:
            sys.exit(f"drc_windows: {path} has no die boundary")
        die = top.dbbox_per_layer(boundary)
        across, along = db.DBox(), db.DBox()
        for index in layout.layer_indexes():
            number = layout.get_info(index).layer
            if number in VERTICAL:
                across += top.dbbox_per_layer(index)
            if number in HORIZONTAL:
                along += top.dbbox_per_layer(index)
        number = int(re.search(r"window(\d+)\.gds$", path).group(1))
        found[number] = (across, along)
    return die, found


# Windows that the cells of a DEF touch, whose names match a pattern. A
# cell is taken as 1.5 um by one row from its origin, more than any cell
# of the ECO, so that a cell across a window edge counts in both.
def cell_windows(def_file, pattern, pitch_x, pitch_y):
    text = open(def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS")
    body = text[start:text.index("END COMPONENTS", start)]
    found = set()
    count = 0
    for match in re.finditer(r"- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body):
        if not re.search(pattern, match.group(1)):
            continue
        count += 1
        x, y = int(match.group(2)) / units, int(match.group(3)) / units
        for corner_x in (x, x + 1.5):
            for corner_y in (y, y + 0.27):
                found.add((int(corner_x // pitch_x), int(corner_y // pitch_y)))
    if count == 0:
        sys.exit(f"drc_windows: no cell of {def_file} matches {pattern}")
    return count, found


# Windows that the wiring of the listed nets of a DEF crosses: every point
# of a path and every 0.5 um along its segments
def net_windows(def_file, names, pitch_x, pitch_y):
    text = open(def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nNETS ")
    body = text[start:text.index("\nEND NETS", start)]
    wanted = set(names)
    found = set()
    seen = set()
    for block in body.split(";"):
        match = re.match(r"\s*- (\S+)", block)
        if not match or match.group(1).replace("\\", "") not in wanted:
            continue
        seen.add(match.group(1).replace("\\", ""))
        at = block.find("+ ROUTED")
        if at < 0:
            continue
        for path in re.split(r"\bNEW\b|\+ ROUTED", block[at:]):
            x = y = None
            points = []
            for px, py in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", path.split("RECT")[0]):
                x = x if px == "*" else int(px) / units
                y = y if py == "*" else int(py) / units
                points.append((x, y))
            for (ax, ay), (bx, by) in zip(points, points[1:] or points):
                steps = max(1, int(max(abs(bx - ax), abs(by - ay)) / 0.5))
                for step in range(steps + 1):
                    fx = ax + (bx - ax) * step / steps
                    fy = ay + (by - ay) * step / steps
                    found.add((int(fx // pitch_x), int(fy // pitch_y)))
    missing = wanted - seen
    if missing:
        sys.exit(f"drc_windows: {len(missing)} listed nets are not in {def_file}, such as {sorted(missing)[0]}")
    if not found:
        sys.exit(f"drc_windows: the listed nets of {def_file} have no wiring")
    return len(seen), found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+", help="sign-off output folders of drc runs")
    parser.add_argument("--fewest", type=int, default=0, metavar="K",
                        help="also list the K windows drawn the fewest times, with their counts")
    parser.add_argument("--def", dest="def_file", help="judge only the windows of these cells of a DEF")
    parser.add_argument("--cells", help="pattern of the cell names, with --def")
    parser.add_argument("--nets", help="file of net names, one a line: judge the windows their wires cross, with --def")
    args = parser.parse_args()
    if args.def_file and bool(args.cells) == bool(args.nets):
        parser.error("--def needs either --cells or --nets")

    covered = {}
    total = None
    grid = None
    rows_out = []
    for folder in args.folders:
        ran, count, status, markers = report_notes(folder)
        die, found = windows(folder)
        if len(found) != ran:
            sys.exit(f"drc_windows: {folder} ran on {ran} windows but holds {len(found)} window files")
        columns, rows = math.ceil(die.width() / 10 - 1e-9), math.ceil(die.height() / 10 - 1e-9)
        if columns * rows != count:
            sys.exit(f"drc_windows: {columns} x {rows} windows do not make the {count} of the report")
        if grid is None:
            grid, total = (columns, rows, die.width() / columns, die.height() / rows), count
        elif grid[:2] != (columns, rows):
            sys.exit("drc_windows: the folders hold dies of different sizes")
        pitch_x, pitch_y = grid[2], grid[3]
        new = 0
        for number, (across, along) in sorted(found.items()):
            if across.empty() or along.empty():
                sys.exit(f"drc_windows: window {number} of {folder} has no wiring to place it by")
            column = int(across.center().x // pitch_x)
            row = int(along.center().y // pitch_y)
            inside = (across.left > column * pitch_x - SLACK_UM and across.right < (column + 1) * pitch_x + SLACK_UM
                      and along.bottom > row * pitch_y - SLACK_UM and along.top < (row + 1) * pitch_y + SLACK_UM)
            if not inside:
                sys.exit(f"drc_windows: window {number} of {folder} does not fit one grid window")
            if (column, row) not in covered:
                new += 1
            covered.setdefault((column, row), []).append(os.path.basename(folder.rstrip("/")))
        rows_out.append((os.path.basename(folder.rstrip("/")), ran, new, len(covered), status, markers))

    print(f"die cut into {grid[0]} x {grid[1]} windows of {grid[2]:.3f} x {grid[3]:.3f} um ({total})")
    print(f"{'run':24} {'drawn':>6} {'new':>5} {'covered':>8}  result")
    for name, ran, new, union, status, markers in rows_out:
        print(f"{name:24} {ran:6d} {new:5d} {union:8d}  {status}, {markers} markers")
    everywhere = [(c, r) for c in range(grid[0]) for r in range(grid[1])]
    if args.def_file and args.cells:
        cells, touched = cell_windows(args.def_file, args.cells, grid[2], grid[3])
        everywhere = sorted(touched)
        total = len(everywhere)
        print(f"judged: the {total} windows of the {cells} cells that match {args.cells}")
    elif args.def_file:
        names = open(args.nets).read().split()
        nets, touched = net_windows(args.def_file, names, grid[2], grid[3])
        everywhere = sorted(touched)
        total = len(everywhere)
        print(f"judged: the {total} windows that the wires of {nets} listed nets cross")
    missing = sorted(set(everywhere) - set(covered))
    if args.fewest:
        counts = sorted(everywhere, key=lambda w: (len(covered.get(w, [])), w))[:args.fewest]
        print()
        print(f"fewest draws in {len(rows_out)} runs (lower-left corner in um: runs that drew it):")
        for c, r in counts:
            print(f"  ({c * grid[2]:.1f}, {r * grid[3]:.1f}): {len(covered.get((c, r), []))}")
    print()
    if missing:
        spans = ", ".join(f"({c * grid[2]:.1f}, {r * grid[3]:.1f})" for c, r in missing[:24])
        more = f" and {len(missing) - 24} more" if len(missing) > 24 else ""
        print(f"NOT COVERED: {len(missing)} of {total} windows, lower-left corners in um: {spans}{more}")
        return 1
    print(f"COVERED: all {total} windows drawn at least once")
    return 0


if __name__ == "__main__":
    sys.exit(main())
