#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the standard cells' own layout.

Run with a Python that has the klayout module ($PYTHON_EXE).
"""

import argparse
import fnmatch
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", default=[], help="layout of the cells")
    parser.add_argument("--allow-empty", action="append", default=[],
                        help="pattern of cells that may stay without layout (abstract-only macros)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    # The .lyt names its LEF relative to the DEF's folder, so the whole list
    # is given here by full path, or the vias go missing without an error.
    lefdef.lef_files = [str(path) for path in args.lef]
    lefdef.read_lef_with_def = False
    # Cells come in empty and take their layout from the GDS below.
    lefdef.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge: no cell {args.top} in {args.def_file}")

    used = {layout.cell(index).name for index in top.called_cells()}

    for path in args.gds:
        cell_options = db.LoadLayoutOptions()
        cell_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
        layout.read(path, cell_options)

    # Cells of the libraries that the design does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())

    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.name in used and cell.is_empty() and cell.child_cells() == 0:
            if not any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.allow_empty):
                empty.append(cell.name)
    if empty:
        sys.exit(f"gds_merge: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}")

    # No time stamps, so that the same layout gives the same bytes: the
    # sign-off of the level above checks that a block's GDS is the one that
    # its own run passed on, and make may stream it again after a checkout.
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    layout.write(args.out, save_options)
    print(f"gds_merge: wrote {args.out}, {len(used)} cells under {args.top}")


if __name__ == "__main__":
    main()
