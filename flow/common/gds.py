# ----------------------------------------------------------------------
# gds.py    GDS of a level from its DEF and the kit's cells
# ----------------------------------------------------------------------

"""Streams a DEF with the kit's layer map and puts the kit's cell layouts
under its instances. Cells that match EMPTY_CELLS have no layout in the
kit and stay empty.

Usage: gds.py DEF GDS
"""

import glob
import os
import re
import sys

import klayout.db as db

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
EMPTY_CELLS = re.compile(r"fakeregfile_.*")


def main():
    def_path, gds_path = sys.argv[1:3]

    # LEF paths in the kit's technology count from the DEF's folder, so
    # they are given here in full, or the GDS would lose its vias.
    technology = db.Technology()
    technology.load(os.path.join(KIT, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.join(KIT, "lef", "asap7_tech_1x_201209.lef")] + \
        sorted(glob.glob(os.path.join(KIT, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))) + \
        [os.path.join(KIT, "lef", "fakeregfile_128x64.lef")]
    lefdef.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cells()[0]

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

    # No time stamps, so that the same layout gives the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    save.select_cell(top.cell_index())
    layout.write(gds_path, save)
    print(f"gds: {gds_path}, top cell {top.name}, {len(list(top.called_cells()))} cells below it, "
          f"left empty: {', '.join(sorted(set(empty))) or 'none'}")


if __name__ == "__main__":
    main()
