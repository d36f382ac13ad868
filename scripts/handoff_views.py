#!/usr/bin/env python3
"""Hand-off view checks"""

import argparse
import functools
import json
import math
import re
import sys
from collections import Counter
from pathlib import Path

import klayout.db

# DEF orientations as they turn a pin's shape about its origin
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
TOLERANCE = 0.0005
SUPPLIES = ("POWER", "GROUND")

# Drawing layers of the kit's GDS, as the abstract is made from them
GDS_LAYERS = {"Metal1": (8, 0), "Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0), "Metal5": (67, 0),
              "TopMetal1": (126, 0), "TopMetal2": (134, 0)}

# Cell names of the block and the row, which --block and --row set for
# another product
BLOCK = "rosefinch"
ROW = "rosefinch_row"


class Checks:
    def __init__(self):
        self.items = []

    # Record one result and print it
    def add(self, name, passed, text, note=False):
        status = "note" if note else ("pass" if passed else "FAIL")
        self.items.append({"name": name, "status": status, "text": text})
        print(f"  {status:4}  {name}  {text}", flush=True)

    def failed(self):
        return [item for item in self.items if item["status"] == "FAIL"]


# Read a file's lines without the writer's stamp
def unstamped(path):
    lines = Path(path).read_text().splitlines()
    if lines and "generated-by:" in lines[0]:
        lines = lines[1:]
    return lines


# Read the die, the pins and the component masters of a DEF
def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    pins = {}
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    for entry in section.split("\n    - ")[1:]:
        use = re.search(r"\+ USE (\w+)", entry)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        origin_x, origin_y = int(place.group(1)), int(place.group(2))
        turn = ORIENTATIONS[place.group(3)]
        shapes = []
        for layer, *corners in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            first = turn(int(corners[0]), int(corners[1]))
            second = turn(int(corners[2]), int(corners[3]))
            shapes.append((layer, [(origin_x + min(first[0], second[0])) / units,
                                   (origin_y + min(first[1], second[1])) / units,
                                   (origin_x + max(first[0], second[0])) / units,
                                   (origin_y + max(first[1], second[1])) / units]))
        pins[entry.split()[0]] = {"use": use.group(1) if use else "SIGNAL",
                                  "direction": direction.group(1) if direction else "", "shapes": shapes}
    section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    counts = Counter(re.findall(r"^\s*- \S+ (\S+)", section, re.M))
    return {"die": die, "pins": pins, "masters": set(counts), "counts": counts}


# Read the size, pins and obstructions of a LEF that holds one macro
def read_lef(path):
    macro = {"name": None, "size": None, "origin": [0.0, 0.0], "pins": {}, "obstructions": [], "units": None,
             "unread": []}
    pin = None
    layer = None
    in_obstructions = False
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "DATABASE" and words[1] == "MICRONS":
            macro["units"] = int(words[2])
        elif words[0] == "MACRO":
            macro["name"] = words[1]
        elif words[0] == "SIZE":
            macro["size"] = [float(words[1]), float(words[3])]
        elif words[0] == "ORIGIN":
            macro["origin"] = [float(words[1]), float(words[2])]
        elif words[0] == "PIN":
            pin = {"direction": "", "use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in macro["pins"]:
            pin = None
        elif words[0] == "OBS":
            in_obstructions = True
        elif words[0] == "END" and in_obstructions and len(words) == 1:
            in_obstructions = False
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = [float(value) for value in words[-4:]]
            if in_obstructions:
                macro["obstructions"].append((layer, rect))
            elif pin is not None:
                pin["shapes"].append((layer, rect))
        elif words[0] in ("POLYGON", "PATH", "VIA") and (in_obstructions or pin is not None):
            macro["unread"].append(line.strip())
    return macro


# Read each layer's spacing rules from a technology LEF, as the plain minimum
# and the largest value that any width and run length can require
def read_spacing(path):
    text = re.sub(r"#.*", "", Path(path).read_text())
    rules = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
        values = []
        for statement in body.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] == "SPACING":
                values.append(float(words[1]))
            elif words[0] == "SPACINGTABLE":
                if words[1] != "PARALLELRUNLENGTH":
                    raise ValueError(f"{path}: the spacing table of {name} is not a parallel run length table")
                for row in " ".join(words[2:]).split("WIDTH")[1:]:
                    values += [float(value) for value in row.split()[1:]]
        if values:
            rules[name] = (min(values), max(values))
    if not rules:
        raise ValueError(f"{path}: no spacing rules")
    return list(re.findall(r"^LAYER\s+(\S+)\s*$", text, re.M)), rules


# Distance between two rectangles, zero where they touch or overlap
def gap(first, second):
    return math.hypot(max(second[0] - first[2], first[0] - second[2], 0),
                      max(second[1] - first[3], first[1] - second[3], 0))


# Check on each layer that no obstruction overlaps a pin shape that the
# layout places or comes nearer to it than the layer's minimum spacing. The
# cut-back leaves the largest spacing, and the block's other metal in that
# ring stands at least the minimum away. A pin's further shapes, its own
# metal in the ring, end at the obstruction where that metal runs on.
def check_clearance(checks, lef, technology, record):
    units = lef["units"] or 0
    pins = {}
    for pin in lef["pins"].values():
        for layer, rect in pin.get("placed", pin["shapes"]):
            pins.setdefault(layer, []).append([round(value * units) for value in rect])
    obstructions = {}
    for layer, rect in lef["obstructions"]:
        obstructions.setdefault(layer, []).append([round(value * units) for value in rect])
    checks.add("lef/geometry", units > 0 and not lef["unread"],
               f"{units} database units per micron, {len(lef['unread'])} pin or obstruction shapes not read"
               + (f": {lef['unread'][0]}" if lef["unread"] else ""))
    layers = sorted(set(pins) | set(obstructions))
    if technology is None:
        checks.add("lef/clearance", False, "no technology LEF given, so the clearance to the pins cannot be checked")
        return
    order, rules = technology
    layers.sort(key=lambda layer: order.index(layer) if layer in order else len(order))
    for layer in layers:
        shapes = pins.get(layer, [])
        blocked = obstructions.get(layer, [])
        if layer not in rules:
            checks.add(f"lef/clearance/{layer}", False, "the technology LEF has no spacing rule for this layer")
            continue
        minimum, largest = rules[layer]
        limit = round(minimum * units)
        near = 0
        nearest = None
        for shape in shapes:
            for rect in blocked:
                distance = gap(shape, rect)
                nearest = distance if nearest is None else min(nearest, distance)
                near += distance < limit
        record["clearance"][layer] = {"pin_shapes": len(shapes), "obstructions": len(blocked), "rule_um": minimum,
                                      "too_near": near,
                                      "nearest_um": None if nearest is None else round(nearest / units, 4)}
        checks.add(f"lef/clearance/{layer}", near == 0,
                   f"{len(shapes)} pin shapes, {len(blocked)} obstruction rectangles, {near} pairs nearer than "
                   f"{minimum:g} um (the layer's minimum spacing)" +
                   ("" if nearest is None else f", nearest {nearest / units:.3f} um"))


def same_rect(first, second):
    return all(abs(x - y) <= TOLERANCE for x, y in zip(first, second))


# Tell whether two lists of shapes hold the same shapes
def same_shapes(shapes, others):
    return len(shapes) == len(others) and all(
        any(layer == other_layer and same_rect(rect, other) for other_layer, other in others)
        for layer, rect in shapes)


# Split a pin's shapes in the abstract into those that the layout places and
# the further ones, which must be the pin's own metal (see check_ring)
def split_shapes(shapes, layout_shapes):
    placed, further = [], []
    for layer, rect in shapes:
        known = any(layer == other_layer and same_rect(rect, other) for other_layer, other in layout_shapes)
        (placed if known else further).append((layer, rect))
    return placed, further


@functools.lru_cache(maxsize=2)
def read_block_gds(path):
    layout = klayout.db.Layout()
    layout.read(str(path))
    return layout


def boxes(rects, units):
    return klayout.db.Region([klayout.db.Box(*[round(value * units) for value in rect]) for rect in rects])


# Check on each metal layer that the block's own metal, of any net, the pin's
# own net included, lies under a pin shape or an obstruction wherever the
# abstract leaves the layer free, which is in the rings cut free around the
# pins. A router sees nothing else of the block there, and a wire run beside
# hidden metal can come too near it or leave a notch. Each pin shape must also
# lie on the block's metal and join its pin's placed shape. The GDS is read
# as the abstract reads it: the drawing layers, flat and merged.
def check_ring(checks, lef, gds_path, technology, record):
    units = lef["units"] or 0
    name = lef["name"] or "none"
    if gds_path is None or not Path(gds_path).is_file():
        checks.add("lef/ring", False, f"no block GDS {'given' if gds_path is None else 'at ' + str(gds_path)}, "
                   "so the metal in the pins' free rings cannot be checked")
        return
    layout = read_block_gds(str(gds_path))
    if not layout.has_cell(name) or units <= 0 or abs(layout.dbu * units - 1) > 1e-9 or lef["size"] is None:
        checks.add("lef/ring", False, f"{gds_path} has no cell {name}, or a unit other than the abstract's, "
                   "or the abstract has no SIZE")
        return
    if technology is None:
        checks.add("lef/ring", False, "no technology LEF given, so the pins' free rings cannot be drawn")
        return
    top = layout.cell(name)
    _, rules = technology
    outline = klayout.db.Region(klayout.db.Box(0, 0, round(lef["size"][0] * units), round(lef["size"][1] * units)))
    unmapped = sorted(({layer for layer, _ in lef["obstructions"]} |
                       {layer for pin in lef["pins"].values() for layer, _ in pin["shapes"]}) - set(GDS_LAYERS))
    if unmapped:
        checks.add("lef/ring", False, f"no GDS layer to check {', '.join(unmapped)} against")
    for layer, (number, datatype) in GDS_LAYERS.items():
        shapes = [rect for pin in lef["pins"].values() for shape_layer, rect in pin["shapes"] if shape_layer == layer]
        placed = [rect for pin in lef["pins"].values() for shape_layer, rect in pin.get("placed", pin["shapes"])
                  if shape_layer == layer]
        pins = boxes(shapes, units)
        obstructed = boxes([rect for shape_layer, rect in lef["obstructions"] if shape_layer == layer], units)
        free = outline - obstructed - pins
        index = layout.find_layer(number, datatype)
        hidden = klayout.db.Region()
        off = klayout.db.Region()
        if index is not None and not free.is_empty():
            shapes_there = top.begin_shapes_rec(index)
            shapes_there.region = free
            hidden = (klayout.db.Region(shapes_there) & free).merged()
        if index is not None and not pins.is_empty():
            shapes_there = top.begin_shapes_rec(index)
            shapes_there.region = pins
            off = pins - klayout.db.Region(shapes_there)
        elif index is None:
            off = pins
        largest = round(rules[layer][1] * units) if layer in rules else 0
        rings = boxes(placed, units).sized(largest)
        own = hidden.interacting(pins)
        near = hidden.overlapping(rings)

        # Every pin shape joins the pin's placed shape, through the pin's own shapes
        apart = 0
        for pin in lef["pins"].values():
            mine = [rect for shape_layer, rect in pin["shapes"] if shape_layer == layer]
            if mine:
                anchor = boxes([rect for shape_layer, rect in pin.get("placed", pin["shapes"])
                                if shape_layer == layer], units)
                apart += boxes(mine, units).merged().not_interacting(anchor).count()
        first = ""
        if not hidden.is_empty():
            box = next(hidden.each()).bbox()
            first = f", one at ({box.left / units:g}, {box.bottom / units:g}) um"
        record["ring"][layer] = {"hidden": hidden.count(), "hidden_own_net": own.count(),
                                 "hidden_in_rings": near.count(), "further_pin_shapes": len(shapes) - len(placed),
                                 "off_metal": off.count(), "apart": apart}
        checks.add(f"lef/ring/{layer}", hidden.is_empty() and off.is_empty() and apart == 0,
                   f"{hidden.count()} pieces of the block's metal shown neither as pin shape nor as obstruction, "
                   f"{own.count()} of them touching a pin (its own net), {near.count()} in the pins' free rings"
                   f"{first}; {len(shapes) - len(placed)} further pin shapes, "
                   f"{off.count()} pin shapes off the block's metal, {apart} apart from their pin's placed shape")


# Find the edge that a pin touches and its offset along that edge
def edge_of(rect, width, height):
    if abs(rect[0]) <= TOLERANCE:
        return "west", (rect[1] + rect[3]) / 2
    if abs(rect[2] - width) <= TOLERANCE:
        return "east", (rect[1] + rect[3]) / 2
    if abs(rect[1]) <= TOLERANCE:
        return "south", (rect[0] + rect[2]) / 2
    if abs(rect[3] - height) <= TOLERANCE:
        return "north", (rect[0] + rect[2]) / 2
    return "inside", None


def check_lef(checks, lef_path, layout, technology, gds_path):
    lef = read_lef(lef_path)
    width = layout["die"][2] - layout["die"][0]
    height = layout["die"][3] - layout["die"][1]
    record = {"outline_um": lef["size"], "pins": [], "supply": {}, "obstructions": {}, "clearance": {}, "ring": {}}

    # Outline
    size = lef["size"] or [0.0, 0.0]
    checks.add("lef/outline", same_rect(size, [width, height]) and layout["die"][:2] == [0.0, 0.0]
               and lef["origin"] == [0.0, 0.0],
               f"SIZE {size[0]} BY {size[1]} um, layout die {width} x {height} um")

    # Signal pins with the layout's shapes, and maybe more of their own metal
    signal = {name for name, pin in layout["pins"].items() if pin["use"] not in SUPPLIES}
    lef_signal = {name for name, pin in lef["pins"].items() if pin["use"] not in SUPPLIES}
    missing = sorted(signal - lef_signal)
    extra = sorted(lef_signal - signal)
    for name, pin in lef["pins"].items():
        pin["placed"], pin["further"] = split_shapes(pin["shapes"], layout["pins"].get(name, {"shapes": []})["shapes"])
    moved = [name for name in sorted(signal & lef_signal)
             if not same_shapes(lef["pins"][name]["placed"], layout["pins"][name]["shapes"])]
    further = sum(len(lef["pins"][name]["further"]) for name in lef_signal)
    for name in sorted(lef_signal):
        pin = lef["pins"][name]
        for layer, rect in pin["placed"]:
            edge, offset = edge_of(rect, width, height)
            record["pins"].append({"name": name, "direction": pin["direction"], "layer": layer, "edge": edge,
                                   "offset_um": None if offset is None else round(offset, 4), "rect_um": rect})
    odd = missing + extra + moved
    checks.add("lef/pins", not odd,
               f"{len(lef_signal)} signal pins, {len(missing)} missing, {len(extra)} not in the layout, "
               f"{len(moved)} without the layout's shapes" + (f": {', '.join(odd[:5])}" if odd else "") +
               f"; {further} further shapes of the pins' own metal on "
               f"{sum(1 for name in lef_signal if lef['pins'][name]['further'])} pins")

    # Pin edges: buses west and east at equal offsets, the rest south
    by_name = {pin["name"]: pin for pin in record["pins"]}
    counts = {}
    unpaired = []
    misplaced = []
    for pin in record["pins"]:
        key = f"{pin['edge']} {pin['layer']}"
        counts[key] = counts.get(key, 0) + 1
        match = re.match(r"(pix|res)_(in|out)\[(\d+)\]$", pin["name"])
        if not match:
            if pin["edge"] != "south":
                misplaced.append(pin["name"])
            continue
        if pin["edge"] != ("west" if match.group(2) == "in" else "east"):
            misplaced.append(pin["name"])
        if match.group(2) == "in":
            partner = by_name.get(f"{match.group(1)}_out[{match.group(3)}]")
            if partner is None or partner["layer"] != pin["layer"] or partner["offset_um"] is None \
                    or pin["offset_um"] is None or abs(partner["offset_um"] - pin["offset_um"]) > TOLERANCE:
                unpaired.append(pin["name"])
    checks.add("lef/pin_edges", not unpaired and not misplaced,
               ", ".join(f"{count} {key}" for key, count in sorted(counts.items())) +
               f"; {len(unpaired)} bus inputs without an output at the same offset, {len(misplaced)} on another edge")

    # Supply pins on TopMetal1, with the layout's stripes
    for name, use in zip(("VDD", "VSS"), SUPPLIES):
        pin = lef["pins"].get(name, {"use": "none", "shapes": [], "placed": [], "further": []})
        layers = sorted({layer for layer, _ in pin["shapes"]})
        matched = same_shapes(pin["placed"], layout["pins"].get(name, {"shapes": []})["shapes"])
        record["supply"][name] = {"use": pin["use"], "layers": layers,
                                  "stripes_um": [rect for _, rect in pin["placed"]]}
        checks.add(f"lef/supply/{name}", pin["use"] == use and layers == ["TopMetal1"] and matched,
                   f"USE {pin['use']}, {len(pin['placed'])} stripes on {', '.join(layers) or 'no layer'}, "
                   f"{'as' if matched else 'not as'} in the layout, {len(pin['further'])} further shapes")

    # Obstructions, none on TopMetal2 or its via and all inside the outline
    for layer, rect in lef["obstructions"]:
        record["obstructions"].setdefault(layer, []).append(rect)
    top = [layer for layer, _ in lef["obstructions"] if layer in ("TopMetal2", "TopVia2")]
    top += [layer for pin in lef["pins"].values() for layer, _ in pin["shapes"] if layer in ("TopMetal2", "TopVia2")]
    outside = [layer for layer, rect in lef["obstructions"] if rect[0] < -TOLERANCE or rect[1] < -TOLERANCE
               or rect[2] > width + TOLERANCE or rect[3] > height + TOLERANCE]
    per_layer = ", ".join(f"{len(rects)} on {layer}" for layer, rects in record["obstructions"].items())
    checks.add("lef/obstructions", not top and not outside,
               f"{per_layer or 'none'}; {len(top)} shapes on TopMetal2 or TopVia2, "
               f"{len(outside)} outside the outline")

    # Room around every pin on its own layer, and the block's metal there
    check_clearance(checks, lef, technology, record)
    check_ring(checks, lef, gds_path, technology, record)
    return lef, record


def check_liberty(checks, path, corner, lef):
    text = Path(path).read_text()
    library = re.search(r"^\s*library\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    cell = re.search(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    pins = set(re.findall(r"^\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", text, re.M))
    supplies = set(re.findall(r"^\s*pg_pin\s*\(\s*\"?([^\")]+)\"?\s*\)", text, re.M))
    signal = {name for name, pin in lef["pins"].items() if pin["use"] not in SUPPLIES}
    expected = {"slow": 1.08, "typ": 1.20, "fast": 1.32}[corner]
    library_name = library.group(1) if library else "none"
    cell_name = cell.group(1) if cell else "none"
    volts = float(voltage.group(1)) if voltage else 0.0
    checks.add(f"liberty/{corner}",
               library_name == f"{BLOCK}_{corner}" and cell_name == BLOCK and abs(volts - expected) < 1e-6
               and pins == signal and supplies == {"VDD", "VSS"},
               f"library {library_name}, cell {cell_name}, {volts:.2f} V, {len(pins)} pins "
               f"({len(signal ^ pins)} unlike the abstract), supplies {', '.join(sorted(supplies)) or 'none'}")
    area = re.search(r"^\s*area\s*:\s*([\d.]+)", text, re.M)
    outline = lef["size"][0] * lef["size"][1] if lef["size"] else 0.0
    if area and abs(float(area.group(1)) - outline) > 1.0:
        checks.add(f"liberty/{corner}/area", True,
                   f"area {float(area.group(1)):,.0f} um2, where the outline has {outline:,.0f} um2", note=True)


# Count a cell's shapes through its hierarchy, up to a limit if one is given
def shape_count(layout, cell, limit=None):
    count = 0
    for index in layout.layer_indexes():
        shapes = cell.begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            if limit is not None and count >= limit:
                return count
            shapes.next()
    return count


def check_gds(checks, name, path, design, top):
    layout = klayout.db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    die = klayout.db.DBox(*design["die"])
    extent = layout.cell(top).dbbox() if layout.has_cell(top) else klayout.db.DBox()
    # Allow half a database unit, since the die in microns need not be exact
    # in binary floating point
    tolerance = layout.dbu / 2
    allowed = klayout.db.DBox(die.left - tolerance, die.bottom - tolerance, die.right + tolerance, die.top + tolerance)
    checks.add(f"gds/{name}/top", tops == [top] and extent.inside(allowed),
               f"top cells {', '.join(tops)}, extent {extent} within the die {die}")

    # Every master must come with its own layout, not as an empty cell
    empty = [master for master in sorted(design["masters"])
             if not layout.has_cell(master) or shape_count(layout, layout.cell(master), limit=1) == 0]
    checks.add(f"gds/{name}/masters", not empty,
               f"{len(design['masters'])} masters of the layout, {len(empty)} without shapes" +
               (f": {', '.join(empty[:8])}" if empty else ""))
    return layout


# Sum up a cell's own shapes, instances and child cells
def own_content(layout, cell):
    shapes = {str(layout.get_info(index)): cell.shapes(index).size() for index in layout.layer_indexes()
              if cell.shapes(index).size()}
    children = sorted(re.sub(r"\$\d+$", "", layout.cell(index).name) for index in cell.each_child_cell())
    return {"shapes": shapes, "instances": cell.child_instances(), "children": children}


# Map every cell under a top by its name without a merge suffix
def hierarchy(layout, top):
    if not layout.has_cell(top):
        return {}
    cell = layout.cell(top)
    found = {top: cell}
    for index in cell.called_cells():
        found[re.sub(r"\$\d+$", "", layout.cell(index).name)] = layout.cell(index)
    return found


# List a cell's child instances by name without a merge suffix and placement
def placements(layout, cell):
    found = []
    for instance in cell.each_inst():
        array = (instance.na, instance.nb, str(instance.da), str(instance.db)) if instance.is_regular_array() else ()
        found.append((re.sub(r"\$\d+$", "", instance.cell.name), str(instance.dcplx_trans), array))
    return found


# Compare two cells by their own merged shapes and the set of their child
# placements, and count the placements that stand twice
def compare_cell(layout, cell, other_layout, other):
    mine = placements(layout, cell)
    theirs = placements(other_layout, other)
    same = set(mine) == set(theirs)
    shapes_over = 0
    for index in layout.layer_indexes():
        other_index = other_layout.find_layer(layout.get_info(index))
        shapes = klayout.db.Region(cell.shapes(index))
        other_shapes = klayout.db.Region(other.shapes(other_index)) if other_index is not None else klayout.db.Region()
        same = same and (shapes ^ other_shapes).is_empty()
        shapes_over += other_shapes.count() - shapes.count()
    return same, len(theirs) - len(set(theirs)) - (len(mine) - len(set(mine))), shapes_over


# Count how often each cell stands in the flat layout under a top
def flat_counts(layout, top):
    counts = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = counts.get(index, 0)
        if not count:
            continue
        for instance in layout.cell(index).each_inst():
            counts[instance.cell_index] = counts.get(instance.cell_index, 0) + count * instance.size()
    return {layout.cell(index).name: count for index, count in counts.items()}


# Count a cell's placements and shapes that stand more than once, taking a
# cell under a merge suffix for the cell it copies
def repeats(layout, cell):
    placed = Counter(placements(layout, cell))
    drawn = Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            drawn[(info.layer, info.datatype, str(shape))] += 1
    return (sum(count - 1 for count in placed.values()), sum(count - 1 for count in drawn.values()),
            [key for key, count in placed.items() if count > 1])


# Check the row's GDS against the row and block DEFs: the blocks, their SRAMs
# and every other cell placed as often as the DEFs place them, and no cell
# placed or drawn twice at one spot beyond what the kit's own layouts do
def check_row_cells(checks, layout, row, block, macros, kit):
    if not layout.has_cell(ROW):
        checks.add(f"gds/{ROW}/cells", False, f"no {ROW} cell to count from")
        return
    counts = flat_counts(layout, layout.cell(ROW))
    blocks = row["counts"].get(BLOCK, 0)

    # Blocks and the SRAMs in each
    memories = {master: count for master, count in sorted(block["counts"].items()) if master in macros}
    held = Counter()
    if layout.has_cell(BLOCK):
        held = Counter(name for name, _, _ in placements(layout, layout.cell(BLOCK)) if name in macros)
    checks.add(f"gds/{ROW}/blocks",
               blocks > 0 and counts.get(BLOCK, 0) == blocks and bool(memories) and dict(held) == memories,
               f"{counts.get(BLOCK, 0)} {BLOCK} in the row ({blocks} in the row DEF), "
               f"{sum(held.values())} SRAMs in each ({sum(memories.values())} in the block DEF: "
               + ", ".join(f"{count} {master}" for master, count in memories.items()) + "), "
               + ", ".join(f"{counts.get(master, 0)} {master}" for master in memories) + " in the row")

    # Every cell of both DEFs, as often as they place it
    expected = Counter(row["counts"])
    for master, count in block["counts"].items():
        expected[master] += blocks * count
    wrong = [f"{master} {counts.get(master, 0)} for {count}" for master, count in sorted(expected.items())
             if counts.get(master, 0) != count]
    found = sum(counts.get(master, 0) for master in expected)
    checks.add(f"gds/{ROW}/cells", not wrong,
               f"{len(expected)} masters, {sum(expected.values()):,} placements in the DEFs "
               f"({sum(row['counts'].values()):,} in the row, {blocks} x {sum(block['counts'].values()):,} in the blocks), "
               f"{found:,} in the GDS, {len(wrong)} masters placed otherwise" + (f": {', '.join(wrong[:5])}" if wrong else ""))

    # Every cell once by name, and no placement or shape twice at one spot
    # beyond the kit's own. The kit's 2P SRAM places a few cells twice.
    suffixed = sorted(name for name in counts if re.search(r"\$\d+$", name))
    reference = {}
    for kit_layout in kit:
        for cell in kit_layout.each_cell():
            reference.setdefault(cell.name, (kit_layout, cell))
    totals = Counter()
    beyond = []
    for name in sorted(counts):
        placed, drawn, doubled = repeats(layout, layout.cell(name))
        kit_placed, kit_drawn = 0, 0
        base = re.sub(r"\$\d+$", "", name)
        if base in reference:
            kit_placed, kit_drawn, _ = repeats(*reference[base])
        totals.update(placed=placed, drawn=drawn, kit_placed=min(placed, kit_placed), kit_drawn=min(drawn, kit_drawn))
        if placed > kit_placed or drawn > kit_drawn:
            beyond.append((kit_placed - placed, name, f"{name} ({placed - kit_placed} placements" +
                           (f" such as {doubled[0][0]} at {doubled[0][1]}" if doubled and placed > kit_placed else "")
                           + f", {drawn - kit_drawn} shapes)"))
    beyond = [text for _, _, text in sorted(beyond)]
    checks.add(f"gds/{ROW}/once", bool(kit) and not suffixed and not beyond,
               f"{len(counts)} cells under the top, {len(suffixed)} under a merge suffix, "
               f"{totals['placed']} placements and {totals['drawn']} shapes repeated at one spot, "
               f"{totals['kit_placed']} and {totals['kit_drawn']} of them as in the kit's layouts, "
               f"{len(beyond)} cells with more" + (f": {'; '.join(beyond[:4])}" if beyond else "")
               + ("" if kit else "; no kit GDS given to compare with"))


# List the instance statements of a netlist
def instances(path):
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
    text = re.sub(r"//.*", "", Path(path).read_text())
    return text[:text.index(";")], [statement for statement in text.split(";")
                                    if statement.split() and statement.split()[0] not in keywords
                                    and "(" in statement]


def check_supplied_netlist(checks, name, path, plain):
    header, statements = instances(path)
    unsupplied = [statement.split()[1] for statement in statements
                  if "(VDD)" not in statement.replace(" ", "") or "(VSS)" not in statement.replace(" ", "")]
    plain_count = len(instances(plain)[1])
    ports = "VDD" in header and "VSS" in header
    checks.add(f"netlist/{name}/supplies", ports and not unsupplied and len(statements) == plain_count,
               f"{len(statements)} instances, {len(unsupplied)} without VDD and VSS, {plain_count} in the netlist "
               f"without supplies, VDD and VSS {'among' if ports else 'not among'} the ports")


def read_layout(path):
    layout = klayout.db.Layout()
    layout.read(str(path))
    return layout


# Put the obstruction of the whole outline back on one layer of an abstract
def damage_lef(source, target, layer):
    lef = read_lef(source)
    lines = Path(source).read_text().splitlines()
    start = next(number for number, line in enumerate(lines) if line.strip() == "OBS")
    end = next(number for number in range(start, len(lines)) if lines[number].strip() == "END")
    kept = []
    skipping = False
    for line in lines[start + 1:end]:
        words = line.replace(";", " ").split()
        if words and words[0] == "LAYER":
            skipping = words[1] == layer
        if not skipping:
            kept.append(line)
    outline = f"     RECT  0 0 {lef['size'][0]:g} {lef['size'][1]:g} ;"
    lines[start + 1:end] = [f"    LAYER {layer} ;", outline] + kept
    Path(target).write_text("\n".join(lines) + "\n")
    print(f"self-test: wrote {target}, the whole outline obstructed on {layer}", flush=True)


# Leave out the further shapes of the first pin that has some, so that its own
# metal in the free ring is no longer shown
def damage_lef_own(source, target, block):
    lines = Path(source).read_text().splitlines()
    pins = read_lef(source)["pins"]
    name = next((name for name, pin in pins.items()
                 if split_shapes(pin["shapes"], block["pins"].get(name, {"shapes": []})["shapes"])[1]), None)
    if name is None:
        raise ValueError(f"{source}: no pin has shapes beyond the layout's")
    layout_shapes = block["pins"][name]["shapes"]
    further = split_shapes(pins[name]["shapes"], layout_shapes)[1]
    kept = []
    pin = layer = None
    dropped = 0
    for line in lines:
        words = line.replace(";", " ").split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == pin:
            pin = None
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and pin == name and not any(
                layer == other_layer and same_rect([float(value) for value in words[-4:]], other)
                for other_layer, other in layout_shapes):
            dropped += 1
            continue
        kept.append(line)
    Path(target).write_text("\n".join(kept) + "\n")
    print(f"self-test: wrote {target}, {dropped} shapes of {name}'s own metal on {further[0][0]} left out", flush=True)
    return further[0][0]


# Leave out every obstruction rectangle that lies wholly inside the pins'
# free rings, which is the block's other metal obstructed there again
def damage_lef_other(source, target, block, technology):
    lef = read_lef(source)
    units = lef["units"]
    _, rules = technology
    rings = {}
    for pin in block["pins"].values():
        for layer, rect in pin["shapes"]:
            rings.setdefault(layer, klayout.db.Region())
            rings[layer] += boxes([rect], units).sized(round(rules[layer][1] * units))
    lines = Path(source).read_text().splitlines()
    start = next(number for number, line in enumerate(lines) if line.strip() == "OBS")
    end = next(number for number in range(start, len(lines)) if lines[number].strip() == "END")
    kept = []
    layer = None
    dropped = Counter()
    for line in lines[start + 1:end]:
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer in rings and \
                (boxes([[float(value) for value in words[-4:]]], units) - rings[layer]).is_empty():
            dropped[layer] += 1
            continue
        kept.append(line)
    if not dropped:
        raise ValueError(f"{source}: no obstruction lies inside the pins' free rings")
    lines[start + 1:end] = kept
    Path(target).write_text("\n".join(lines) + "\n")
    print(f"self-test: wrote {target}, the obstructions inside the pins' free rings left out: "
          + ", ".join(f"{count} on {layer}" for layer, count in dropped.items()), flush=True)
    return next(iter(dropped))


# Place one SRAM of the block a second time at the same spot
def damage_gds(source, target, macros):
    layout = read_layout(source)
    block = layout.cell(BLOCK)
    memory = next(instance for instance in block.each_inst() if instance.cell.name in macros)
    name, place = memory.cell.name, str(memory.dcplx_trans)
    block.insert(memory.cell_inst)
    options = klayout.db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(str(target), options)
    print(f"self-test: wrote {target}, {name} placed twice at {place}", flush=True)


def check_abstract(path, block, technology, gds_path):
    checks = Checks()
    print(f"handoff views: abstract {path}", flush=True)
    check_lef(checks, path, block, technology, gds_path)
    return checks


def check_row_gds(path, row, block, macros, kit):
    checks = Checks()
    print(f"handoff views: row GDS {path}", flush=True)
    layout = check_gds(checks, ROW, path, row, ROW)
    check_row_cells(checks, layout, row, block, macros, kit)
    return checks


def summary(checks):
    failed = checks.failed()
    notes = [item for item in checks.items if item["status"] == "note"]
    print(f"handoff views: {len(checks.items) - len(failed) - len(notes)} passed, {len(failed)} failed", flush=True)
    return failed


# Run a check on a file and on a damaged copy, which must fail where expected
def self_test(name, original, damaged, run, expected):
    print(f"self-test: {name}, the original {original}", flush=True)
    if summary(run(original)):
        print(f"self-test: {name} fails on the original already, so the damaged copy would show nothing", flush=True)
        return False
    print(f"self-test: {name}, the damaged copy {damaged}", flush=True)
    caught = [item["name"] for item in summary(run(damaged)) if item["name"].startswith(expected)]
    if not caught:
        print(f"self-test: {name} passes the damaged copy", flush=True)
        return False
    print(f"self-test: {name} fails the damaged copy in {', '.join(caught)}, as it must", flush=True)
    return True


def main():
    global BLOCK, ROW
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", type=Path, help="hand-off folder, for the full check")
    parser.add_argument("--work", type=Path, help="the hand-off's work folder, or the self-test's")
    parser.add_argument("--block-def", type=Path, required=True)
    parser.add_argument("--row-def", type=Path, required=True)
    parser.add_argument("--macros", required=True)
    parser.add_argument("--tech-lef", type=Path, help="technology LEF with the layers' spacing rules")
    parser.add_argument("--cell-gds", default="", help="the kit's layouts of the cells and SRAMs")
    parser.add_argument("--output", type=Path)
    parser.add_argument("--lef", type=Path, help="check this abstract alone")
    parser.add_argument("--block-gds", type=Path, help="the block's GDS, for an abstract checked alone")
    parser.add_argument("--row-gds", type=Path, help="check this row GDS alone")
    parser.add_argument("--self-test", action="store_true",
                        help="check --lef and --row-gds and damaged copies of them, which must fail")
    parser.add_argument("--block", default=BLOCK, help="the block's name")
    parser.add_argument("--row", default=ROW, help="the row's name")
    args = parser.parse_args()
    BLOCK, ROW = args.block, args.row
    block = read_def(args.block_def)
    row = read_def(args.row_def)
    macros = args.macros.split()
    technology = read_spacing(args.tech_lef) if args.tech_lef else None
    kit = [read_layout(path) for path in args.cell_gds.split()]

    # One view alone, or damaged copies of it
    if args.lef or args.row_gds:
        if args.self_test and not args.work:
            parser.error("--self-test needs --work for the damaged copies")
        passed = True
        run = lambda path: check_abstract(path, block, technology, args.block_gds)
        if args.lef and args.self_test:
            args.work.mkdir(parents=True, exist_ok=True)
            damaged = args.work / "damaged.lef"
            damage_lef(args.lef, damaged, "Metal3")
            passed &= self_test("abstract check", args.lef, damaged, run, "lef/clearance/Metal3")
            for kind, damage in (("own", lambda target: damage_lef_own(args.lef, target, block)),
                                 ("other", lambda target: damage_lef_other(args.lef, target, block, technology))):
                damaged = args.work / f"damaged_{kind}_metal.lef"
                try:
                    layer = damage(damaged)
                except (ValueError, TypeError) as error:
                    print(f"self-test: cannot damage the abstract: {error}", flush=True)
                    passed = False
                    continue
                passed &= self_test("abstract check", args.lef, damaged, run, f"lef/ring/{layer}")
        elif args.lef:
            passed &= not summary(run(args.lef))
        if args.row_gds and args.self_test:
            args.work.mkdir(parents=True, exist_ok=True)
            damaged = args.work / "damaged_row.gds"
            damage_gds(args.row_gds, damaged, macros)
            passed &= self_test("row GDS check", args.row_gds, damaged,
                                lambda path: check_row_gds(path, row, block, macros, kit), f"gds/{ROW}/")
        elif args.row_gds:
            passed &= not summary(check_row_gds(args.row_gds, row, block, macros, kit))
        if args.self_test:
            print(f"self-test: {'passed' if passed else 'FAILED'}", flush=True)
        return 0 if passed else 1

    if not (args.handoff and args.work and args.output):
        parser.error("the full check needs --handoff, --work and --output")
    checks = Checks()
    block_dir = args.handoff / BLOCK
    row_dir = args.handoff / ROW

    # Databases and netlists against the flow's own layouts
    print("handoff views: layouts", flush=True)
    for name, flow_def, netlist in ((BLOCK, args.block_def, block_dir / f"{BLOCK}.v"),
                                     (ROW, args.row_def, row_dir / f"{ROW}.v")):
        same = unstamped(args.work / f"{name}.def") == unstamped(flow_def)
        checks.add(f"layout/{name}/def", same,
                   f"the database written again {'equals' if same else 'differs from'} {flow_def}")
        same = sorted(unstamped(args.work / f"{name}.v")) == sorted(unstamped(netlist))
        checks.add(f"layout/{name}/netlist", same,
                   f"the database's netlist {'has the same lines as' if same else 'differs from'} {netlist.name}")

    print("handoff views: abstract", flush=True)
    lef, record = check_lef(checks, block_dir / f"{BLOCK}.lef", block, technology, block_dir / f"{BLOCK}.gds")

    print("handoff views: Liberty", flush=True)
    for corner in ("slow", "typ", "fast"):
        check_liberty(checks, block_dir / f"{BLOCK}_{corner}.lib", corner, lef)

    print("handoff views: netlists with supplies", flush=True)
    check_supplied_netlist(checks, BLOCK, block_dir / f"{BLOCK}_pg.v", block_dir / f"{BLOCK}.v")
    check_supplied_netlist(checks, ROW, row_dir / f"{ROW}_pg.v", row_dir / f"{ROW}.v")

    print("handoff views: GDS", flush=True)
    block_gds = check_gds(checks, BLOCK, block_dir / f"{BLOCK}.gds", block, BLOCK)
    sizes = {macro: shape_count(block_gds, block_gds.cell(macro)) for macro in macros if block_gds.has_cell(macro)}
    checks.add(f"gds/{BLOCK}/memories", len(sizes) == len(macros) and min(sizes.values(), default=0) > 10000,
               ", ".join(f"{macro} {count:,} shapes" for macro, count in sizes.items()) or "no memory cell")

    # The row must hold this block's own layout
    row_gds = check_gds(checks, ROW, row_dir / f"{ROW}.gds", row, ROW)
    check_row_cells(checks, row_gds, row, block, macros, kit)
    alone = hierarchy(block_gds, BLOCK)
    in_row = hierarchy(row_gds, BLOCK)
    unlike = []
    doubled = 0
    shapes_over = 0
    for name in sorted(set(alone) | set(in_row)):
        if name not in alone or name not in in_row:
            unlike.append(name)
            continue
        same, extra, over = compare_cell(block_gds, alone[name], row_gds, in_row[name])
        doubled += extra
        shapes_over += over
        if not same:
            unlike.append(name)
    checks.add(f"gds/{ROW}/block", bool(alone) and not unlike,
               f"{len(alone)} cells under the block's {BLOCK}, {len(unlike)} with other shapes or placements "
               f"in the row's GDS" + (f": {', '.join(unlike[:5])}" if unlike else ""))
    if doubled > 0 or shapes_over > 0:
        checks.add(f"gds/{ROW}/doubled", True,
                   f"{doubled} child placements and {shapes_over} shapes under the row's {BLOCK} stand twice "
                   f"at the same place, where the block's own GDS has them once", note=True)

    # Cells that the merge met twice must be the same shapes under both names
    renamed = sorted(cell.name for cell in row_gds.each_cell() if re.search(r"\$\d+$", cell.name))
    unlike = [name for name in renamed if not row_gds.has_cell(re.sub(r"\$\d+$", "", name)) or any(
        not (klayout.db.Region(row_gds.cell(name).begin_shapes_rec(index)) ^
             klayout.db.Region(row_gds.cell(re.sub(r"\$\d+$", "", name)).begin_shapes_rec(index))).is_empty()
        for index in row_gds.layer_indexes())]
    if renamed:
        checks.add(f"gds/{ROW}/renamed", not unlike,
                   f"{len(renamed)} cells stand in the row's GDS twice, once under a name with a suffix "
                   f"({', '.join(renamed[:3])} and more), and {len(unlike)} of them differ from their first copy")

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(json.dumps({"checks": checks.items, "abstract": record}, indent=1) + "\n")
    notes = [item for item in checks.items if item["status"] == "note"]
    print(f"handoff views: {len(notes)} notes", flush=True)
    return 1 if summary(checks) else 0


if __name__ == "__main__":
    sys.exit(main())
