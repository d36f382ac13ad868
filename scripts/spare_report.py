#!/usr/bin/env python3
"""Spare cell check and table"""

import argparse
import re
import statistics
import sys
from pathlib import Path

SPARE_NAME = re.compile(r"spare_(?P<logic>logic_)?(?P<band>port|c\d+)_(?P<index>\d+)_(?P<role>\S+)")
FULL, LOGIC = "full", "logic-only"
REGISTER = re.compile(r"sg13g2_s?dfrbpq?_[12]")
MACRO = re.compile(r"RM_IHPSG13_\S+")
PHYSICAL_CLASSES = {"SPACER", "ANTENNACELL", "WELLTAP", "ENDCAP"}
PHYSICAL_NAMES = re.compile(r"sg13g2_(fill|decap|antenna)\w*")
CLOCKED = re.compile(r"sg13g2_(s?df|s?dl|s?lgcp)\w*")

# The placement writes the database's names, the DEF its own
ORIENTS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}
TURNED = {"W", "E", "FW", "FE"}

# Kinds of spare cell, first match counts
KINDS = [
    ("flip-flops", re.compile(r"sg13g2_s?df\w*")),
    ("clock gates", re.compile(r"sg13g2_s?lgcp\w*")),
    ("two-input gates", re.compile(r"sg13g2_(nand2|nor2|and2|or2|xor2|xnor2)b?_\d+")),
    ("mux", re.compile(r"sg13g2_mux\d_\d+")),
    ("AOI/OAI", re.compile(r"sg13g2_[ao]\d+(oi|ai|o)_\d+")),
    ("inverters", re.compile(r"sg13g2_inv_\d+")),
    ("buffers", re.compile(r"sg13g2_buf_\d+")),
    ("ties", re.compile(r"sg13g2_tie(lo|hi)")),
]


class CheckError(Exception):
    pass


def band_order(band):
    return (0, 0) if band == "port" else (1, int(band[1:]))


# Read the placement's list of spares
def read_list(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"no spare list {path}")
    spares = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 5 or not SPARE_NAME.fullmatch(fields[0]):
            raise CheckError(f"{path}:{number}: not a spare line: {line.strip()}")
        name, master, x, y, orient = fields
        if name in spares:
            raise CheckError(f"{path}:{number}: {name} listed twice")
        try:
            x, y = float(x), float(y)
        except ValueError:
            raise CheckError(f"{path}:{number}: no location in {line.strip()}")
        spares[name] = {"master": master, "x": x, "y": y, "orient": ORIENTS.get(orient, orient)}
    if not spares:
        raise CheckError(f"no spares in {path}")
    return spares


# Read the die and the components of a DEF, without its wiring
def read_def(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"no layout {path}")
    text = path.read_text(errors="replace")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS\b", text, re.M | re.S)
    if not units or not die or not section:
        raise CheckError(f"no units, die area or components section in {path}")

    # Refuse a DEF that is still being written
    if not re.search(r"^\s*END\s+DESIGN\s*$", text[-200:], re.M):
        raise CheckError(f"{path} ends before END DESIGN")

    components = {}
    for statement in section[2].split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"{path}: unreadable component: {' '.join(words)[:80]}")
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        components[words[1]] = {
            "master": words[2],
            "status": place[1] if place else "UNPLACED",
            "x": int(place[2]) if place else None,
            "y": int(place[3]) if place else None,
            "orient": place[4] if place else None,
        }
    if len(components) != int(section[1]):
        raise CheckError(f"{path}: {len(components)} components read of the {section[1]} declared")
    return {"units": int(units[1]), "die": [int(value) / int(units[1]) for value in die.groups()], "components": components}


# Read the cell sizes and classes of LEF files
def read_lefs(paths):
    sizes, classes = {}, {}
    for path in paths:
        if not Path(path).is_file():
            raise CheckError(f"no LEF {path}")
        text = Path(path).read_text(errors="replace")
        for macro in re.finditer(r"^[ \t]*MACRO[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\1[ \t]*$", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro[2])
            kind = re.search(r"\bCLASS\s+([^;]+);", macro[2])
            if size:
                sizes[macro[1]] = (float(size[1]), float(size[2]))
            classes[macro[1]] = kind[1].split() if kind else []
    if not sizes:
        raise CheckError("no cell sizes in the LEF files")
    return sizes, classes


def read_setting(path, name):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"no settings {path}")
    match = re.search(rf"^\s*set\s+{name}\s+(\S+)\s*$", path.read_text(), re.M)
    if not match:
        raise CheckError(f"no {name} in {path}")
    return match[1]


def group_of(name):
    match = SPARE_NAME.fullmatch(name)
    return f"{match['logic'] or ''}{match['band']}_{match['index']}"


def kind_of(name):
    return LOGIC if SPARE_NAME.fullmatch(name)["logic"] else FULL


# Groups by band, kind and index
def group_order(name):
    match = re.fullmatch(r"(logic_)?(port|c\d+)_(\d+)", name)
    return (band_order(match[2]), bool(match[1]), int(match[3]))


# Compare the list with the layout
def compare(spares, layout):
    units = layout["units"]
    components = layout["components"]
    failures = []
    for name, spare in spares.items():
        found = components.get(name)
        if found is None:
            failures.append(f"{name} is missing from the layout")
            continue
        if found["master"] != spare["master"]:
            failures.append(f"{name} is {found['master']} in the layout, {spare['master']} in the list")
        if kind_of(name) == LOGIC and CLOCKED.fullmatch(found["master"]):
            failures.append(f"{name} is {found['master']}, a clocked cell in a logic-only group")
        if found["x"] is None:
            failures.append(f"{name} is unplaced")
            continue
        x, y = round(spare["x"] * units), round(spare["y"] * units)
        if (found["x"], found["y"]) != (x, y):
            failures.append(f"{name} is at ({found['x'] / units:.3f}, {found['y'] / units:.3f}) um in the layout, "
                            f"({spare['x']:.3f}, {spare['y']:.3f}) in the list")
        if found["orient"] != spare["orient"]:
            failures.append(f"{name} is turned {found['orient']} in the layout, {spare['orient']} in the list")
        if found["status"] != "FIXED":
            failures.append(f"{name} is {found['status']} in the layout, no longer fixed")
    for name in sorted(components):
        if name.startswith("spare_") and name not in spares:
            failures.append(f"{name} ({components[name]['master']}) is in the layout but not in the placement's list")
    return failures


def check(list_path, def_path, layout=None):
    try:
        spares = read_list(list_path)
        if layout is None:
            print(f"spares: reading {def_path}", flush=True)
            layout = read_def(def_path)
    except (OSError, CheckError) as error:
        print(f"FAIL  {error}")
        return 1, [str(error)]
    failures = compare(spares, layout)
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"spares: {len(failures)} differences between {list_path} and {def_path}")
        return 1, failures
    groups = {group_of(name) for name in spares}
    logic = sum(1 for group in groups if group.startswith("logic_"))
    cells = sum(1 for name in spares if kind_of(name) == LOGIC)
    print(f"spares: {len(spares)} cells of {len(groups)} groups unchanged since placement, "
          f"{len(groups) - logic} full groups of {len(spares) - cells} cells and {logic} logic-only groups of {cells} cells")
    return 0, []


# Damage copies of the list, each of which must be refused
def self_test(list_path, def_path, work):
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        lines = [line for line in Path(list_path).read_text().splitlines() if line.split()]
        print(f"spares: reading {def_path}", flush=True)
        layout = read_def(def_path)
    except (OSError, CheckError) as error:
        print(f"self-test: FAIL, {error}")
        return 1
    failed = 0

    print("self-test: the list as placed")
    status, _ = check(list_path, def_path, layout)
    if status:
        print("self-test: FAILED, the real list is refused, so the damaged copies prove nothing")
        failed += 1

    # Pick a flip-flop to move and a cell with a drive strength to change,
    # and a logic-only cell to move and another to leave out
    fields = [line.split() for line in lines]
    moved = next((index for index, words in enumerate(fields) if REGISTER.fullmatch(words[1])), None)
    changed = next((index for index, words in enumerate(fields)
                    if index != moved and re.fullmatch(r"sg13g2_inv_\d+", words[1])), None)
    logic = [index for index, words in enumerate(fields) if SPARE_NAME.fullmatch(words[0]) and kind_of(words[0]) == LOGIC]
    if moved is None or changed is None or len(logic) < 2:
        print("self-test: FAILED, no flip-flop, inverter or two logic-only cells among the spares to damage")
        return 1
    damaged = [list(words) for words in fields]
    damaged[moved][2] = f"{float(damaged[moved][2]) + 0.48:.3f}"
    damaged[changed][1] = re.sub(r"_(\d+)$", lambda match: f"_{int(match[1]) * 2}", damaged[changed][1])
    logic_moved, logic_left = logic[len(logic) // 2], logic[0]
    shifted = [list(words) for words in fields]
    heights = sorted({float(words[3]) for words in fields})
    pitch = min(high - low for low, high in zip(heights, heights[1:]))
    shifted[logic_moved][3] = f"{float(shifted[logic_moved][3]) + pitch:.3f}"
    cases = [
        ("one spare a site east and one of another master", damaged, [fields[moved][0], fields[changed][0]]),
        ("an empty list", [], []),
        ("a list without its last spare", fields[:-1], [fields[-1][0]]),
        ("a logic-only spare a row north", shifted, [fields[logic_moved][0]]),
        ("a list without a logic-only spare", fields[:logic_left] + fields[logic_left + 1:], [fields[logic_left][0]]),
    ]
    for label, rows, names in cases:
        copy = work / (re.sub(r"\W+", "_", label).strip("_") + ".txt")
        copy.write_text("".join(" ".join(words) + "\n" for words in rows))
        print(f"self-test: {label}")
        status, failures = check(copy, def_path, layout)
        missed = [name for name in names if not any(failure.startswith(f"{name} ") for failure in failures)]
        if status and not missed:
            refused = ", ".join(names) if names else str(copy)
            print(f"self-test: {label} refused as expected ({refused})")
        else:
            print(f"self-test: FAILED, {label} accepted" + (f", {', '.join(missed)} not refused" if missed else ""))
            failed += 1
    print(f"self-test: {failed} failed")
    return 1 if failed else 0


# Describe each band and group
def cell_box(component, sizes, units):
    width, height = sizes[component["master"]]
    if component["orient"] in TURNED:
        width, height = height, width
    x, y = component["x"] / units, component["y"] / units
    return (x, y, x + width, y + height)


def find_bands(macros, channel_min):
    macros = sorted(macros, key=lambda box: box[1])
    bands = []
    top = macros[0][3]
    for box in macros[1:]:
        if box[1] - top >= channel_min:
            bands.append((f"c{len(bands)}", top, box[1]))
        top = max(top, box[3])
    return macros[0], bands


def band_of(x, y, lowest, bands):
    if y < lowest[3] and x < lowest[0]:
        return "port"
    best, best_distance = None, None
    for name, bottom, top in bands:
        distance = bottom - y if y < bottom else (y - top if y > top else 0)
        if best is None or distance < best_distance:
            best, best_distance = name, distance
    return best


def survey(spares, layout, sizes, classes, channel_min):
    units = layout["units"]
    components = layout["components"]
    unknown = sorted({component["master"] for component in components.values() if component["master"] not in sizes})
    if unknown:
        raise CheckError(f"no size of {', '.join(unknown[:5])}")

    macros = [cell_box(component, sizes, units) for component in components.values() if MACRO.fullmatch(component["master"])]
    if len(macros) < 2:
        raise CheckError("fewer than two memories in the layout")
    lowest, bands = find_bands(macros, channel_min)
    if not bands:
        raise CheckError(f"no channel of {channel_min} um between the memories")

    groups = {}
    for name in spares:
        component = components.get(name)
        if component is None or component["x"] is None:
            raise CheckError(f"{name} is not placed in the layout")
        box = cell_box(component, sizes, units)
        group = groups.setdefault(group_of(name), {"band": SPARE_NAME.fullmatch(name)["band"], "kind": kind_of(name),
                                                   "box": list(box), "cells": {}})
        group["box"] = [min(group["box"][0], box[0]), min(group["box"][1], box[1]),
                        max(group["box"][2], box[2]), max(group["box"][3], box[3])]
        kind = next((label for label, pattern in KINDS if pattern.fullmatch(component["master"])), "other")
        group["cells"][kind] = group["cells"].get(kind, 0) + 1
    for group in groups.values():
        box = group["box"]
        group["centre"] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        group["registers"] = []

    registers = []
    for name, component in components.items():
        if name.startswith("spare_") or not REGISTER.fullmatch(component["master"]) or component["x"] is None:
            continue
        box = cell_box(component, sizes, units)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        nearest = min(groups, key=lambda group: (x - groups[group]["centre"][0]) ** 2 + (y - groups[group]["centre"][1]) ** 2)
        centre = groups[nearest]["centre"]
        distance = ((x - centre[0]) ** 2 + (y - centre[1]) ** 2) ** 0.5
        register = {"name": name, "x": x, "y": y, "band": band_of(x, y, lowest, bands), "group": nearest, "distance": distance}
        registers.append(register)
        groups[nearest]["registers"].append(register)

    cells = sum(1 for component in components.values()
                if not MACRO.fullmatch(component["master"]) and not PHYSICAL_NAMES.fullmatch(component["master"])
                and not PHYSICAL_CLASSES.intersection(classes.get(component["master"], [])))
    return {"lowest": lowest, "bands": bands, "groups": groups, "registers": registers, "cells": cells}


def band_rows(found):
    names = ["port"] + [name for name, _, _ in found["bands"]]
    names += sorted({group["band"] for group in found["groups"].values()} - set(names), key=band_order)
    kinds = [label for label, _ in KINDS]
    if any("other" in group["cells"] for group in found["groups"].values()):
        kinds.append("other")
    rows = []
    for name in names + ["total"]:
        groups = [group for group in found["groups"].values() if name in ("total", group["band"])]
        registers = [register for register in found["registers"] if name in ("total", register["band"])]
        distances = [register["distance"] for register in registers]
        row = {"band": name, "full groups": sum(1 for group in groups if group["kind"] == FULL),
               "logic-only groups": sum(1 for group in groups if group["kind"] == LOGIC)}
        for kind in kinds:
            row[kind] = sum(group["cells"].get(kind, 0) for group in groups)
        row["spare cells"] = sum(sum(group["cells"].values()) for group in groups)
        row["registers"] = len(registers)
        row["farthest (um)"] = f"{max(distances):.1f}" if distances else "-"
        row["median (um)"] = f"{statistics.median(distances):.1f}" if distances else "-"
        row["share of cells"] = f"{100 * row['spare cells'] / found['cells']:.2f}%" if name == "total" else ""
        rows.append(row)
    return rows


def group_rows(found):
    rows = []
    for name in sorted(found["groups"], key=group_order):
        group = found["groups"][name]
        served = group["registers"]
        outside = sum(1 for register in served if register["band"] != group["band"])
        rows.append({
            "group": name,
            "kind": group["kind"],
            "centre x (um)": f"{group['centre'][0]:.1f}",
            "centre y (um)": f"{group['centre'][1]:.1f}",
            "registers served": len(served),
            "of other bands": outside,
            "farthest (um)": f"{max(register['distance'] for register in served):.1f}" if served else "-",
            "nearest (um)": f"{min(register['distance'] for register in served):.1f}" if served else "-",
        })
    return rows


def rst_table(rows):
    columns = list(rows[0])
    widths = [max(len(column), *(len(str(row[column])) for row in rows)) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(column.ljust(width) for column, width in zip(columns, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(row[column]).ljust(width) for column, width in zip(columns, widths)).rstrip())
    lines.append(rule)
    return lines


def table(list_path, def_path, lefs, settings, output, tsv):
    try:
        spares = read_list(list_path)
        channel_min = float(read_setting(settings, "channel_height_min"))
        sizes, classes = read_lefs(lefs)
        print(f"spares: reading {def_path}", flush=True)
        layout = read_def(def_path)
        found = survey(spares, layout, sizes, classes, channel_min)
    except (OSError, ValueError, CheckError) as error:
        print(f"FAIL  {error}")
        return 1

    bands = band_rows(found)
    groups = group_rows(found)
    total = bands[-1]
    channels = ", ".join(f"{name} {bottom:.1f} to {top:.1f} um" for name, bottom, top in found["bands"])
    lines = [
        f"The routed block ({def_path}) contains {total['spare cells']} spare cells in {total['full groups']} full "
        f"and {total['logic-only groups']} logic-only groups, "
        f"{total['share of cells']} of its {found['cells']} standard cells without fill, decap and antenna cells. "
        f"The port band lies west of the lowest memory (x below {found['lowest'][0]:.1f} um, y below {found['lowest'][3]:.1f} um), "
        f"and the channels span {channels}. "
        "Every register outside the port band counts in the channel nearest it in y, and spare flip-flops are not counted as registers. "
        "A distance runs from the centre of a register to the centre of the bounding box of the nearest group, of any band.",
        "",
        *rst_table(bands),
        "",
        "A group serves the registers to which it is the nearest group.",
        "",
        *rst_table(groups),
        "",
    ]
    Path(output).parent.mkdir(parents=True, exist_ok=True)
    Path(output).write_text("\n".join(lines))
    columns = list(bands[0])
    Path(tsv).write_text("".join("\t".join(str(row.get(column, column)) for column in columns) + "\n"
                                 for row in [dict(zip(columns, columns))] + bands))
    print("\n".join(rst_table(bands)))

    # Point out groups far from the registers they serve
    for row in groups:
        if row["registers served"] == 0:
            print(f"spares: note, {row['group']} is the nearest group of no register")
        elif row["of other bands"]:
            print(f"spares: note, {row['group']} serves {row['of other bands']} of its {row['registers served']} registers in other bands")
    print(f"spares: table written to {output} and {tsv}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Hold the spare cells to their placement, and tabulate them by band.")
    parser.add_argument("job", choices=["check", "table"])
    parser.add_argument("--list", required=True, help="spare list written at placement")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--self-test", action="store_true", help="show that damaged lists are refused")
    parser.add_argument("--work", default="build/spares_self_test", help="folder of the self-test's lists")
    parser.add_argument("--lef", nargs="+", default=[], help="standard-cell and memory LEFs")
    parser.add_argument("--settings", default="flow/settings.tcl", help="flow settings, for the channel height")
    parser.add_argument("--output", help="reStructuredText table")
    parser.add_argument("--tsv", help="tab-separated table")
    arguments = parser.parse_args()

    if arguments.job == "check":
        if arguments.self_test:
            return self_test(arguments.list, arguments.def_path, arguments.work)
        return check(arguments.list, arguments.def_path)[0]
    if not arguments.lef or not arguments.output or not arguments.tsv:
        parser.error("table needs --lef, --output and --tsv")
    return table(arguments.list, arguments.def_path, arguments.lef, arguments.settings, arguments.output, arguments.tsv)


if __name__ == "__main__":
    sys.exit(main())
