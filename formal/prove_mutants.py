#!/usr/bin/env python3
# Mutant equivalence proofs

import argparse
import concurrent.futures
import json
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

FORMAL = Path(__file__).resolve().parent
ROOT = FORMAL.parent
PRINT_LOCK = threading.Lock()


def report(message):
    with PRINT_LOCK:
        print(message, flush=True)


class Mutant:
    def __init__(self, name, level, unit, change, expect=None, test_ports=False):
        self.name = name
        self.level = level
        self.unit = unit
        self.change = change
        self.expect = expect
        self.test_ports = test_ports
        self.script = FORMAL / "mutants" / (name + ".sh")


MUTANTS = [
    Mutant("rosefinch_7", "rosefinch", "rosefinch",
           "rtl/reset_sync.sv:22, core-side bridge block taken from the raw cfg_rst_n"),
    Mutant("rosefinch_15", "rosefinch", "front_end",
           "rtl/residual_filter.sv:33, camera 1 history gate always open"),
    Mutant("rosefinch_98", "rosefinch", "lane",
           "rtl/lane_back_end.sv:273, stage8_energy_zero read as 0"),
    Mutant("rosefinch_104", "rosefinch", "lane",
           "rtl/candidate_generator.sv:85, job_present read as 1 in scored"),
    Mutant("rosefinch_row_1", "rosefinch_row", "front_end",
           "rtl/line_buffer.sv:126, block 3 row 3 line buffer gate always open"),
    Mutant("rosefinch_row_20", "rosefinch_row", "front_end",
           "rtl/front_end.sv:73, block 0 pixel_load held at 1"),
    Mutant("rosefinch_row_107", "rosefinch_row", "lane",
           "rtl/lane_back_end.sv:342, block 3 best_write_enable without reset"),
    # The memory test's own mutants, proved at the block with its memories' test ports in the model
    Mutant("rosefinch_26", "rosefinch", "rosefinch",
           "rtl/mbist_collar.sv:119, LB's bist_read held at block_n", test_ports=True),
    Mutant("rosefinch_32", "rosefinch", "rosefinch",
           "rtl/mbist_sequencer.sv:214, count bit 1 inverted in the down address", test_ports=True),
    Mutant("rosefinch_92", "rosefinch", "rosefinch",
           "rtl/mbist_collar.sv:85, C0's test flag never reset", test_ports=True),
    Mutant("rosefinch_97", "rosefinch", "rosefinch",
           "rtl/mbist_collar.sv:189, C2's armed inverted in armed | next_test", test_ports=True),
    Mutant("rosefinch_row_12", "rosefinch_row", "rosefinch",
           "rtl/mbist_collar.sv:175, block 2 LB collar skips bit 50 in the lowest-bit search", test_ports=True),
]
# Mutants with a known difference at their unit's ports, one for each unit
SELF_TESTS = [
    Mutant("rosefinch_14_caught", "rosefinch", "rosefinch",
           "rtl/register_bridge.sv:54, access_write read as 1 (caught by passthrough)", "COUNTEREXAMPLE"),
    Mutant("front_end_valid_invert", "rosefinch", "front_end",
           "rtl/column_stream.sv:51, column_valid loads !output_load", "DIFFERENT"),
    Mutant("lane_bit29_cleared", "rosefinch", "lane",
           "rtl/finalize.sv:247, result_word bit 29 driven 0", "DIFFERENT"),
]

# Each unit with its clocks and resets; the block's own ports are compared at rosefinch
UNITS = {
    "rosefinch": {"clocks": "clk cfg_clk", "resets": "rst_n cfg_rst_n", "tie_low": "scan_en scan_mode"},
    "front_end": {"clocks": "clk", "resets": "rst_n", "tie_low": "scan_en"},
    "lane": {"clocks": "clk", "resets": "rst_n", "tie_low": "scan_en"},
}


class Failure(Exception):
    pass


def run(command, log, cwd, timeout=None):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def sources(level):
    with open(ROOT / "designs" / (level + ".json")) as stream:
        return [Path(name).name for name in json.load(stream)["files"]]


# Each macro pin of the wrappers with its test-port multiplexer, as the kit's model has it
TEST_PORTS = {
    "sram_1p_512x64.sv": {
        "A_MEN": "macro_bist_en ? macro_bist_men : enable",
        "A_WEN": "macro_bist_en ? bist_write : enable & write",
        "A_REN": "macro_bist_en ? bist_read : enable & ~write",
        "A_ADDR": "macro_bist_en ? bist_address : address",
        "A_DIN": "macro_bist_en ? {32{bist_data_odd, bist_data_even}} : write_data",
        "A_BM": "macro_bist_en ? {32{bist_mask_odd, bist_mask_even}} : write_mask",
    },
    "sram_2p_256x32.sv": {
        "A_MEN": "macro_bist_en ? bist_read : read_enable",
        "A_REN": "macro_bist_en ? bist_read : read_enable",
        "A_ADDR": "macro_bist_en ? bist_address : read_address",
        "B_MEN": "macro_bist_en ? bist_write : write_enable",
        "B_WEN": "macro_bist_en ? bist_write : write_enable",
        "B_ADDR": "macro_bist_en ? bist_address : write_address",
        "B_DIN": "macro_bist_en ? {16{bist_data_odd, bist_data_even}} : write_data",
        "B_BM": "macro_bist_en ? {16{bist_mask_odd, bist_mask_even}} : write_mask",
    },
}
TEST_PIN = re.compile(r"^(\s*\.)([AB]_\w+)(\s*\()(.*)(\),?)$")


def model_test_ports(rtl):
    # The cut loads a macro's output on a read of its functional pins alone, so a read through
    # the test port would leave the old word. Each wrapper's macro therefore takes the
    # multiplexed pins on its functional side, and its test pins are tied off.
    for name, pins in TEST_PORTS.items():
        path = rtl / name
        lines = path.read_text().splitlines()
        done = set()
        for number, line in enumerate(lines):
            found = TEST_PIN.match(line)
            if not found or found.group(2).endswith("CLK") or found.group(2).endswith("DLY"):
                continue
            pin = found.group(2)
            if pin in pins:
                value = pins[pin]
                done.add(pin)
            elif "_BIST_" in pin:
                value = "'0"
                done.add(pin)
            else:
                continue
            lines[number] = found.group(1) + pin + found.group(3) + value + found.group(5)
        wanted = set(pins) | {side + "_BIST_" + pin for side in {pin[0] for pin in pins}
                              for pin in ("EN", "MEN", "WEN", "REN", "ADDR", "DIN", "BM")}
        if done != wanted:
            raise Failure("the test-port model does not fit {}, pins {} not found".format(
                name, " ".join(sorted(wanted - done))))
        path.write_text("\n".join(lines) + "\n")


def build_copy(work, copy, mutant, unit, search):
    folder = work / copy
    rtl = folder / "rtl"
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", rtl)
    if mutant.test_ports:
        model_test_ports(rtl)
    files = sources("rosefinch")
    if copy == "mutant":
        before = {path.name for path in rtl.iterdir()}
        if run(["bash", str(mutant.script), str(rtl)], folder / "mutate.log", folder) != 0:
            raise Failure("mutation script failed, see {}".format(folder / "mutate.log"))
        files += sorted({path.name for path in rtl.iterdir()} - before)
    shutil.copy(FORMAL / "cells.v", folder)
    shutil.copy(FORMAL / "copy.ys", folder)
    with open(folder / "sources.f", "w") as stream:
        stream.write("--top {}\n".format(unit))
        # The SRAM wrappers' concurrent assertions stop the reader, and chformal drops them anyway
        stream.write("--ignore-assertions\n")
        if unit == "rosefinch":
            stream.write("-G WINDOW_W=6\n")
        for name in files:
            stream.write("rtl/{}\n".format(name))
    if run(["yosys", "-q", "-l", "copy.log", "copy.ys"], folder / "copy.out", folder) != 0:
        raise Failure("reading the {} copy failed, see {}".format(copy, folder / "copy.log"))
    settings = UNITS[unit]
    command = [sys.executable, str(FORMAL / "abstract.py"), "--input", "raw.json", "--output",
               str(work / (copy + ".json")), "--top", "design", "--clocks", settings["clocks"],
               "--resets", settings["resets"], "--tie-low", settings["tie_low"]]
    if search:
        command += ["--outputs", ports(folder / "raw.json")]
    if run(command, folder / "abstract.log", folder) != 0:
        raise Failure("the cycle model of the {} copy failed, see {}".format(copy, folder / "abstract.log"))


def ports(raw):
    with open(raw) as stream:
        module = json.load(stream)["modules"]["design"]
    return " ".join(name for name, port in module["ports"].items() if port["direction"] == "output")


def build_miter(work, mutant, unit, search):
    for copy in ("gold", "mutant"):
        build_copy(work, copy, mutant, unit, search)
    shutil.copy(FORMAL / "miter.ys", work)
    if run(["yosys", "-q", "-l", "miter.log", "miter.ys"], work / "miter.out", work) != 0:
        raise Failure("the miter failed, see {}".format(work / "miter.log"))
    text = (work / "miter.log").read_text()
    flops = re.findall(r"(\d+)\s+\$_DFF_P_", text)
    return int(flops[-1]) if flops else 0


def abc(work, name, commands, limit):
    log = work / (name + ".log")
    status = run(["yosys-abc", "-c", commands], log, work, timeout=limit)
    text = log.read_text(errors="replace")
    if status is None:
        return "timeout", text
    if status != 0:
        raise Failure("the prover stopped with status {}, see {}".format(status, log))
    return "done", text


def search_difference(work, budget):
    status, text = abc(work, "search", "read_aiger miter.aig; strash; bmc3 -F 60 -T {}; write_cex -n cex.txt"
                       .format(budget), budget + 60)
    # A miter without registers is out of the search's reach and takes one SAT call
    if "Does not work for combinational networks" in text:
        status, text = abc(work, "search_sat", "read_aiger miter.aig; strash; sat -v", budget)
        if re.search(r"^SATISFIABLE", text, re.MULTILINE):
            return 0, None
        if status == "timeout" or not re.search(r"^UNSATISFIABLE", text, re.MULTILINE):
            raise Failure("the SAT call on the miter without registers gave no answer, see {}".format(
                work / "search_sat.log"))
        return None, None
    found = re.search(r"asserted in frame (\d+)", text)
    if found:
        return int(found.group(1)), None
    depth = re.findall(r"No output asserted in (\d+) frames", text)
    if not depth:
        raise Failure("the search gave no result, see {}".format(work / "search.log"))
    return None, int(depth[-1])


def prove(work, budget):
    # Sequential reductions, induction and reachability for a sixth of the budget
    start = time.time()
    status, text = abc(work, "prove", "read_aiger miter.aig; strash; dprove -v -T {}".format(budget // 6), budget)
    if status == "timeout":
        return "UNDECIDED", "reductions stopped at the time limit"
    if "The network has no latches" in text:
        if re.search(r"^UNSATISFIABLE", text, re.MULTILINE):
            return "PROVED", "miter without registers, SAT"
        if re.search(r"^SATISFIABLE", text, re.MULTILINE):
            return "DIFFERENCE", "miter without registers, SAT"
    # ABC prints the verdict in capitals when the networks differ
    if re.search(r"Networks are equivalent", text, re.IGNORECASE):
        return "PROVED", "dprove"
    if re.search(r"Networks are not equivalent", text, re.IGNORECASE):
        return "DIFFERENCE", "dprove"

    # Reachability with more effort on the reduced miter that dprove leaves
    rest = int(budget - (time.time() - start))
    if rest < 60 or not (work / "sm01.aig").exists():
        return "UNDECIDED", "dprove undecided"
    status, text = abc(work, "reach", "read_aiger sm01.aig; pdr -c -r -T {}".format(rest), rest + 60)
    if "Property proved" in text:
        return "PROVED", "dprove, then pdr on the reduced miter"
    if "asserted in frame" in text:
        return "DIFFERENCE", "pdr"
    frames = re.findall(r"^ *(\d+) :", text, re.MULTILINE)
    return "UNDECIDED", "pdr reached frame {}".format(frames[-1] if frames else 0)


def classify(work, mutant, budget):
    folder = work / "ports"
    folder.mkdir(exist_ok=True)
    build_miter(folder, mutant, mutant.unit, search=True)
    frame, depth = search_difference(folder, max(60, budget // 10))
    if frame is not None:
        return "ports", "ports of {} differ in step {}".format(mutant.unit, frame)
    return "pins", "only macro pins differ, ports of {} agree for {} steps".format(mutant.unit, depth)


def check(mutant, work_root, budget):
    work = work_root / mutant.name
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    start = time.time()
    top = mutant.unit == "rosefinch"
    report("{}: {}, unit {}".format(mutant.name, mutant.change, mutant.unit))

    # Look for a difference first, on the miter of every port and macro pin
    flops = build_miter(work, mutant, mutant.unit, search=False)
    report("{}: miter of {} flip-flops".format(mutant.name, flops))
    frame, depth = search_difference(work, max(60, budget // 10))
    if frame is None:
        report("{}: no difference in {} steps, now the proof".format(mutant.name, depth))
        verdict, how = prove(work, budget)
        if verdict != "DIFFERENCE":
            if verdict == "UNDECIDED":
                how += ", no difference in {} steps".format(depth)
            return verdict, how, time.time() - start
    report("{}: a difference, now at the ports alone".format(mutant.name))

    # A difference counts at the ports of the level's top alone. One at the ports of a unit
    # is reported apart, because the unit's inputs are free and may be out of the block's reach.
    where, how = classify(work, mutant, budget)
    if where == "ports":
        return "COUNTEREXAMPLE" if top else "DIFFERENT", how, time.time() - start
    return "UNDECIDED", how, time.time() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=str(ROOT / "build" / "formal"))
    parser.add_argument("--budget", type=int, default=1500, help="seconds for each proof")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", nargs="*", help="mutant names")
    parser.add_argument("--self-test", action="store_true", help="prove mutants of known difference, which must fail")
    arguments = parser.parse_args()

    work_root = Path(arguments.work).absolute()
    work_root.mkdir(parents=True, exist_ok=True)
    mutants = SELF_TESTS if arguments.self_test else MUTANTS
    if arguments.only:
        mutants = [mutant for mutant in mutants if mutant.name in arguments.only]

    results = {}
    broken = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pool.submit(check, mutant, work_root, arguments.budget): mutant for mutant in mutants}
        for future in concurrent.futures.as_completed(futures):
            mutant = futures[future]
            try:
                results[mutant.name] = future.result()
            except Failure as error:
                results[mutant.name] = ("ERROR", str(error), 0.0)
                broken += 1
            verdict, how, seconds = results[mutant.name]
            report("{}: {} in {:.0f} s ({})".format(mutant.name, verdict, seconds, how))

    # Summary, one line per mutant
    lines = []
    for mutant in mutants:
        verdict, how, seconds = results[mutant.name]
        lines.append("{:<22} {:<14} {:<15} {:>5.0f} s  {}".format(mutant.name, mutant.level, verdict, seconds, how))
    summary = work_root / ("self_test.txt" if arguments.self_test else "results.txt")
    summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    if broken:
        print("prove-mutants: {} proofs did not run".format(broken))
        return 1
    # Each known difference must be found at the ports of its unit
    if arguments.self_test:
        missed = 0
        for mutant in mutants:
            verdict = results[mutant.name][0]
            if verdict == mutant.expect:
                print("prove-mutants: {} gave {} at the ports of {}, as expected".format(
                    mutant.name, verdict, mutant.unit))
            else:
                print("prove-mutants: {} gave {}, expected {}".format(mutant.name, verdict, mutant.expect))
                missed += 1
        if missed or not mutants:
            print("prove-mutants: self-test FAILED, {} of {} known differences missed".format(missed, len(mutants)))
            return 1
        print("prove-mutants: self-test passed, {} known differences found".format(len(mutants)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
