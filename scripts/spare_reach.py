#!/usr/bin/env python3
"""Spare group reach bounds"""

import argparse
import math
import random
import statistics
import sys
from pathlib import Path

from spare_report import (FULL, LOGIC, MACRO, PHYSICAL_CLASSES, PHYSICAL_NAMES, REGISTER, SPARE_NAME, CheckError,
                          band_of, band_order, cell_box, find_bands, group_of, kind_of, read_def, read_lefs,
                          read_setting, rst_table)

CANDIDATE_STEP = 10.0
SQUARE_SIDES = (5.0, 10.0, 20.0)


# Read the rows, as segments by height
def read_rows(path, units):
    levels = {}
    height = None
    for line in Path(path).read_text(errors="replace").splitlines():
        words = line.split()
        if len(words) < 12 or words[0] != "ROW":
            continue
        x, y = int(words[3]) / units, int(words[4]) / units
        count, step = int(words[7]), int(words[11]) / units
        levels.setdefault(y, []).append((x, x + count * step))
        if height is None and len(levels) == 2:
            low, high = sorted(levels)
            height = high - low
    if not levels:
        raise CheckError(f"no rows in {path}")
    return levels, height


# Grid of group centres at which a whole group lies on rows
def legal_centres(levels, row_height, width, height):
    heights = sorted(levels)
    centres = []
    x_low = min(low for segments in levels.values() for low, _ in segments)
    x_high = max(high for segments in levels.values() for _, high in segments)
    y = heights[0] + height / 2
    while y + height / 2 <= heights[-1] + row_height + 1e-6:
        under = [level for level in heights if level + row_height > y - height / 2 + 1e-6 and level < y + height / 2 - 1e-6]
        x = x_low + width / 2
        while x + width / 2 <= x_high + 1e-6:
            if under and all(any(low <= x - width / 2 + 1e-6 and high >= x + width / 2 - 1e-6
                                 for low, high in levels[level]) for level in under):
                centres.append((x, y))
            x += CANDIDATE_STEP
        y += CANDIDATE_STEP
    return centres


def reach(points, centres):
    return max(min(math.dist(point, centre) for centre in centres) for point in points)


# Smallest circle around a set of points
def enclosing_circle(points):
    shuffled = list(points)
    random.Random(1).shuffle(shuffled)

    def circle_two(a, b):
        centre = ((a[0] + b[0]) / 2, (a[1] + b[1]) / 2)
        return centre, math.dist(a, centre)

    def circle_three(a, b, c):
        d = 2 * (a[0] * (b[1] - c[1]) + b[0] * (c[1] - a[1]) + c[0] * (a[1] - b[1]))
        if abs(d) < 1e-12:
            pairs = [circle_two(a, b), circle_two(a, c), circle_two(b, c)]
            return max(pairs, key=lambda circle: circle[1])
        ux = ((a[0] ** 2 + a[1] ** 2) * (b[1] - c[1]) + (b[0] ** 2 + b[1] ** 2) * (c[1] - a[1])
              + (c[0] ** 2 + c[1] ** 2) * (a[1] - b[1])) / d
        uy = ((a[0] ** 2 + a[1] ** 2) * (c[0] - b[0]) + (b[0] ** 2 + b[1] ** 2) * (a[0] - c[0])
              + (c[0] ** 2 + c[1] ** 2) * (b[0] - a[0])) / d
        return (ux, uy), math.dist(a, (ux, uy))

    def inside(circle, point):
        return math.dist(circle[0], point) <= circle[1] + 1e-9

    circle = (shuffled[0], 0.0)
    for i, p in enumerate(shuffled):
        if inside(circle, p):
            continue
        circle = (p, 0.0)
        for j in range(i):
            q = shuffled[j]
            if inside(circle, q):
                continue
            circle = circle_two(p, q)
            for k in range(j):
                if not inside(circle, shuffled[k]):
                    circle = circle_three(p, q, shuffled[k])
    return circle


def farthest_first(points, count):
    sx = sum(x for x, _ in points) / len(points)
    sy = sum(y for _, y in points) / len(points)
    first = min(points, key=lambda point: math.dist(point, (sx, sy)))
    centres = [first]
    nearest = [math.dist(point, first) for point in points]
    while len(centres) < count:
        index = max(range(len(points)), key=nearest.__getitem__)
        centres.append(points[index])
        nearest = [min(d, math.dist(point, points[index])) for d, point in zip(nearest, points)]
    return centres, max(nearest)


# Move each centre to the middle of its own registers, onto the rows
def refine(points, centres, legal):
    best, best_reach = list(centres), reach(points, centres)
    for _ in range(20):
        members = [[] for _ in centres]
        for point in points:
            members[min(range(len(centres)), key=lambda index: math.dist(point, centres[index]))].append(point)
        moved = []
        for centre, group in zip(centres, members):
            if not group:
                moved.append(centre)
                continue
            middle = enclosing_circle(group)[0]
            moved.append(min(legal, key=lambda candidate: math.dist(candidate, middle)))
        centres = moved
        found = reach(points, centres)
        if found < best_reach - 1e-6:
            best, best_reach = list(centres), found
        else:
            break
    return best, best_reach


# Greedy cover of the registers by groups at legal centres
def cover(points, legal, radius):
    x_low = min(x for x, _ in points) - radius
    x_high = max(x for x, _ in points) + radius
    y_low = min(y for _, y in points) - radius
    y_high = max(y for _, y in points) + radius
    buckets = {}
    for index, (x, y) in enumerate(points):
        buckets.setdefault((int(x // radius), int(y // radius)), []).append(index)
    masks = []
    for centre in legal:
        if not (x_low <= centre[0] <= x_high and y_low <= centre[1] <= y_high):
            continue
        bx, by = int(centre[0] // radius), int(centre[1] // radius)
        mask = 0
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for index in buckets.get((bx + dx, by + dy), ()):
                    if math.dist(points[index], centre) <= radius:
                        mask |= 1 << index
        if mask:
            masks.append((mask, centre))
    uncovered = (1 << len(points)) - 1
    chosen = []
    # No legal place within the radius of any register covers nothing
    if not masks:
        return None
    while uncovered:
        mask, centre = max(masks, key=lambda item: (item[0] & uncovered).bit_count())
        if not mask & uncovered:
            return None
        chosen.append(centre)
        uncovered &= ~mask
    return chosen


# Smallest radius at which the greedy cover needs no more than count groups
def cover_radius(points, legal, count, low, high):
    best = None
    while high - low > 1.0:
        middle = (low + high) / 2
        chosen = cover(points, legal, middle)
        if chosen is not None and len(chosen) <= count:
            best, high = chosen, middle
        else:
            low = middle
    return best


# Most squares of one side that a circle of some radius can meet
class Squares:
    def __init__(self, points, side):
        self.side = side
        self.x0 = min(x for x, _ in points)
        self.y0 = min(y for _, y in points)
        columns = int((max(x for x, _ in points) - self.x0) // side) + 1
        rows = int((max(y for _, y in points) - self.y0) // side) + 1
        occupied = [[0] * columns for _ in range(rows)]
        for x, y in points:
            occupied[int((y - self.y0) // side)][int((x - self.x0) // side)] = 1
        self.count = sum(map(sum, occupied))
        self.prefix = []
        for row in occupied:
            sums = [0]
            for value in row:
                sums.append(sums[-1] + value)
            self.prefix.append(sums)
        self.rows, self.columns = rows, columns
        self.cache = {}

    def most_met(self, radius):
        # A circle meets a square only if the square's centre lies within
        # radius + side / sqrt(2) of its centre, and the nearest square
        # centre lies within side / sqrt(2) of the circle's, which for a
        # circle outside the box of squares is no nearer than its
        # projection onto the box.
        if radius in self.cache:
            return self.cache[radius]
        span = (radius + self.side * math.sqrt(2)) / self.side
        offsets = []
        for row_offset in range(-int(span), int(span) + 1):
            half = math.sqrt(max(0.0, span ** 2 - row_offset ** 2))
            offsets.append((row_offset, int(half)))
        most = 0
        for row in range(self.rows):
            for column in range(self.columns):
                met = 0
                for row_offset, half in offsets:
                    other = row + row_offset
                    if 0 <= other < self.rows:
                        sums = self.prefix[other]
                        met += sums[min(self.columns, column + half + 1)] - sums[max(0, column - half)]
                most = max(most, met)
        self.cache[radius] = most
        return most


def area_radius_bound(grids, count):
    bound = 0.0
    for grid in grids:
        low, high = 0.0, 2000.0
        while high - low > 0.5:
            middle = (low + high) / 2
            if count * grid.most_met(middle) >= grid.count:
                high = middle
            else:
                low = middle
        bound = max(bound, low)
    return bound


def area_count_bound(grids, radius):
    return max(math.ceil(grid.count / grid.most_met(radius)) for grid in grids)


# Registers pairwise more than two radii apart each need a group of their own
def packing_count_bound(points, radius):
    chosen = []
    for point in sorted(points):
        if all(math.dist(point, other) > 2 * radius for other in chosen):
            chosen.append(point)
    return len(chosen)


def survey(def_path, lefs, settings):
    channel_min = float(read_setting(settings, "channel_height_min"))
    sizes, classes = read_lefs(lefs)
    print(f"reach: reading {def_path}", flush=True)
    layout = read_def(def_path)
    units = layout["units"]
    components = layout["components"]
    levels, row_height = read_rows(def_path, units)

    macros = [cell_box(component, sizes, units) for component in components.values() if MACRO.fullmatch(component["master"])]
    lowest, bands = find_bands(macros, channel_min)

    groups = {}
    for name, component in components.items():
        match = SPARE_NAME.fullmatch(name)
        if not match or component["x"] is None:
            continue
        box = cell_box(component, sizes, units)
        group = groups.setdefault(group_of(name), {"band": match["band"], "kind": kind_of(name), "box": list(box), "cells": 0})
        group["box"] = [min(group["box"][0], box[0]), min(group["box"][1], box[1]),
                        max(group["box"][2], box[2]), max(group["box"][3], box[3])]
        group["cells"] += 1
    if not any(group["kind"] == FULL for group in groups.values()):
        raise CheckError(f"no full spare groups in {def_path}")
    for group in groups.values():
        box = group["box"]
        group["centre"] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    width = max(group["box"][2] - group["box"][0] for group in groups.values() if group["kind"] == FULL)
    height = max(group["box"][3] - group["box"][1] for group in groups.values() if group["kind"] == FULL)

    registers = {}
    for name, component in components.items():
        if name.startswith("spare_") or not REGISTER.fullmatch(component["master"]) or component["x"] is None:
            continue
        box = cell_box(component, sizes, units)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        registers.setdefault(band_of(x, y, lowest, bands), []).append((x, y))

    cells = sum(1 for name, component in components.items()
                if not name.startswith("spare_") and not MACRO.fullmatch(component["master"])
                and not PHYSICAL_NAMES.fullmatch(component["master"])
                and not PHYSICAL_CLASSES.intersection(classes.get(component["master"], [])))
    return {"groups": groups, "registers": registers, "cells": cells, "levels": levels,
            "row_height": row_height, "width": width, "height": height, "bands": bands, "lowest": lowest}


# Bounds on what the band's full groups could reach, and on the groups of
# any kind that the target would take
def bound_band(name, points, count, legal, target):
    print(f"reach: {name}, {len(points)} registers, {count} full groups", flush=True)
    grids = [Squares(points, side) for side in SQUARE_SIDES]
    lower = area_radius_bound(grids, count)

    centres, greedy = farthest_first(points, count)
    lower = max(lower, greedy / 2)
    refined, best = refine(points, centres, legal)
    covered = cover_radius(points, legal, count, lower, best)
    if covered is not None:
        best = min(best, reach(points, covered))

    needed_low = max(area_count_bound(grids, target), packing_count_bound(points, target))
    needed = cover(points, legal, target)
    return {
        "band": name,
        "full groups": count,
        "farthest-point (um)": f"{greedy:.0f}",
        "best found (um)": f"{best:.0f}",
        "lower bound (um)": f"{lower:.0f}",
        f"groups for {target:.0f} um": f"{needed_low} to {len(needed)}",
        "_needed": (needed_low, len(needed)),
    }


# Distances from a band's registers to the nearest full group and to the
# nearest group of either kind, of any band
def reach_row(name, points, groups, target):
    full = [group["centre"] for group in groups if group["kind"] == FULL]
    every = [group["centre"] for group in groups]
    nearest = [min(math.dist(point, centre) for centre in every) for point in points]
    return {
        "band": name,
        "registers": len(points),
        "full groups": None,
        "logic-only groups": None,
        "full groups' reach (um)": f"{reach(points, full):.0f}",
        "reach (um)": f"{max(nearest):.0f}",
        "median (um)": f"{statistics.median(nearest):.0f}",
        f"beyond {target:.0f} um": sum(1 for distance in nearest if distance > target),
    }


def main():
    parser = argparse.ArgumentParser(description="Bound the reach of the spare groups over each band's registers.")
    parser.add_argument("--def", dest="def_path", default="build/spare_trial/3_place.def", help="placed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="standard-cell and memory LEFs")
    parser.add_argument("--settings", default="flow/settings.tcl", help="flow settings")
    parser.add_argument("--target", type=float, help="reach asked for, um (default: the settings' spare_reach)")
    parser.add_argument("--output", help="reStructuredText table")
    arguments = parser.parse_args()

    try:
        target = arguments.target or float(read_setting(arguments.settings, "spare_reach"))
        found = survey(arguments.def_path, arguments.lef, arguments.settings)
    except (OSError, ValueError, CheckError) as error:
        print(f"FAIL  {error}")
        return 1
    groups = list(found["groups"].values())
    full = [group for group in groups if group["kind"] == FULL]
    logic = [group for group in groups if group["kind"] == LOGIC]
    full_cells = max(group["cells"] for group in full)
    logic_cells = max((group["cells"] for group in logic), default=0)
    print(f"reach: {len(full)} full groups of {full_cells} cells, {found['width']:.2f} x {found['height']:.2f} um, "
          f"and {len(logic)} logic-only groups of {logic_cells} cells", flush=True)
    legal = legal_centres(found["levels"], found["row_height"], found["width"], found["height"])
    print(f"reach: {len(legal)} legal group centres on a {CANDIDATE_STEP:.0f} um grid", flush=True)

    # Reach of the groups as placed, by band
    names = sorted(found["registers"], key=band_order)
    every = [point for points in found["registers"].values() for point in points]
    reaches = []
    for name in names + ["all"]:
        points = every if name == "all" else found["registers"][name]
        row = reach_row(name, points, groups, target)
        row["full groups"] = sum(1 for group in full if name in ("all", group["band"]))
        row["logic-only groups"] = sum(1 for group in logic if name in ("all", group["band"]))
        reaches.append(row)

    # Bounds for the full groups alone
    bounds = []
    for name in names:
        count = sum(1 for group in full if group["band"] == name)
        if count == 0:
            print(f"reach: note, {name} has no full group of its own")
            continue
        bounds.append(bound_band(name, found["registers"][name], count, legal, target))
    bounds.append(bound_band("all", every, len(full), legal, target))

    low, high = bounds[-1]["_needed"]
    band_sum = sum(row["_needed"][0] for row in bounds[:-1]), sum(row["_needed"][1] for row in bounds[:-1])
    spare_total = sum(group["cells"] for group in groups)
    logic_total = sum(group["cells"] for group in logic)
    total = reaches[-1]
    share = 100 * spare_total / (found["cells"] + spare_total)
    lines = [
        f"Layout {arguments.def_path}: {len(every)} registers, {found['cells']} standard cells besides the spares, "
        f"{len(full)} full groups of {full_cells} cells ({spare_total - logic_total} cells) and {len(logic)} logic-only "
        f"groups of {logic_cells} cells ({logic_total} cells), {spare_total} spare cells or {share:.2f}% of all.",
        "",
        "Reach of the groups as placed, from each register to the nearest group of any band:",
        "",
        *rst_table(reaches),
        "",
        f"{total[f'beyond {target:.0f} um']} registers lie beyond {target:.0f} um of every group, "
        f"the farthest at {total['reach (um)']} um.",
        "",
        "Bounds for the full groups alone, and the groups of either kind that the reach would take:",
        "",
        *rst_table([{key: value for key, value in row.items() if not key.startswith("_")} for row in bounds]),
        "",
        f"{target:.0f} um over all registers takes at least {low} groups and at most {high} found "
        f"({band_sum[0]} to {band_sum[1]} counted band by band).",
    ]
    print("\n".join(lines))
    if arguments.output:
        Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.output).write_text("\n".join(lines) + "\n")
        print(f"reach: table written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
