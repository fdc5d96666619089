#!/usr/bin/env python3
# ============================================================================
# gds.py
# Streams the final DEF with the cells' layouts to GDS
# ============================================================================

import argparse
import sys
from pathlib import Path

import klayout.db as db

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0


def fail(message):
    print(f"gds: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Merge the final DEF with the cells' GDS")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology of the platform")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells")
    parser.add_argument("--empty", action="append", default=[], help="cell allowed to have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.def_file, args.lyt, *args.lef, *args.gds]:
        if not Path(path).is_file():
            fail(f"missing input {path}")

    # The technology's layer map and reader settings, with the LEF files given
    # by absolute path, since the .lyt's own paths count from the DEF's folder.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [str(Path(path).resolve()) for path in args.lef]
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 2
    lefdef.produce_placement_blockages = False
    lefdef.produce_regions = False
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        fail(f"the DEF has no cell {args.top}")
    placed = {layout.cell(index).name for index in top.each_child_cell()}

    # Each cell's own layout replaces the empty cell that the DEF reader left.
    for path in args.gds:
        layout.read(path)
    missing = []
    for name in sorted(placed):
        cell = layout.cell(name)
        if cell.is_empty() and name not in args.empty:
            missing.append(name)
    if missing:
        fail(f"no layout for {len(missing)} cells: {', '.join(missing[:10])}")

    # Only the design's own tree stays; the libraries' other cells go.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    # The DRC deck reads metal on the drawing datatype, so the port shapes are
    # copied there from the pin datatype.
    copied = 0
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        shapes = top.shapes(index)
        copied += shapes.size()
        top.shapes(layout.layer(info.layer, DRAWN_DATATYPE)).insert(shapes)

    layout.write(args.out)
    print(f"gds: {args.out}: {len(placed)} cell masters, {top.child_instances()} instances, "
          f"{copied} pin shapes copied to datatype {DRAWN_DATATYPE}, dbu {layout.dbu} um")


if __name__ == "__main__":
    main()
