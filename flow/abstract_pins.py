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


# Read the pin shapes and the obstruction section of a one-macro LEF
def read_abstract(lines):
    units = None
    pins = {}
    start = end = None
    in_pin = False
    layer = None
    for number, line in enumerate(lines):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[:2] == ["DATABASE", "MICRONS"]:
            units = int(words[2])
        elif words[0] == "PIN":
            in_pin = True
        elif words[0] == "OBS":
            start = number
        elif words[0] == "END" and len(words) == 1 and start is not None and end is None:
            end = number
        elif words[0] == "END" and len(words) == 2 and in_pin:
            in_pin = False
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("POLYGON", "PATH", "VIA") and (in_pin or (start is not None and end is None)):
            raise ValueError(f"cannot read line {number + 1}: {line.strip()}")
        elif words[0] == "RECT" and in_pin:
            if layer in FREE_LAYERS:
                raise ValueError(f"a pin has a shape on {layer}, line {number + 1}")
            pins.setdefault(layer, []).append([round(float(value) * units) for value in words[-4:]])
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
        keep_out = db.Region([db.Box(*shape) for shape in pins.get(layer, [])]).sized(clearance)
        left = blocked - keep_out

        # Obstruct again the block's own metal inside the cleared ring that
        # does not touch a pin, so that a chip wire in the ring can't reach
        # another net. Metal that touches a pin is the pin's own net.
        if layer in GDS_LAYERS:
            index = layout.find_layer(*GDS_LAYERS[layer])
            metal = db.Region(top.begin_shapes_rec(index)).merged() if index is not None else db.Region()
            pin_shapes = db.Region([db.Box(*shape) for shape in pins.get(layer, [])])
            foreign = (metal & blocked & keep_out).merged().not_interacting(pin_shapes)
            left += foreign
            print(f"abstract: {layer}: {foreign.count()} shapes of the block's own metal in the cleared ring obstructed again")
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

    # Say below the writer's own stamp what was changed
    note = ["# Obstructions cut back around the pins by each layer's largest spacing, the block's other metal"
            " there obstructed again, TopMetal2 left free"]
    header = 1 if lines and lines[0].startswith("#") else 0
    output = lines[:header] + note + lines[header:start + 1] + written + lines[end:]
    Path(args.output).write_text("\n".join(output) + "\n")
    print(f"abstract: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
