#!/usr/bin/env python3
"""Break the block's power at the workload down by part.

Reads the tables that scripts/power_breakdown.tcl wrote from a sign-off
run's power inputs, the run's own power/instances.tsv and its final
netlist, and writes the breakdown as reStructuredText tables and as one
TSV. Fails when this session's total differs from the run's table.
"""

import argparse
import collections
import csv
import re
import sys

# Clock network parts, by instance name, first match counts
CLOCK_PARTS = [
    (r"clock_trunk_", "trunk nodes"),
    (r"clock_hub_", "channel hubs"),
    (r"clock_rib_", "channel ribs"),
    (r"clock_tap_", "branch taps"),
    (r"clock_delay_", "pads: channel delay"),
    (r"clock_pad_branch_", "pads: branch centring"),
    (r"clock_pad_sram_", "pads: SRAM window"),
    (r"clock_pad_", "pads"),
    (r"clock_eco_", "pads: ECO"),
    (r"clkbuf_", "builder buffers"),
    (r"clkload", "builder dummy loads"),
]
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
OUTPUT_PREFIXES = ("A_DOUT", "B_DOUT")
# Combinational cells by kind, by name, else logic of a unit
COMB_KINDS = [
    (r"hold\d+$", "hold delay and buffers"),
    (r"(rebuffer|split|fanout|remap|load_slew|max_cap|wire)\d+$", "repair buffers"),
    (r"(input|output)\d+$", "port buffers"),
    (r"ANTENNA", "antenna cells"),
]
MW = 1e3


def read_tsv(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def plain(name):
    return name.replace("\\", "")


def unit_of(name):
    parts = plain(name).split(".")
    if len(parts) < 2:
        return None
    if parts[0] in ("u_lane", "u_front_end") and len(parts) > 2:
        return ".".join(parts[:2])
    if parts[0] in ("u_register_file", "u_merger"):
        return parts[0]
    return parts[0]


def is_register(cell):
    return bool(re.match(r"sg13g2_s?df", cell))


def read_netlist(path):
    """Return {instance: (cell, {pin: net})} from a flat Verilog netlist."""
    text = open(path).read()
    instances = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", text, re.S | re.M):
        cell, name, body = match.group(1), match.group(2).strip(), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", body, re.S):
            net = net.strip()
            if net.startswith("{"):
                # A bus pin joined to a concatenation: one entry per net
                for index, bit in enumerate(re.findall(r"\\\S+\s|[^\s,{}]+", net)):
                    pins[f"{pin}[{index}]"] = plain(bit.strip())
            else:
                pins[pin] = plain(net)
        instances[plain(name)] = (cell, pins)
    return instances


def assign_units(netlist, units):
    """Give each cell without a unit of its own the unit of the nearest
    named cells that it drives, by majority, within thirty levels."""
    loads = collections.defaultdict(list)
    for name, (cell, pins) in netlist.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS and not pin.startswith(OUTPUT_PREFIXES):
                loads[net].append(name)
    outputs = {name: [net for pin, net in pins.items() if pin in OUTPUT_PINS or pin.startswith(OUTPUT_PREFIXES)]
               for name, (cell, pins) in netlist.items()}
    result = {}
    for name in netlist:
        if name in units:
            continue
        frontier = [name]
        seen = {name}
        found = collections.Counter()
        for _ in range(30):
            following = []
            for inst in frontier:
                for net in outputs.get(inst, []):
                    for load in loads.get(net, []):
                        if load in seen:
                            continue
                        seen.add(load)
                        if load in units:
                            found[units[load]] += 1
                        else:
                            following.append(load)
            if found:
                break
            frontier = following
        result[name] = found.most_common(1)[0][0] if found else "(no unit reached)"
    return result


class ClockTree:
    """The clock network as walked from the clock ports."""

    def __init__(self, nodes, sinks):
        self.nodes = nodes
        self.children = collections.defaultdict(list)
        for name, row in nodes.items():
            self.children[plain(row["parent"])].append(name)
        self.sink_cells = collections.defaultdict(list)
        for row in sinks:
            self.sink_cells[row["driver"]].append(row["cell"])
        sys.setrecursionlimit(10000)

    def below(self, name):
        found = list(self.sink_cells.get(name, []))
        for child in self.children.get(name, []):
            found += self.below(child)
        return found

    def height(self, name):
        kids = [child for child in self.children.get(name, []) if not re.match(r"sg13g2_\w*lgcp", self.nodes[child]["cell"])]
        return 1 + max((self.height(child) for child in kids), default=0)

    def part(self, name):
        row = self.nodes[name]
        if row["clock"] != "clk":
            return f"{row['clock']}: buffers and gates"
        if re.match(r"sg13g2_\w*lgcp", row["cell"]):
            return "clock gates"
        part = next((label for pattern, label in CLOCK_PARTS if re.match(pattern, name)), "other clock cells")
        if part == "pads":
            cells_below = self.below(name)
            part = "pads: SRAM window" if cells_below and all(c.startswith("RM_") for c in cells_below) else "pads: branch centring"
        if part == "builder buffers":
            part = f"builder buffers, level {self.height(name)} from the leaves"
        return part


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def mw(value):
    return f"{value * MW:.3f}"


def grouped_rows(groups, total_label, tsv_label, tsv):
    """Rows of (unit, class, count, mW) by power, then a total of each class."""
    rows = [(unit, kind, count, mw(value)) for (unit, kind), (count, value) in sorted(groups.items(), key=lambda item: -item[1][1])]
    for kind in sorted({kind for unit, kind in groups}):
        count = sum(c for (u, k), (c, v) in groups.items() if k == kind)
        value = sum(v for (u, k), (c, v) in groups.items() if k == kind)
        rows.append((*total_label(kind), count, mw(value)))
        tsv.append((tsv_label.format(kind), value))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tables", required=True, help="folder of scripts/power_breakdown.tcl's tables")
    parser.add_argument("--signoff-table", required=True, help="the sign-off run's power/instances.tsv")
    parser.add_argument("--netlist", help="the sign-off run's layout/final.v; without it the combinational cells are not split by unit")
    parser.add_argument("--activity", help="the run's activity/activity.tcl, for the clock gates' open share")
    parser.add_argument("--label", required=True, help="the layout's name in the tables")
    parser.add_argument("--output", required=True, help="reStructuredText file to write")
    parser.add_argument("--tsv", required=True, help="TSV of part and milliwatts to write")
    args = parser.parse_args()

    signoff = {plain(row["instance"]): row for row in read_tsv(args.signoff_table)}
    session = {plain(row["instance"]): row for row in read_tsv(f"{args.tables}/instances.tsv")}
    total_signoff = sum(float(row["total_w"]) for row in signoff.values())
    total_session = sum(float(row["total_w"]) for row in session.values())
    if set(signoff) != set(session) or abs(total_signoff - total_session) > 1e-6 * max(total_signoff, 1e-9) + 1e-9:
        print(f"power breakdown: FAIL, this session's {total_session * MW:.4f} mW over {len(session)} cells "
              f"differs from the run's {total_signoff * MW:.4f} mW over {len(signoff)}")
        return 1
    power = {name: {key: float(row[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w")}
             for name, row in signoff.items()}
    cells = {name: row["cell"] for name, row in signoff.items()}

    nodes = {plain(row["instance"]): row for row in read_tsv(f"{args.tables}/clock_nodes.tsv")}
    sinks = read_tsv(f"{args.tables}/clock_sinks.tsv")
    nets = {plain(row["driver"]): row for row in read_tsv(f"{args.tables}/clock_nets.tsv")}
    for row in sinks:
        row["instance"] = plain(row["instance"])
        row["driver"] = plain(row["driver"])

    tree = ClockTree(nodes, sinks)
    below = tree.below

    # Clock network by part
    parts = collections.OrderedDict()
    def add(part, name):
        entry = parts.setdefault(part, {"cells": 0, "internal_w": 0.0, "switching_w": 0.0, "leakage_w": 0.0, "total_w": 0.0})
        entry["cells"] += 1
        for key in ("internal_w", "switching_w", "leakage_w", "total_w"):
            entry[key] += power[name][key]
    for name in nodes:
        part = tree.part(name)
        add(part, name)

    # Where the clock nets' switching goes: wire and pins by kind, each
    # net's switching split in proportion to its capacitance
    loads_by_kind = collections.Counter()
    caps_by_kind = collections.Counter()
    sinks_by_driver = collections.defaultdict(list)
    for row in sinks:
        sinks_by_driver[row["driver"]].append(row)
    for driver, net in nets.items():
        if driver not in power:
            continue
        switching = power[driver]["switching_w"]
        pin_cap = float(net["pin_cap_pf"])
        wire_cap = float(net["wire_cap_pf"])
        total = pin_cap + wire_cap
        if total <= 0:
            continue
        shares = collections.Counter()
        shares["clock wire"] += wire_cap
        sink_cap = 0.0
        for row in sinks_by_driver.get(driver, []):
            cap = float(row["pin_cap_pf"])
            sink_cap += cap
            if row["cell"].startswith("RM_"):
                kind = "SRAM clock pins"
            elif is_register(row["cell"]):
                kind = "flip-flop clock pins"
            else:
                kind = "other clock pins"
            shares[kind] += cap
        shares["clock buffer and gate inputs"] += max(0.0, pin_cap - sink_cap)
        for kind, cap in shares.items():
            loads_by_kind[kind] += switching * cap / total
            caps_by_kind[kind] += cap

    # Registers by unit and clock
    gated_of = {row["instance"]: int(row["gates_above"]) > 0 for row in sinks if is_register(row["cell"])}
    registers = collections.OrderedDict()
    for name, cell in sorted(cells.items()):
        if not is_register(cell):
            continue
        unit = unit_of(name) or "(top)"
        gated = "gated" if gated_of.get(name) else "free"
        key = (unit, gated)
        entry = registers.setdefault(key, [0, 0.0])
        entry[0] += 1
        entry[1] += power[name]["total_w"]

    # SRAMs by access
    access = collections.defaultdict(dict)
    for row in read_tsv(f"{args.tables}/sram_access.tsv"):
        access[plain(row["instance"])][row["case"]] = float(row["total_w"])
        access[plain(row["instance"])]["duties"] = (row["A_MEN_duty"], row["B_MEN_duty"], row["A_WEN_duty"])

    # Combinational cells by unit, with the repair cells by kind
    netlist = read_netlist(args.netlist) if args.netlist else {}
    named_units = {name: unit_of(name) for name in netlist if unit_of(name)}
    named_units.update({name: "(clock network)" for name in nodes if not unit_of(name)})
    inferred = assign_units(netlist, named_units) if netlist else {}
    combinational = collections.OrderedDict()
    other = collections.Counter()
    other_cells = collections.Counter()
    for name, cell in cells.items():
        if name in nodes or is_register(cell) or cell.startswith("RM_"):
            continue
        if re.match(r"sg13g2_(fill|decap)", cell):
            other["fill"] += power[name]["total_w"]
            other_cells["fill"] += 1
            continue
        kind = next((label for pattern, label in COMB_KINDS if re.match(pattern, name)), "logic")
        unit = named_units.get(name) or inferred.get(name, "(not in netlist)" if netlist else "(not split)")
        entry = combinational.setdefault((unit, kind), [0, 0.0])
        entry[0] += 1
        entry[1] += power[name]["total_w"]

    # Clock gates: the share of workload cycles in which each opens, from
    # its gated clock's edges against the clock's own
    activity = {}
    if args.activity:
        for line in open(args.activity):
            match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
            if match:
                activity[plain(match.group(1))] = (float(match.group(2)), float(match.group(3)))
    gates = []
    for name, row in nodes.items():
        if row["clock"] != "clk" or not re.match(r"sg13g2_\w*lgcp", row["cell"]):
            continue
        clock = activity.get(f"{name}.CLK")
        gated = activity.get(f"{name}.GCLK")
        share = gated[0] / clock[0] if clock and gated and clock[0] > 0 else None
        gated_registers = sum(1 for cell in below(name) if is_register(cell))
        gates.append((name, gated_registers, share))

    # Totals
    clock_total = sum(entry["total_w"] for entry in parts.values())
    register_total = sum(entry[1] for entry in registers.values())
    macro_total = sum(power[name]["total_w"] for name, cell in cells.items() if cell.startswith("RM_"))
    comb_total = sum(entry[1] for entry in combinational.values())
    tsv = [("total", total_signoff), ("clock network", clock_total), ("registers", register_total),
           ("SRAMs", macro_total), ("combinational", comb_total), ("fill", other["fill"])]

    out = []
    out.append(f"Power at the workload, {args.label}: {total_signoff * MW:.3f} mW")
    out.append("")
    out.append(rst_table(["Group", "mW"], [(label, mw(value)) for label, value in tsv[1:]] + [("total", mw(total_signoff))]))
    out.append("")
    out.append(f"Clock network by part, {args.label}:")
    out.append("")
    rows = []
    for part, entry in sorted(parts.items(), key=lambda item: -item[1]["total_w"]):
        rows.append((part, entry["cells"], mw(entry["internal_w"]), mw(entry["switching_w"]), mw(entry["leakage_w"]), mw(entry["total_w"])))
        tsv.append((f"clock: {part}", entry["total_w"]))
    rows.append(("clock network", sum(e["cells"] for e in parts.values()), mw(sum(e["internal_w"] for e in parts.values())),
                 mw(sum(e["switching_w"] for e in parts.values())), mw(sum(e["leakage_w"] for e in parts.values())), mw(clock_total)))
    out.append(rst_table(["Part", "Cells", "Internal", "Switching", "Leakage", "Total mW"], rows))
    out.append("")
    out.append(f"The clock nets' switching by what it charges, {args.label}:")
    out.append("")
    rows = []
    for kind in ("clock wire", "clock buffer and gate inputs", "flip-flop clock pins", "SRAM clock pins", "other clock pins"):
        rows.append((kind, f"{caps_by_kind[kind]:.2f}", mw(loads_by_kind[kind])))
        tsv.append((f"clock switching: {kind}", loads_by_kind[kind]))
    out.append(rst_table(["Load", "pF", "mW"], rows))
    out.append("")
    out.append(f"Registers by unit and clock (internal power, clock pin included), {args.label}:")
    out.append("")
    rows = grouped_rows(registers, lambda gated: (f"all, {gated} clock", gated), "registers: {} clock", tsv)
    out.append(rst_table(["Unit", "Clock", "Registers", "mW"], rows))
    out.append("")
    out.append(f"SRAMs by access, {args.label} (read and write: the drop with that port's enables held off; idle: both ports off):")
    out.append("")
    rows = []
    for name in sorted(access):
        cases = access[name]
        duties = cases["duties"]
        if "B_off" in cases:
            read = cases["all"] - cases["A_off"]
            write = cases["all"] - cases["B_off"]
            duty = f"A {duties[0]}, B {duties[1]}"
        else:
            read = cases["all"] - cases["read_off"]
            write = cases["all"] - cases["write_off"]
            duty = f"A {duties[0]} (write {duties[2]})"
        idle = cases["off"]
        rows.append((name.replace(".u_macro", ""), duty, mw(read), mw(write), mw(idle), mw(cases["all"])))
        tsv.append((f"SRAM: {name}", cases["all"]))
    out.append(rst_table(["SRAM", "Enable duty", "Read", "Write", "Idle", "Total mW"], rows))
    out.append("")
    out.append(f"Combinational cells by unit and kind, {args.label} (cells without a unit of their own take the unit that they drive):")
    out.append("")
    rows = grouped_rows(combinational, lambda kind: ("all", kind), "combinational: {}", tsv)
    out.append(rst_table(["Unit", "Kind", "Cells", "mW"], rows))
    out.append("")
    if args.activity:
        out.append(f"Clock gates by the share of workload cycles in which they open, {args.label}:")
        out.append("")
        rows = []
        for name, count, share in sorted(gates, key=lambda item: -(item[2] or 0)):
            rows.append((name, count, "no activity" if share is None else f"{share * 100:.2f}%"))
        out.append(rst_table(["Clock gate", "Registers", "Open"], rows))
        out.append("")
        missing = [name for name, count, share in gates if share is None]
        if missing:
            print(f"power breakdown: FAIL, no workload activity for {len(missing)} clock gates ({missing[0]} ...)")
            return 1
    with open(args.output, "w") as handle:
        handle.write("\n".join(out))
    with open(args.tsv, "w") as handle:
        handle.write("part\tmw\n")
        for label, value in tsv:
            handle.write(f"{label}\t{value * MW:.4f}\n")
    print(f"power breakdown: {args.label} {total_signoff * MW:.3f} mW, clock network {clock_total * MW:.3f}, "
          f"registers {register_total * MW:.3f}, SRAMs {macro_total * MW:.3f}, combinational {comb_total * MW:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
