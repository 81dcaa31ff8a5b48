# ----------------------------------------------------------------------
# gds.py    Top GDS from its DEF, the kit's cells and the partition
# ----------------------------------------------------------------------

"""Streams the top's DEF with the kit's layer map, puts the kit's cell
layouts under its instances and the partition's own GDS under the
partition instances. Cells that match EMPTY_CELLS have no layout in the
kit and stay empty.

Usage: gds.py DEF GDS --lef PART_LEF --gds PART_GDS
"""

import argparse
import glob
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
from gds import EMPTY_CELLS, KIT  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_path")
    parser.add_argument("gds_path")
    parser.add_argument("--lef", required=True, help="the partition's LEF")
    parser.add_argument("--gds", required=True, help="the partition's GDS")
    args = parser.parse_args()

    # LEF paths in the kit's technology count from the DEF's folder, so
    # they are given here in full, or the GDS would lose its vias.
    technology = db.Technology()
    technology.load(os.path.join(KIT, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.join(KIT, "lef", "asap7_tech_1x_201209.lef")] + \
        sorted(glob.glob(os.path.join(KIT, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))) + \
        [os.path.join(KIT, "lef", "fakeregfile_128x64.lef"), os.path.abspath(args.lef)]
    lefdef.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_path, options)
    top = layout.top_cells()[0]

    partition = db.Layout()
    partition.read(args.gds)
    part_top = partition.top_cells()[0]
    part_cell = layout.cell(part_top.name)
    if part_cell is None:
        sys.exit(f"gds: the DEF has no instance of {part_top.name}")

    # Cell layouts from the kit
    library = {}
    sources = []
    for path in sorted(glob.glob(os.path.join(KIT, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
        sources.append(db.Layout())
        sources[-1].read(path)
        for cell in sources[-1].each_cell():
            library.setdefault(cell.name, cell)

    missing = []
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.name == part_top.name:
            continue
        if cell.name in library:
            cell.clear()
            cell.copy_tree(library[cell.name])
        elif EMPTY_CELLS.match(cell.name):
            cell.clear()
            empty.append(cell.name)
        elif cell.is_empty() or cell.is_ghost_cell():
            missing.append(cell.name)
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")

    # The partition's layout goes in as a copy with all its own cells, so
    # that none of them replaces a cell of the top that has the same name.
    part_cell.clear()
    part_cell.copy_tree(part_top)
    if part_cell.is_empty():
        sys.exit(f"gds: {args.gds} gives {part_top.name} no shapes")
    instances = sum(1 for _ in top.each_inst() if _.cell.name == part_top.name)

    # No time stamps, so that the same layout gives the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    save.select_cell(top.cell_index())
    layout.write(args.gds_path, save)
    print(f"gds: {args.gds_path}, top cell {top.name}, {len(list(top.called_cells()))} cells below it, "
          f"{instances} instances of {part_top.name} from {args.gds}, "
          f"left empty: {', '.join(sorted(set(empty))) or 'none'}")


if __name__ == "__main__":
    main()
