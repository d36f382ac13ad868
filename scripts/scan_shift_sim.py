#!/usr/bin/env python3
"""Scan shift simulation of a gate netlist"""

import argparse
import random
import re
import sys
from pathlib import Path

# Keep compiled files out of the source tree
sys.dont_write_bytecode = True

import gate_netlist  # noqa: E402
from gate_netlist import CLOCK_GATE, PLAIN_FLOP, SCAN_FLOP, NetlistError  # noqa: E402

BENCH = gate_netlist.ROOT / "tests" / "scan" / "scan_shift_tb.sv"
BENCH_TOP = "scan_shift_tb"
CLOCKS = ("clk", "cfg_clk")
SCAN_ENABLE = "scan_en"
TIMEOUT_S = 110


def clock_port(netlist, net):
    """Port that clocks a pin, through buffers and clock gates"""
    for _ in range(100):
        net, _, instance, pin = gate_netlist.follow(netlist, net)
        if instance is None:
            return net
        if CLOCK_GATE.match(instance.cell) and pin == "GCLK":
            net = instance.net("CLK")
        else:
            return f"{instance.name}/{pin}"
    return net


def plain(name):
    return name[1:] if name.startswith("\\") else name


def trace_chains(netlist):
    """Trace every chain back from its scan output along the SCD pins"""
    chain_count = len([port for port in netlist.inputs if port.startswith("scan_in[")])
    chains = []
    problems = []
    claimed = set()
    for index in range(chain_count):
        members = []
        inverted = 0
        net = f"scan_out[{index}]"
        problem = None
        while True:
            net, flips, instance, pin = gate_netlist.follow(netlist, net)
            inverted ^= flips
            if instance is None:
                if net != f"scan_in[{index}]":
                    problem = f"chain {index} starts at {plain(net)}, not at scan_in[{index}]"
                break
            if not SCAN_FLOP.match(instance.cell) or pin != "Q":
                problem = f"chain {index} reaches {instance.cell} {plain(instance.name)} ({pin}), not a scan flip-flop"
                break
            if instance.name in claimed:
                problem = f"chain {index} meets {plain(instance.name)} a second time"
                break
            claimed.add(instance.name)
            members.append(instance)
            net = instance.net("SCD")
        members.reverse()

        # Clock and scan enable of every member
        clocks = {}
        for instance in members:
            clocks.setdefault(clock_port(netlist, instance.net("CLK")), []).append(instance)
            enable, flips, driver, _ = gate_netlist.follow(netlist, instance.net("SCE"))
            if driver is not None or enable != SCAN_ENABLE or flips:
                problems.append(f"chain {index}: SCE of {plain(instance.name)} comes from {plain(enable)}, "
                                f"not {SCAN_ENABLE}")
        if len(clocks) > 1:
            counts = ", ".join(f"{len(items)} on {plain(port)}" for port, items in clocks.items())
            problem = problem or f"chain {index} mixes clocks: {counts}"
        clock = next(iter(clocks), None)
        if clock is not None and clock not in CLOCKS:
            problem = problem or f"chain {index} is clocked from {plain(clock)}"
        if problem:
            problems.append(problem)
        chains.append({"index": index, "members": members, "inverted": inverted, "clock": clock})

    # Every flip-flop on a chain
    loose = [instance for instance in netlist.instances.values()
             if SCAN_FLOP.match(instance.cell) and instance.name not in claimed]
    plain_flops = [instance for instance in netlist.instances.values() if PLAIN_FLOP.match(instance.cell)]
    if loose:
        problems.append(f"{len(loose)} scan flip-flops on no chain, such as {plain(loose[0].name)}")
    if plain_flops:
        problems.append(f"{len(plain_flops)} flip-flops without scan, such as {plain(plain_flops[0].name)}")
    return chains, problems


def read_chain_report(path):
    """Lines 'chain N LENGTH FIRST LAST' of the layout's chain report"""
    chains = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 5 and words[0] == "chain":
            first, last = (re.sub(r"\\(.)", r"\1", word) for word in words[3:])
            chains[int(words[1])] = (int(words[2]), first, last)
    return chains


def compare_report(chains, report):
    problems = []
    if sorted(report) != [chain["index"] for chain in chains]:
        problems.append(f"the report lists chains {sorted(report)}, the netlist has {len(chains)}")
    for chain in chains:
        if chain["index"] not in report or not chain["members"]:
            continue
        length, first, last = report[chain["index"]]
        members = chain["members"]
        traced = (len(members), plain(members[0].name), plain(members[-1].name))
        if traced != (length, first, last):
            problems.append(f"chain {chain['index']}: report {length} {first} .. {last}, "
                            f"netlist {traced[0]} {traced[1]} .. {traced[2]}")
    return problems


def default_report(netlist_path):
    """The chain report that the layout writes beside a netlist, if any"""
    folder = Path(netlist_path).parent / "reports"
    stage = Path(netlist_path).stem
    for name in (f"{stage}_scan_chains.txt", "3_place_scan_chains.txt"):
        if (folder / name).is_file():
            return folder / name
    return None


def shift(arguments, netlist_path, chains, work, log_name):
    """Simulate the shift of every chain; return whether the bench passed,
    and its output lines"""
    netlist = gate_netlist.Netlist(netlist_path, gate_netlist.cell_outputs())
    files = [gate_netlist.bench_for(BENCH, netlist_path, work), Path(netlist_path).resolve()]
    files += gate_netlist.model_files(netlist)
    cfg_chains = sum(1 << chain["index"] for chain in chains if chain["clock"] == "cfg_clk")
    random_word = random.Random(arguments.seed).getrandbits(32)
    plusargs = [f"+length{chain['index']}={len(chain['members'])}" for chain in chains]
    plusargs += [f"+invert{chain['index']}={chain['inverted']}" for chain in chains]
    plusargs += [f"+cfg_chains={cfg_chains:x}", f"+random_word={random_word:08x}"]
    print(f"scan: simulate {netlist_path}", flush=True)
    status, output = gate_netlist.simulate(arguments.simulator, BENCH_TOP, files, plusargs, work, log_name,
                                           arguments.timeout)
    lines = output.strip().splitlines()
    passed = status == 0 and bool(lines) and lines[-1].strip() == "BENCH PASS"
    if not passed:
        print(f"scan: simulation exit {status}, last line: {lines[-1] if lines else '(none)'}", flush=True)
        print(f"scan: log in {Path(work) / (log_name + '.log')}", flush=True)
    return passed, lines


def check(arguments):
    netlist_path = Path(arguments.netlist)
    if not netlist_path.is_file():
        print(f"scan: no netlist at {netlist_path}")
        return False
    print(f"scan: read {netlist_path}", flush=True)
    netlist = gate_netlist.Netlist(netlist_path, gate_netlist.cell_outputs())
    chains, problems = trace_chains(netlist)
    for chain in chains:
        print(f"scan: chain {chain['index']} on {chain['clock']}: {len(chain['members'])} flip-flops"
              f"{', inverted' if chain['inverted'] else ''}", flush=True)

    # Chain report of the layout
    report_path = arguments.chains or default_report(netlist_path)
    if report_path:
        report_problems = compare_report(chains, read_chain_report(report_path))
        print(f"scan: chain report {report_path}: {'agrees' if not report_problems else 'differs'}", flush=True)
        problems += report_problems
    else:
        print("scan: no chain report, lengths come from the netlist alone", flush=True)
    for problem in problems:
        print(f"scan: {problem}", flush=True)
    if problems or not chains:
        return False
    passed, _ = shift(arguments, netlist_path, chains, arguments.work, "scan_shift")
    return passed


def skip_one_link(netlist_path, copy_path, chain):
    """Copy a netlist with one flip-flop of a chain bypassed"""
    members = chain["members"]
    middle = len(members) // 2
    target = members[middle]
    bypass = members[middle - 1].net("SCD")
    text = Path(netlist_path).read_text()
    start = text.index(f"{target.cell} {target.name} ")
    end = text.index(";", start)
    statement = text[start:end]
    changed, count = re.subn(r"\.SCD\([^()]*\)", lambda match: f".SCD({bypass} )", statement)
    if count != 1:
        raise NetlistError(f"no SCD pin of {target.name} to cut")
    Path(copy_path).write_text(text[:start] + changed + text[end:])
    return members[middle - 1], target


def self_test(arguments):
    """Cut one link of a chain in a copy of the netlist and require a failure"""
    netlist_path = Path(arguments.netlist)
    if not netlist_path.is_file():
        print(f"scan self-test: no netlist at {netlist_path}")
        return False
    netlist = gate_netlist.Netlist(netlist_path, gate_netlist.cell_outputs())
    chains, problems = trace_chains(netlist)
    if problems:
        print("scan self-test: the netlist fails its own trace, so the test has no good start")
        return False
    chain = max(chains, key=lambda item: len(item["members"]))
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    copy_path = work / "cut_link.v"
    skipped, target = skip_one_link(netlist_path, copy_path, chain)
    print(f"scan self-test: chain {chain['index']} loses {plain(skipped.name)}, "
          f"{plain(target.name)} now reads the flip-flop before it", flush=True)

    # The trace must see the shorter chain
    damaged = gate_netlist.Netlist(copy_path, gate_netlist.cell_outputs())
    damaged_chains, damaged_problems = trace_chains(damaged)
    lengths = {item["index"]: len(item["members"]) for item in damaged_chains}
    trace_caught = bool(damaged_problems) or lengths[chain["index"]] != len(chain["members"])
    print(f"scan self-test: trace {'caught' if trace_caught else 'MISSED'} the cut "
          f"({lengths[chain['index']]} instead of {len(chain['members'])} flip-flops)", flush=True)

    # The simulation with the good lengths must fail in the cut chain alone
    _, lines = shift(arguments, copy_path, chains, work, "scan_shift_cut")
    failed_chains = [int(match[1]) for match in map(re.compile(r"scan: chain (\d+) FAILED").match, lines) if match]
    simulation_caught = bool(lines) and lines[-1].strip() == "BENCH FAIL" and failed_chains == [chain["index"]]
    print(f"scan self-test: simulation {'caught' if simulation_caught else 'MISSED'} the cut "
          f"(failed chains {failed_chains})", flush=True)

    # A missing simulator must fail too
    missing = argparse.Namespace(**vars(arguments))
    missing.simulator = "rosefinch-no-such-simulator {top} {files} {extra} {args}"
    missing_passed, _ = shift(missing, netlist_path, chains, work, "scan_shift_missing")
    print(f"scan self-test: a missing simulator {'PASSED' if missing_passed else 'fails'}", flush=True)
    return trace_caught and simulation_caught and not missing_passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="gate netlist with stitched chains")
    parser.add_argument("--chains", help="chain report of the layout (default: reports/ beside the netlist)")
    parser.add_argument("--simulator", required=True,
                        help="simulator command with {top}, {files}, {args} and {extra} fields")
    parser.add_argument("--work", required=True, help="folder for the file list and the log")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random word")
    parser.add_argument("--timeout", type=int, default=TIMEOUT_S, help="time limit of a simulation in seconds")
    parser.add_argument("--self-test", action="store_true", help="cut a link and require the failure")
    arguments = parser.parse_args()
    try:
        if arguments.self_test:
            passed = self_test(arguments)
            print(f"scan self-test: {'PASS' if passed else 'FAIL'}")
        else:
            passed = check(arguments)
            print(f"scan shift: {'PASS' if passed else 'FAIL'}")
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print(f"scan: {error}")
        print(f"scan {'self-test' if arguments.self_test else 'shift'}: FAIL")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
