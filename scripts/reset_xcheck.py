#!/usr/bin/env python3
"""Four-state reset check of a gate netlist"""

import argparse
import re
import sys
from pathlib import Path

# Keep compiled files out of the source tree
sys.dont_write_bytecode = True

import gate_netlist  # noqa: E402
from gate_netlist import LATCH, PLAIN_FLOP, SCAN_FLOP, NetlistError  # noqa: E402

BENCH = gate_netlist.ROOT / "tests" / "reset" / "reset_xcheck_tb.sv"
BENCH_TOP = "reset_xcheck_tb"
DUT_SCOPE = (BENCH_TOP, "dut")
TIMEOUT_S = 110
UNKNOWN = re.compile(r"reset: unknown (\S+) at clk cycle (\d+) time ([\d.]+) ns")
STATE = re.compile(r"sg13g2_(s?df|dl)\w*|RM_IHPSG13\w*")
DIAGNOSED = 4
PATH_STEPS = 8
SELF_TEST_TRIES = 60


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_vcd(path, until_ps):
    """Values of the DUT's own nets at a time, from a waveform dump"""
    names = {}
    scope = []
    values = {}
    scale = 1.0
    now = 0
    with open(path, errors="replace") as dump:
        header = True
        pending = ""
        for line in dump:
            if header:
                pending += line
                if "$end" not in line:
                    continue
                words = pending.split()
                pending = ""
                if words[0] == "$timescale":
                    match = re.match(r"(\d+)\s*(\w+)", " ".join(words[1:-1]))
                    unit = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}[match[2]]
                    scale = int(match[1]) * unit
                elif words[0] == "$scope":
                    scope.append(words[2])
                elif words[0] == "$upscope":
                    scope.pop()
                elif words[0] == "$var" and tuple(scope) == DUT_SCOPE:
                    width, code, name = int(words[2]), words[3], words[4]
                    low = 0
                    if len(words) > 6 and words[5].startswith("["):
                        low = int(words[5].strip("[]").split(":")[-1])
                    names.setdefault(code, []).append((name, width, low))
                elif words[0] == "$enddefinitions":
                    header = False
                continue
            line = line.strip()
            if not line:
                continue
            if line[0] == "#":
                now = int(line[1:]) * scale
                if now > until_ps:
                    break
            elif line[0] in "bB":
                bits, code = line[1:].split()
                values[code] = bits
            elif line[0] in "01xXzZ":
                values[line[1:]] = line[0]
    nets = {}
    for code, entries in names.items():
        bits = values.get(code, "x")
        for name, width, low in entries:
            padded = bits.rjust(width, bits[0] if bits[0] in "xXzZ" else "0")
            if width == 1 and low == 0 and "[" not in name:
                nets[name] = padded[-1].lower()
            else:
                for offset in range(width):
                    nets[f"{name}[{low + offset}]"] = padded[width - 1 - offset].lower()
    return nets


def value_of(net, nets):
    if net.startswith("1'b"):
        return net[3]
    return nets.get(net, "?")


def unknown_sources(netlist, nets, start):
    """State elements and ports, reached back from a net through unknown logic"""
    found = []
    seen = set()
    stack = [start]
    while stack:
        net = netlist.source(stack.pop())
        if net in seen:
            continue
        seen.add(net)
        if value_of(net, nets) not in "xz?":
            continue
        driver = netlist.drivers.get(net)
        if driver is None:
            found.append(("port", net, None))
            continue
        instance, pin, _ = driver
        if STATE.match(instance.cell):
            found.append(("state", net, instance))
            continue
        for input_pin, input_nets in instance.pins.items():
            if input_pin != pin:
                stack.extend(input_nets)
    return found


def has_reset(netlist, instance):
    """Whether a flip-flop's reset pin is wired to a reset, not tied off"""
    reset = instance.net("RESET_B")
    if reset is None:
        return False
    source, _, driver, _ = gate_netlist.follow(netlist, reset)
    return not source.startswith("1'b") and not (driver and driver.cell.startswith("sg13g2_tie"))


def describe(netlist, instance, nets):
    """One line on a state element: its cell and its reset pin"""
    if instance.cell.startswith("RM_IHPSG13"):
        return f"{plain(instance.name)} ({instance.cell}), memory read data"
    if not has_reset(netlist, instance):
        return f"{plain(instance.name)} ({instance.cell}), no reset"
    reset = netlist.source(instance.net("RESET_B"))
    return f"{plain(instance.name)} ({instance.cell}), RESET_B {plain(reset)}={value_of(reset, nets)}"


def data_pins(instance, nets):
    """Input pins whose unknown value a state element can have taken"""
    if instance.cell.startswith("RM_IHPSG13"):
        return []
    if LATCH.match(instance.cell):
        return ["D"]
    select = value_of(instance.net("SCE") or "1'b0", nets)
    pins = {"0": ["D"], "1": ["SCD"]}.get(select, ["D", "SCD", "SCE"])
    if instance.net("RESET_B") is not None:
        pins.append("RESET_B")
    return pins


def explain(netlist, nets, output):
    """Lines that follow an unknown output back to the first unknown state"""
    lines = []
    sources = unknown_sources(netlist, nets, output)
    if not sources:
        return [f"  {output}: no unknown driver found in the dump"]
    states = [item for item in sources if item[0] == "state"]
    ports = [item for item in sources if item[0] == "port"]
    for _, net, _ in ports:
        lines.append(f"  {output} <- input or undriven net {plain(net)}")
    if not states:
        return lines
    first = states[0][2]
    others = len(states) - 1
    lines.append(f"  {output} <- first unknown flip-flop {describe(netlist, first, nets)}"
                 f"{f' (and {others} more)' if others else ''}")

    # Follow the unknown back through the state elements that fed it
    visited = {first.name}
    current = first
    for _ in range(PATH_STEPS):
        found = []
        for pin in data_pins(current, nets):
            net = current.net(pin)
            if net is None or value_of(netlist.source(net), nets) not in "xz?":
                continue
            if pin == "RESET_B":
                lines.append(f"    {plain(current.name)} has an unknown RESET_B ({plain(net)})")
            found.extend(item for item in unknown_sources(netlist, nets, net) if item[0] == "state")
        found = [item for item in found if item[2].name not in visited]
        if not found:
            if current.cell.startswith("RM_IHPSG13"):
                lines.append(f"    root: {plain(current.name)} has not been read since reset")
            elif not has_reset(netlist, current):
                lines.append(f"    root: {plain(current.name)} has no reset and has not loaded a known value")
            else:
                lines.append(f"    root: {plain(current.name)} has not loaded a known value")
            break
        current = found[0][2]
        visited.add(current.name)
        lines.append(f"    <- {describe(netlist, current, nets)}")
    return lines


def run(arguments, netlist_path, work, log_name, dump=True, models=None, quiet=False):
    """Simulate the reset; return whether it passed, whether the bench ran
    to its end, the unknown outputs and the lines that explain them"""
    netlist = gate_netlist.Netlist(netlist_path, gate_netlist.cell_outputs()) if models is None else None
    files = [gate_netlist.bench_for(BENCH, netlist_path, work), Path(netlist_path).resolve()]
    files += models or gate_netlist.model_files(netlist)
    plusargs = [f"+bus_seed={arguments.seed * 2654435761 % (1 << 32):08x}"]
    if not quiet:
        print(f"reset: simulate {netlist_path}", flush=True)
    status, output = gate_netlist.simulate(arguments.simulator, BENCH_TOP, files, plusargs, work, log_name,
                                           arguments.timeout, quiet=quiet)
    lines = output.strip().splitlines()
    passed = status == 0 and bool(lines) and lines[-1].strip() == "BENCH PASS"
    completed = bool(lines) and lines[-1].strip() in ("BENCH PASS", "BENCH FAIL")
    unknowns = [(match[1], int(match[2]), float(match[3])) for match in map(UNKNOWN.search, lines) if match]
    if not passed and (not quiet or not completed):
        print(f"reset: simulation exit {status}, last line: {lines[-1] if lines else '(none)'}", flush=True)
        print(f"reset: log in {Path(work).resolve() / (log_name + '.log')}", flush=True)
    if passed and unknowns:
        passed = False

    # Find the first unknown flip-flop behind each unknown output
    explained = []
    if not passed and unknowns and arguments.dump and dump:
        dump_path = Path(work).resolve() / f"{log_name}.vcd"
        print("reset: rerun with a waveform dump to find the unknown flip-flops", flush=True)
        gate_netlist.simulate(arguments.simulator, BENCH_TOP, files, plusargs, work, f"{log_name}_dump",
                              arguments.timeout, extra=arguments.dump.format(file=dump_path))
        if not dump_path.is_file():
            print("reset: no waveform dump written", flush=True)
        else:
            netlist = netlist or gate_netlist.Netlist(netlist_path, gate_netlist.cell_outputs())
            for output, cycle, time_ns in unknowns[:DIAGNOSED]:
                nets = read_vcd(dump_path, time_ns * 1000.0)
                print(f"reset: {output} unknown at clk cycle {cycle} ({time_ns:.3f} ns)", flush=True)
                for line in explain(netlist, nets, output):
                    print(line, flush=True)
                    explained.append(line)
    return passed, completed, unknowns, explained


def check(arguments):
    netlist_path = Path(arguments.netlist)
    if not netlist_path.is_file():
        print(f"reset: no netlist at {netlist_path}")
        return False
    passed, _, _, _ = run(arguments, netlist_path, arguments.work, "reset_xcheck")
    return passed


def output_flop(netlist, port):
    """The flip-flop that drives an output port through buffers, if any"""
    net, _, instance, pin = gate_netlist.follow(netlist, port)
    if instance is not None and (SCAN_FLOP.match(instance.cell) or PLAIN_FLOP.match(instance.cell)) and pin == "Q":
        return instance
    return None


def free_reset(netlist_path, copy_path, instances):
    """Copy a netlist with the reset pins of some flip-flops tied inactive"""
    text = Path(netlist_path).read_text()
    for instance in instances:
        start = text.index(f"{instance.cell} {instance.name} ")
        end = text.index(";", start)
        statement, count = re.subn(r"\.RESET_B\([^()]*\)", ".RESET_B(1'b1)", text[start:end])
        if count != 1:
            raise NetlistError(f"no RESET_B pin of {instance.name} to tie")
        text = text[:start] + statement + text[end:]
    Path(copy_path).write_text(text)


def unit_flops(netlist, instance):
    """Every flip-flop with a reset in the unit of one flip-flop"""
    unit = plain(instance.name).rsplit(".", 1)[0] + "."
    return [other for other in netlist.instances.values()
            if plain(other.name).startswith(unit) and (SCAN_FLOP.match(other.cell) or PLAIN_FLOP.match(other.cell))
            and has_reset(netlist, other)]


def port_order(port):
    """Scan outputs first, whose last flip-flops often hold their value, then
    the register port, then the buses"""
    rank = 0 if port.startswith("scan_") else 1 if port.startswith("reg_") else 2
    match = re.match(r"(\w+)(?:\[(\d+)\])?", port)
    return rank, match[1], int(match[2] or 0)


def self_test(arguments):
    """Tie off the reset of a flip-flop behind an output in a copy and
    require that the check names the output and the flip-flop.

    Many output flip-flops load a known value during the clear even without
    their own reset, so candidates are tried in turn until one is left
    unknown.
    """
    netlist_path = Path(arguments.netlist)
    if not netlist_path.is_file():
        print(f"reset self-test: no netlist at {netlist_path}")
        return False
    netlist = gate_netlist.Netlist(netlist_path, gate_netlist.cell_outputs())
    models = gate_netlist.model_files(netlist)
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    copy_path = work / "free_reset.v"
    ports = [arguments.self_test_port] if arguments.self_test_port else sorted(netlist.outputs, key=port_order)
    candidates = []
    for port in ports:
        instance = output_flop(netlist, port)
        taken = [item[1].name for item in candidates]
        if instance is not None and has_reset(netlist, instance) and instance.name not in taken:
            candidates.append((port, instance))
    # Where every output flip-flop loads a known value on its own, take the
    # reset off every flip-flop of each output flip-flop's unit in turn
    trials = [(port, victim, [victim], plain(victim.name)) for port, victim in candidates]
    units = []
    for port, victim in candidates:
        flops = unit_flops(netlist, victim)
        unit = plain(victim.name).rsplit(".", 1)[0]
        if unit not in units:
            units.append(unit)
            trials.append((port, victim, flops, f"all {len(flops)} flip-flops of {unit}"))
    caught = False
    for port, victim, flops, label in trials[:SELF_TEST_TRIES]:
        free_reset(netlist_path, copy_path, flops)
        print(f"reset self-test: RESET_B of {label}, behind {port}, tied inactive", flush=True)
        passed, completed, unknowns, _ = run(arguments, copy_path, work, "reset_xcheck_free", dump=False,
                                             models=models, quiet=True)
        if not completed:
            print("reset self-test: the simulation did not run to its end")
            return False
        if port not in [item[0] for item in unknowns]:
            print(f"reset self-test: {port} stays known without the reset", flush=True)
            continue
        passed, _, unknowns, explained = run(arguments, copy_path, work, "reset_xcheck_free")
        named = any(plain(flop.name) in line for line in explained for flop in flops)
        print(f"reset self-test: check caught the unknown {port}"
              f"{' and named its flip-flop' if named else ', but did NOT name its flip-flop'}", flush=True)
        caught = not passed and named
        break
    if not caught:
        print(f"reset self-test: no damaged copy was caught in {min(len(trials), SELF_TEST_TRIES)} tries")
        return False

    # A missing simulator must fail too
    missing = argparse.Namespace(**vars(arguments))
    missing.simulator = "rosefinch-no-such-simulator {top} {files} {extra} {args}"
    missing_passed, _, _, _ = run(missing, netlist_path, work, "reset_xcheck_missing", dump=False, models=models)
    print(f"reset self-test: a missing simulator {'PASSED' if missing_passed else 'fails'}", flush=True)
    return not missing_passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="placed or final gate netlist")
    parser.add_argument("--simulator", required=True,
                        help="simulator command with {top}, {files}, {args} and {extra} fields")
    parser.add_argument("--dump", help="simulator option that writes a waveform dump to {file}")
    parser.add_argument("--work", required=True, help="folder for the file list, logs and dump")
    parser.add_argument("--seed", type=int, default=1, help="seed of the bus words")
    parser.add_argument("--timeout", type=int, default=TIMEOUT_S, help="time limit of a simulation in seconds")
    parser.add_argument("--self-test", action="store_true", help="tie off one reset and require the failure")
    parser.add_argument("--self-test-port", help="output whose flip-flop loses its reset (default: try in turn)")
    arguments = parser.parse_args()
    try:
        if arguments.self_test:
            passed = self_test(arguments)
            print(f"reset self-test: {'PASS' if passed else 'FAIL'}")
        else:
            passed = check(arguments)
            print(f"reset check: {'PASS' if passed else 'FAIL'}")
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print(f"reset: {error}")
        print(f"reset {'self-test' if arguments.self_test else 'check'}: FAIL")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
