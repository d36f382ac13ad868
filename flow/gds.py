#!/usr/bin/env python3
"""Merged GDS of a routed block"""

import argparse
import os
import sys

import klayout.db as db


def read_def(def_file, tech_file, lef_files):
    tech = db.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options
    lefdef = options.lefdef_config
    lefdef.map_file = os.path.join(os.path.dirname(os.path.abspath(tech_file)), lefdef.map_file)
    lefdef.lef_files = [os.path.abspath(lef) for lef in lef_files]
    lefdef.read_lef_with_def = False
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the layouts of its cells.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    print(f"gds: read {args.def_file}")
    layout = read_def(args.def_file, args.tech, args.lef)
    top = layout.top_cell()

    # Read the cells' own layouts
    library = db.Layout()
    for gds in args.gds:
        print(f"gds: read {gds}")
        library.read(gds)

    # Put each cell's layout in place of its abstract
    missing = []
    replaced = 0
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
            continue
        source = library.cell(cell.name)
        if source is None:
            if not cell.is_empty():
                missing.append(cell.name)
            continue
        cell.clear()
        cell.copy_tree(source)
        replaced += 1
    print(f"gds: {replaced} cells take their own layout")
    if missing:
        print(f"gds: no layout for {', '.join(sorted(missing))}", file=sys.stderr)
        return 1

    # Leave the dates out, so that the same layout gives the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.cleanup()
    layout.write(args.output, options)
    print(f"gds: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
