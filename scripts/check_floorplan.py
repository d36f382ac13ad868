#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import math
import os
import re
import shutil
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_LEF = KIT / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef"
SRAM_LEF = KIT / "sg13g2_sram" / "lef"

# Targets and tolerances
ASPECT = 3.0
ASPECT_TOLERANCE = 0.001
UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 2.0
EDGE_TOLERANCE_UM = 1.0
SPINE_UM = 96.0
CHAINS = 8
CHAIN_TOLERANCE = 0.15
BUS_LAYER = "Metal3"
TOP_SIGNAL_LAYER = "Metal5"
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# South to north, with the side that the pins face
STACK = [("lb", "south"), ("ref0", "north"), ("ref1", "south"), ("ref2", "north"),
         ("ref3", "south"), ("pend0", "north"), ("pend1", "south")]
BACK_TO_BACK = [("lb", "ref0"), ("ref1", "ref2"), ("ref3", "pend0")]
# The derivative, with LB0 south of C0 and LB1 facing it from the north
STACK_2K = [("lb", "north"), ("lb1", "south"), ("ref0", "north"), ("ref1", "south"), ("ref2", "north"),
            ("ref3", "south"), ("pend0", "north"), ("pend1", "south")]
BACK_TO_BACK_2K = [("lb1", "ref0"), ("ref1", "ref2"), ("ref3", "pend0")]
MASTERS = {"lb": "RM_IHPSG13_1P_512x64_c2_bm_bist", "lb1": "RM_IHPSG13_1P_512x64_c2_bm_bist"}
PINS_DOWN = {"N", "FN"}
PINS_UP = {"S", "FS"}

PLAIN_FLOP = re.compile(r"sg13g2_df\w*")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w*")
PASS_THROUGH = re.compile(r"sg13g2_(buf|inv|dlygate|dl[lh])\w*")
NOT_COUNTED = re.compile(r"sg13g2_(fill|decap|antennanp)\w*")
BUS = re.compile(r"(pix|res)_(in|out)\[(\d+)\]")


class Report:
    def __init__(self, quiet=False):
        self.results = {}
        self.quiet = quiet

    def item(self, name, passed, text):
        self.results[name] = passed
        if not self.quiet:
            print(f"  {'pass' if passed else 'FAIL'}  {name:24s} {text}", flush=True)

    def note(self, name, text):
        if not self.quiet:
            print(f"  note  {name:24s} {text}", flush=True)

    def failed(self):
        return [name for name, passed in self.results.items() if not passed]


# Read the open items of this check, keyed floorplan/ITEM in the pending list
def pending_rows(path):
    rows = {}
    if path.is_file():
        for line in path.read_text().splitlines():
            words = line.split(None, 1)
            if words and words[0].startswith("floorplan/") and not line.lstrip().startswith("#"):
                rows[words[0].removeprefix("floorplan/")] = words[1].strip() if len(words) > 1 else ""
    return rows


# Read the library views
def read_lef(path, sizes, pins):
    site, macro, pin, in_site = None, None, None, False
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "SITE" and len(words) > 1 and words[1] == "CoreSite":
            in_site = True
        elif words[0] == "MACRO" and len(words) == 2:
            macro, pin = words[1], None
            pins[macro] = {}
        elif words[0] == "SIZE" and (macro or in_site):
            size = (float(words[1]), float(words[3]))
            if in_site and not macro:
                site, in_site = size, False
            else:
                sizes[macro] = size
        elif words[0] == "PIN" and macro:
            pin = words[1]
            pins[macro][pin] = "INPUT"
        elif words[0] == "DIRECTION" and macro and pin:
            pins[macro][pin] = words[1]
        elif words[0] == "END" and len(words) > 1:
            if words[1] == pin:
                pin = None
            elif words[1] == macro:
                macro = None
    return site


def library():
    sizes, pins = {}, {}
    site = read_lef(CELL_LEF, sizes, pins)
    for path in sorted(SRAM_LEF.glob("RM_IHPSG13_*.lef")):
        read_lef(path, sizes, pins)
    return sizes, pins, site


# Read the placed design
def section(text, name):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    return match[1] if match else ""


def statements(body):
    return [" ".join(part.split()) for part in re.split(r";\s*(?=-|\Z)", body) if part.strip().startswith("-")]


def pin_box(place, rect, scale):
    x, y, orient = int(place[2]), int(place[3]), place[4]
    x1, y1, x2, y2 = (int(value) for value in rect.groups()) if rect else (0, 0, 0, 0)
    turned = {"N": (x1, y1, x2, y2), "S": (-x2, -y2, -x1, -y1), "W": (-y2, x1, -y1, x2), "E": (y1, -x2, y2, -x1),
              "FN": (-x2, y1, -x1, y2), "FS": (x1, -y2, x2, -y1), "FW": (y1, x1, y2, x2), "FE": (-y2, -x2, -y1, -x1)}[orient]
    return tuple((base + offset) / scale for base, offset in zip((x, y, x, y), turned))


def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "nets": [], "rows": [], "special_layers": set(), "wire_layers": set()}
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    scale = float(units[1]) if units else 1000.0
    design["scale"] = scale
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) / scale for value in die.groups()) if die else None

    for row in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append((int(x) / scale, int(y) / scale, int(count_x), int(count_y),
                               int(step_x or 0) / scale, int(step_y or 0) / scale))

    for entry in statements(section(text, "COMPONENTS")):
        words = entry.split()
        name, master = words[1], words[2]
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        halo = re.search(r"\+\s*HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", entry)
        design["components"][name] = {
            "master": master,
            "x": int(place[2]) / scale if place else None,
            "y": int(place[3]) / scale if place else None,
            "orient": place[4] if place else None,
            "status": place[1] if place else "UNPLACED",
            "halo": tuple(int(value) / scale for value in halo.groups()) if halo else None,
        }

    for entry in statements(section(text, "PINS")):
        words = entry.split()
        name = words[1]
        layers = re.findall(r"\+\s*LAYER\s+(\S+)", entry)
        rect = re.search(r"\+\s*LAYER\s+\S+\s+(?:MASK\s+\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        net = re.search(r"\+\s*NET\s+(\S+)", entry)
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", entry)
        use = re.search(r"\+\s*USE\s+(\w+)", entry)
        design["pins"][name] = {
            "net": net[1] if net else name,
            "layers": layers,
            "box": pin_box(place, rect, scale) if place else None,
            "direction": direction[1] if direction else None,
            "use": use[1] if use else "SIGNAL",
        }

    for entry in statements(section(text, "NETS")):
        name = entry.split()[1]
        ends = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        design["nets"].append((name, ends))
        design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", entry))

    for entry in statements(section(text, "SPECIALNETS")):
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW|SHAPE\s+\w+)\s+(\w+)\s+\d+", entry))
        design["special_layers"].update(re.findall(r"\+\s*(?:ROUTED|FIXED|COVER|NEW)\s+(\w+)", entry))
    return design


# Read the flow's settings
def read_settings(places):
    texts = []
    for place in places:
        paths = [Path(place)] if Path(place).is_file() else sorted(Path(place).rglob("*"))
        texts += [path.read_text(errors="replace") for path in paths if path.is_file() and path.suffix in (".tcl", ".mk", ".cfg")]
    text = "\n".join(texts)
    variables = dict(re.findall(r"^\s*set\s+(\w+)\s+([^\s{}\[\]$;]+)\s*$", text, re.M))

    def value(word):
        word = word.strip("{}\"")
        return variables.get(word[1:], word) if word.startswith("$") else word

    settings = {}
    layers = re.search(r"set_routing_layers\b[^\n]*-signal\s+(\S+)", text)
    if layers and "-" in value(layers[1]):
        settings["layers"] = tuple(value(layers[1]).split("-", 1))
    halo = re.search(r"cut_rows\b[^\n]*-halo_width_x\s+(\S+)", text)
    halo = value(halo[1]) if halo else variables.get("macro_halo")
    try:
        settings["halo"] = float(halo)
    except (TypeError, ValueError):
        pass
    return settings


def middle(pin):
    return (pin["box"][1] + pin["box"][3]) / 2


def role_of(name):
    match = re.search(r"(?<![A-Za-z0-9])u_(lb1|lb|ref[0-3]|pend[01])(?![A-Za-z0-9_])", name.replace("\\", ""))
    return match[1] if match else None


def box(component, sizes):
    width, height = sizes.get(component["master"], (0.0, 0.0))
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def rows_of(design, site):
    boxes = []
    for x, y, count_x, count_y, step_x, step_y in design["rows"]:
        width = count_x * (step_x or site[0])
        height = count_y * (step_y or site[1]) if count_y > 1 else site[1]
        boxes.append((x, y, x + width, y + height))
    return boxes


def inner(area, margin=0.001):
    return (area[0] + margin, area[1] + margin, area[2] - margin, area[3] - margin)


def core_of(design, site):
    boxes = rows_of(design, site)
    if not boxes:
        return None
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


# Check the outline
def check_outline(report, design, core, sizes, start=None):
    die = design["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    aspect = die_height / die_width
    report.item("outline/aspect", abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE,
                f"die {die_width:.2f} x {die_height:.2f} um, height/width {aspect:.5f} (target {ASPECT} within {ASPECT_TOLERANCE:.1%})")
    width, height = core[2] - core[0], core[3] - core[1]
    core_area = width * height
    cells, macros, _ = cell_areas(design, sizes)
    placed = 100 * (cells + macros) / core_area

    # The starting figure counts the floorplan's cells where one is given,
    # because placement adds port, repair and spare cells to the netlist
    source = "as placed"
    if start is not None:
        _, start_macros, plain = cell_areas(start, sizes)
        source = "at the floorplan"
    else:
        start_macros, plain = macros, cell_areas(design, sizes)[2]
    starting = 100 * (plain + start_macros) / core_area
    report.item("outline/utilization", abs(starting - UTILIZATION) <= UTILIZATION_TOLERANCE,
                f"{starting:.2f}% {source} with flip-flops at their plain size (target {UTILIZATION}% within "
                f"{UTILIZATION_TOLERANCE} points), {placed:.2f}% as placed; cells {cells:.0f} um2, macros {macros:.0f} um2, "
                f"core {core_area:.0f} um2")


# Cell area, macro area and cell area with flip-flops at their plain size
def cell_areas(design, sizes):
    cells = macros = plain = 0.0
    for component in design["components"].values():
        master = component["master"]
        if NOT_COUNTED.match(master) or master not in sizes:
            continue
        area = sizes[master][0] * sizes[master][1]
        if master.startswith("RM_IHPSG13_"):
            macros += area
            continue
        cells += area
        twin = re.sub(r"^sg13g2_sdf", "sg13g2_df", master)
        plain += sizes[twin][0] * sizes[twin][1] if SCAN_FLOP.match(master) and twin in sizes else area
    return cells, macros, plain


# Check the memories
def check_macros(report, design, core, sizes, settings, site):
    row_height = site[1]
    found = {}
    strays = []
    for name, component in design["components"].items():
        if not component["master"].startswith("RM_IHPSG13_"):
            continue
        role = role_of(name)
        if role is None or role in found:
            strays.append(name)
            continue
        found[role] = (name, component)
    stack, back_to_back = (STACK_2K, BACK_TO_BACK_2K) if "lb1" in found else (STACK, BACK_TO_BACK)
    missing = [role for role, _ in stack if role not in found]
    wrong = [role for role, (name, component) in found.items()
             if component["master"] != MASTERS.get(role, "RM_IHPSG13_2P_256x32_c2_bm_bist")]
    report.item("macros/count", not missing and not strays and not wrong,
                f"{len(found)} of {len(stack)} found by role" + (f"; missing {', '.join(missing)}" if missing else "")
                + (f"; unknown {', '.join(strays)}" if strays else "") + (f"; wrong master for {', '.join(wrong)}" if wrong else ""))
    if missing:
        return None
    boxes = {role: box(found[role][1], sizes) for role, _ in stack}
    unplaced = [role for role, _ in stack if found[role][1]["status"] == "UNPLACED"]
    report.item("macros/placed", not unplaced, "every macro placed" if not unplaced else f"unplaced: {', '.join(unplaced)}")

    outside = [role for role, b in boxes.items() if b[0] < core[0] - 1e-6 or b[1] < core[1] - 1e-6 or b[2] > core[2] + 1e-6 or b[3] > core[3] + 1e-6]
    report.item("macros/inside", not outside, "all inside the core" if not outside else f"outside the core: {', '.join(outside)}")

    off_grid = [role for role, b in boxes.items() if any(abs(value * 200 - round(value * 200)) > 1e-6 for value in b[:2])]
    report.item("macros/grid", not off_grid, "origins on the 5 nm grid" if not off_grid else f"off the grid: {', '.join(off_grid)}")

    gaps = {role: core[2] - b[2] for role, b in boxes.items()}
    far = [f"{role} {gap:.2f} um" for role, gap in gaps.items() if abs(gap) > EDGE_TOLERANCE_UM]
    report.item("macros/east", not far, f"flush east within {EDGE_TOLERANCE_UM} um" if not far else f"away from the east edge: {', '.join(far)}")

    order = [role for role, _ in sorted(boxes.items(), key=lambda item: item[1][1])]
    expected = [role for role, _ in stack]
    report.item("macros/order", order == expected, "south to north: " + ", ".join(order))

    bus_y = [middle(pin) for name, pin in design["pins"].items() if BUS.fullmatch(name) and pin["box"]]
    moved = bool(bus_y) and min(bus_y) > boxes["lb"][3]
    facing = dict(stack)
    if moved and "lb1" not in found:
        facing["lb"] = "north"
        report.note("macros/variant", "LB sits south of C0, so its pins face north")
    spine = boxes["lb"][0] - core[0]
    report.item("macros/spine", moved or spine >= SPINE_UM,
                f"spine beside LB {spine:.1f} um (at least {SPINE_UM} um, else LB moves south of C0)")
    if "lb1" in boxes:
        upper_spine = boxes["lb1"][0] - core[0]
        report.item("macros/spine_lb1", upper_spine >= SPINE_UM, f"spine beside LB1 {upper_spine:.1f} um (at least {SPINE_UM} um)")
    turned = [f"{role} {found[role][1]['orient']}" for role, side in facing.items()
              if found[role][1]["orient"] not in (PINS_DOWN if side == "south" else PINS_UP)]
    report.item("macros/orientation", not turned,
                "pins face their channels" if not turned else f"pins face away: {', '.join(turned)}")

    pairs = [pair for pair in back_to_back if not (moved and pair[0] == "lb")]
    halo = settings.get("halo", 0.0)
    apart = [f"{low}/{high} {boxes[high][1] - boxes[low][3]:.2f} um" for low, high in pairs
             if not -1e-6 <= boxes[high][1] - boxes[low][3] <= 2 * halo + EDGE_TOLERANCE_UM]
    report.item("macros/back_to_back", not apart,
                "pairs abut" if not apart else f"gap or overlap over {2 * halo + EDGE_TOLERANCE_UM:.2f} um: {', '.join(apart)}")
    north = core[3] - boxes["pend1"][3]
    report.item("macros/north", -1e-6 <= north <= row_height, f"PEND1 {north:.2f} um from the north edge (at most one row, {row_height} um)")

    if "halo" not in settings:
        report.item("macros/rows", False, "no macro halo found in the flow's settings")
        report.item("macros/keepout", False, "no macro halo found in the flow's settings")
    else:
        rings = {role: (b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for role, b in boxes.items()}
        covered = sorted({role for row in rows_of(design, site) for role, ring in rings.items() if overlaps(row, inner(ring))})
        report.item("macros/rows", not covered, f"rows cut {halo} um around every macro" if not covered else f"rows reach into {', '.join(covered)}")
        inside = []
        for name, component in design["components"].items():
            master = component["master"]
            if master.startswith("RM_IHPSG13_") or master not in sizes or component["x"] is None or NOT_COUNTED.match(master):
                continue
            cell = box(component, sizes)
            for role, ring in rings.items():
                if overlaps(cell, ring):
                    depth = min(cell[2] - ring[0], ring[2] - cell[0], cell[3] - ring[1], ring[3] - cell[1])
                    inside.append((depth, f"{name} in {role}"))
        stated = [role for role in boxes if found[role][1]["halo"] is not None and any(abs(side - halo) > 1e-3 for side in found[role][1]["halo"])]
        report.item("macros/keepout", not inside and not stated,
                    f"no cell within {halo} um of a macro" if not inside and not stated
                    else f"{len(inside)} cells in keep-outs, up to {max(inside)[0]:.1f} um deep, e.g. {', '.join(text for _, text in sorted(inside)[-3:])}"
                    + (f"; halo differs on {', '.join(stated)}" if stated else ""))
    return boxes, moved


# Check the pins
def check_pins(report, design, core, boxes, moved):
    die = design["die"]
    pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    unplaced = [name for name, pin in pins.items() if pin["box"] is None]
    report.item("pins/placed", not unplaced, f"{len(pins)} signal pins placed" if not unplaced else f"unplaced: {', '.join(unplaced[:5])}")

    def edge(pin):
        if pin["box"] is None:
            return None
        touching = [side for side, reached in (("west", pin["box"][0] <= die[0] + 1e-3), ("east", pin["box"][2] >= die[2] - 1e-3),
                                               ("south", pin["box"][1] <= die[1] + 1e-3), ("north", pin["box"][3] >= die[3] - 1e-3)) if reached]
        return touching[0] if len(touching) == 1 else "/".join(touching) or "inside"

    bus = {name: pin for name, pin in pins.items() if BUS.fullmatch(name)}
    widths = {"pix": 92, "res": 32}
    absent = [f"{group}_{side}[{bit}]" for group, width in widths.items() for side in ("in", "out") for bit in range(width)
              if f"{group}_{side}[{bit}]" not in bus]
    report.item("pins/bus_count", not absent, f"{len(bus)} bus pins" if not absent else f"missing: {', '.join(absent[:5])}")
    sides = [f"{name} {edge(pin)}" for name, pin in bus.items() if edge(pin) != ("west" if "_in[" in name else "east")]
    report.item("pins/bus_sides", not sides, "inputs west, outputs east" if not sides else f"wrong edge: {', '.join(sides[:5])}")
    layers = [f"{name} {'/'.join(pin['layers'])}" for name, pin in bus.items() if pin["layers"] != [BUS_LAYER]]
    report.item("pins/bus_layer", not layers, f"all on {BUS_LAYER}" if not layers else f"other layers: {', '.join(layers[:5])}")
    shifted = []
    for name, pin in bus.items():
        if "_in[" in name:
            twin = bus.get(name.replace("_in[", "_out["))
            if twin and pin["box"] and twin["box"] and (pin["box"][1], pin["box"][3]) != (twin["box"][1], twin["box"][3]):
                shifted.append(f"{name} {middle(pin):.3f} / {middle(twin):.3f}")
    report.item("pins/bus_offsets", not shifted, "every input at its output's offset" if not shifted else f"offsets differ: {', '.join(shifted[:5])}")
    if boxes:
        low, high = (boxes["lb"][3], boxes["ref0"][1]) if moved else (core[1], boxes["lb"][1])
        astray = [name for name, pin in bus.items() if pin["box"] and not low <= middle(pin) <= high]
        report.item("pins/bus_channel", not astray, f"within C0, {low:.1f} to {high:.1f} um" if not astray else f"outside C0: {', '.join(astray[:5])}")
    others = [f"{name} {edge(pin)}" for name, pin in pins.items() if name not in bus and edge(pin) != "south"]
    report.item("pins/south", not others, f"{len(pins) - len(bus)} other pins on the south edge" if not others else f"not south: {', '.join(others[:5])}")


# Check scan
def next_flop_from(nets, sinks, outputs, components, scan):
    if isinstance(nets, str):
        nets = [nets]
    seen, todo = set(), list(nets or [])
    while todo:
        net = todo.pop(0)
        if net in seen:
            continue
        seen.add(net)
        ends = sinks.get(net, [])
        for instance, pin in ends:
            if instance in scan and pin == "SCD":
                return (instance, pin)
        for instance, pin in ends:
            if instance == "PIN" and pin.startswith("scan_out["):
                return ("PIN", pin)
        for instance, pin in ends:
            if instance != "PIN" and PASS_THROUGH.fullmatch(components.get(instance, {}).get("master", "")):
                todo += outputs.get(instance, [])
    return None


def check_scan(report, design, pins_of):
    components = design["components"]
    plain = [name for name, component in components.items() if PLAIN_FLOP.fullmatch(component["master"])]
    scan = {name for name, component in components.items() if SCAN_FLOP.fullmatch(component["master"])}
    report.item("scan/flops", not plain and bool(scan),
                f"{len(scan)} scan flip-flops, {len(plain)} plain" + (f", e.g. {', '.join(plain[:3])}" if plain else ""))

    drivers, sinks = {}, {}
    for net, ends in design["nets"]:
        for instance, pin in ends:
            if instance == "PIN":
                direction = "INPUT" if design["pins"].get(pin, {}).get("direction") == "INPUT" else "OUTPUT"
                (drivers if direction == "INPUT" else sinks).setdefault(net, []).append(("PIN", pin))
                continue
            master = components.get(instance, {}).get("master")
            direction = pins_of.get(master, {}).get(pin, "INPUT")
            (drivers if direction == "OUTPUT" else sinks).setdefault(net, []).append((instance, pin))
    outputs = {}
    for net, ends in drivers.items():
        for instance, pin in ends:
            outputs.setdefault(instance, []).append(net)
    tied = {net for net, ends in drivers.items() if any(components.get(i, {}).get("master", "").startswith(("sg13g2_tie",)) for i, _ in ends)}

    nets_of_pins = {pin: net for net, ends in design["nets"] for instance, pin in ends if instance == "PIN"}
    heads = [next_flop_from(nets_of_pins.get(f"scan_in[{index}]"), sinks, outputs, components, scan) for index in range(CHAINS)]
    if not any(head and head[0] != "PIN" for head in heads):
        report.note("scan/chains", "no scan input reaches a scan flip-flop, so the chains are not stitched yet and were not traced")
        return

    def next_flop(nets):
        return next_flop_from(nets, sinks, outputs, components, scan)

    lengths, on_chain, broken = {}, set(), []
    for index in range(CHAINS):
        port = f"scan_in[{index}]"
        net = nets_of_pins.get(port)
        count, step = 0, next_flop([net] if net else [])
        while step and step[0] != "PIN" and step[0] not in on_chain and count <= len(scan):
            on_chain.add(step[0])
            count += 1
            step = next_flop(outputs.get(step[0], []))
        if not step or step[1] != f"scan_out[{index}]":
            broken.append(f"{port} ends at {step[1] if step else 'nothing'} after {count}")
        lengths[index] = count
    missed = scan - on_chain
    share = math.ceil(len(scan) / CHAINS)
    longest = max(lengths.values())
    empty = [index for index, length in lengths.items() if length == 0]
    report.item("scan/chains", not broken and not missed and not empty and longest <= share * (1 + CHAIN_TOLERANCE),
                f"lengths {', '.join(str(length) for length in lengths.values())}, longest at most {1 + CHAIN_TOLERANCE:.2f} x {share}"
                + (f"; broken: {', '.join(broken[:3])}" if broken else "") + (f"; {len(missed)} flip-flops on no chain" if missed else "")
                + (f"; empty: {', '.join(f'scan_in[{index}]' for index in empty)}" if empty else ""))


# Check the routing layers
def check_layers(report, design, settings):
    layers = settings.get("layers")
    top = LAYERS.index(TOP_SIGNAL_LAYER)
    allowed = layers and layers[0] in LAYERS and layers[1] in LAYERS and LAYERS.index(layers[1]) <= top
    report.item("layers/settings", bool(allowed) and layers[1] == TOP_SIGNAL_LAYER,
                f"signals on {layers[0]} to {layers[1]}" if layers else "no signal routing layers found in the flow's settings")
    high = sorted({layer for pin in design["pins"].values() if pin["use"] not in ("POWER", "GROUND") for layer in pin["layers"]
                   if layer in LAYERS and LAYERS.index(layer) > top} | {layer for layer in design["wire_layers"] if layer in LAYERS and LAYERS.index(layer) > top})
    report.item("layers/signals", not high, f"no signal pin or wire above {TOP_SIGNAL_LAYER}" if not high else f"signals on {', '.join(high)}")
    report.item("layers/supply", "TopMetal2" not in design["special_layers"],
                "TopMetal2 left free" if "TopMetal2" not in design["special_layers"] else "supply shapes on TopMetal2")


def check(def_path, settings, library_views, quiet=False, floorplan_path=None):
    sizes, pins_of, site = library_views
    report = Report(quiet)
    design = read_def(def_path)
    core = core_of(design, site)
    if core is None or design["die"] is None:
        report.item("outline/rows", False, "no rows or die area in the DEF")
        return report
    start = read_def(floorplan_path) if floorplan_path else None
    if start is not None and core_of(start, site) != core:
        report.item("outline/floorplan", False, f"the core of {floorplan_path} differs from the placed one")
        return report
    check_outline(report, design, core, sizes, start)
    placed = check_macros(report, design, core, sizes, settings, site)
    boxes, moved = placed if placed else (None, False)
    check_pins(report, design, core, boxes, moved)
    check_scan(report, design, pins_of)
    check_layers(report, design, settings)
    return report


# Build a small design that meets every target
def sample(folder, sizes):
    scale = 1000
    site_width, row_height = 0.48, 3.78
    margin = 20.0
    sites, rows = 1900, 745
    width, height = sites * site_width, rows * row_height
    core = (margin, margin, margin + width, margin + height)
    die = (0.0, 0.0, core[2] + margin, core[3] + margin)
    halo = 10.0

    def units(value):
        return int(round(value * scale))

    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN rosefinch ;", f"UNITS DISTANCE MICRONS {scale} ;",
             f"DIEAREA ( {units(die[0])} {units(die[1])} ) ( {units(die[2])} {units(die[3])} ) ;"]
    row_lines = lines
    lines = []

    names = {"lb": "u_front_end.u_line_buffer.u_lb.u_macro", "ref0": "u_lane.u_slice0.u_ref0.u_macro", "ref1": "u_lane.u_slice0.u_ref1.u_macro",
             "ref2": "u_lane.u_slice1.u_ref2.u_macro", "ref3": "u_lane.u_slice1.u_ref3.u_macro", "pend0": "u_lane.u_pend0.u_macro",
             "pend1": "u_lane.u_pend1.u_macro"}
    bottoms = {"lb": 320.0, "ref1": 950.0, "ref3": 1520.0}
    components = []
    y = {}
    for role, side in STACK:
        master = MASTERS.get(role, "RM_IHPSG13_2P_256x32_c2_bm_bist")
        macro_width, macro_height = sizes[master]
        if role in bottoms:
            y[role] = bottoms[role]
        elif role == "pend1":
            y[role] = core[3] - macro_height
        else:
            below = STACK[[r for r, _ in STACK].index(role) - 1][0]
            y[role] = y[below] + sizes[MASTERS.get(below, "RM_IHPSG13_2P_256x32_c2_bm_bist")][1]
        orient = "N" if side == "south" else "FS"
        components.append(f"- {names[role]} {master} + FIXED ( {units(core[2] - macro_width)} {units(y[role])} ) {orient} ;")

    lines = row_lines + ["# rows"] + lines
    rings = [(core[2] - sizes[MASTERS.get(role, "RM_IHPSG13_2P_256x32_c2_bm_bist")][0] - halo, y[role] - halo,
              y[role] + sizes[MASTERS.get(role, "RM_IHPSG13_2P_256x32_c2_bm_bist")][1] + halo) for role, _ in STACK]
    for row in range(rows):
        bottom = core[1] + row * row_height
        east = min([west for west, low, high in rings if low < bottom + row_height and bottom < high] + [core[2]])
        count = int((east - core[0]) / site_width + 1e-6)
        lines.append(f"ROW ROW_{row} CoreSite {units(core[0])} {units(bottom)} {'FS' if row % 2 else 'N'} "
                     f"DO {count} BY 1 STEP {units(site_width)} 0 ;")
    flops = [[f"u_chain{chain}_flop{index}" for index in range(4)] for chain in range(CHAINS)]
    for chain in flops:
        for name in chain:
            components.append(f"- {name} sg13g2_sdfrbpq_1 + PLACED ( {units(core[0] + 2)} {units(core[1] + 2)} ) N ;")
    components.append(f"- u_chain_buffer sg13g2_buf_1 + PLACED ( {units(core[0] + 2)} {units(core[1] + 2)} ) N ;")
    macro_area = sum(sizes[MASTERS.get(role, "RM_IHPSG13_2P_256x32_c2_bm_bist")][0] * sizes[MASTERS.get(role, "RM_IHPSG13_2P_256x32_c2_bm_bist")][1]
                     for role, _ in STACK)
    flop_area = len(flops) * 4 * sizes["sg13g2_dfrbpq_1"][0] * sizes["sg13g2_dfrbpq_1"][1]
    filler = sizes["sg13g2_buf_16"][0] * sizes["sg13g2_buf_16"][1]
    count = round((UTILIZATION / 100 * width * height - macro_area - flop_area) / filler)
    for index in range(count):
        components.append(f"- u_logic{index} sg13g2_buf_16 + PLACED ( {units(core[0] + 2)} {units(core[1] + 40)} ) N ;")
    lines += [f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS"]

    pins = []

    def pin(name, direction, layer, x, y_place, orient):
        pins.append(f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL + PORT + LAYER {layer} ( -100 0 ) ( 100 200 ) "
                    f"+ PLACED ( {units(x)} {units(y_place)} ) {orient} ;")

    offset = 150.0
    for group, bits in (("pix", 92), ("res", 32)):
        for bit in range(bits):
            pin(f"{group}_in[{bit}]", "INPUT", BUS_LAYER, die[0], offset, "E")
            pin(f"{group}_out[{bit}]", "OUTPUT", BUS_LAYER, die[2], offset, "W")
            offset += 0.84
    south = ["clk", "cfg_clk", "rst_n", "cfg_rst_n", "reg_req", "reg_we", "reg_ack", "scan_en", "scan_mode"]
    south += [f"scan_in[{bit}]" for bit in range(CHAINS)] + [f"scan_out[{bit}]" for bit in range(CHAINS)]
    for index, name in enumerate(south):
        pin(name, "OUTPUT" if name.startswith(("scan_out", "reg_ack")) else "INPUT", "Metal2", margin + 10 + index * 2.0, die[1], "N")
    lines += [f"PINS {len(pins)} ;", *pins, "END PINS"]

    lines += ["SPECIALNETS 1 ;",
              f"- VDD ( * VDD ) + USE POWER + ROUTED Metal5 2000 + SHAPE STRIPE ( {units(core[0])} 100000 ) ( {units(core[2])} 100000 )",
              f"  NEW TopMetal1 2000 + SHAPE STRIPE ( 100000 {units(core[1])} ) ( 100000 {units(core[3])} ) ;", "END SPECIALNETS"]

    nets = []
    for chain, members in enumerate(flops):
        nets.append(f"- chain{chain}_in ( PIN scan_in[{chain}] ) ( {members[0]} SCD ) + USE SIGNAL ;")
        for index in range(len(members) - 1):
            if chain == 0 and index == 1:
                nets.append(f"- chain0_buffer_in ( {members[1]} Q ) ( u_chain_buffer A ) + USE SIGNAL ;")
                nets.append(f"- chain0_buffer_out ( u_chain_buffer X ) ( {members[2]} SCD ) + USE SIGNAL ;")
                continue
            nets.append(f"- chain{chain}_{index} ( {members[index]} Q ) ( {members[index + 1]} SCD ) + USE SIGNAL ;")
        nets.append(f"- chain{chain}_out ( {members[-1]} Q ) ( PIN scan_out[{chain}] ) + USE SIGNAL ;")
    lines += [f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN", ""]

    Path(folder, "sample.def").write_text("\n".join(lines))
    settings = Path(folder, "settings")
    settings.mkdir(exist_ok=True)
    (settings / "settings.tcl").write_text(f"set signal_layers Metal1-Metal5\nset macro_halo {halo}\n")
    (settings / "floorplan.tcl").write_text("set_routing_layers -signal $signal_layers\ncut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo\n")
    return Path(folder, "sample.def"), settings


def replace(text, pattern, substitute, count=1):
    changed, made = re.subn(pattern, substitute, text, count=count, flags=re.M)
    if not made:
        raise ValueError(f"self-test pattern not found: {pattern}")
    return changed


def move_pin(name, dy):
    def change(text):
        pattern = rf"(^\s*- {re.escape(name)} \+.*?\+ (?:PLACED|FIXED) \( -?\d+ )(-?\d+)"
        match = re.search(pattern, text, re.M | re.S)
        if not match:
            raise ValueError(f"self-test pin not found: {name}")
        return text[:match.start(2)] + str(int(match[2]) + dy) + text[match.end(2):]
    return change


def flip(role):
    def change(text):
        pattern = rf"(^\s*- \S*u_{role}\b\S* RM_IHPSG13_\S+ \+ (?:PLACED|FIXED) \( -?\d+ -?\d+ \) )(\w+)"
        match = re.search(pattern, text, re.M)
        if not match:
            raise ValueError(f"self-test macro not found: {role}")
        turned = {"N": "FS", "FN": "S", "S": "FN", "FS": "N"}[match[2]]
        return text[:match.start(2)] + turned + text[match.end(2):]
    return change


def taller_die(text):
    return replace(text, r"(^DIEAREA \( 0 0 \) \( \d+ )(\d+)", lambda match: match[1] + str(int(match[2]) + 20000))


MUTATIONS = [
    ("REF0 turned over", flip("ref0"), None, "macros/orientation"),
    ("pix_out[5] moved 10 um", move_pin("pix_out[5]", 10000), None, "pins/bus_offsets"),
    ("one plain flip-flop", lambda text: replace(text, r"(u_chain3_flop2 )sg13g2_sdfrbpq_1", r"\1sg13g2_dfrbpq_1"), None, "scan/flops"),
    ("PEND1 moved west", lambda text: replace(text, r"(u_pend1\.u_macro \S+ \+ FIXED \( )(\d+)", lambda m: m[1] + str(int(m[2]) - 20000)),
     None, "macros/east"),
    ("REF1 and REF2 swapped", lambda text: text.replace("u_ref1.", "u_swap.").replace("u_ref2.", "u_ref1.").replace("u_swap.", "u_ref2."),
     None, "macros/order"),
    ("bus pin on Metal4", lambda text: replace(text, r"(^- res_in\[3\] \+.*?LAYER )Metal3", r"\1Metal4"), None, "pins/bus_layer"),
    ("register pin on the west edge", lambda text: replace(text, r"(^- reg_req \+.*?PLACED \( )\d+ \d+", r"\g<1>0 500000"), None, "pins/south"),
    ("cell beside LB", lambda text: replace(text, r"(^- u_logic0 sg13g2_buf_16 \+ PLACED \( )\d+ \d+", r"\g<1>300000 510000"), None, "macros/keepout"),
    ("die 20 um taller", taller_die, None, "outline/aspect"),
    ("row under REF2", lambda text: replace(text, r"^# rows$", "ROW ROW_EXTRA CoreSite 20000 1100000 N DO 1800 BY 1 STEP 480 0 ;"), None, "macros/rows"),
    ("chain broken", lambda text: replace(text, r"\( u_chain5_flop1 Q \) \( u_chain5_flop2 SCD \)", "( u_chain5_flop1 Q )"), None, "scan/chains"),
    ("signals up to TopMetal1", None, lambda text: text.replace("Metal1-Metal5", "Metal1-TopMetal1"), "layers/settings"),
    ("supply on TopMetal2", lambda text: replace(text, r"NEW TopMetal1", "NEW TopMetal2"), None, "layers/supply"),
]


def self_test(library_views, real_def=None, real_settings=None, real_floorplan=None):
    failures = 0
    with tempfile.TemporaryDirectory(prefix="floorplan_check_") as folder:
        print("self-test: sample design", flush=True)
        def_path, settings_folder = sample(folder, library_views[0])
        baseline = check(def_path, read_settings([settings_folder]), library_views, quiet=True)
        if baseline.failed():
            print(f"  FAIL  the sample fails {', '.join(baseline.failed())}")
            return 1
        print("  pass  the sample meets every target")
        original = def_path.read_text()
        settings_texts = {path.name: path.read_text() for path in settings_folder.iterdir()}
        for label, change_def, change_settings, item in MUTATIONS:
            mutated = Path(folder, "mutated")
            shutil.rmtree(mutated, ignore_errors=True)
            (mutated / "settings").mkdir(parents=True)
            (mutated / "sample.def").write_text(change_def(original) if change_def else original)
            for name, settings_text in settings_texts.items():
                (mutated / "settings" / name).write_text(change_settings(settings_text) if change_settings else settings_text)
            result = check(mutated / "sample.def", read_settings([mutated / "settings"]), library_views, quiet=True)
            caught = item in result.failed()
            failures += not caught
            print(f"  {'pass' if caught else 'FAIL'}  {label}: {item} {'fails' if caught else 'still passes'}", flush=True)

        if real_def and Path(real_def).is_file():
            print(f"self-test: {real_def}", flush=True)
            settings = read_settings(real_settings)
            baseline = check(real_def, settings, library_views, quiet=True)
            text = Path(real_def).read_text()
            for label, change, item in [("REF0 turned over", flip("ref0"), "macros/orientation"),
                                        ("pix_out[5] moved 10 um", move_pin("pix_out[5]", 10000), "pins/bus_offsets"),
                                        ("die 20 um taller", taller_die, "outline/aspect")]:
                if baseline.results.get(item) is not True:
                    failures += 1
                    print(f"  FAIL  {label}: {item} already fails on the placed design, so the case proves nothing")
                    continue
                copy = Path(folder, "placed.def")
                copy.write_text(change(text))
                caught = item in check(copy, settings, library_views, quiet=True).failed()
                failures += not caught
                print(f"  {'pass' if caught else 'FAIL'}  {label}: {item} {'fails' if caught else 'still passes'}", flush=True)

            # A floorplan whose inverters are all the largest must leave the tolerance
            if real_floorplan and Path(real_floorplan).is_file():
                item = "outline/utilization"
                baseline = check(real_def, settings, library_views, quiet=True, floorplan_path=real_floorplan)
                copy = Path(folder, "floorplan.def")
                copy.write_text(re.sub(r" sg13g2_inv_1 ", " sg13g2_inv_16 ", Path(real_floorplan).read_text()))
                caught = baseline.results.get(item) is True and \
                    item in check(real_def, settings, library_views, quiet=True, floorplan_path=copy).failed()
                failures += not caught
                print(f"  {'pass' if caught else 'FAIL'}  floorplan's inverters at the largest size: {item} "
                      f"{'fails' if caught else 'still passes'}", flush=True)
    print(f"self-test {'passed' if not failures else f'failed in {failures} cases'}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Hold a placed design to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_path", default="build/rosefinch/3_place.def", help="placed design")
    parser.add_argument("--floorplan", help="floorplan of the placed design, for the starting utilization")
    parser.add_argument("--settings", nargs="+", default=["flow"], help="folders or files of the flow's settings")
    parser.add_argument("--pending", default=str(ROOT / "signoff" / "pending"), help="list of open items")
    parser.add_argument("--self-test", action="store_true", help="show that faults of every kind are caught")
    arguments = parser.parse_args()
    library_views = library()
    folders = [Path(folder) for folder in arguments.settings]
    if arguments.self_test:
        return self_test(library_views, arguments.def_path, folders, arguments.floorplan)
    if not Path(arguments.def_path).is_file():
        print(f"FAIL  no placed design at {arguments.def_path}")
        return 1
    print(f"floorplan check of {arguments.def_path}", flush=True)
    settings = read_settings(folders)
    report = check(arguments.def_path, settings, library_views, floorplan_path=arguments.floorplan)
    rows = pending_rows(Path(arguments.pending))
    failed = report.failed()
    still_open = [name for name in failed if name in rows]
    for name in still_open:
        print(f"  open  {name:24s} {rows[name]}")
    stale = [name for name in rows if name not in failed]
    for name in stale:
        print(f"  FAIL  {'pending/' + name:24s} nothing fails under the pending row floorplan/{name}: remove the row")
    failures = len(failed) - len(still_open) + len(stale)
    print(f"{len(report.results) - len(failed)} passed, {failures} failed" + (f", {len(still_open)} open" if still_open else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
