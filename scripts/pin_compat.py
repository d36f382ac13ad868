#!/usr/bin/env python3
"""Pin compatibility of a block abstract"""

import argparse
import collections
import hashlib
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

EDGES = ("south", "east", "north", "west")
DIRECTIONS = {"INPUT", "OUTPUT", "OUTPUT_TRISTATE", "INOUT", "FEEDTHRU"}
SUPPLY_USES = {"POWER", "GROUND"}
METALS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")

# Macro statements that hold nothing of the pins or the outline
MACRO_STATEMENTS = {"FOREIGN", "CLASS", "SYMMETRY", "SITE", "SOURCE", "EEQ", "PROPERTY", "FIXEDMASK"}


class Abstract:
    def __init__(self, source):
        self.source = source
        self.macro = None
        self.size = None
        self.origin = (Decimal(0), Decimal(0))
        self.pins = {}
        self.problems = []

    def problem(self, index, text):
        self.problems.append(f"{self.source}:{index + 1}: {text}")


def number(value):
    return format(value.normalize(), "f")


def numbers(words):
    values = [Decimal(word) for word in words]
    if not all(value.is_finite() for value in values):
        raise InvalidOperation
    return values


def read_lines(abstract, what):
    try:
        return Path(abstract.source).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        abstract.problems.append(f"cannot read {what} {abstract.source}: {error}")
        return None


def new_pin(index):
    return {"line": index, "use": "SIGNAL", "direction": None, "shapes": [], "layer_lines": [], "ports": []}


# Read one macro's outline and pins. Every line inside a pin, the SIZE and
# the ORIGIN must be understood, and any other is a problem, never skipped.
def read_lef(path):
    abstract = Abstract(path)
    lines = read_lines(abstract, "the abstract")
    if lines is None:
        return abstract, []
    state = "top"
    pin = name = layer = port_start = None
    for index, line in enumerate(lines):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        closed = words[-1] == ";"
        keyword = words[0]
        text = " ".join(words)

        # Skip the library header
        if state == "top":
            if keyword == "MACRO" and len(words) == 2:
                if abstract.macro is not None:
                    abstract.problem(index, f"a second macro {words[1]}, one is expected")
                abstract.macro = words[1]
                state = "macro"
            elif keyword in ("PIN", "SIZE", "ORIGIN", "OBS"):
                abstract.problem(index, f"{keyword} outside a macro")

        # Read the outline and find the pins
        elif state == "macro":
            if keyword in ("SIZE", "ORIGIN"):
                try:
                    if keyword == "SIZE":
                        if len(words) != 5 or words[2] != "BY" or not closed or abstract.size is not None:
                            raise InvalidOperation
                        abstract.size = tuple(numbers([words[1], words[3]]))
                    else:
                        if len(words) != 4 or not closed:
                            raise InvalidOperation
                        abstract.origin = tuple(numbers(words[1:3]))
                except InvalidOperation:
                    abstract.problem(index, f"cannot read '{text}'")
            elif keyword == "PIN" and len(words) == 2:
                name = words[1]
                if name in abstract.pins:
                    abstract.problem(index, f"pin {name} is given twice")
                pin = abstract.pins[name] = new_pin(index)
                state = "pin"
            elif keyword == "OBS" and len(words) == 1:
                state = "obstruction"
            elif keyword == "END" and words[1:] == [abstract.macro]:
                state = "top"
            elif keyword in MACRO_STATEMENTS and closed:
                pass
            else:
                abstract.problem(index, f"cannot read '{text}' in macro {abstract.macro}")

        # Skip the obstructions
        elif state == "obstruction":
            if words == ["END"]:
                state = "macro"

        # Read a pin
        elif state == "pin":
            if keyword == "DIRECTION" and closed and "_".join(words[1:-1]) in DIRECTIONS:
                pin["direction"] = "_".join(words[1:-1])
            elif keyword == "USE" and closed and len(words) == 3:
                pin["use"] = words[1]
            elif keyword.startswith("ANTENNA") and closed:
                pass
            elif words == ["PORT"]:
                port_start = index
                layer = None
                state = "port"
            elif keyword == "END" and words[1:] == [name]:
                if pin["direction"] is None:
                    abstract.problem(pin["line"], f"pin {name} has no direction")
                state = "macro"
            else:
                abstract.problem(index, f"cannot read '{text}' in pin {name}")

        # Read a port's shapes
        elif state == "port":
            if keyword == "LAYER" and closed and len(words) == 3:
                layer = words[1]
                pin["layer_lines"].append(index)
            elif keyword == "RECT" and closed and len(words) == 6 and layer is not None:
                try:
                    x1, y1, x2, y2 = numbers(words[1:5])
                    pin["shapes"].append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)), index))
                except InvalidOperation:
                    abstract.problem(index, f"cannot read '{text}' in pin {name}")
            elif words == ["END"]:
                pin["ports"].append((port_start, index))
                state = "pin"
            else:
                abstract.problem(index, f"cannot read '{text}' in pin {name}")

    # Report what is missing
    if state != "top":
        abstract.problems.append(f"{path}: ends inside {state} {name if state in ('pin', 'port') else abstract.macro}")
    if abstract.macro is None:
        abstract.problems.append(f"{path}: no macro")
    elif abstract.size is None:
        abstract.problems.append(f"{path}: macro {abstract.macro} has no SIZE")
    if not abstract.pins:
        abstract.problems.append(f"{path}: no pins")
    return abstract, lines


# A signal pin's position is the one shape of it that touches the die
# boundary. The shapes of the pin's own metal around it lie inside the die,
# and a second shape on the boundary is refused rather than guessed at.
def touched_edges(rect, die):
    left, bottom, right, top = die
    hits = (rect[1] <= bottom, rect[2] >= right, rect[3] >= top, rect[0] <= left)
    return [edge for edge, hit in zip(EDGES, hits) if hit]


def along(rect, edge):
    return (rect[0] + rect[2]) / 2 if edge in ("south", "north") else (rect[1] + rect[3]) / 2


def die_box(abstract):
    x, y = abstract.origin
    return (-x, -y, abstract.size[0] - x, abstract.size[1] - y)


# A pin's shape as offsets from the die's south-west corner, except that
# east pins count x from the east edge and north pins y from the north
# edge, so that a grown die moves them with their edge
def edge_offsets(rect, edge, die):
    x = die[2] if edge == "east" else die[0]
    y = die[3] if edge == "north" else die[1]
    return (rect[0] - x, rect[1] - y, rect[2] - x, rect[3] - y)


# A supply stripe's place across its run: x and width from the west edge for
# an upright stripe, y and height from the south edge for a lying one
def stripe(layer, rect, die):
    if rect[3] - rect[1] >= rect[2] - rect[0]:
        return (layer, "x", rect[0] - die[0], rect[2] - rect[0])
    return (layer, "y", rect[1] - die[1], rect[3] - rect[1])


# Collect the outline, the signal pins with their edges and ranks, and the
# supply pins with all their shapes
def held_items(abstract):
    held = {"macro": abstract.macro, "size": abstract.size, "origin": abstract.origin,
            "pins": {}, "supply": {}, "unplaced": set(), "problems": list(abstract.problems)}
    if abstract.size is None:
        return held
    die = held["die"] = die_box(abstract)
    for name, pin in sorted(abstract.pins.items()):
        if pin["use"] in SUPPLY_USES:
            held["supply"][name] = {"use": pin["use"], "direction": pin["direction"],
                                    "shapes": {(layer, rect) for layer, rect, _ in pin["shapes"]}}
            continue
        on_edge = [(layer, rect) for layer, rect, _ in pin["shapes"] if touched_edges(rect, die)]
        edges = touched_edges(on_edge[0][1], die) if len(on_edge) == 1 else []
        if len(on_edge) != 1:
            held["problems"].append(f"pin {name}: {len(on_edge)} shapes touch the die boundary, one is expected")
        elif len(edges) != 1:
            held["problems"].append(f"pin {name}: its shape touches the {' and '.join(edges)} edges")
        if len(edges) != 1:
            held["unplaced"].add(name)
            continue
        layer, rect = on_edge[0]
        held["pins"][name] = {"edge": edges[0], "direction": pin["direction"], "layer": layer, "rect": rect}

    rank_pins(held["pins"])
    return held


# Rank the pins along each edge from the lower coordinate. Pins stacked on
# several layers at one place go in the order of their layer names.
def rank_pins(pins):
    for edge in EDGES:
        ranked = sorted((pin for pin in pins.items() if pin[1]["edge"] == edge),
                        key=lambda pin: (along(pin[1]["rect"], edge), pin[1]["layer"], pin[0]))
        for rank, (_, pin) in enumerate(ranked, 1):
            pin["rank"] = rank


def edge_layers(held):
    per_edge = collections.defaultdict(collections.Counter)
    for pin in held["pins"].values():
        per_edge[pin["edge"]][pin["layer"]] += 1
    return [(edge, per_edge[edge]) for edge in EDGES if per_edge[edge]]


def summary(held):
    edges = [f"{edge} {sum(layers.values())}" for edge, layers in edge_layers(held)]
    supply_layers = sorted({layer for supply in held["supply"].values() for layer, _ in supply["shapes"]})
    shapes = sum(len(supply["shapes"]) for supply in held["supply"].values())
    return (f"{len(held['pins'])} signal pins ({', '.join(edges)}), {len(held['supply'])} supply pins "
            f"with {shapes} shapes on {', '.join(supply_layers) or 'no layer'}, "
            f"die {number(held['size'][0])} x {number(held['size'][1])} um")


def rect_text(rect):
    return " ".join(number(value) for value in rect)


def reference_lines(held):
    lines = [f"macro {held['macro']}", f"size {rect_text(held['size'])}", f"origin {rect_text(held['origin'])}", ""]
    for edge in EDGES:
        pins = sorted((pin["rank"], name, pin) for name, pin in held["pins"].items() if pin["edge"] == edge)
        lines += [f"pin {edge} {rank} {name} {pin['direction'].lower()} {pin['layer']} {rect_text(pin['rect'])}"
                  for rank, name, pin in pins]
        if pins:
            lines.append("")
    for name, supply in sorted(held["supply"].items()):
        lines += [f"supply {name} {supply['use'].lower()} {supply['direction'].lower()} {layer} {rect_text(rect)}"
                  for layer, rect in sorted(supply["shapes"])]
    return lines


# Read a reference back into an abstract, then check that its stated edges
# and ranks are what its own shapes give
def read_reference(path):
    abstract = Abstract(path)
    stated = {}
    lines = read_lines(abstract, "the reference")
    if lines is None:
        return held_items(abstract)
    for index, line in enumerate(lines):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            if words[0] == "macro" and len(words) == 2:
                abstract.macro = words[1]
            elif words[0] in ("size", "origin") and len(words) == 3:
                setattr(abstract, words[0], tuple(numbers(words[1:])))
            elif words[0] == "pin" and len(words) == 10 and words[1] in EDGES and words[4].upper() in DIRECTIONS:
                rect = tuple(numbers(words[6:]))
                if words[3] in abstract.pins:
                    raise InvalidOperation
                abstract.pins[words[3]] = {"use": "SIGNAL", "direction": words[4].upper(),
                                           "shapes": [(words[5], rect, index)]}
                stated[words[3]] = (words[1], int(words[2]), index)
            elif words[0] == "supply" and len(words) == 9 and words[2].upper() in SUPPLY_USES:
                pin = abstract.pins.setdefault(words[1], {"use": words[2].upper(), "direction": words[3].upper(),
                                                          "shapes": []})
                if (pin["use"], pin["direction"]) != (words[2].upper(), words[3].upper()):
                    raise InvalidOperation
                pin["shapes"].append((words[4], tuple(numbers(words[5:])), index))
            else:
                raise InvalidOperation
        except (InvalidOperation, ValueError):
            abstract.problem(index, f"cannot read '{line.strip()}'")
    if abstract.macro is None or abstract.size is None or not stated:
        abstract.problems.append(f"{path}: no macro, size or pins")
    held = held_items(abstract)
    for name, (edge, rank, index) in stated.items():
        pin = held["pins"].get(name)
        if pin is not None and (pin["edge"], pin["rank"]) != (edge, rank):
            held["problems"].append(f"{path}:{index + 1}: pin {name} is stated {edge} {rank}, "
                                    f"its shape gives {pin['edge']} {pin['rank']}")
    return held


# Compare the held items. The die, every signal pin's edge, layer, order
# and offset, and the supply stripes must be those of the reference.
def compare(reference, held):
    differences = reference["problems"] + held["problems"]
    if reference["problems"] or held["macro"] is None or held["size"] is None:
        return differences

    # Compare the outline
    if held["macro"] != reference["macro"]:
        differences.append(f"die: macro {held['macro']}, reference {reference['macro']}")
    if held["origin"] != reference["origin"]:
        differences.append(f"die: origin {rect_text(held['origin'])}, reference {rect_text(reference['origin'])}")
    if held["size"] != reference["size"]:
        differences.append(f"die: {' x '.join(map(number, held['size']))} um, "
                           f"reference {' x '.join(map(number, reference['size']))} um")

    # Compare the signal pins by their offsets along their edges
    pins, known = held["pins"], reference["pins"]
    missing = set(known) - set(pins) - held["unplaced"] - set(held["supply"])
    differences += [f"pin {name}: missing" for name in sorted(missing)]
    differences += [f"pin {name}: not in the reference" for name in sorted(set(pins) - set(known))]
    for name in sorted(set(pins) & set(known)):
        pin, old = pins[name], known[name]
        for item in ("direction", "layer"):
            if pin[item] not in (old[item], None):
                differences.append(f"pin {name}: {item} {pin[item]}, reference {old[item]}")
        offsets = edge_offsets(pin["rect"], pin["edge"], held["die"])
        reference_offsets = edge_offsets(old["rect"], old["edge"], reference["die"])
        if pin["edge"] != old["edge"] or offsets != reference_offsets:
            differences.append(f"pin {name}: {pin['edge']} edge at {rect_text(pin['rect'])} "
                               f"(offsets {rect_text(offsets)}), reference {old['edge']} edge at "
                               f"{rect_text(old['rect'])} (offsets {rect_text(reference_offsets)})")

    # Compare the order of the pins that both put on one edge
    for edge in EDGES:
        common = [name for name in set(pins) & set(known) if pins[name]["edge"] == known[name]["edge"] == edge]
        now = sorted(common, key=lambda name: pins[name]["rank"])
        before = sorted(common, key=lambda name: known[name]["rank"])
        differences += [f"order on the {edge} edge: {name} is pin {now.index(name) + 1} of {len(now)}, "
                        f"reference pin {position + 1}"
                        for position, name in enumerate(before) if now[position] != name]

    # Compare the supply stripes by their place across their run
    supplies, known = held["supply"], reference["supply"]
    differences += [f"supply {name}: missing" for name in sorted(set(known) - set(supplies))]
    differences += [f"supply {name}: not in the reference" for name in sorted(set(supplies) - set(known))]
    for name in sorted(set(supplies) & set(known)):
        supply, old = supplies[name], known[name]
        for item in ("use", "direction"):
            if supply[item] != old[item]:
                differences.append(f"supply {name}: {item} {supply[item]}, reference {old[item]}")
        now = {stripe(layer, rect, held["die"]) for layer, rect in supply["shapes"]}
        before = {stripe(layer, rect, reference["die"]) for layer, rect in old["shapes"]}
        differences += [f"supply {name}: {layer} stripe at {axis} {number(offset)} um, {number(width)} um wide, "
                        f"not in the reference" for layer, axis, offset, width in sorted(now - before)]
        differences += [f"supply {name}: {layer} stripe at {axis} {number(offset)} um, {number(width)} um wide, "
                        f"missing" for layer, axis, offset, width in sorted(before - now)]
    return differences


def check(reference, lef, indent=""):
    print(f"{indent}pin compat: reading {lef}", flush=True)
    held = held_items(read_lef(lef)[0])
    differences = compare(reference, held)
    for difference in differences:
        print(f"{indent}  {difference}")
    if differences:
        print(f"{indent}pin compat: FAIL ({len(differences)} difference{'s' if len(differences) > 1 else ''})")
        return 1
    print(f"{indent}pin compat: PASS ({summary(held)})")
    return 0


def write_reference(lef, output, release, commit):
    print(f"pin compat: reading {lef}", flush=True)
    held = held_items(read_lef(lef)[0])
    if held["problems"]:
        for problem in held["problems"]:
            print(f"  {problem}")
        print(f"pin compat: FAIL, no reference written from {lef}")
        return 1
    digest = hashlib.sha256(Path(lef).read_bytes()).hexdigest()
    header = [f"# Generated by make pin-reference from the LEF abstract of release {release} (commit {commit}).",
              "# Do not edit by hand.",
              f"# Abstract: {Path(lef).name}, sha256 {digest}",
              f"# Held: {summary(held)}"]
    for edge, layers in edge_layers(held):
        counts = " and ".join(f"{count} on {layer}" for layer, count in sorted(layers.items()))
        header.append(f"# {edge.capitalize()} edge: {counts}")
    header += ["# Columns: pin edge rank name direction layer x1 y1 x2 y2, ranked from the lower coordinate",
               "# along the edge, and supply name use direction layer x1 y1 x2 y2, all in um",
               ""]
    Path(output).parent.mkdir(parents=True, exist_ok=True)
    Path(output).write_text("\n".join(header + reference_lines(held)).rstrip("\n") + "\n")
    print(f"pin compat: reference written to {output} ({summary(held)})")
    return 0


# Build a copy of the lines with some replaced, each by a list of lines
def rewrite(lines, changes):
    copy = []
    for index, line in enumerate(lines):
        copy += changes.get(index, [line])
    return copy


def rect_line(line, rect):
    return line[:len(line) - len(line.lstrip())] + f"RECT  {rect_text(rect)} ;"


def inside(rect, die):
    return die[0] <= rect[0] and die[1] <= rect[1] and rect[2] <= die[2] and rect[3] <= die[3]


def shifted(rect, edge, distance):
    if edge in ("south", "north"):
        return (rect[0] + distance, rect[1], rect[2] + distance, rect[3])
    return (rect[0], rect[1] + distance, rect[2], rect[3] + distance)


# Pins of one edge and layer in rank order, and their pitch, the most
# common step between neighbours
def edge_groups(held):
    groups = collections.defaultdict(list)
    for name, pin in sorted(held["pins"].items(), key=lambda pin: pin[1]["rank"]):
        groups[(pin["edge"], pin["layer"])].append(name)
    for (edge, layer), names in sorted(groups.items(), key=lambda group: EDGES.index(group[0][0])):
        offsets = [along(held["pins"][name]["rect"], edge) for name in names]
        steps = collections.Counter(high - low for low, high in zip(offsets, offsets[1:]))
        yield edge, layer, names, steps.most_common(1)[0][0] if steps else None


def keeps_rank(pins, name, rect):
    moved = {other: dict(pin) for other, pin in pins.items()}
    moved[name]["rect"] = rect
    rank_pins(moved)
    return moved[name]["rank"] == pins[name]["rank"]


# Growth of the die in the self-test, 20 sites and 8 rows
GROWTH = (Decimal("9.6"), Decimal("30.24"))


def grown(abstract, lines, held):
    size = next(index for index, line in enumerate(lines) if line.split()[:1] == ["SIZE"])
    indent = lines[size][:len(lines[size]) - len(lines[size].lstrip())]
    width, height = abstract.size
    changes = {size: [f"{indent}SIZE {number(width + GROWTH[0])} BY {number(height + GROWTH[1])} ;"]}
    die = die_box(abstract)
    for name, pin in abstract.pins.items():

        # Stretch the supply stripes along their run
        if pin["use"] in SUPPLY_USES:
            for layer, rect, index in pin["shapes"]:
                if stripe(layer, rect, die)[1] == "x":
                    stretched = (rect[0], rect[1], rect[2], rect[3] + GROWTH[1])
                else:
                    stretched = (rect[0], rect[1], rect[2] + GROWTH[0], rect[3])
                changes[index] = [rect_line(lines[index], stretched)]
            continue

        # Move the east and north pins out with their edges
        edge = held["pins"][name]["edge"] if name in held["pins"] else None
        dx = GROWTH[0] if edge == "east" else 0
        dy = GROWTH[1] if edge == "north" else 0
        for _, rect, index in pin["shapes"] if dx or dy else ():
            changes[index] = [rect_line(lines[index], (rect[0] + dx, rect[1] + dy, rect[2] + dx, rect[3] + dy))]
    return rewrite(lines, changes)


def damaged_copies(abstract, lines, held):
    pins = held["pins"]
    die = die_box(abstract)
    copies = []

    # Move one pin by its pitch to a free place on its edge, preferably
    # where it keeps its rank, so that only its position differs
    occupied = {(pin["edge"], pin["layer"], along(pin["rect"], pin["edge"])) for pin in pins.values()}
    moves = []
    for edge, layer, names, pitch in edge_groups(held):
        for name in names:
            for step in (pitch, -pitch) if pitch else ():
                rect = shifted(pins[name]["rect"], edge, step)
                if ((edge, layer, along(rect, edge)) not in occupied and inside(rect, die)
                        and touched_edges(rect, die) == [edge]):
                    moves.append((not keeps_rank(pins, name, rect), name, edge, step))
    if moves:
        _, name, edge, step = min(moves, key=lambda move: move[0])
        changes = {index: [rect_line(lines[index], shifted(rect, edge, step))]
                   for _, rect, index in abstract.pins[name]["shapes"]}
        copies.append(("moved_pin", f"pin {name} moved by one pin pitch ({number(step)} um) along the {edge} edge",
                       rewrite(lines, changes), 1))

    # Put one pin on the layer above or below, where no other pin is
    for name, pin in sorted(pins.items(), key=lambda pin: (EDGES.index(pin[1]["edge"]), pin[1]["rank"])):
        if pin["layer"] not in METALS:
            continue
        position = METALS.index(pin["layer"])
        targets = [METALS[step] for step in (position + 1, position - 1) if 0 <= step < len(METALS)
                   and (pin["edge"], METALS[step], along(pin["rect"], pin["edge"])) not in occupied]
        if targets:
            changes = {index: [lines[index].replace(pin["layer"], targets[0])]
                       for index in abstract.pins[name]["layer_lines"]}
            copies.append(("other_layer", f"pin {name} moved from {pin['layer']} to {targets[0]}",
                           rewrite(lines, changes), 1))
            break

    # Swap the ports of two neighbours on one edge and layer
    for edge, _, names, _ in edge_groups(held):
        pair = [name for name in names if len(abstract.pins[name]["ports"]) == 1][:2]
        if len(pair) == 2:
            (first_start, first_end), = abstract.pins[pair[0]]["ports"]
            (second_start, second_end), = abstract.pins[pair[1]]["ports"]
            changes = {index: [] for index in [*range(first_start + 1, first_end), *range(second_start + 1, second_end)]}
            changes[first_start] = lines[second_start:second_end]
            changes[second_start] = lines[first_start:first_end]
            copies.append(("swapped_pins", f"pins {pair[0]} and {pair[1]} swapped on the {edge} edge",
                           rewrite(lines, changes), 1))
            break

    # Move a supply pin to TopMetal2
    for name in sorted(held["supply"]):
        indices = [index for index in abstract.pins[name]["layer_lines"] if lines[index].split()[1] == "TopMetal1"]
        if indices:
            changes = {index: [lines[index].replace("TopMetal1", "TopMetal2")] for index in indices}
            copies.append(("supply_layer", f"supply pin {name} moved from TopMetal1 to TopMetal2",
                           rewrite(lines, changes), 1))
            break

    # Move the longest stripe of one supply across its run by its own width
    for name in sorted(held["supply"]):
        layer, rect, index = max(abstract.pins[name]["shapes"],
                                 key=lambda shape: max(shape[1][2] - shape[1][0], shape[1][3] - shape[1][1]))
        _, axis, offset, step = stripe(layer, rect, die)
        moved = shifted(rect, "south" if axis == "x" else "west", step)
        copies.append(("moved_stripe", f"supply {name}'s {layer} stripe at {axis} {number(offset)} um moved by its "
                       f"width ({number(step)} um)", rewrite(lines, {index: [rect_line(lines[index], moved)]}), 1))
        break

    # Grow the die, with the east and north pins moved out with their edges
    # and the supply stripes stretched, so that only the die differs
    width, height = abstract.size
    copies.append(("grown_die", f"die {number(GROWTH[0])} um wider and {number(GROWTH[1])} um taller, to "
                   f"{number(width + GROWTH[0])} x {number(height + GROWTH[1])} um", grown(abstract, lines, held), 1))

    # Spoil the SIZE and a pin line
    size = next(index for index, line in enumerate(lines) if line.split()[:1] == ["SIZE"])
    copies.append(("unreadable_size", "SIZE without its height",
                   rewrite(lines, {size: [f"  SIZE {number(width)} BY ;"]}), 1))
    first = min(pins)
    first_layer = abstract.pins[first]["layer_lines"][0]
    copies.append(("unreadable_pin", f"a POLYGON in pin {first}",
                   rewrite(lines, {first_layer: [lines[first_layer], "        POLYGON  0 0 0.2 0 0.2 0.2 ;"]}), 1))

    # Renew what comes from the routing, which must pass
    changes = {}
    for pin in abstract.pins.values():
        if pin["use"] not in SUPPLY_USES:
            changes.update({index: [] for _, rect, index in pin["shapes"] if not touched_edges(rect, die)})
    in_obstruction = False
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["OBS"] or in_obstruction:
            in_obstruction = words != ["END"]
            changes[index] = []
        elif words[:1] and words[0].startswith("ANTENNA"):
            changes[index] = []
    pin = pins[first]
    end = abstract.pins[first]["ports"][0][1]
    inward = {"south": (0, 1), "north": (0, -1), "west": (1, 0), "east": (-1, 0)}[pin["edge"]]
    depth = max(pin["rect"][2] - pin["rect"][0], pin["rect"][3] - pin["rect"][1]) * 2
    ring = tuple(value + depth * inward[axis % 2] for axis, value in enumerate(pin["rect"]))
    ring_layer = "Metal2" if pin["layer"] != "Metal2" else "Metal4"
    changes[end] = [f"      LAYER {ring_layer} ;", f"        RECT  {rect_text(ring)} ;", lines[end]]
    copies.append(("renewed_routing", f"ring shapes, antenna data and obstructions dropped, a {ring_layer} ring shape "
                   f"added to pin {first}", rewrite(lines, changes), 0))
    return copies


def self_test(reference_path, lef, work):
    reference = read_reference(reference_path)
    print("pin compat self-test: the unchanged LEF must pass")
    if check(reference, lef, "  ") != 0:
        print("pin compat self-test: FAIL, the unchanged LEF is refused, so the damaged copies prove nothing")
        return 1
    abstract, lines = read_lef(lef)
    held = held_items(abstract)
    copies = damaged_copies(abstract, lines, held)
    Path(work).mkdir(parents=True, exist_ok=True)
    failed = []
    for label, description, copy, expected in copies:
        path = Path(work) / f"{label}.lef"
        path.write_text("\n".join(copy) + "\n")
        print(f"pin compat self-test: {label}, {description}, must {'pass' if expected == 0 else 'fail'}")
        if check(reference, path, "  ") != expected:
            failed.append(label)

    # Require every damage to have found a place
    wanted = {"moved_pin", "other_layer", "swapped_pins", "supply_layer", "moved_stripe", "grown_die"}
    missing = wanted - {label for label, *_ in copies}
    if missing:
        print(f"pin compat self-test: FAIL, no place found for {', '.join(sorted(missing))}")
        return 1
    if failed:
        print(f"pin compat self-test: FAIL, {', '.join(failed)} not judged as expected")
        return 1
    refused = sum(1 for *_, expected in copies if expected)
    accepted = ", ".join(label for label, *_, expected in copies if not expected)
    print(f"pin compat self-test: pass, {refused} damaged copies refused and {len(copies) - refused} accepted ({accepted})")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare the held items of a LEF abstract with a reference.")
    parser.add_argument("--write-reference", metavar="LEF", help="abstract to extract the reference from")
    parser.add_argument("--output", help="reference file to write")
    parser.add_argument("--release", help="release of the abstract, for the reference's header")
    parser.add_argument("--commit", help="commit of that release, for the reference's header")
    parser.add_argument("--reference", help="reference file to compare against")
    parser.add_argument("--lef", help="abstract to compare")
    parser.add_argument("--self-test", action="store_true", help="show that damaged copies of the LEF are refused")
    parser.add_argument("--work", help="folder of the self-test's copies")
    arguments = parser.parse_args()

    if arguments.write_reference:
        if not (arguments.output and arguments.release and arguments.commit):
            parser.error("--write-reference needs --output, --release and --commit")
        return write_reference(arguments.write_reference, arguments.output, arguments.release, arguments.commit)
    if not (arguments.reference and arguments.lef):
        parser.error("--reference and --lef are needed")
    if arguments.self_test:
        if not arguments.work:
            parser.error("--self-test needs --work")
        return self_test(arguments.reference, arguments.lef, arguments.work)
    print(f"pin compat: reference {arguments.reference}")
    return check(read_reference(arguments.reference), arguments.lef)


if __name__ == "__main__":
    sys.exit(main())
