# ===========================================================================
# merge_gds.py  GDS of the routed DEF with the cells' layouts
# ===========================================================================

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="stream a routed DEF to GDS with the cell layouts merged in")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--cells", action="append", required=True, help="GDS of standard cells")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that have no layout")
    parser.add_argument("--top", required=True)
    options = parser.parse_args()

    for path in [options.def_file, options.tech, *options.lef, *options.cells]:
        if not Path(path).is_file():
            print(f"merge_gds: missing {path}", file=sys.stderr)
            return 1

    # the reader's layer map and units are the platform's
    technology = db.Technology()
    technology.load(options.tech)
    load = technology.load_layout_options
    load.lefdef_config.lef_files = [str(Path(lef).resolve()) for lef in options.lef]

    # Cells take no geometry from their LEF. An abstract is no layout: the
    # SRAM abstracts set each M4 pin 24 nm from a supply stripe, which the
    # DRC deck then reads as drawn metal. The SRAMs stay empty cells, and
    # the standard cells take their GDS below.
    load.lefdef_config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.dbu = technology.dbu
    layout.read(options.def_file, load)
    top = layout.cell(options.top)
    if top is None:
        print(f"merge_gds: no top cell {options.top} in {options.def_file}", file=sys.stderr)
        return 1

    cells_load = db.LoadLayoutOptions()
    cells_load.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for gds in options.cells:
        layout.read(gds, cells_load)

    # every cell placed in the design must now have a layout
    allowed = re.compile(options.allow_empty) if options.allow_empty else None
    empty = set()
    for instance in top.each_inst():
        cell = instance.cell
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            empty.add(cell.name)
    if empty:
        print(f"merge_gds: {len(empty)} cells have no layout, such as {sorted(empty)[:5]}", file=sys.stderr)
        return 1

    for cell in list(layout.each_cell()):
        if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
            cell.delete()

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(options.gds_file, save)
    print(f"merge_gds: wrote {options.gds_file}, {top.child_instances()} instances")
    return 0


if __name__ == "__main__":
    sys.exit(main())
