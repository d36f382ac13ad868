#!/usr/bin/env python3
"""Damaged copies of the target checks' inputs"""

import argparse
import json
import re
import sys
from pathlib import Path

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


class DamageError(Exception):
    pass


# Raise the resistance and capacitance of the clock net of one register
def spef_clock(source, target, instance, factor):
    names = {}
    wanted = None
    damaged = None
    with open(source) as text, open(target, "w") as copy:
        section = None
        in_net = False
        lines = []
        for line in text:
            if line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                section = "nets"
            if section == "names" and line.startswith("*") and " " in line:
                index, name = line.split(None, 1)
                name = name.strip().replace("\\", "")
                names[index] = name
                if wanted is None and re.fullmatch(instance, name):
                    wanted = index
            if section != "nets" or damaged:
                copy.write(line)
                continue
            if line.startswith("*D_NET"):
                in_net, lines = True, [line]
                continue
            if not in_net:
                copy.write(line)
                continue
            lines.append(line)
            if line.startswith("*END"):
                in_net = False
                if wanted and any(re.match(rf"\*I {re.escape(wanted)}:CLK I", entry) for entry in lines):
                    lines = scale_net(lines, factor)
                    damaged = names.get(lines[0].split()[1], lines[0].split()[1])
                copy.writelines(lines)
    if wanted is None:
        raise DamageError(f"no instance matching {instance} in {source}")
    if damaged is None:
        raise DamageError(f"no clock net of {names[wanted]} in {source}")
    return f"clock net {damaged} of {names[wanted]} has {factor} times its resistance and capacitance"


def scale_net(lines, factor):
    scaled = []
    part = None
    for line in lines:
        words = line.split()
        if words and words[0] in ("*CAP", "*RES", "*CONN", "*END"):
            part = words[0]
        elif part in ("*CAP", "*RES") and len(words) in (3, 4):
            words[-1] = f"{float(words[-1]) * factor:g}"
            line = " ".join(words) + "\n"
        elif line.startswith("*D_NET"):
            words[2] = f"{float(words[2]) * factor:g}"
            line = " ".join(words) + "\n"
        scaled.append(line)
    return scaled


# Replace one flip-flop of a netlist by a buffer from its D to its Q
def netlist_bypass(source, target, instance):
    text = Path(source).read_text()
    pattern = re.compile(r"^\s*(\w+)\s+(\\?" + re.escape(instance) + r")\s*\((.*?)\);", re.M | re.S)
    match = pattern.search(text)
    if not match:
        raise DamageError(f"no instance {instance} in {source}")
    pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match[3]))
    if "D" not in pins or "Q" not in pins:
        raise DamageError(f"{instance} has no D and Q pins")
    # Escaped names end at white space
    buffer = f"  sg13g2_buf_1 {match[2]} (.A({pins['D']} ),\n    .X({pins['Q']} ));"
    Path(target).write_text(text[:match.start()] + buffer + text[match.end():])
    return f"{match[1]} {instance} replaced by a buffer"


# Scale the first table of one pin's first timing group
def liberty_scale(source, target, pin, factor):
    text = Path(source).read_text()
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise DamageError(f"no pin {pin} in {source}")
    timing = text.find("timing()", start)
    values = text.find("values(", timing)
    end = text.find(");", values)
    if timing < 0 or values < 0 or end < 0:
        raise DamageError(f"no timing table on {pin}")
    table = NUMBER.sub(lambda number: f"{float(number[0]) * factor:.6g}", text[values + len("values("):end])
    Path(target).write_text(text[:values + len("values(")] + table + text[end:])
    kind = re.search(r"timing_type\s*:\s*(\w+)", text[timing:values])
    return f"first table of {pin} ({kind[1] if kind else 'combinational'}) scaled by {factor}"


# Drop the northern rows of a DEF, which shrinks its core
def def_rows(source, target, fraction):
    lines = Path(source).read_text().splitlines(keepends=True)
    rows = [(int(line.split()[4]), number) for number, line in enumerate(lines) if line.lstrip().startswith("ROW ")]
    if not rows:
        raise DamageError(f"no rows in {source}")
    dropped = {number for _, number in sorted(rows)[len(rows) - int(len(rows) * fraction):]}
    Path(target).write_text("".join(line for number, line in enumerate(lines) if number not in dropped))
    return f"{len(dropped)} of {len(rows)} rows dropped from the north"


# Set the drop of each supply net in a sign-off report
def report_drops(source, target, settings):
    report = json.loads(Path(source).read_text())
    items = report.get("checks", {}).get("ir", {}).get("items", [])
    nets = [item["name"].removeprefix("drop/") for item in items if item.get("name", "").startswith("drop/")]
    if not nets:
        raise DamageError(f"{source} has no drop of any supply net")
    values = {}
    for setting in settings:
        net, value = setting.split("=")
        values[net] = float(value)
    for item in items:
        net = item.get("name", "").removeprefix("drop/")
        value = values.get(net, values.get("*"))
        if item.get("name", "").startswith("drop/") and value is not None:
            item["status"] = "pass"
            item["text"] = re.sub(r"^\s*\S+\s*%", f"{value:g} %", item.get("text", "")) if "%" in item.get("text", "") else f"{value:g} %"
    worst = max(float(re.match(r"\s*(\S+)\s*%", item["text"])[1]) for item in items if item["name"].startswith("drop/"))
    report.setdefault("figures", {})["ir_drop_pct"] = worst
    Path(target).write_text(json.dumps(report, indent=1))
    return f"drops set to {', '.join(settings)} on {', '.join(nets)}"


# Write a sign-off report that holds only an ir check, in the form that
# the sign-off run writes
def report_stand_in(target, nets):
    items = [{"name": f"drop/{net}", "status": "pass", "text": "0 % (at most 5)"} for net in nets]
    report = {"verdict": "SIGNOFF PARTIAL", "figures": {"ir_drop_pct": 0},
              "checks": {"ir": {"status": "pass", "items": items, "figures": {}, "notes": []}}}
    Path(target).write_text(json.dumps(report, indent=1))
    return f"stand-in report with the nets {', '.join(nets)}"


def main():
    parser = argparse.ArgumentParser(description="Write a damaged copy of an input of the target checks.")
    commands = parser.add_subparsers(dest="command", required=True)
    spef = commands.add_parser("spef-clock")
    spef.add_argument("source")
    spef.add_argument("target")
    spef.add_argument("--instance", required=True, help="regular expression of the register's name")
    spef.add_argument("--factor", type=float, default=100.0)
    netlist = commands.add_parser("netlist-bypass")
    netlist.add_argument("source")
    netlist.add_argument("target")
    netlist.add_argument("--instance", required=True)
    liberty = commands.add_parser("liberty-scale")
    liberty.add_argument("source")
    liberty.add_argument("target")
    liberty.add_argument("--pin", required=True)
    liberty.add_argument("--factor", type=float, default=1.05)
    rows = commands.add_parser("def-rows")
    rows.add_argument("source")
    rows.add_argument("target")
    rows.add_argument("--fraction", type=float, default=0.1)
    report = commands.add_parser("report-drops")
    report.add_argument("source")
    report.add_argument("target")
    report.add_argument("settings", nargs="+", help="NET=PERCENT, with * for every other net")
    stand_in = commands.add_parser("report-stand-in")
    stand_in.add_argument("target")
    stand_in.add_argument("nets", nargs="+")
    arguments = parser.parse_args()
    if arguments.command == "report-stand-in":
        print(f"damage: {arguments.target}: {report_stand_in(arguments.target, arguments.nets)}")
        return 0
    try:
        if not Path(arguments.source).is_file():
            raise DamageError(f"no file {arguments.source}")
        if arguments.command == "spef-clock":
            text = spef_clock(arguments.source, arguments.target, arguments.instance, arguments.factor)
        elif arguments.command == "netlist-bypass":
            text = netlist_bypass(arguments.source, arguments.target, arguments.instance)
        elif arguments.command == "liberty-scale":
            text = liberty_scale(arguments.source, arguments.target, arguments.pin, arguments.factor)
        elif arguments.command == "def-rows":
            text = def_rows(arguments.source, arguments.target, arguments.fraction)
        else:
            text = report_drops(arguments.source, arguments.target, arguments.settings)
    except (DamageError, ValueError, KeyError, TypeError) as error:
        print(f"damage: FAIL {error}")
        return 1
    print(f"damage: {arguments.target}: {text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
