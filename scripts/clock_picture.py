#!/usr/bin/env python3
"""Draw the block's clock tree on its outline, cells coloured by part."""

import argparse
import csv
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_breakdown import ClockTree, plain, read_tsv  # noqa: E402

# Layer, colour and label of each part, drawn in this order
STYLES = [
    ("builder buffers, level 1", 0x9ccc65, "leaf buffers"),
    ("builder buffers", 0x2e7d32, "tree builder, level 2 and up"),
    ("clock gates", 0x000000, "clock gates"),
    ("branch taps", 0x1e88e5, "taps"),
    ("channel hubs", 0x8e24aa, "channel hubs"),
    ("pads: channel delay", 0xfb8c00, "channel ladders"),
    ("pads: branch centring", 0xfdd835, "tap pads"),
    ("pads: SRAM window", 0x00acc1, "SRAM pads"),
    ("pads", 0xfdd835, "pads"),
    ("trunk nodes", 0xe53935, "trunk"),
]
MICRON = 1000


def style_of(part):
    for index, (prefix, colour, label) in enumerate(STYLES):
        if part.startswith(prefix):
            return index
    return None


def read_outline(path):
    """Die area and macro boxes from a DEF, in microns."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).group(1, 2, 3, 4)]
    return units, die


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tables", required=True, help="folder of scripts/power_breakdown.tcl's tables")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF, for the outline and SRAMs")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the SRAMs, for their size")
    parser.add_argument("--title", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    nodes = {plain(row["instance"]): row for row in read_tsv(f"{args.tables}/clock_nodes.tsv")}
    sinks = read_tsv(f"{args.tables}/clock_sinks.tsv")
    for row in sinks:
        row["instance"] = plain(row["instance"])
        row["driver"] = plain(row["driver"])
    tree = ClockTree(nodes, sinks)
    units, die = read_outline(args.def_file)

    layout = db.Layout()
    layout.dbu = 1.0 / MICRON
    top = layout.create_cell("clock_tree")
    outline_layer = layout.layer(1, 0)
    sram_layer = layout.layer(2, 0)
    text_layer = layout.layer(3, 0)
    cell_layers = [layout.layer(10 + index, 0) for index in range(len(STYLES))]
    wire_layers = [layout.layer(40 + index, 0) for index in range(len(STYLES))]

    def box(x0, y0, x1, y1):
        return db.Box(int(x0 * MICRON), int(y0 * MICRON), int(x1 * MICRON), int(y1 * MICRON))

    edge = 2.0
    x0, y0, x1, y1 = die
    for shape in (box(x0, y0, x1, y0 + edge), box(x0, y1 - edge, x1, y1), box(x0, y0, x0 + edge, y1), box(x1 - edge, y0, x1, y1)):
        top.shapes(outline_layer).insert(shape)

    # SRAMs, from their placement and LEF size
    sizes = {}
    for lef in args.lef:
        text = open(lef).read()
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    components = open(args.def_file).read()
    for macro, x, y, orient in re.findall(r"- \S+ (RM_IHPSG13_\S+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+)", components):
        width, height = sizes[macro]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        x0, y0 = int(x) / units, int(y) / units
        top.shapes(sram_layer).insert(box(x0, y0, x0 + width, y0 + height))

    # Cells as squares, and each net as lines from its driver to its loads
    location = {name: (float(row["x_um"]), float(row["y_um"])) for name, row in nodes.items()}
    counts = [0] * len(STYLES)
    for name, row in nodes.items():
        index = style_of(tree.part(name))
        if index is None:
            continue
        counts[index] += 1
        x, y = location[name]
        half = 3.0 if index == 0 else 6.0
        top.shapes(cell_layers[index]).insert(box(x - half, y - half, x + half, y + half))
        parent = plain(row["parent"])
        if parent in location:
            parent_index = style_of(tree.part(parent))
            if parent_index is not None:
                px, py = location[parent]
                path = db.Path([db.Point(int(px * MICRON), int(py * MICRON)), db.Point(int(x * MICRON), int(y * MICRON))], int(1.0 * MICRON))
                top.shapes(wire_layers[parent_index]).insert(path)

    # Legend beside the outline
    legend_x = die[2] + 40
    line = 0
    for index, (prefix, colour, label) in enumerate(STYLES):
        if not counts[index]:
            continue
        y = die[3] - 80 - line * 90
        top.shapes(cell_layers[index]).insert(box(legend_x, y, legend_x + 40, y + 40))
        top.shapes(text_layer).insert(db.Text(f"{label} ({counts[index]})", int((legend_x + 60) * MICRON), int(y * MICRON)))
        line += 1
    top.shapes(text_layer).insert(db.Text(args.title, int(die[0] * MICRON), int((die[3] + 60) * MICRON)))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", "40")
    index_of = view.show_layout(layout, False)
    view.active_cellview_index = index_of
    view.select_cell(top.cell_index(), 0)

    def add_layer(layer, colour, fill, width=1, dither=0):
        info = layout.get_info(layer)
        props = lay.LayerPropertiesNode()
        props.source = f"{info.layer}/{info.datatype}@1"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = dither
        props.width = width
        view.insert_layer(view.end_layers(), props)

    add_layer(outline_layer, 0x000000, True)
    add_layer(sram_layer, 0xbdbdbd, True)
    for index, (prefix, colour, label) in enumerate(STYLES):
        add_layer(wire_layers[index], colour, True)
    for index, (prefix, colour, label) in enumerate(STYLES):
        add_layer(cell_layers[index], colour, True)
    add_layer(text_layer, 0x000000, False)
    view.max_hier()
    view.zoom_box(db.DBox(die[0] - 40, die[1] - 40, die[2] + 1100, die[3] + 120))
    view.save_image(args.output, 1500, 2100)
    print(f"clock picture: {sum(counts)} clock cells drawn to {args.output}")
    for index, (prefix, colour, label) in enumerate(STYLES):
        if counts[index]:
            print(f"clock picture: {label} {counts[index]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
