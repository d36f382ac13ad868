#!/usr/bin/env python3
"""Liberty model accuracy against the block's own timing"""

import argparse
import bisect
import re
import sys
from pathlib import Path

# Points of comparison: clock slew, data slew (ns) and output load (pF).
# The first is the first entry of every table, and the second an inner
# entry of the tables as they are written now.
POINTS = [(0.0, 0.0, 0.002241), (0.174, 0.174, 0.0234)]
# Below this difference an arc agrees whatever its relative error, so that
# a constraint near zero does not fail on rounding
FLOOR_NS = 0.002
CONSTRAINTS = {"setup_rising": "setup", "hold_rising": "hold"}
DELAYS = {"rising_edge"}
TABLES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}

TOKEN = re.compile(r'\s*(?:"((?:[^"\\]|\\.)*)"|(/\*.*?\*/)|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


class LibertyError(Exception):
    pass


# Read a Liberty file as nested groups: (name, arguments, attributes, groups)
def read_liberty(path):
    text = Path(path).read_text()
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                break
            raise LibertyError(f"unreadable text at offset {position} of {path}")
        position = match.end()
        string, comment, symbol, _, word = match.groups()
        if comment or (string is None and symbol is None and word is None):
            continue
        tokens.append(("string", string) if string is not None else ("symbol", symbol) if symbol else ("word", word))
    index = 0

    def group():
        nonlocal index
        name = tokens[index][1]
        index += 2
        arguments = []
        while tokens[index][1] != ")":
            if tokens[index][1] != ",":
                arguments.append(tokens[index][1])
            index += 1
        index += 1
        attributes, groups = {}, []
        if tokens[index][1] == ";":
            index += 1
            return (name, arguments, attributes, groups), False
        if tokens[index][1] != "{":
            raise LibertyError(f"expected a group body after {name}")
        index += 1
        while tokens[index][1] != "}":
            key = tokens[index][1]
            following = tokens[index + 1][1]
            if following == ":":
                attributes[key] = tokens[index + 2][1]
                index += 3
                if index < len(tokens) and tokens[index][1] == ";":
                    index += 1
            elif following == "(":
                child, is_group = group()
                if is_group:
                    groups.append(child)
                else:
                    attributes[key] = child[1]
            else:
                raise LibertyError(f"unexpected '{following}' after {key}")
        index += 1
        return (name, arguments, attributes, groups), True

    library, _ = group()
    return library


def numbers(values):
    return [[float(word) for word in row.split(",")] for row in values]


# Interpolate a table at the values of its variables
def lookup(table, variables, point):
    values = numbers(table["values"])
    axes = [table["index"][axis] for axis in range(len(table["index"]))]
    coordinates = [point[variable] for variable in variables]
    if not axes:
        return values[0][0]

    def bracket(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        place = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
        low, high = axis[place], axis[place + 1]
        return place, place + 1, (value - low) / (high - low)

    first = bracket(axes[0], coordinates[0])
    if len(axes) == 1:
        row = values[0] if len(values) == 1 else [line[0] for line in values]
        return row[first[0]] + (row[first[1]] - row[first[0]]) * first[2]
    second = bracket(axes[1], coordinates[1])

    def at(i, j):
        return values[i][j]

    low = at(first[0], second[0]) + (at(first[0], second[1]) - at(first[0], second[0])) * second[2]
    high = at(first[1], second[0]) + (at(first[1], second[1]) - at(first[1], second[0])) * second[2]
    return low + (high - low) * first[2]


VARIABLES = {
    "related_pin_transition": "clock_slew",
    "constrained_pin_transition": "data_slew",
    "input_net_transition": "clock_slew",
    "total_output_net_capacitance": "load",
}


# Collect the port arcs of the model, with a value at every point
def arcs(library):
    _, _, _, groups = library
    templates = {}
    for name, arguments, attributes, _ in groups:
        if name == "lu_table_template":
            variables = [VARIABLES.get(attributes.get(f"variable_{axis}")) for axis in (1, 2) if f"variable_{axis}" in attributes]
            index = [[float(word) for word in attributes[f"index_{axis}"][0].split(",")] for axis in (1, 2) if f"index_{axis}" in attributes]
            templates[arguments[0]] = (variables, index)
    cells = [group for group in groups if group[0] == "cell"]
    if len(cells) != 1:
        raise LibertyError(f"{len(cells)} cells in the model, expected one")
    found = []

    def pins(groups):
        for group in groups:
            if group[0] == "pin":
                yield group
            elif group[0] == "bus":
                yield from pins(group[3])

    for _, arguments, attributes, groups in pins(cells[0][3]):
        pin = arguments[0]
        for timing in (group for group in groups if group[0] == "timing"):
            _, _, timing_attributes, tables = timing
            kind = timing_attributes.get("timing_type", "combinational")
            if kind in CONSTRAINTS:
                measure = CONSTRAINTS[kind]
            elif kind in DELAYS:
                measure = "min" if "sdf_cond" in timing_attributes else "max"
            else:
                continue
            related = timing_attributes.get("related_pin")
            for table_name, table_arguments, table_attributes, _ in tables:
                if table_name not in TABLES:
                    continue
                variables, index = templates.get(table_arguments[0], ([], []))
                if any(variable is None for variable in variables):
                    raise LibertyError(f"unknown table variable in {table_arguments[0]}")
                index = [[float(word) for word in table_attributes[f"index_{axis + 1}"][0].split(",")]
                         if f"index_{axis + 1}" in table_attributes else index[axis] for axis in range(len(variables))]
                table = {"values": table_attributes["values"], "index": index}
                for number, (clock_slew, data_slew, load) in enumerate(POINTS):
                    point = {"clock_slew": clock_slew, "data_slew": data_slew, "load": load}
                    found.append({"pin": pin, "clock": related, "measure": measure, "edge": TABLES[table_name],
                                  "point": number, "value": lookup(table, variables, point)})
    return found


# Write the ports and points for the timing session
def write_request(found, path):
    inputs = sorted({(arc["pin"], arc["clock"]) for arc in found if arc["measure"] in ("setup", "hold")})
    outputs = sorted({(arc["pin"], arc["clock"]) for arc in found if arc["measure"] in ("min", "max")})
    with open(path, "w") as request:
        request.write("set target_points {" + " ".join(f"{{{a} {b} {c}}}" for a, b, c in POINTS) + "}\n")
        request.write("set target_inputs {" + " ".join(f"{{{{{pin}}} {clock}}}" for pin, clock in inputs) + "}\n")
        request.write("set target_outputs {" + " ".join(f"{{{{{pin}}} {clock}}}" for pin, clock in outputs) + "}\n")
    return len(inputs), len(outputs)


def read_measured(path):
    measured = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 6 or words[4] not in ("setup", "hold", "min", "max") or words[3] not in ("rise", "fall"):
            raise LibertyError(f"unparsed line {number} of {path}: {line}")
        point, pin, clock, edge, measure, value = words
        measured[(int(point), pin, clock, edge, measure)] = None if value == "none" else float(value)
    return measured


def compare(found, measured, limit_pct, corner):
    worst = (0.0, None)
    over, missing = [], []
    for arc in found:
        key = (arc["point"], arc["pin"], arc["clock"], arc["edge"], arc["measure"])
        if key not in measured or measured[key] is None:
            missing.append(key)
            continue
        timed = measured[key]
        difference = abs(arc["value"] - timed)
        relative = 100 * difference / abs(timed) if timed else float("inf")
        label = f"{arc['pin']} {arc['measure']} {arc['edge']} to {arc['clock']} at point {arc['point']}: model {arc['value']:.4f} ns, timed {timed:.4f} ns"
        if difference <= FLOOR_NS:
            continue
        if relative > worst[0]:
            worst = (relative, label)
        if relative > limit_pct:
            over.append((relative, label))
    print(f"liberty: {corner}, {len(found)} table values compared, worst {worst[0]:.2f}% ({worst[1] or 'all within the floor'})")
    for relative, label in sorted(over, reverse=True)[:20]:
        print(f"  FAIL  {relative:6.2f}%  {label}")
    if len(over) > 20:
        print(f"  FAIL  and {len(over) - 20} more arcs over {limit_pct}%")
    for key in missing[:10]:
        print(f"  FAIL  no timed value for {key[1]} {key[4]} {key[3]} to {key[2]} at point {key[0]}")
    passed = not over and not missing
    print(f"  {'pass' if passed else 'FAIL'}  {corner + '_worst_error':22s} {worst[0]:.2f}% (limit {limit_pct}%), "
          f"{len(over)} arcs over, {len(missing)} not timed")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Compare the block's Liberty model with its own timing at one corner.")
    parser.add_argument("--liberty", required=True, help="model of the block at the corner")
    parser.add_argument("--request", help="write the ports and points for the timing session here")
    parser.add_argument("--measured", help="compare with the values that the timing session wrote here")
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--limit", type=float, default=3.0, help="largest relative error in percent")
    arguments = parser.parse_args()
    try:
        if not Path(arguments.liberty).is_file():
            raise LibertyError(f"no file {arguments.liberty}")
        print(f"liberty: reading {arguments.liberty}", flush=True)
        found = arcs(read_liberty(arguments.liberty))
        if not found:
            raise LibertyError("no port arcs in the model")
        if arguments.request:
            inputs, outputs = write_request(found, arguments.request)
            print(f"liberty: {inputs} inputs and {outputs} outputs with arcs, {len(POINTS)} points")
            return 0
        if not arguments.measured or not Path(arguments.measured).is_file():
            raise LibertyError(f"no timed values at {arguments.measured}")
        passed = compare(found, read_measured(arguments.measured), arguments.limit, arguments.corner)
    except (LibertyError, KeyError, IndexError, ValueError) as error:
        print(f"  FAIL  {error}")
        passed = False
    print(f"liberty target at {arguments.corner} {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
