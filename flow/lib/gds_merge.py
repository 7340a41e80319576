#!/usr/bin/env python3
"""Stream a routed DEF to GDS and merge the layouts of its cells and blocks.

    gds_merge.py --def D.def --map LAYERS.map --out OUT.gds --lef L.lef ... --gds C.gds ...

Every cell that the DEF places must find its layout in one of the GDS files;
a cell left empty stops the merge.
"""
import argparse
import os
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    args = parser.parse_args()

    for path in [args.def_file, args.map] + args.lef + args.gds:
        if not os.path.exists(path):
            sys.exit("gds_merge: %s is missing" % path)

    # DEF with LEF paths given absolute, so that vias are not lost
    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.abspath(args.map)
    config.lef_files = [os.path.abspath(p) for p in args.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    placed = {layout.cell(i).name for i in top.each_child_cell()}

    # cell and block layouts fill the empty cells of the same names
    merge = kdb.LoadLayoutOptions()
    merge.cell_conflict_resolution = kdb.LoadLayoutOptions.CellConflictResolution.AddToCell
    for path in args.gds:
        layout.read(path, merge)

    empty = sorted(name for name in placed
                   if layout.cell(name) is None or layout.cell(name).is_empty())
    if empty:
        sys.exit("gds_merge: no layout for %d cells: %s" % (len(empty), " ".join(empty[:20])))

    # one top cell: the design's
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    layout.write(args.out)
    print("gds_merge: %s, top %s, %d cell kinds placed, dbu %g" % (args.out, top.name, len(placed), layout.dbu))


if __name__ == "__main__":
    main()
