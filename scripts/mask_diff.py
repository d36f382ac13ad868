#!/usr/bin/env python3
"""Layers that differ between two GDS files of one block"""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


# Layer names from the kit's layer properties, "Metal1.drawing 8/0@1"
def layer_names(properties_file):
    names = {}
    if not properties_file:
        return names
    for entry in ElementTree.parse(properties_file).getroot().iter("properties"):
        source = entry.findtext("source") or ""
        name = entry.findtext("name") or ""
        match = re.match(r"\s*(\d+)/(\d+)", source)
        if match and name:
            names[(int(match.group(1)), int(match.group(2)))] = name.split()[0]
    return names


def read_top(path):
    if not os.path.isfile(path):
        sys.exit(f"mask diff: FAIL, no file {path}")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"mask diff: FAIL, {path} has {len(tops)} top cells")
    return layout, tops[0]


# Placements of the top cell, by cell name and transformation
def placements(cell):
    found = {}
    for instance in cell.each_inst():
        key = (instance.cell.name, str(instance.cplx_trans))
        found[key] = found.get(key, 0) + 1
    return found


# Every cell's own shapes on each layer, by cell name
def cell_shapes(layout, top):
    cells = {}
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        content = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if not cell.shapes(index).is_empty():
                content[(info.layer, info.datatype)] = db.Region(cell.shapes(index))
        cells[cell.name] = content
    return cells


def compare(base_path, change_path, names, library):
    base_layout, base_top = read_top(base_path)
    change_layout, change_top = read_top(change_path)

    # Library cells must keep their drawing and their places. A placed via
    # counts on the layers that it draws.
    base_cells = cell_shapes(base_layout, base_top)
    change_cells = cell_shapes(change_layout, change_top)
    redrawn = []
    for name in sorted(set(base_cells) | set(change_cells)):
        first = base_cells.get(name)
        second = change_cells.get(name)
        if first is None or second is None:
            continue
        if set(first) != set(second) or any(not (first[key] ^ second[key]).is_empty() for key in first):
            redrawn.append(name)
    base_places = placements(base_top)
    change_places = placements(change_top)
    moved = 0
    via_changes = {}
    for key in set(base_places) | set(change_places):
        if base_places.get(key, 0) == change_places.get(key, 0):
            continue
        name = key[0]
        if any(re.match(pattern, name) for pattern in library):
            moved += 1
            continue
        drawn = base_cells.get(name) or change_cells.get(name) or {}
        for layer in drawn:
            via_changes[layer] = via_changes.get(layer, 0) + 1

    # Compare the top cell's own shapes layer by layer
    keys = set(via_changes)
    for layout in (base_layout, change_layout):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    rows = []
    for key in sorted(keys):
        regions = []
        for layout, top in ((base_layout, base_top), (change_layout, change_top)):
            index = layout.find_layer(key[0], key[1])
            regions.append(db.Region(top.shapes(index)) if index is not None else db.Region())
        difference = regions[0] ^ regions[1]
        rows.append({
            "layer": names.get(key, "?"),
            "source": f"{key[0]}/{key[1]}",
            "base_shapes": regions[0].count(),
            "change_shapes": regions[1].count(),
            "changed_um2": difference.area() * base_layout.dbu * base_layout.dbu,
            "vias": via_changes.get(key, 0),
            "changed": not difference.is_empty() or via_changes.get(key, 0) > 0,
        })
    return rows, moved, redrawn


def report(rows, moved, redrawn, hold, output):
    lines = ["%-22s %-8s %10s %10s %12s %6s  %s" % ("layer", "source", "base", "change", "changed um2", "vias",
                                                  "state")]
    for row in rows:
        lines.append("%-22s %-8s %10d %10d %12.3f %6d  %s" % (
            row["layer"], row["source"], row["base_shapes"], row["change_shapes"], row["changed_um2"], row["vias"],
            "changed" if row["changed"] else "unchanged"))
    lines.append(f"library cell placements that differ: {moved}")
    lines.append(f"cells drawn differently: {len(redrawn)}" + (f" ({', '.join(redrawn[:5])})" if redrawn else ""))
    failures = []
    if moved:
        failures.append(f"{moved} cell placements differ")
    if redrawn:
        failures.append(f"{len(redrawn)} cells are drawn differently")
    for row in rows:
        if row["changed"] and row["layer"].split(".")[0] in hold:
            failures.append(f"held layer {row['layer']} ({row['source']}) changed by {row['changed_um2']:.3f} um2 "
                            f"and {row['vias']} placed vias")
    held_seen = {row["layer"].split(".")[0] for row in rows}
    for layer in hold:
        if layer not in held_seen:
            failures.append(f"held layer {layer} is in neither file")
    text = "\n".join(lines) + "\n"
    if output:
        with open(output, "w") as handle:
            handle.write(text)
    print(text, end="")
    return failures


# Add a box to the top cell on one held layer of a copy, which the
# comparison must refuse
def self_test(base_path, names, hold, library, work):
    os.makedirs(work, exist_ok=True)
    layout, top = read_top(base_path)
    target = None
    for key, name in names.items():
        if name.split(".")[0] == hold[0] and target is None:
            target = key
    if target is None:
        sys.exit(f"mask diff self-test: FAIL, no layer named {hold[0]}")
    index = layout.layer(target[0], target[1])
    box = top.bbox()
    top.shapes(index).insert(db.Box(box.left + 10000, box.bottom + 10000, box.left + 10480, box.bottom + 10480))
    damaged = os.path.join(work, "damaged.gds")
    layout.write(damaged)
    rows, moved, redrawn = compare(base_path, damaged, names, library)
    failures = report(rows, moved, redrawn, hold, os.path.join(work, "damaged.txt"))
    if not failures:
        print("mask diff self-test: FAIL, a box added on a held layer was not seen")
        return 1
    for failure in failures:
        print(f"mask diff self-test: refused, {failure}")
    print("mask diff self-test: pass")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--change")
    parser.add_argument("--layers", help="the kit's layer properties file, for names")
    parser.add_argument("--hold", nargs="*", default=[], help="layers that must not change")
    parser.add_argument("--library", nargs="*", default=["sg13g2_", "RM_IHPSG13_"],
                        help="name prefixes of the library cells")
    parser.add_argument("--output")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--work", default="mask_diff_self_test")
    args = parser.parse_args()
    names = layer_names(args.layers)
    if args.self_test:
        return self_test(args.base, names, args.hold, [re.escape(prefix) for prefix in args.library], args.work)
    print(f"mask diff: {args.base} against {args.change}")
    rows, moved, redrawn = compare(args.base, args.change, names, [re.escape(prefix) for prefix in args.library])
    failures = report(rows, moved, redrawn, args.hold, args.output)
    for failure in failures:
        print(f"mask diff: FAIL, {failure}")
    if failures:
        return 1
    changed = [row["layer"] for row in rows if row["changed"]]
    print(f"mask diff: pass, {len(changed)} layers changed ({', '.join(changed)}), every held layer unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
