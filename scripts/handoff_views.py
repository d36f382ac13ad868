#!/usr/bin/env python3
"""Hand-off view checks"""

import argparse
import json
import re
import sys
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
    masters = set(re.findall(r"^\s*- \S+ (\S+)", section, re.M))
    return {"die": die, "pins": pins, "masters": masters}


# Read the size, pins and obstructions of a LEF that holds one macro
def read_lef(path):
    macro = {"size": None, "origin": [0.0, 0.0], "pins": {}, "obstructions": []}
    pin = None
    layer = None
    in_obstructions = False
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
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
    return macro


def same_rect(first, second):
    return all(abs(x - y) <= TOLERANCE for x, y in zip(first, second))


# Tell whether two lists of shapes hold the same shapes
def same_shapes(shapes, others):
    return len(shapes) == len(others) and all(
        any(layer == other_layer and same_rect(rect, other) for other_layer, other in others)
        for layer, rect in shapes)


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


def check_lef(checks, lef_path, layout):
    lef = read_lef(lef_path)
    width = layout["die"][2] - layout["die"][0]
    height = layout["die"][3] - layout["die"][1]
    record = {"outline_um": lef["size"], "pins": [], "supply": {}, "obstructions": {}}

    # Outline
    size = lef["size"] or [0.0, 0.0]
    checks.add("lef/outline", same_rect(size, [width, height]) and layout["die"][:2] == [0.0, 0.0]
               and lef["origin"] == [0.0, 0.0],
               f"SIZE {size[0]} BY {size[1]} um, layout die {width} x {height} um")

    # Signal pins, shape for shape as in the layout
    signal = {name for name, pin in layout["pins"].items() if pin["use"] not in SUPPLIES}
    lef_signal = {name for name, pin in lef["pins"].items() if pin["use"] not in SUPPLIES}
    missing = sorted(signal - lef_signal)
    extra = sorted(lef_signal - signal)
    moved = [name for name in sorted(signal & lef_signal)
             if not same_shapes(lef["pins"][name]["shapes"], layout["pins"][name]["shapes"])]
    for name in sorted(lef_signal):
        pin = lef["pins"][name]
        for layer, rect in pin["shapes"]:
            edge, offset = edge_of(rect, width, height)
            record["pins"].append({"name": name, "direction": pin["direction"], "layer": layer, "edge": edge,
                                   "offset_um": None if offset is None else round(offset, 4), "rect_um": rect})
    odd = missing + extra + moved
    checks.add("lef/pins", not odd,
               f"{len(lef_signal)} signal pins, {len(missing)} missing, {len(extra)} not in the layout, "
               f"{len(moved)} with other shapes" + (f": {', '.join(odd[:5])}" if odd else ""))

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

    # Supply pins on TopMetal1, shape for shape as in the layout
    for name, use in zip(("VDD", "VSS"), SUPPLIES):
        pin = lef["pins"].get(name, {"use": "none", "shapes": []})
        layers = sorted({layer for layer, _ in pin["shapes"]})
        matched = same_shapes(pin["shapes"], layout["pins"].get(name, {"shapes": []})["shapes"])
        record["supply"][name] = {"use": pin["use"], "layers": layers, "stripes_um": [rect for _, rect in pin["shapes"]]}
        checks.add(f"lef/supply/{name}", pin["use"] == use and layers == ["TopMetal1"] and matched,
                   f"USE {pin['use']}, {len(pin['shapes'])} stripes on {', '.join(layers) or 'no layer'}, "
                   f"{'as' if matched else 'not as'} in the layout")

    # Obstructions, none on TopMetal2 or its via and all inside the outline
    for layer, rect in lef["obstructions"]:
        record["obstructions"].setdefault(layer, []).append(rect)
    top = [layer for layer, _ in lef["obstructions"] if layer in ("TopMetal2", "TopVia2")]
    top += [layer for pin in lef["pins"].values() for layer, _ in pin["shapes"] if layer in ("TopMetal2", "TopVia2")]
    outside = [layer for layer, rect in lef["obstructions"] if rect[0] < -TOLERANCE or rect[1] < -TOLERANCE
               or rect[2] > width + TOLERANCE or rect[3] > height + TOLERANCE]
    checks.add("lef/obstructions", not top and not outside,
               f"on {', '.join(record['obstructions'])}; {len(top)} shapes on TopMetal2 or TopVia2, "
               f"{len(outside)} outside the outline")

    # Note obstructions that cover pins of their own layer
    covered = set()
    for pin in lef["pins"].values():
        for layer, rect in pin["shapes"]:
            if any(other_layer == layer and other[0] <= rect[0] and other[1] <= rect[1] and other[2] >= rect[2]
                   and other[3] >= rect[3] for other_layer, other in lef["obstructions"]):
                covered.add(f"{layer} {pin['use'].lower()}")
    if covered:
        checks.add("lef/covered_pins", True, "the obstructions cover the pins on " + ", ".join(sorted(covered)) +
                   "; a router that does not take a macro's pin shapes out of its obstructions will not reach them",
                   note=True)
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
               library_name == f"rosefinch_{corner}" and cell_name == "rosefinch" and abs(volts - expected) < 1e-6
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
    checks.add(f"gds/{name}/top", tops == [top] and extent.inside(die),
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--block-def", type=Path, required=True)
    parser.add_argument("--row-def", type=Path, required=True)
    parser.add_argument("--macros", required=True)
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()
    checks = Checks()
    block_dir = args.handoff / "rosefinch"
    row_dir = args.handoff / "rosefinch_row"

    # Databases and netlists against the flow's own layouts
    print("handoff views: layouts", flush=True)
    for name, flow_def, netlist in (("rosefinch", args.block_def, block_dir / "rosefinch.v"),
                                     ("rosefinch_row", args.row_def, row_dir / "rosefinch_row.v")):
        same = unstamped(args.work / f"{name}.def") == unstamped(flow_def)
        checks.add(f"layout/{name}/def", same,
                   f"the database written again {'equals' if same else 'differs from'} {flow_def}")
        same = sorted(unstamped(args.work / f"{name}.v")) == sorted(unstamped(netlist))
        checks.add(f"layout/{name}/netlist", same,
                   f"the database's netlist {'has the same lines as' if same else 'differs from'} {netlist.name}")
    block = read_def(args.block_def)
    row = read_def(args.row_def)

    print("handoff views: abstract", flush=True)
    lef, record = check_lef(checks, block_dir / "rosefinch.lef", block)

    print("handoff views: Liberty", flush=True)
    for corner in ("slow", "typ", "fast"):
        check_liberty(checks, block_dir / f"rosefinch_{corner}.lib", corner, lef)

    print("handoff views: netlists with supplies", flush=True)
    check_supplied_netlist(checks, "rosefinch", block_dir / "rosefinch_pg.v", block_dir / "rosefinch.v")
    check_supplied_netlist(checks, "rosefinch_row", row_dir / "rosefinch_row_pg.v", row_dir / "rosefinch_row.v")

    print("handoff views: GDS", flush=True)
    block_gds = check_gds(checks, "rosefinch", block_dir / "rosefinch.gds", block, "rosefinch")
    macros = args.macros.split()
    sizes = {macro: shape_count(block_gds, block_gds.cell(macro)) for macro in macros if block_gds.has_cell(macro)}
    checks.add("gds/rosefinch/memories", len(sizes) == len(macros) and min(sizes.values(), default=0) > 10000,
               ", ".join(f"{macro} {count:,} shapes" for macro, count in sizes.items()) or "no memory cell")

    # The row must hold this block's own layout
    row_gds = check_gds(checks, "rosefinch_row", row_dir / "rosefinch_row.gds", row, "rosefinch_row")
    alone = hierarchy(block_gds, "rosefinch")
    in_row = hierarchy(row_gds, "rosefinch")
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
    checks.add("gds/rosefinch_row/block", bool(alone) and not unlike,
               f"{len(alone)} cells under the block's rosefinch, {len(unlike)} with other shapes or placements "
               f"in the row's GDS" + (f": {', '.join(unlike[:5])}" if unlike else ""))
    if doubled or shapes_over:
        checks.add("gds/rosefinch_row/doubled", True,
                   f"{doubled} child placements and {shapes_over} shapes under the row's rosefinch stand twice "
                   f"at the same place, where the block's own GDS has them once", note=True)

    # Cells that the merge met twice must be the same shapes under both names
    renamed = sorted(cell.name for cell in row_gds.each_cell() if re.search(r"\$\d+$", cell.name))
    unlike = [name for name in renamed if not row_gds.has_cell(re.sub(r"\$\d+$", "", name)) or any(
        not (klayout.db.Region(row_gds.cell(name).begin_shapes_rec(index)) ^
             klayout.db.Region(row_gds.cell(re.sub(r"\$\d+$", "", name)).begin_shapes_rec(index))).is_empty()
        for index in row_gds.layer_indexes())]
    if renamed:
        checks.add("gds/rosefinch_row/renamed", not unlike,
                   f"{len(renamed)} cells stand in the row's GDS twice, once under a name with a suffix "
                   f"({', '.join(renamed[:3])} and more), and {len(unlike)} of them differ from their first copy")

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(json.dumps({"checks": checks.items, "abstract": record}, indent=1) + "\n")
    failed = checks.failed()
    notes = [item for item in checks.items if item["status"] == "note"]
    print(f"handoff views: {len(notes)} notes", flush=True)
    print(f"handoff views: {len(checks.items) - len(failed) - len(notes)} passed, {len(failed)} failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
