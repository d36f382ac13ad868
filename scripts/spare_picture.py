#!/usr/bin/env python3
"""Picture of the spare groups"""

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_report import (FULL, LOGIC, MACRO, CheckError, band_order, cell_box, read_def, read_lefs,  # noqa: E402
                          read_list, read_setting, survey)

MICRON = 1000
BAND_COLOURS = {"port": 0x8e24aa, "c0": 0x1e88e5, "c1": 0x43a047, "c2": 0xfb8c00, "c3": 0xe53935}
TINTS = {"port": 0xf3e5f5, "c0": 0xe3f2fd, "c1": 0xe8f5e9, "c2": 0xfff3e0, "c3": 0xffebee}
LOGIC_COLOUR = 0x6d4c41
MARK_UM = 40.0
LOGIC_MARK_UM = 24.0
LABEL_UM = 34.0


def main():
    parser = argparse.ArgumentParser(description="Draw the block with its spare groups and registers.")
    parser.add_argument("--list", required=True, help="spare list written at placement")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="standard-cell and memory LEFs")
    parser.add_argument("--settings", default="flow/settings.tcl", help="flow settings, for the channel height")
    parser.add_argument("--title", required=True)
    parser.add_argument("--height", type=int, default=960, help="picture height in pixels")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        spares = read_list(arguments.list)
        channel_min = float(read_setting(arguments.settings, "channel_height_min"))
        sizes, classes = read_lefs(arguments.lef)
        print(f"spare picture: reading {arguments.def_path}", flush=True)
        layout_data = read_def(arguments.def_path)
        found = survey(spares, layout_data, sizes, classes, channel_min)
    except (OSError, ValueError, CheckError) as error:
        print(f"spare picture: FAIL, {error}")
        return 1
    die = layout_data["die"]
    units = layout_data["units"]
    components = layout_data["components"]

    layout = db.Layout()
    layout.dbu = 1.0 / MICRON
    top = layout.create_cell("spares")
    layers = {}

    def layer(name):
        if name not in layers:
            layers[name] = layout.layer(len(layers) + 1, 0)
        return layers[name]

    def box(x0, y0, x1, y1):
        return db.Box(int(x0 * MICRON), int(y0 * MICRON), int(x1 * MICRON), int(y1 * MICRON))

    # Write text as polygons, so that it scales with the picture
    generator = db.TextGenerator.default_generator()

    def write(name, text, x, y, height):
        region = generator.text(text, layout.dbu, height / 0.7)
        top.shapes(layer(name)).insert(region.moved(int(x * MICRON), int(y * MICRON)))

    # Bands as pale stripes, memories over them
    bands = found["bands"]
    core_x0, core_x1 = die[0] + 5, die[2] - 5
    lowest = found["lowest"]
    top.shapes(layer("tint port")).insert(box(core_x0, lowest[1], lowest[0], lowest[3]))
    for name, bottom, upper in bands:
        top.shapes(layer(f"tint {name}")).insert(box(core_x0, bottom, core_x1, upper))
    memories = 0
    for component in components.values():
        if MACRO.fullmatch(component["master"]):
            top.shapes(layer("memories")).insert(box(*cell_box(component, sizes, units)))
            memories += 1

    edge = 3.0
    x0, y0, x1, y1 = die
    for shape in (box(x0, y0, x1, y0 + edge), box(x0, y1 - edge, x1, y1), box(x0, y0, x0 + edge, y1), box(x1 - edge, y0, x1, y1)):
        top.shapes(layer("outline")).insert(shape)

    # Registers as small marks
    half = 2.0
    for register in found["registers"]:
        top.shapes(layer("registers")).insert(box(register["x"] - half, register["y"] - half, register["x"] + half, register["y"] + half))

    # Circles out to the farthest register each group serves, then the
    # groups, the full ones in their band's colour and labelled
    groups = found["groups"]
    for name, group in groups.items():
        if not group["registers"]:
            continue
        radius = max(register["distance"] for register in group["registers"])
        cx, cy = group["centre"]
        circle = db.Polygon.ellipse(box(cx - radius, cy - radius, cx + radius, cy + radius), 128)
        width = 2.5 if group["kind"] == FULL else 1.5
        outline = (db.Region(circle) - db.Region(circle.sized(-int(width * MICRON)))) & db.Region(box(*die))
        top.shapes(layer(f"reach {group['band']}" if group["kind"] == FULL else "reach logic")).insert(outline)
    for name, group in groups.items():
        cx, cy = group["centre"]
        if group["kind"] == LOGIC:
            mark = box(cx - LOGIC_MARK_UM / 2, cy - LOGIC_MARK_UM / 2, cx + LOGIC_MARK_UM / 2, cy + LOGIC_MARK_UM / 2)
            top.shapes(layer("group frames")).insert(mark.enlarged(int(2 * MICRON)))
            top.shapes(layer("group logic")).insert(mark)
            continue
        mark = box(cx - MARK_UM / 2, cy - MARK_UM / 2, cx + MARK_UM / 2, cy + MARK_UM / 2)
        top.shapes(layer("group frames")).insert(mark.enlarged(int(3 * MICRON)))
        top.shapes(layer(f"group {group['band']}")).insert(mark)
        label_x = cx + MARK_UM / 2 + 10
        if label_x + 5 * LABEL_UM > die[2]:
            label_x = cx - MARK_UM / 2 - 10 - 0.85 * LABEL_UM * len(name)
        write("labels", name, label_x, cy - LABEL_UM / 2, LABEL_UM)

    # Legend and title
    legend_x = die[2] + 50
    line_y = die[3] - 60
    step = 100
    write("labels", "spare groups by band", legend_x, line_y, LABEL_UM)
    for band in sorted({group["band"] for group in groups.values()} | {name for name, _, _ in bands} | {"port"}, key=band_order):
        line_y -= step
        full = sum(1 for group in groups.values() if group["band"] == band and group["kind"] == FULL)
        logic = sum(1 for group in groups.values() if group["band"] == band and group["kind"] == LOGIC)
        registers = [register for register in found["registers"] if register["band"] == band]
        farthest = max((register["distance"] for register in registers), default=0.0)
        top.shapes(layer(f"tint {band}")).insert(box(legend_x, line_y - 8, legend_x + 50, line_y + 42))
        top.shapes(layer(f"group {band}")).insert(box(legend_x + 10, line_y + 2, legend_x + 40, line_y + 32))
        write("labels", f"{band}, {full} full, {logic} logic-only", legend_x + 70, line_y + 12, LABEL_UM * 0.8)
        write("labels", f"{len(registers)} registers, farthest {farthest:.0f} um", legend_x + 70, line_y - 30, LABEL_UM * 0.7)
    line_y -= step * 1.4
    top.shapes(layer("group frames")).insert(box(legend_x + 11, line_y + 3, legend_x + 39, line_y + 31))
    top.shapes(layer("group logic")).insert(box(legend_x + 13, line_y + 5, legend_x + 37, line_y + 29))
    write("labels", "logic-only group", legend_x + 70, line_y, LABEL_UM * 0.8)
    line_y -= step
    top.shapes(layer("registers")).insert(box(legend_x + 20, line_y + 12, legend_x + 30, line_y + 22))
    write("labels", "register", legend_x + 70, line_y, LABEL_UM * 0.8)
    line_y -= step
    top.shapes(layer("memories")).insert(box(legend_x, line_y - 8, legend_x + 50, line_y + 42))
    write("labels", "memory", legend_x + 70, line_y, LABEL_UM * 0.8)
    line_y -= step
    top.shapes(layer("reach c0")).insert(db.Region(db.Polygon.ellipse(box(legend_x, line_y - 8, legend_x + 50, line_y + 42), 64))
                                         - db.Region(db.Polygon.ellipse(box(legend_x + 3, line_y - 5, legend_x + 47, line_y + 39), 64)))
    write("labels", "reach to the farthest", legend_x + 70, line_y, LABEL_UM * 0.8)
    write("labels", "register a group serves", legend_x + 70, line_y - 0.8 * LABEL_UM * 1.4, LABEL_UM * 0.8)
    write("labels", arguments.title, die[0], die[3] + 40, LABEL_UM * 1.2)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index_of = view.show_layout(layout, False)
    view.active_cellview_index = index_of
    view.select_cell(top.cell_index(), 0)

    def add_layer(name, colour, hollow=False, width=1):
        if name not in layers:
            return
        info = layout.get_info(layers[name])
        props = lay.LayerPropertiesNode()
        props.source = f"{info.layer}/{info.datatype}@1"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 1 if hollow else 0
        props.width = width
        view.insert_layer(view.end_layers(), props)

    for band in sorted(TINTS, key=band_order):
        add_layer(f"tint {band}", TINTS[band])
    add_layer("memories", 0xbdbdbd)
    add_layer("outline", 0x000000)
    add_layer("registers", 0x757575)
    for band in sorted(BAND_COLOURS, key=band_order):
        add_layer(f"reach {band}", BAND_COLOURS[band])
    add_layer("reach logic", LOGIC_COLOUR)
    add_layer("group frames", 0x000000)
    for band in sorted(BAND_COLOURS, key=band_order):
        add_layer(f"group {band}", BAND_COLOURS[band])
    add_layer("group logic", LOGIC_COLOUR)
    add_layer("labels", 0x000000)
    view.max_hier()

    window = db.DBox(die[0] - 30, die[1] - 30, die[2] + 880, die[3] + 120)
    view.zoom_box(window)
    width = int(round(arguments.height * window.width() / window.height()))
    view.save_image(arguments.output, width, arguments.height)
    logic = sum(1 for group in groups.values() if group["kind"] == LOGIC)
    print(f"spare picture: {len(groups) - logic} full and {logic} logic-only groups, {len(found['registers'])} registers and {memories} memories "
          f"drawn to {arguments.output} ({width} x {arguments.height} px)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
