#!/usr/bin/env python3
"""Power and static drop of the block during its memory test"""

import argparse
import json
import math
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

# Keep compiled files out of the source tree
sys.dont_write_bytecode = True

import gate_netlist  # noqa: E402
from gate_netlist import NetlistError  # noqa: E402

ROOT = gate_netlist.ROOT
BENCH = ROOT / "scripts" / "test_power_tb.sv"
BENCH_TOP = "test_power_tb"
SCOPE = f"{BENCH_TOP}.dut"
TIMER_SCRIPT = ROOT / "scripts" / "test_power.tcl"
PERIOD_PS = 7692
SUPPLY_V = 1.2
SIMULATION_TIMEOUT_S = 900
TIMER_TIMEOUT_S = 1800
PROBE_NET = "clk"

# Memory test of each product, in clk edges from the start write. The test
# takes its LB banks first, one after the other, each for 24 operations on
# each of 512 words, and the first LB operation reaches the macro at edge 5.
PRODUCTS = {
    "rosefinch": {
        "done_edge": 44_044,
        "banks": {"LB": "u_front_end.u_line_buffer.u_lb.u_macro"},
    },
    "rosefinch_2k": {
        "done_edge": 56_332,
        "banks": {"LB0": "u_front_end.u_line_buffer.u_lb.u_macro",
                  "LB1": "u_front_end.u_line_buffer.g_second_bank.u_lb1.u_macro"},
    },
}
LB_FIRST_EDGE = 5
LB_PHASE_EDGES = 12_288
TWO_PORT_MACROS = {
    "REF0": "u_lane.u_ref0.u_macro",
    "REF1": "u_lane.u_ref1.u_macro",
    "REF2": "u_lane.u_ref2.u_macro",
    "REF3": "u_lane.u_ref3.u_macro",
    "PEND0": "u_lane.u_pend0.u_macro",
    "PEND1": "u_lane.u_pend1.u_macro",
}
TEST_LOGIC = ("u_mbist.", "u_front_end.u_line_buffer.u_lb_collar.", "u_lane.u_ref_collar0.",
              "u_lane.u_ref_collar1.", "u_lane.u_pend_collar.")
GROUPS = ("Clock", "Sequential", "Combinational", "Macro")
GROUP_NAMES = {"Clock": "clock network", "Sequential": "registers", "Combinational": "logic", "Macro": "SRAMs"}

START = re.compile(r"test power: start write performed at clk edge (\d+), ([\d.]+) ns")
ENABLES = re.compile(r"test power: enables (\w+) ([AB]) (function|bist) ([01]{3}) (\d+)")
GROUP_LINE = re.compile(r"^(Clock|Sequential|Combinational|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", re.M)
IR_BLOCK = re.compile(r"Net\s*:\s*(\w+).*?Total power\s*:\s*(\S+) W.*?Worstcase IR drop\s*:\s*(\S+) V"
                      r".*?Percentage drop\s*:\s*(\S+) %", re.S)
SAIF_NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)", re.M)


class CheckError(Exception):
    pass


class Product:
    """Memories and windows of one product's test"""

    def __init__(self, name):
        settings = PRODUCTS[name]
        self.name = name
        self.done_edge = settings["done_edge"]
        self.banks = settings["banks"]
        self.macros = {**self.banks, **TWO_PORT_MACROS}

        # One window for each bank's phase, then the whole test
        self.windows = {}
        for index, bank in enumerate(self.banks):
            first = LB_FIRST_EDGE + index * LB_PHASE_EDGES
            self.windows[bank.lower()] = (first, first + LB_PHASE_EDGES - 1, f"{bank} phase", bank)
        self.windows["test"] = (0, self.done_edge, "whole test", None)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def plain(name):
    return name[1:] if name.startswith("\\") else name


# Simulation

def bench_files(netlist_path, work, product):
    netlist = gate_netlist.Netlist(netlist_path, gate_netlist.cell_outputs())
    bench = gate_netlist.bench_for(BENCH, netlist_path, work)

    # Give the bench the product's number of LB banks
    text = bench.read_text()
    setting = re.compile(r"parameter int LB_BANKS = \d+")
    if len(setting.findall(text)) != 1:
        raise CheckError(f"{bench} holds no single LB_BANKS parameter")
    banked = setting.sub(f"parameter int LB_BANKS = {len(product.banks)}", text)
    if banked != text:
        bench = Path(work).resolve() / BENCH.name
        bench.parent.mkdir(parents=True, exist_ok=True)
        bench.write_text(banked)
    return [bench, Path(netlist_path).resolve()] + gate_netlist.model_files(netlist)


def run_bench(arguments, files, work, name, plusargs, extra=""):
    print(f"test power: simulate {name}", flush=True)
    status, output = gate_netlist.simulate(arguments.simulator, BENCH_TOP, files, plusargs, work, name,
                                           arguments.timeout, extra=extra)
    lines = [line.strip() for line in output.splitlines()]
    for line in lines:
        if line.startswith("test power:") and "enables" not in line:
            print(f"  {line}", flush=True)
    if status != 0 or not lines or lines[-1] != "test power: BENCH PASS":
        raise CheckError(f"simulation {name} exit {status}, last line: {lines[-1] if lines else '(none)'}, "
                         f"log {Path(work).resolve() / (name + '.log')}")
    return lines


def locate_start(arguments, files, work, product):
    lines = run_bench(arguments, files, work, "locate", [f"+done_edge={product.done_edge}", "+last_edge=0"])
    for line in lines:
        match = START.search(line)
        if match:
            return float(match[2])
    raise CheckError("the bench did not report the start write")


def simulate_window(arguments, files, work, window, start_ns, product):
    first, last, _, _ = product.windows[window]
    from_ps = round(start_ns * 1000) + round((first - 0.5) * PERIOD_PS)
    dump = Path(work).resolve() / f"{window}.saif"
    dump.unlink(missing_ok=True)
    extra = arguments.activity.format(file=dump, scope=SCOPE, start=from_ps)
    plusargs = [f"+done_edge={product.done_edge}", f"+first_edge={first}", f"+last_edge={last}",
                f"+activity_from_ps={from_ps}"]
    lines = run_bench(arguments, files, work, window, plusargs, extra=extra)
    done = product.done_edge
    if last >= done and not any(f"DONE and PASS at edge {done}" in line for line in lines):
        raise CheckError(f"simulation {window} did not reach DONE and PASS at edge {done}")
    counts = {}
    for line in lines:
        match = ENABLES.search(line)
        if match:
            counts.setdefault(f"{match[1]} {match[2]}", {}).setdefault(match[3], {})[match[4]] = int(match[5])
    if not counts:
        raise CheckError(f"simulation {window} reported no SRAM enables")
    return dump, counts


def saif_activity(dump, window, table):
    """Net activity of a window as density per ns and duty"""
    first, last = window[:2]
    if not dump.is_file():
        raise CheckError(f"no activity dump {dump}")
    text = dump.read_text()
    timescale = re.search(r"\(TIMESCALE (\d+) (\w+)\)", text)
    duration = re.search(r"\(DURATION (\d+)\)", text)
    if not timescale or not duration:
        raise CheckError(f"{dump} has no TIMESCALE or DURATION")
    unit_ps = int(timescale[1]) * {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}[timescale[2]]
    duration_ps = int(duration[1]) * unit_ps
    expected_ps = (last - first + 1) * PERIOD_PS
    if abs(duration_ps - expected_ps) > 1:
        raise CheckError(f"{dump} lasts {duration_ps:.0f} ps, the window {expected_ps} ps")
    nets = 0
    unknown = 0
    with open(table, "w") as out:
        for match in SAIF_NET.finditer(text):
            t1, tx, toggles = int(match[3]), int(match[4]), int(match[5])
            nets += 1
            unknown += tx > 0
            density = toggles / (duration_ps / 1000.0)
            out.write(f"{unescape(match[1])}\t{density:.9g}\t{t1 / int(duration[1]):.9g}\n")
    if nets == 0:
        raise CheckError(f"{dump} holds no nets")
    return {"nets": nets, "unknown_nets": unknown, "duration_ns": duration_ps / 1000.0}


# Timer

def run_timer(arguments, label, table, out, ir, extra):
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("report_power.txt", "instances.tsv", "VDD.voltage.csv", "VSS.voltage.csv"):
        (out / stale).unlink(missing_ok=True)
    paths = lambda names: " ".join(str(Path(name).resolve()) for name in names)
    environment = dict(os.environ, TECH_LEF=paths([arguments.tech_lef]), SC_LEF=paths(arguments.sc_lef),
                       MACRO_LEFS=paths(arguments.macro_lefs), TP_LIBS=paths(arguments.libs),
                       TP_DEF=paths([arguments.def_file]), TP_SPEF=paths([arguments.spef]),
                       TP_SDC=paths([arguments.sdc]), TP_ACTIVITY=paths([table]), TP_OUT=paths([out]),
                       TP_IR="1" if ir else "0", TP_PROBE_NET=PROBE_NET, TP_SRAM_EXTRA=paths([extra]))
    words = shlex.split(arguments.timer) + [str(TIMER_SCRIPT)]
    if shutil.which(words[0]) is None:
        raise CheckError(f"timer command not found: {words[0]}")
    log = out / "timer.log"
    print(f"test power: timer on the {label}{' with the static drop' if ir else ''}", flush=True)
    with open(log, "w") as stream:
        status = subprocess.run(words, cwd=out, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                timeout=TIMER_TIMEOUT_S).returncode
    text = log.read_text(errors="replace")
    if status != 0 or "test power: timer session finished" not in text:
        raise CheckError(f"timer exit {status} on the {label}, log {log}")


def read_timer(out, label, activity, ir, strips, macros):
    log = (out / "timer.log").read_text(errors="replace") if (out / "timer.log").is_file() else ""
    annotated = re.search(r"test power: activity on (\d+) nets, (\d+) nets without activity", log)
    if not annotated:
        raise CheckError(f"no activity count in {out / 'timer.log'}")
    if int(annotated[2]) > 0:
        raise CheckError(f"{annotated[2]} nets of the layout have no activity in the {label}")
    probe = re.search(rf"test power: probe {PROBE_NET} (\S+) (\S+)", log)
    if not probe:
        raise CheckError(f"no probe pin in {out / 'timer.log'}")
    expected = 2e12 / PERIOD_PS
    if abs(float(probe[1]) / expected - 1) > 1e-3:
        raise CheckError(f"probe {PROBE_NET} reads density {probe[1]}/s, expected {expected:.4g}/s")

    report = out / "report_power.txt"
    groups = {}
    if report.is_file():
        for match in GROUP_LINE.finditer(report.read_text()):
            groups[match[1]] = [float(value) for value in match.group(2, 3, 4, 5)]
    if "Total" not in groups or any(group not in groups for group in GROUPS):
        raise CheckError(f"no power groups in {report}")

    instances = {}
    table = out / "instances.tsv"
    if not table.is_file():
        raise CheckError(f"no instance table {table}")
    with open(table) as stream:
        next(stream)
        for line in stream:
            name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            instances[name] = (cell, float(total))
    if not instances:
        raise CheckError(f"empty instance table {table}")
    total = groups["Total"][3]
    summed = sum(power for _, power in instances.values())
    if abs(summed - total) > 1e-3 * total:
        raise CheckError(f"instances add up to {summed * 1e3:.3f} mW, the report to {total * 1e3:.3f} mW")
    test_logic = sum(power for name, (_, power) in instances.items() if name.startswith(TEST_LOGIC))
    macro_power = {memory: instances[name][1] for memory, name in macros.items() if name in instances}
    if len(macro_power) != len(macros):
        raise CheckError(f"SRAM instances missing from {table}")

    result = {"groups": groups, "total_w": total, "test_logic_w": test_logic, "macros_w": macro_power,
              "activity": activity}
    if ir:
        result["ir"] = read_drop(out, log, label, strips)
    return result


def read_drop(out, log, label, strips):
    drops = {}
    for match in IR_BLOCK.finditer(log):
        drops[match[1]] = {"power_w": float(match[2]), "worst_v": float(match[3]), "report_pct": float(match[4])}
    for net in ("VDD", "VSS"):
        if net not in drops:
            raise CheckError(f"no static drop of {net} in {out / 'timer.log'} ({label})")
        drops[net]["pct"] = 100.0 * drops[net]["worst_v"] / SUPPLY_V
        drops[net]["where"], drops[net]["strips"] = worst_nodes(out / f"{net}.voltage.csv", net, strips)
    return drops


def worst_nodes(path, net, strips):
    """Worst node of a rail, over the block and within each LB bank's band of y"""
    if not path.is_file():
        raise CheckError(f"no voltage map {path}")
    worst = None
    inside = dict.fromkeys(strips)
    with open(path) as stream:
        next(stream)
        for line in stream:
            fields = line.rstrip("\n").split(",")
            if len(fields) < 6:
                continue
            voltage = float(fields[5])
            node = (SUPPLY_V - voltage if net == "VDD" else voltage, fields[0], fields[2],
                    float(fields[3]), float(fields[4]))
            if worst is None or node[0] > worst[0]:
                worst = node
            for bank, (low, high) in strips.items():
                if low <= node[4] <= high and (inside[bank] is None or node[0] > inside[bank][0]):
                    inside[bank] = node
    if worst is None:
        raise CheckError(f"empty voltage map {path}")
    keys = ("drop_v", "instance", "layer", "x_um", "y_um")
    return dict(zip(keys, worst)), {bank: dict(zip(keys, node)) if node else None for bank, node in inside.items()}


# SRAM clock energy by state of the enables

def clock_energies(libs):
    """Energy of each clock pin of each macro by enable state, in pJ an edge pair"""
    energies = {}
    for lib in libs:
        text = Path(lib).read_text(errors="replace")
        cell = re.search(r"^\s*cell\s*\(\s*\"?(RM_IHPSG13\w+?)\"?\s*\)", text, re.M)
        if not cell:
            continue
        for pin in re.finditer(r"pin\s*\(\s*([AB]_(?:BIST_)?CLK)\s*\)\s*\{", text):
            end = text.find("pin(", pin.end())
            block = text[pin.end():end if end > 0 else len(text)]
            states = []
            for power in re.finditer(r"when\s*:\s*\"([^\"]+)\"\s*;\s*rise_power\(\"scalar\"\)\s*\{\s*values\s*\(\s*([\d.eE+-]+)\s*\)"
                                     r"\s*;\s*\}\s*fall_power\(\"scalar\"\)\s*\{\s*values\s*\(\s*([\d.eE+-]+)\s*\)", block):
                states.append((power[1], float(power[2]) + float(power[3])))
            if not states:
                raise CheckError(f"no clock energy of {cell[1]}/{pin[1]} in {lib}")
            energies[(cell[1], pin[1])] = states
    return energies


def holds(expression, prefix, state):
    values = {f"{prefix}MEN": state[0] == "1", f"{prefix}WEN": state[1] == "1", f"{prefix}REN": state[2] == "1"}
    text = expression.replace("!", " not ").replace("&", " and ").replace("|", " or ")
    return bool(eval(text, {"__builtins__": {}}, values))


def duty_of(expression, prefix, duties):
    """Duty of a when expression from independent pin duties, as the timer takes it"""
    total = 0.0
    for index in range(8):
        state = format(index, "03b")
        if holds(expression, prefix, state):
            weight = 1.0
            for bit, duty in zip(state, duties):
                weight *= duty if bit == "1" else 1.0 - duty
            total += weight
    return total


def sram_correction(counts, energies, cells, cycles, duration_ns, macros):
    """Clock pin power of every SRAM port from the counted enable states, and
    the timer's figure from the same states taken as independent pins"""
    rows = []
    for port, sets in sorted(counts.items()):
        label, side = port.split()
        cell = cells[macros[label]]
        for kind, states in sorted(sets.items()):
            prefix = f"{side}_BIST_" if kind == "bist" else f"{side}_"
            pin = f"{prefix}CLK"
            table = energies.get((cell, pin))
            if table is None:
                raise CheckError(f"no clock energy of {cell}/{pin}")
            seen = sum(states.values())
            if seen != cycles:
                raise CheckError(f"{port} {kind} enables counted at {seen} edges of {cycles}")
            duties = [sum(n for state, n in states.items() if state[bit] == "1") / cycles for bit in range(3)]
            exact = sum(n * energy for state, n in states.items() for expression, energy in table
                        if holds(expression, prefix, state))
            independent = sum(duty_of(expression, prefix, duties) * energy for expression, energy in table) * cycles
            rows.append({"port": port, "pins": kind, "exact_w": exact * 1e-12 / (duration_ns * 1e-9),
                         "timer_w": independent * 1e-12 / (duration_ns * 1e-9),
                         "accesses": sum(n for state, n in states.items() if state[0] == "1")})
    return rows


# Layout

def macro_boxes(def_path, lefs):
    sizes = {}
    for lef in lefs:
        text = Path(lef).read_text(errors="replace")
        for match in re.finditer(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[match[1]] = (float(match[2]), float(match[3]))
    boxes = {}
    units = None
    with open(def_path) as stream:
        for line in stream:
            if units is None:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found[1])
                continue
            match = re.match(r"\s*- (\S+) (RM_IHPSG13\w+) .*?\( (-?\d+) (-?\d+) \) (\w+)", line)
            if match and match[2] in sizes:
                width, height = sizes[match[2]]
                if match[5] in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(match[3]) / units, int(match[4]) / units
                boxes[unescape(match[1])] = (x, y, x + width, y + height, match[2])
            if line.startswith("END COMPONENTS"):
                break
    return boxes


def place_of(point, boxes, product):
    x, y = point
    nearest = None
    for label, name in product.macros.items():
        box = boxes.get(name)
        if box is None:
            continue
        dx = max(box[0] - x, 0.0, x - box[2])
        dy = max(box[1] - y, 0.0, y - box[3])
        distance = math.hypot(dx, dy)
        if nearest is None or distance < nearest[1]:
            nearest = (label, distance)
    strip = next((bank for bank, name in product.banks.items() if boxes[name][1] <= y <= boxes[name][3]), None)
    return nearest, strip


# Report

def milliwatts(watts):
    return f"{watts * 1e3:.3f} mW"


def summarize(results, limit_mw, ir_limit_pct, reference, boxes, product):
    failures = 0
    lines = []

    def judge(held, text):
        nonlocal failures
        failures += not held
        lines.append(f"  {'pass' if held else 'FAIL'}  {text}")

    strips = [f"{bank}'s" for bank in product.banks]
    outside = f"outside {' and '.join(strips)} strip{'s' if len(strips) > 1 else ''}"
    for window, result in results.items():
        first, last, label, _ = product.windows[window]
        print(f"test power: {label}, edges {first} to {last} "
              f"({result['activity']['duration_ns']:.1f} ns), the project's own figure from the test's activity")
        total = result["total_w"]
        for group in GROUPS:
            share = result["groups"][group][3]
            print(f"  {GROUP_NAMES[group]:14s} {milliwatts(share):>12s}  {100 * share / total:5.1f}%")
        print(f"  {'total':14s} {milliwatts(total):>12s}")
        print(f"  {'test logic':14s} {milliwatts(result['test_logic_w']):>12s}  "
              f"{100 * result['test_logic_w'] / total:5.1f}% (sequencer and collars, in the groups above)")
        for name, power in result["macros_w"].items():
            print(f"    {name:6s} {milliwatts(power):>12s}")
        correction = sum(row["exact_w"] - row["timer_w"] for row in result["sram"])
        for row in result["sram"]:
            if row["accesses"]:
                print(f"    {row['port']:8s} {row['pins']:8s} clock pin {milliwatts(row['timer_w'])} by the timer, "
                      f"{milliwatts(row['exact_w'])} by counted states, {row['accesses']} accesses")
        result["corrected_w"] = total + correction
        print(f"  SRAM clock pins by counted enable states: {correction * 1e3:+.3f} mW, "
              f"total {milliwatts(result['corrected_w'])}")
        unknown = result["activity"]["unknown_nets"]
        if unknown:
            print(f"  note  {unknown} nets are unknown for part of the window")
        judged = max(total, result["corrected_w"])
        judge(judged * 1e3 < limit_mw,
              f"test power {label} {judged * 1e3:.3f} mW {'below' if judged * 1e3 < limit_mw else 'not below'} "
              f"{limit_mw} mW ({reference})")
        for net, drop in result.get("ir", {}).items():
            where = drop["where"]
            nearest, strip = place_of((where["x_um"], where["y_um"]), boxes, product)
            band = f"in {strip}'s strip" if strip else outside
            place = (f"worst at ({where['x_um']:.1f}, {where['y_um']:.1f}) um on {where['layer']}, {band}, "
                     f"{nearest[1]:.0f} um from {nearest[0]}" if nearest else "worst node not placed")
            print(f"  {net} static drop {drop['worst_v'] * 1e3:.3f} mV ({drop['pct']:.3f}%), {place}")
            for bank, node in drop["strips"].items():
                if node:
                    print(f"  {net} worst in {bank}'s strip {node['drop_v'] * 1e3:.3f} mV "
                          f"({100 * node['drop_v'] / SUPPLY_V:.3f}%) at ({node['x_um']:.1f}, {node['y_um']:.1f}) um")
            judge(drop["pct"] <= ir_limit_pct,
                  f"test IR {net} {label} {drop['pct']:.3f}% (limit {ir_limit_pct}%)")
    for line in lines:
        print(line)
    return failures


def check(arguments):
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    inputs = [arguments.netlist, arguments.def_file, arguments.spef, arguments.sdc, arguments.tech_lef,
              *arguments.sc_lef, *arguments.macro_lefs, *arguments.libs]
    missing = [path for path in inputs if not Path(path).is_file()]
    if missing:
        raise CheckError(f"missing input {', '.join(missing)}")
    if Path(arguments.spef).stat().st_mtime < Path(arguments.def_file).stat().st_mtime:
        raise CheckError(f"{arguments.spef} is older than {arguments.def_file}")
    product = Product(arguments.design)
    top = re.search(r"^\s*module\s+(\w+)", Path(arguments.netlist).read_text(), re.M)
    if top is None or top[1] != product.name:
        raise CheckError(f"the netlist {arguments.netlist} holds {top[1] if top else 'no module'}, "
                         f"not {product.name}")
    unknown = [window for window in arguments.windows or [] if window not in product.windows]
    if unknown:
        raise CheckError(f"{product.name} has no window {', '.join(unknown)}, only {', '.join(product.windows)}")
    windows = [window for window in product.windows if window in (arguments.windows or product.windows)]

    # Simulate the windows and count the SRAM enables
    if not arguments.reuse:
        files = bench_files(arguments.netlist, work, product)
        start_ns = locate_start(arguments, files, work, product)
        for window in windows:
            dump, counts = simulate_window(arguments, files, work, window, start_ns, product)
            activity = saif_activity(dump, product.windows[window], work / f"{window}_activity.tsv")
            (work / f"{window}_bench.json").write_text(json.dumps({"counts": counts, "activity": activity}))

    # Run the timer on each window, with the static drop
    results = {}
    energies = clock_energies(arguments.libs)
    boxes = macro_boxes(arguments.def_file, arguments.macro_lefs)
    for name in product.banks.values():
        if name not in boxes:
            raise CheckError(f"no placement of {name} in {arguments.def_file}")
    strips = {bank: (boxes[name][1], boxes[name][3]) for bank, name in product.banks.items()}
    cells = {name: box[4] for name, box in boxes.items()}
    for window in windows:
        bench = work / f"{window}_bench.json"
        if not bench.is_file():
            raise CheckError(f"no bench record {bench}")
        recorded = json.loads(bench.read_text())
        first, last, label, phase_bank = product.windows[window]
        sram = sram_correction(recorded["counts"], energies, cells, last - first + 1,
                               recorded["activity"]["duration_ns"], product.macros)

        # Add each SRAM's counted clock pin power to its current in the drop
        extra = work / f"{window}_sram_extra.tsv"
        with open(extra, "w") as stream:
            for memory, name in product.macros.items():
                added = sum(row["exact_w"] - row["timer_w"] for row in sram if row["port"].split()[0] == memory)
                stream.write(f"{name}\t{added:.9g}\n")
        out = work / f"{window}_timer"
        if not arguments.reuse:
            run_timer(arguments, label, work / f"{window}_activity.tsv", out, ir=True, extra=extra)
        result = read_timer(out, label, recorded["activity"], ir=True, strips=strips, macros=product.macros)
        result["sram"] = sram
        fed = result["total_w"] + sum(row["exact_w"] - row["timer_w"] for row in sram)
        for net, drop in result["ir"].items():
            if abs(drop["power_w"] / fed - 1) > 0.01:
                raise CheckError(f"the drop of {net} takes {drop['power_w'] * 1e3:.2f} mW, "
                                 f"the window {fed * 1e3:.2f} mW")

        # Check that a bank's phase accesses that bank alone, at every edge
        if phase_bank:
            accesses = {bank: next((row["accesses"] for row in sram
                                    if row["port"] == f"{bank} A" and row["pins"] == "bist"), 0)
                        for bank in product.banks}
            if accesses[phase_bank] != last - first + 1:
                raise CheckError(f"{phase_bank} is not accessed at every edge of its phase: "
                                 f"{accesses[phase_bank]} of {last - first + 1}")
            others = [f"{bank} {count} times" for bank, count in accesses.items() if bank != phase_bank and count]
            if others:
                raise CheckError(f"another bank is accessed in the {label}: {', '.join(others)}")
        results[window] = result

    failures = summarize(results, arguments.limit_mw, arguments.ir_limit_pct, arguments.reference, boxes, product)
    (work / "results.json").write_text(json.dumps(results, indent=1))
    return failures == 0


def self_test(arguments):
    """The check must fail on a limit that the figure exceeds, on an
    unparsed timer report, on a missing input, on the other product's name,
    on one LB bank's record in another's phase and on a bench that does not
    see DONE where the test ends"""
    work = Path(arguments.work)
    if not (work / "results.json").is_file():
        raise CheckError(f"no results in {work}, run the check first")
    product = Product(arguments.design)
    script = [sys.executable, str(Path(__file__).resolve())]
    common = ["--design", product.name, "--netlist", arguments.netlist, "--def", arguments.def_file,
              "--spef", arguments.spef, "--sdc", arguments.sdc, "--tech-lef", arguments.tech_lef,
              "--sc-lef", *arguments.sc_lef, "--macro-lefs", *arguments.macro_lefs, "--libs", *arguments.libs,
              "--simulator", arguments.simulator, "--activity", arguments.activity, "--timer", arguments.timer,
              "--ir-limit-pct", str(arguments.ir_limit_pct), "--reference", arguments.reference]
    results = json.loads((work / "results.json").read_text())
    other = next(name for name in PRODUCTS if name != product.name)
    lowest = min(max(result["total_w"], result.get("corrected_w", 0.0)) for result in results.values()) * 1e3
    damaged = work / "self_test"
    if damaged.exists():
        shutil.rmtree(damaged)
    shutil.copytree(work, damaged, ignore=shutil.ignore_patterns("self_test", "*.saif", "*.log", "*.f"))
    for window in product.windows:
        shutil.copy(work / f"{window}_timer" / "timer.log", damaged / f"{window}_timer" / "timer.log")
    report = damaged / f"{next(iter(product.windows))}_timer" / "report_power.txt"
    report.write_text("\n".join(line for line in report.read_text().splitlines() if not line.startswith("Total")))

    cases = [
        ("a limit below the figure", [*common, "--reuse", "--work", str(work), "--limit-mw", f"{lowest / 2:.3f}",
                                      "--reference", "half the figure"],
         "  FAIL  test power"),
        ("a power report without its total", [*common, "--reuse", "--work", str(damaged),
                                              "--limit-mw", str(arguments.limit_mw)], "  FAIL  no power groups"),
        ("a missing parasitics file", [*common, "--spef", str(work / "missing.spef"), "--reuse", "--work", str(work),
                                       "--limit-mw", str(arguments.limit_mw)], "  FAIL  missing input"),
        ("the other product's name", [*common, "--design", other, "--reuse", "--work", str(work),
                                      "--limit-mw", str(arguments.limit_mw)], "  FAIL  the netlist"),
    ]

    # Judge the second bank's phase on the first bank's record
    phases = [window for window, (_, _, _, bank) in product.windows.items() if bank]
    if len(phases) > 1:
        first, second = phases[:2]
        shutil.copy(work / f"{first}_bench.json", damaged / f"{second}_bench.json")
        cases.append((f"{product.windows[first][3]}'s record in the {product.windows[second][2]}",
                      [*common, "--reuse", "--work", str(damaged), "--windows", second,
                       "--limit-mw", str(arguments.limit_mw)], f"  FAIL  {product.windows[second][3]} is not accessed"))
    caught = 0
    for label, command, expected in cases:
        run = subprocess.run(script + command, capture_output=True, text=True)
        shown = [line for line in run.stdout.splitlines() if line.startswith(expected)]
        found = run.returncode != 0 and bool(shown)
        caught += found
        for line in shown[:1]:
            print(line)
        print(f"test power self-test: {label}: {'fails, as it must' if found else 'NOT caught'} "
              f"(exit {run.returncode})", flush=True)
        if not found:
            print(run.stdout[-2000:])

    # A bench that expects DONE one edge early must fail
    files = bench_files(arguments.netlist, damaged, product)
    early = argparse.Namespace(**vars(arguments))
    try:
        run_bench(early, files, damaged, "early_done",
                  [f"+done_edge={product.done_edge - 1}", f"+last_edge={product.done_edge}"])
        print("test power self-test: a bench that expects DONE one edge early: NOT caught", flush=True)
    except CheckError as error:
        caught += 1
        print(f"  FAIL  {error}")
        print("test power self-test: a bench that expects DONE one edge early: fails, as it must", flush=True)
    return caught == len(cases) + 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, choices=list(PRODUCTS), help="product, the netlist's top module")
    parser.add_argument("--netlist", required=True, help="final gate netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout")
    parser.add_argument("--spef", required=True, help="parasitics of the typical corner")
    parser.add_argument("--sdc", required=True, help="block constraints")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--sc-lef", nargs="+", required=True)
    parser.add_argument("--macro-lefs", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty files of the typical corner")
    parser.add_argument("--simulator", required=True,
                        help="simulator command with {top}, {files}, {args} and {extra} fields")
    parser.add_argument("--activity", required=True,
                        help="simulator option that dumps activity of {scope} to {file} from tick {start}")
    parser.add_argument("--timer", required=True, help="timer command that runs a Tcl script")
    parser.add_argument("--work", required=True, help="folder for dumps, logs and tables")
    parser.add_argument("--limit-mw", type=float, required=True, help="workload power to stay below")
    parser.add_argument("--reference", default="the block's power at the workload")
    parser.add_argument("--ir-limit-pct", type=float, required=True, help="static drop limit of each rail")
    parser.add_argument("--windows", nargs="+", help="windows to judge, each LB bank's phase and the whole test "
                                                      "by default")
    parser.add_argument("--timeout", type=int, default=SIMULATION_TIMEOUT_S, help="time limit of a simulation in s")
    parser.add_argument("--reuse", action="store_true", help="judge the dumps and tables already in --work")
    parser.add_argument("--self-test", action="store_true", help="require the check to fail on bad inputs")
    arguments = parser.parse_args()
    name = "test power self-test" if arguments.self_test else "test power"
    try:
        passed = self_test(arguments) if arguments.self_test else check(arguments)
    except (CheckError, NetlistError, OSError, ValueError, KeyError, subprocess.TimeoutExpired) as error:
        print(f"  FAIL  {error}")
        passed = False
    print(f"{name}: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
