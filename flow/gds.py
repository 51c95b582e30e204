#!/usr/bin/env python3
"""GDS of a routed level: its DEF with the cells' own layouts as instances."""
import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the cells")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout, as a regular expression")
    parser.add_argument("--pin-datatype", type=int, help="datatype of pin shapes, which are drawn as metal too")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    # The reader looks for relative LEF paths beside the DEF, so they are made absolute.
    config.lef_files = [os.path.abspath(name) for name in args.lef]
    config.read_lef_with_def = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Cell layouts. A partition's GDS carries the standard cells again, so a cell
    # already read is kept and a later copy of it is skipped rather than merged.
    library = db.Layout()
    reading = db.LoadLayoutOptions()
    reading.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for name in args.cells:
        library.read(name, reading)
    if library.dbu != layout.dbu:
        sys.exit(f"gds: the cells' unit {library.dbu} differs from the layout's {layout.dbu}")

    # Each cell that the DEF placed keeps its name and instances, and takes the
    # shapes of the library's cell of that name in place of its LEF abstract.
    macros = set()
    for name in args.lef:
        with open(name) as handle:
            macros.update(re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.MULTILINE))
    missing = []
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name not in macros:
            if cell.is_empty() and not cell.child_cells():
                missing.append(cell.name)
            continue
        source = library.cell(cell.name)
        if source is None:
            missing.append(cell.name)
            continue
        cell.clear()
        cell.copy_tree(source)

    pattern = re.compile(args.allow_empty) if args.allow_empty else None
    unmatched = [name for name in missing if not (pattern and pattern.fullmatch(name))]
    if unmatched:
        sys.exit(f"gds: no layout for {len(unmatched)} cells, first {unmatched[0]}")

    # The level's own pin shapes are drawn on the metal too (datatype 0), so the
    # wires of the level above meet real metal at each pin.
    if args.pin_datatype is not None:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.datatype == args.pin_datatype and not top.shapes(index).is_empty():
                metal = layout.layer(db.LayerInfo(info.layer, 0))
                top.shapes(metal).insert(top.shapes(index))

    layout.write(args.out)
    print(f"gds: {args.out}, {len(missing)} cells without layout ({', '.join(sorted(set(missing))) or 'none'})")


if __name__ == "__main__":
    main()
