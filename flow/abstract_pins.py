#!/usr/bin/env python3
"""Block abstract with room around its pins"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

# Layers that stay free for the chip's own grid
FREE_LAYERS = ("TopMetal2", "TopVia2")

# Drawing layers of the kit's GDS
GDS_LAYERS = {"Metal1": (8, 0), "Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0), "Metal5": (67, 0),
              "TopMetal1": (126, 0)}


# Largest spacing that each layer's rules can require, whatever the widths
# and run lengths
def read_spacing(path):
    text = re.sub(r"#.*", "", Path(path).read_text())
    spacing = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
        values = []
        for statement in body.split(";"):
            words = statement.split()
            if words and words[0] == "SPACING":
                values.append(float(words[1]))
            elif words and words[0] == "SPACINGTABLE":
                if words[1] != "PARALLELRUNLENGTH":
                    raise ValueError(f"{path}: cannot read the spacing table of {name}")
                for row in " ".join(words[2:]).split("WIDTH")[1:]:
                    values += [float(value) for value in row.split()[1:]]
        if values:
            spacing[name] = max(values)
    return spacing


# Read the pin shapes and the obstruction section of a one-macro LEF. Each
# pin shape comes with its pin's name and its line.
def read_abstract(lines):
    units = None
    pins = {}
    start = end = None
    pin = None
    layer = None
    for number, line in enumerate(lines):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[:2] == ["DATABASE", "MICRONS"]:
            units = int(words[2])
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "OBS":
            start = number
        elif words[0] == "END" and len(words) == 1 and start is not None and end is None:
            end = number
        elif words[0] == "END" and len(words) == 2 and pin is not None and words[1] == pin:
            pin = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("POLYGON", "PATH", "VIA") and (pin is not None or (start is not None and end is None)):
            raise ValueError(f"cannot read line {number + 1}: {line.strip()}")
        elif words[0] == "RECT" and pin is not None:
            if layer in FREE_LAYERS:
                raise ValueError(f"a pin has a shape on {layer}, line {number + 1}")
            pins.setdefault(layer, []).append({"box": [round(float(value) * units) for value in words[-4:]],
                                               "pin": pin, "line": number})
    if units is None or start is None or end is None:
        raise ValueError("no UNITS or no OBS section")
    return units, pins, start, end


# Read the obstruction rectangles of each layer, in the order given
def read_obstructions(lines):
    obstructions = {}
    layer = None
    for number, line in enumerate(lines):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
            obstructions.setdefault(layer, [])
        elif words[0] == "RECT":
            obstructions[layer].append(words[-4:])
        else:
            raise ValueError(f"cannot read an obstruction line: {line.strip()}")
    return obstructions


# The layout's own shapes on one layer, one by one and flat, that lie in a
# region, each cut to that region and split into rectangles
def own_rectangles(top, index, region):
    shapes = db.Region(top.begin_shapes_rec_touching(index, region.bbox()))
    shapes.merged_semantics = False
    rectangles = []
    for polygon in shapes.interacting(region).each():
        part = db.Region(polygon) & region
        for piece in part.each():
            for box in piece.decompose_trapezoids(db.Polygon.TD_htrapezoids):
                if not box.is_box():
                    raise ValueError(f"a piece of the block's metal is not a rectangle: {box}")
                rectangles.append(box.bbox())
    return rectangles


def microns(value, units):
    text = f"{value / units:.4f}".rstrip("0").rstrip(".")
    return "0" if text in ("", "-0") else text


def main():
    parser = argparse.ArgumentParser(description="Cut a block abstract's obstructions back around its pins.")
    parser.add_argument("--lef", required=True, help="abstract as the layout tool wrote it")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--gds", required=True, help="the block's merged layout")
    parser.add_argument("--top", default="rosefinch")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    spacing = read_spacing(args.tech_lef)
    lines = Path(args.lef).read_text().splitlines()
    try:
        units, pins, start, end = read_abstract(lines)
        obstructions = read_obstructions(lines[start + 1:end])
    except ValueError as error:
        print(f"abstract: {args.lef}: {error}", file=sys.stderr)
        return 1
    print(f"abstract: read {args.lef}, " + ", ".join(f"{len(shapes)} pin shapes on {layer}" for layer, shapes in pins.items()))
    added = {}

    layout = db.Layout()
    layout.read(args.gds)
    if not layout.has_cell(args.top) or abs(layout.dbu * units - 1) > 1e-9:
        print(f"abstract: {args.gds}: no cell {args.top}, or a unit other than the LEF's", file=sys.stderr)
        return 1
    top = layout.cell(args.top)

    # Cut each layer's obstruction back from the pins by the layer's largest
    # spacing, and write what is left as rectangles
    written = []
    for layer, rects in obstructions.items():
        if layer in FREE_LAYERS:
            print(f"abstract: {layer}: {len(rects)} obstructions left out, the layer stays free")
            continue
        if layer not in spacing:
            print(f"abstract: {args.tech_lef} has no spacing for {layer}", file=sys.stderr)
            return 1
        clearance = round(spacing[layer] * units)
        blocked = db.Region([db.Box(*[round(float(value) * units) for value in rect]) for rect in rects])
        keep_out = db.Region([db.Box(*shape["box"]) for shape in pins.get(layer, [])]).sized(clearance)
        left = blocked - keep_out

        # Obstruct again the block's own metal inside the cleared ring that
        # does not touch a pin, so that a chip wire in the ring can't reach
        # another net. Such metal may still be the pin's own net, joined on
        # another layer, and an obstruction is the safe view of it.
        if layer in GDS_LAYERS:
            index = layout.find_layer(*GDS_LAYERS[layer])
            metal = db.Region(top.begin_shapes_rec(index)).merged() if index is not None else db.Region()
            pin_shapes = db.Region([db.Box(*shape["box"]) for shape in pins.get(layer, [])])
            in_ring = (metal & blocked & keep_out).merged()
            foreign = in_ring.not_interacting(pin_shapes)
            left += foreign
            print(f"abstract: {layer}: {foreign.count()} shapes of the block's own metal in the cleared ring obstructed again")

            # Metal in the ring that touches a pin is the pin's own net, and
            # it becomes more of that pin's shape. As an obstruction it would
            # touch the pin, and a router would keep its wires a spacing off
            # the pin; as pin shape the router sees the metal as the pin's own,
            # may join its wire to it, and checks the same-net rules (notch,
            # minimum step) against it. Each rectangle is the layout's own
            # wire or via pad, cut where the ring ends.
            count = 0
            seen = {}
            for shape in pins.get(layer, []):
                own = in_ring.interacting(db.Region(db.Box(*shape["box"])))
                try:
                    rectangles = own_rectangles(top, index, own)
                except ValueError as error:
                    print(f"abstract: {layer}: {error}", file=sys.stderr)
                    return 1
                # Leave out what the pin shape or a larger rectangle holds
                known = seen.setdefault(shape["pin"], set())
                pin_box = db.Box(*shape["box"])
                rectangles = {box for box in rectangles if not (pin_box.contains(box.p1) and pin_box.contains(box.p2))}
                rectangles = sorted((box for box in rectangles if box not in known and not any(
                    holder != box and holder.contains(box.p1) and holder.contains(box.p2) for holder in rectangles)),
                    key=lambda box: (box.bottom, box.left, box.top, box.right))
                known.update(rectangles)
                added[shape["line"]] = rectangles
                count += len(rectangles)
            print(f"abstract: {layer}: {count} rectangles of the pins' own metal in the cleared ring added to "
                  f"{sum(1 for shape in pins.get(layer, []) if added[shape['line']])} pins")
        elif pins.get(layer):
            print(f"abstract: {layer}: pins on a layer without a GDS layer", file=sys.stderr)
            return 1
        left = left.merged()
        boxes = []
        for polygon in left.each():
            for piece in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
                if not piece.is_box():
                    print(f"abstract: {layer}: a piece of the obstruction is not a rectangle: {piece}", file=sys.stderr)
                    return 1
                boxes.append(piece.bbox())
        boxes.sort(key=lambda box: (box.bottom, box.left, box.top, box.right))
        if not boxes:
            print(f"abstract: {layer}: nothing left to obstruct")
            continue
        written.append(f"    LAYER {layer} ;")
        written += [f"     RECT  {microns(box.left, units)} {microns(box.bottom, units)} "
                    f"{microns(box.right, units)} {microns(box.top, units)} ;" for box in boxes]
        print(f"abstract: {layer}: {len(rects)} obstructions, {len(pins.get(layer, []))} pin shapes kept "
              f"{spacing[layer]:g} um clear, {len(boxes)} rectangles left")

    # Say below the writer's own stamp what was changed, and put each pin's
    # own metal after the pin shape that it touches
    note = ["# Obstructions cut back around the pins by each layer's largest spacing, the pins' own metal"
            " there added to their shapes, the block's other metal there obstructed again, TopMetal2 left free"]
    header = 1 if lines and lines[0].startswith("#") else 0
    pin_lines = []
    for number, line in enumerate(lines[header:start + 1], header):
        pin_lines.append(line)
        indent = line[:len(line) - len(line.lstrip())]
        pin_lines += [f"{indent}RECT  {microns(box.left, units)} {microns(box.bottom, units)} "
                      f"{microns(box.right, units)} {microns(box.top, units)} ;" for box in added.get(number, [])]
    output = lines[:header] + note + pin_lines + written + lines[end:]
    Path(args.output).write_text("\n".join(output) + "\n")
    print(f"abstract: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
