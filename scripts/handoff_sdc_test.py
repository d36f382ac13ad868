#!/usr/bin/env python3
"""Stand-alone timing of the hand-off"""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

from handoff_manifest import sha256

MODES = ("func", "shift")
CORNERS = ("slow", "typ", "fast")

# Which figure of each mode is held to the sign-off run's
JUDGED = (("setup", "slow"), ("hold", "fast"))


# Name the files of one level at one mode and corner. Each level's files
# lie in a folder of its own name, and the row is timed on the block's models.
def level_files(args, level, mode, corner):
    handoff = args.handoff
    files = {"netlist": handoff / f"{level}/{level}.v",
             "spef": handoff / f"{level}/{level}_{corner}.spef",
             "sdc": handoff / f"{level}/{level}_{mode}_{corner}.sdc",
             "libs": []}
    if level == args.row:
        files["libs"] = [handoff / f"{args.block}/{args.block}_{corner}.lib"]
    return files


# Check that the hand-off still holds what its manifest lists, and say
# where the sign-off runs do not cover it
def check_manifest(handoff, used):
    manifest = json.loads((handoff / "MANIFEST.json").read_text())
    for reason in manifest["open_reasons"]:
        print(f"  note  manifest  {reason}")
    listed = {entry["name"]: entry["sha256"] for entry in manifest["files"]}
    problems = []
    for path in sorted(used):
        name = str(path.relative_to(handoff))
        if name not in listed:
            problems.append(f"{name} is not in the manifest")
        elif sha256(path) != listed[name]:
            problems.append(f"{name} differs from its manifest entry")
    return problems


# Expand the ports of the netlist's top module, bit by bit
def top_ports(netlist, top):
    text = Path(netlist).read_text()
    body = text[re.search(rf"^module {re.escape(top)}\b", text, re.M).start():]
    body = body[:body.index("endmodule")]
    ports = {"input": set(), "output": set()}
    for direction, high, low, names in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        for name in names.replace(",", " ").split():
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[direction].add(f"{name}[{bit}]")
            else:
                ports[direction].add(name)
    return ports


# Find the ports that the constraints leave without a budget
def unbudgeted(netlist, top, sdc):
    ports = top_ports(netlist, top)
    text = Path(sdc).read_text().replace("\\\n", " ")
    named = {"set_input_delay": set(), "set_output_delay": set(), "create_clock": set(), "set_case_analysis": set()}
    for line in text.splitlines():
        words = line.split()
        if words and words[0] in named:
            for group in re.findall(r"get_ports \{([^}]*)\}", line):
                named[words[0]].update(group.split())
    inputs = ports["input"] - named["create_clock"] - named["set_case_analysis"] - named["set_input_delay"]
    outputs = ports["output"] - named["set_output_delay"]
    return sorted(inputs), sorted(outputs)


# Run one session of the clean timer and read what it printed
def run(args, level, mode, corner, sdc=None, tag=""):
    files = level_files(args, level, mode, corner)
    sdc = sdc or files["sdc"]
    libs = getattr(args, f"{corner}_libs").split() + [str(path) for path in files["libs"]]
    env = dict(os.environ, HANDOFF_TOP=level, HANDOFF_MODE=mode, HANDOFF_CORNER=corner,
               HANDOFF_LIBS=" ".join(libs), HANDOFF_NETLIST=str(files["netlist"]),
               HANDOFF_SPEF=str(files["spef"]), HANDOFF_SDC=str(sdc))
    log = args.work / f"{level}_{mode}_{corner}{tag}.log"
    script = args.handoff / "scripts/handoff_timing.tcl"
    with open(log, "w") as handle:
        status = subprocess.run(shlex.split(args.timer) + [str(script)], env=env, stdout=handle,
                                stderr=subprocess.STDOUT).returncode
    text = log.read_text()
    result = {"log": str(log), "status": status, "reasons": []}
    warnings = [line.strip() for line in text.splitlines() if re.match(r"\s*\[?(warning|error)\b", line, re.I)]
    result["warnings"] = warnings
    if status:
        result["reasons"].append(f"the timer ended with {status}")
    if warnings:
        result["reasons"].append(f"{len(warnings)} warnings or errors, the first: {warnings[0]}")
    loaded = re.search(r": (\d+) loaded drivers without parasitics", text)
    if not loaded:
        result["reasons"].append("no parasitic annotation count")
    elif int(loaded.group(1)):
        result["reasons"].append(f"{loaded.group(1)} loaded drivers without parasitics")
    inputs, outputs = unbudgeted(files["netlist"], level, sdc)
    if inputs or outputs:
        result["reasons"].append(f"{len(inputs)} inputs and {len(outputs)} outputs without a budget, "
                                 f"the first {(inputs + outputs)[0]}")
    slacks = re.search(r"handoff timing: .*: setup (\S+) ns, hold (\S+) ns", text)
    if slacks:
        result["setup"] = float(slacks.group(1))
        result["hold"] = float(slacks.group(2))
    else:
        result["reasons"].append("no slacks in the log")
    return result


# Find the sign-off run's figure of a side, mode and corner
def signed_off(figures, side, mode, corner):
    pattern = re.compile(rf"^{side}_slack_{mode}_{corner}_\w+_ns$")
    keys = [key for key in figures if pattern.match(key)]
    return (keys[0], figures[keys[0]]) if len(keys) == 1 else (None, None)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", type=Path, required=True)
    parser.add_argument("--timer", required=True)
    parser.add_argument("--slow-libs", required=True)
    parser.add_argument("--typ-libs", required=True)
    parser.add_argument("--fast-libs", required=True)
    parser.add_argument("--block", default="rosefinch", help="the block's name")
    parser.add_argument("--row", default="rosefinch_row", help="the row's name")
    parser.add_argument("--block-report", type=Path, required=True)
    parser.add_argument("--row-report", type=Path, required=True)
    parser.add_argument("--tolerance", type=float, default=1.0)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)
    reports = {args.block: args.block_report, args.row: args.row_report}

    # Use the hand-off as its manifest lists it
    used = {args.handoff / "scripts/handoff_timing.tcl"}
    for level in reports:
        for mode in MODES:
            for corner in CORNERS:
                files = level_files(args, level, mode, corner)
                used.update([files["netlist"], files["spef"], files["sdc"], *files["libs"]])
    problems = check_manifest(args.handoff, used)
    for problem in problems:
        print(f"  FAIL  manifest  {problem}")
    if problems:
        return 1

    if args.self_test:
        return self_test(args)

    failed = 0
    checked = 0
    rows = []
    for level, report in reports.items():
        figures = json.loads(report.read_text())["figures"]
        for mode in MODES:
            for corner in CORNERS:
                print(f"handoff sdc test: {level} {mode} {corner}", flush=True)
                result = run(args, level, mode, corner)
                checked += 1
                for reason in result["reasons"]:
                    print(f"  FAIL  {level}/{mode}/{corner}  {reason}")
                if not result["reasons"]:
                    print(f"  pass  {level}/{mode}/{corner}  no warning, every loaded driver annotated, "
                          f"every port budgeted")
                failed += bool(result["reasons"])
                for side in ("setup", "hold"):
                    if side not in result:
                        continue
                    key, value = signed_off(figures, side, mode, corner)
                    judged = (side, corner) in JUDGED
                    checked += judged or key is None
                    if key is None:
                        print(f"  FAIL  {level}/{mode}/{corner}/{side}  no figure of the sign-off run")
                        failed += 1
                        continue
                    difference = 100.0 * (result[side] - value) / abs(value)
                    within = abs(difference) <= args.tolerance
                    status = ("pass" if within else "FAIL") if judged else "note"
                    failed += judged and not within
                    print(f"  {status:4}  {level}/{mode}/{corner}/{side}  {result[side]:+.4f} ns against "
                          f"{value:+.4f} ns signed off, {difference:+.2f}%")
                    rows.append({"level": level, "mode": mode, "corner": corner, "side": side, "ns": result[side],
                                 "signed_off_ns": value, "difference_pct": round(difference, 3), "judged": judged})
    (args.work / "slacks.json").write_text(json.dumps(rows, indent=1) + "\n")
    print(f"handoff sdc test: {checked - failed} passed, {failed} failed")
    return 1 if failed else 0


# Drop the bus inputs' budgets from one constraints file, which must then fail
# for that reason, where the whole file does not
def self_test(args):
    level, mode, corner = args.block, "func", "slow"
    original = level_files(args, level, mode, corner)["sdc"]
    damaged = args.work / f"{level}_{mode}_{corner}_damaged.sdc"
    lines = original.read_text().splitlines(keepends=True)
    kept = [line for line in lines if not re.match(r"set_input_delay .*get_ports \{(pix_in|res_in)\[", line)]
    damaged.write_text("".join(kept))
    print(f"self-test: {len(lines) - len(kept)} bus input delay lines dropped from {original.name}")
    if len(lines) == len(kept):
        print("self-test: FAILED, nothing to drop")
        return 1

    budget_words = ("missing set_input_delay", "unconstrained endpoints", "without a budget")
    whole = run(args, level, mode, corner, tag="_whole")
    cut = run(args, level, mode, corner, sdc=damaged, tag="_damaged")
    whole_budget = [line for line in whole["reasons"] + whole["warnings"] if any(word in line for word in budget_words)]
    cut_budget = [line for line in cut["reasons"] + cut["warnings"] if any(word in line for word in budget_words)]
    for line in cut["reasons"] + cut["warnings"]:
        print(f"self-test: damaged copy: {line}")
    if whole_budget:
        print(f"self-test: FAILED, the whole file already fails on budgets: {whole_budget[0]}")
        return 1
    if not cut_budget:
        print("self-test: FAILED, the damaged copy passed the budget checks")
        return 1
    print("self-test: the damaged copy fails, as it must")
    return 0


if __name__ == "__main__":
    sys.exit(main())
