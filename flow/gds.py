#!/usr/bin/env python3
"""Merged GDS of a routed block"""

import argparse
import os
import re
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


# Name of a cell without the suffix that an earlier merge gave its second copy
def base_name(name):
    return re.sub(r"\$\d+$", "", name)


# Sum up a cell's own geometry, texts and placements, so that two copies
# compare equal when they draw the same shapes, even where one holds them twice
def content(layout, cell):
    shapes = {}
    texts = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        region = db.Region(cell.shapes(index))
        if not region.is_empty():
            shapes[key] = region
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            texts.add((key, shape.text_string, str(shape.text_trans)))
    placements = set()
    for instance in cell.each_inst():
        array = (instance.na, instance.nb, str(instance.a), str(instance.b)) if instance.is_regular_array() else ()
        placements.add((base_name(instance.cell.name), str(instance.cplx_trans), array))
    return shapes, texts, placements


def same_content(first, second):
    shapes, texts, placements = first
    other_shapes, other_texts, other_placements = second
    if texts != other_texts or placements != other_placements or set(shapes) != set(other_shapes):
        return False
    return all((shapes[key] ^ other_shapes[key]).is_empty() for key in shapes)


class Merge:
    def __init__(self, layout, libraries):
        self.layout = layout
        self.libraries = libraries
        self.mappings = []
        self.copies = {}
        for index, (path, library) in enumerate(libraries):
            if abs(library.dbu - layout.dbu) > 1e-9:
                raise ValueError(f"{path} has a database unit of {library.dbu} um, the layout {layout.dbu} um")
            mapping = db.LayerMapping()
            mapping.create_full(layout, library)
            self.mappings.append(mapping)
            for cell in library.each_cell():
                if not cell.is_ghost_cell():
                    self.copies.setdefault(base_name(cell.name), []).append((index, cell))
        self.placed = {}
        self.taken = [0] * len(libraries)
        self.compared = 0

    # Take a cell from the first library that holds it, after checking that
    # every other copy of it draws the same
    def place(self, name, own=None):
        if name in self.placed:
            return self.placed[name]
        copies = self.copies.get(name, [])
        if own is not None:
            chosen_layout, chosen = self.layout, own
        elif copies:
            first = copies[0][0]
            index, chosen = next((copy for copy in copies if copy[0] == first and copy[1].name == name), copies[0])
            chosen_layout = self.libraries[index][1]
        else:
            raise KeyError(name)
        reference = content(chosen_layout, chosen)
        for other, copy in copies:
            if copy is chosen:
                continue
            self.compared += 1
            if not same_content(reference, content(self.libraries[other][1], copy)):
                path = self.libraries[other][0]
                source = "the layout" if own is not None else self.libraries[copies[0][0]][0]
                raise ValueError(f"{copy.name} in {path} differs from {name} in {source}")
        if own is not None:
            self.placed[name] = own.cell_index()
            return self.placed[name]

        target = self.layout.cell(name) if self.layout.has_cell(name) else self.layout.create_cell(name)
        target.clear()
        self.placed[name] = target.cell_index()
        self.taken[index] += 1
        target.copy_shapes(chosen, self.mappings[index])
        for instance in chosen.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = self.place(base_name(instance.cell.name))
            if instance.has_prop_id():
                target.insert(array, self.layout.properties_id(instance.properties()))
            else:
                target.insert(array)
        return self.placed[name]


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

    # Read every library into a layout of its own. Reading them into one
    # layout would add the shapes of cells that two files share to one
    # cell, and draw them twice.
    libraries = []
    for gds in args.gds:
        library = db.Layout()
        library.read(gds)
        libraries.append((gds, library))
        print(f"gds: read {gds}, {library.cells()} cells")

    # Keep the vias that the DEF defines, and take every other cell from the
    # first library that holds it, so that each cell is written once
    merge = Merge(layout, libraries)
    own = [cell for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.name.startswith("VIA_")]
    abstracts = [cell.name for cell in layout.each_cell()
                 if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_")]
    missing = sorted(name for name in abstracts if name not in merge.copies)
    if missing:
        print(f"gds: no layout for {', '.join(missing)}", file=sys.stderr)
        return 1
    try:
        for cell in own:
            merge.place(cell.name, own=cell)
        for name in abstracts:
            merge.place(name)
    except ValueError as error:
        print(f"gds: {error}", file=sys.stderr)
        return 1
    print(f"gds: {len(abstracts)} cells of the DEF take their own layout, {len(own)} vias of the DEF stay")
    for (path, _), count in zip(libraries, merge.taken):
        print(f"gds: {count} cells taken from {path}")
    print(f"gds: {merge.compared} further copies of these cells checked, each the same as the one taken")

    # Write each shape of the top cell once. The router wrote one Metal1
    # patch of a net twice in release 1.3, which the GDS then drew twice.
    dropped = 0
    for index in layout.layer_indexes():
        shapes = top.shapes(index)
        seen = set()
        unique = db.Shapes()
        for shape in shapes.each():
            key = (shape.text_string, str(shape.text_trans)) if shape.is_text() else str(shape.polygon)
            if key in seen:
                dropped += 1
                continue
            seen.add(key)
            unique.insert(shape)
        if unique.size() != shapes.size():
            shapes.clear()
            shapes.insert(unique)
    print(f"gds: {dropped} repeated shapes of the top cell written once")

    # Leave the dates out, so that the same layout gives the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.cleanup()
    names = [cell.name for cell in layout.each_cell()]
    if len(names) != len(set(names)):
        print("gds: a cell name stands twice", file=sys.stderr)
        return 1
    layout.write(args.output, options)
    print(f"gds: wrote {args.output}, {len(names)} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
