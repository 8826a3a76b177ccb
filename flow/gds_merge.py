# ============================================================================
# gds_merge.py  Stream the routed DEF out with the cells' GDS
# ============================================================================
"""Reads the DEF with the platform's LEF and layer map, fills every cell from
the library GDS files and writes the top cell alone. A cell left without a
layout stops the merge unless GDS_ALLOW_EMPTY names it."""

import os
import re
import sys

import klayout.db as db


def main(def_file, gds_file):
    technology = db.Technology()
    technology.load(os.environ["KLAYOUT_TECH"])
    options = technology.load_layout_options
    lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEF"].split() + os.environ["MACRO_LEF"].split()
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs]
    options.lefdef_config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    for library in os.environ["CELL_GDS"].split():
        layout.read(library)

    allowed = re.compile(os.environ["GDS_ALLOW_EMPTY"])
    missing = sorted(cell.name for cell in layout.each_cell()
                     if cell.is_ghost_cell() and not allowed.fullmatch(cell.name))
    if missing:
        print(f"gds: no layout for {len(missing)} cells: {' '.join(missing[:20])}")
        return 1
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())
    print(f"gds: {len(empty)} cells left empty as allowed: {' '.join(empty)}")

    save = db.SaveLayoutOptions()
    save.select_cell(top.cell_index())
    layout.write(gds_file, save)
    print(f"gds: wrote {gds_file} with top cell {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:]))
