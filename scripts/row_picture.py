# Picture of the routed row

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# Layers drawn, by GDS number, with colour, fill and the views that show them
LAYERS = [
    ("Activ", 1, 0, 0x707070, True, "full inset"),
    ("Metal3", 30, 0, 0x30c030, True, "inset"),
    ("Metal3 pins", 30, 2, 0x60ff60, True, "inset"),
    ("Margin cells", 255, 0, 0xffd000, True, "full"),
    ("TopMetal2", 134, 0, 0xff40ff, False, "full"),
    ("Block outlines", 254, 0, 0xffffff, False, "full inset"),
]


def style(view, shown):
    view.clear_layers()
    for name, number, datatype, colour, filled, views in LAYERS:
        if shown not in views.split():
            continue
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/{datatype}@1"
        node.name = name
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0 if filled else 1
        node.width = 3 if name == "Block outlines" else 2 if name == "TopMetal2" else 1
        view.insert_layer(view.end_layers(), node)


def render(view, box, width, height):
    view.zoom_box(box)
    return view.get_pixels_with_options(width, height, 0, 1, 0.0, db.DBox())


def main():
    parser = argparse.ArgumentParser(description="Draw the row with its block outlines, one bus join and the margins' cells.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--block", default="rosefinch", help="cell name of the block")
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=1600)
    arguments = parser.parse_args()

    print(f"picture: reading {arguments.gds}", flush=True)
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    blocks = sorted((instance.dbbox() for instance in top.each_inst() if instance.cell.name == arguments.block),
                    key=lambda box: box.left)
    if len(blocks) != 4:
        print(f"picture: found {len(blocks)} instances of {arguments.block}, not 4")
        return 1
    die = top.dbbox()
    height = round(arguments.width * die.height() / die.width())
    print(f"picture: die {die.width():.2f} x {die.height():.2f} um, blocks at x = "
          + ", ".join(f"{box.left:.2f}" for box in blocks), flush=True)

    # Take the join of blocks 0 and 1 at the lowest bus pin
    join_x = blocks[1].left
    pins = db.Region(top.begin_shapes_rec(layout.find_layer(30, 2)))
    near = pins & db.Region(db.DBox(join_x - 1.0, blocks[1].bottom, join_x + 1.0, blocks[1].top).to_itype(layout.dbu))
    if near.is_empty():
        print("picture: no bus pin at the join of blocks 0 and 1")
        return 1
    join_y = near.bbox().bottom * layout.dbu + 4.0
    window = db.DBox(join_x - 8.0, join_y - 6.0, join_x + 8.0, join_y + 6.0)
    print(f"picture: join window {window}", flush=True)

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(arguments.gds, True)
    view.max_hier()

    # Mark the row's own cells, which are too small to see at this scale
    shown = view.cellview(0).layout()
    shown_top = shown.top_cell()
    marks = shown.layer(255, 0)
    outlines = shown.layer(254, 0)
    for box in blocks:
        shown_top.shapes(outlines).insert(box)
    count = 0
    for instance in shown_top.each_inst():
        name = instance.cell.name
        if name == arguments.block or name.upper().startswith("VIA") or name.startswith("sg13g2_fill"):
            continue
        shown_top.shapes(marks).insert(instance.dbbox().enlarged(3.0, 3.0))
        count += 1
    print(f"picture: {count} cells of the row marked", flush=True)

    style(view, "inset")
    inset_width = arguments.width // 3
    inset = render(view, window, inset_width, round(inset_width * window.height() / window.width()))

    style(view, "full")
    full = render(view, die.enlarged(10.0, 10.0), arguments.width, height)

    # Copy the join into the north-east corner of the full view, framed
    left = arguments.width - inset.width() - 8
    for y in range(inset.height() + 4):
        for x in range(inset.width() + 4):
            edge = x < 2 or y < 2 or x >= inset.width() + 2 or y >= inset.height() + 2
            colour = 0xffffffff if edge else inset.pixel(x - 2, y - 2)
            full.set_pixel(left + x - 2, 6 + y, colour)
    full.write_png(arguments.output)
    print(f"picture: wrote {arguments.output}, {full.width()} x {full.height()} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
