#!/usr/bin/env python3
"""Planted memory defects and the places the memory test names"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FAULTS = ROOT / "tests" / "faults"
RUN = "+test=memory_test +period_ns=7.692"
TIMEOUT_S = 300
MEMORY_NAMES = ("LB", "REF0", "REF1", "REF2", "REF3", "PEND0", "PEND1", "LB1")

# Memory, address and bit of the first failing read that each defect gives
PLACES = {
    "lb_stuck_bit": (0, 421, 37),
    "ref2_address_alias": (3, 32, 0),
    "pend0_mask_leak": (5, 0, 13),
    "pend1_read_invert": (6, 0, 22),
}

# The derivative's LB1 defects, after the main line's. The pair must be
# named at LB1, which is tested before PEND0.
DERIVATIVE_PLACES = {
    **PLACES,
    "lb1_stuck_bit": (7, 300, 45),
    "lb1_pend0_pair": (7, 300, 45),
}

SRAM_MODELS = (
    "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
)

# The kit's clock gate as a latch. The kit's own model is built of primitives that the simulator refuses.
CLOCK_GATE_MODEL = """module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  logic open;
  always_latch if (!CLK) open = GATE | SCE;
  assign GCLK = CLK & open;
endmodule
"""

PATCHED = re.compile(r"^\+\+\+ b/(\S+)$", re.MULTILINE)
STATUS = re.compile(r"MBIST_STATUS ([0-9a-f]{8}) after the end: failed in memory (\d+) \(\w+\), "
                    r"address (\d+), bit (\d+)")


def describe(place):
    memory, address, bit = place
    name = MEMORY_NAMES[memory] if memory < len(MEMORY_NAMES) else "none"
    return f"memory {memory} ({name}), address {address}, bit {bit}"


def copy_tree(work):
    """Copy the sources that the bench reads into a fresh folder"""
    tree = work / "tree"
    if tree.exists():
        shutil.rmtree(tree)
    tree.mkdir(parents=True)
    for folder in ("rtl", "tb", "designs"):
        shutil.copytree(ROOT / folder, tree / folder)
    return tree


def file_list(tree, work, design_path):
    """Write the simulator's file list: includes, cell and SRAM models, design and bench"""
    design = json.loads((tree / design_path).read_text())
    bench = design["bench"]
    models = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    cells = work / "cells.v"
    cells.write_text(CLOCK_GATE_MODEL)
    lines = [f"-I{tree / folder}" for folder in design["inc"] + bench["inc"] + ["rtl"]]
    lines.append(str(cells))
    lines += [str(models / name) for name in SRAM_MODELS]
    lines += [str(tree / name) for name in design["files"] + bench["files"]]
    listing = work / "files.f"
    listing.write_text("\n".join(lines) + "\n")
    return bench["top"], listing


def run_bench(arguments, name, patch):
    """Build and run the memory-test run on a copy of the project, with the patch applied if one is given.
    Returns the place that the status names and whether the run passed, or None where nothing ran."""
    work = Path(arguments.work).resolve() / name
    work.mkdir(parents=True, exist_ok=True)
    tree = copy_tree(work)
    if patch is not None:
        # Keep git from finding an enclosing repository, in which it would
        # skip every path outside the copy and still exit 0
        environment = dict(os.environ, GIT_CEILING_DIRECTORIES=str(tree.parent))
        applied = subprocess.run(["git", "apply", str(patch)], cwd=tree, capture_output=True, text=True,
                                 env=environment)
        if applied.returncode != 0:
            print(f"mbist faults: {name}: the patch does not apply: {applied.stderr.strip()}", flush=True)
            return None
        changed = [path for path in PATCHED.findall(patch.read_text())
                   if (tree / path).read_bytes() != (ROOT / path).read_bytes()]
        if not changed:
            print(f"mbist faults: {name}: the patch left the copy unchanged", flush=True)
            return None
    top, listing = file_list(tree, work, arguments.design)
    build = work / "build"
    if build.exists():
        shutil.rmtree(build)
    command = arguments.simulator.format(build=build, top=top, files=listing, args=RUN)
    log = work / "run.log"
    try:
        result = subprocess.run(command, shell=True, cwd=tree, capture_output=True, text=True,
                                timeout=arguments.timeout)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        code = -1
        print(f"mbist faults: {name}: no end within {arguments.timeout} s", flush=True)
    log.write_text(output)
    verdicts = [line.strip() for line in output.splitlines() if line.strip() in ("BENCH PASS", "BENCH FAIL")]
    passed = code == 0 and verdicts[-1:] == ["BENCH PASS"] and "%Error" not in output
    match = STATUS.search(output)
    place = tuple(int(match[index]) for index in (2, 3, 4)) if match else None
    return place, passed


def judge(arguments, name, patch, expected):
    """Run one defect and require a failing run that names the expected place"""
    print(f"mbist faults: {name}: expecting {describe(expected)}", flush=True)
    outcome = run_bench(arguments, name, patch)
    if outcome is None:
        print(f"mbist faults: {name}: NOT CAUGHT", flush=True)
        return False
    place, passed = outcome
    named = place == expected
    print(f"mbist faults: {name}: the run {'passed' if passed else 'failed'}, the status names "
          f"{describe(place) if place else 'no failing place'}", flush=True)
    caught = named and not passed
    print(f"mbist faults: {name}: {'caught' if caught else 'NOT CAUGHT'}", flush=True)
    return caught


def product_places(arguments):
    design = json.loads((ROOT / arguments.design).read_text())
    return dict(DERIVATIVE_PLACES if design["top"] == "rosefinch_2k" else PLACES)


def expected_places(arguments):
    places = product_places(arguments)
    for item in arguments.expect or []:
        name, _, text = item.partition("=")
        if name not in places:
            raise ValueError(f"no defect named {name}")
        places[name] = tuple(int(value) for value in text.split(","))
        if len(places[name]) != 3:
            raise ValueError(f"{item}: give the place as MEMORY,ADDRESS,BIT")
    if arguments.only:
        places = {name: places[name] for name in arguments.only}
    return places


def check(arguments):
    places = expected_places(arguments)
    caught = 0
    for name, expected in places.items():
        patch = FAULTS / f"{name}.patch"
        if not patch.is_file():
            print(f"mbist faults: {name}: no patch at {patch}", flush=True)
            continue
        caught += judge(arguments, name, patch, expected)
    print(f"mbist faults: {caught} of {len(places)} defects named at their places", flush=True)
    print(f"{caught} passed, {len(places) - caught} failed")
    return caught == len(places)


def self_test(arguments):
    """A wrong place and a tree without a defect must both be refused"""
    name = "pend1_read_invert"
    memory, address, bit = PLACES[name]
    wrong = (memory, address, bit + 1)
    print(f"mbist self-test: {name} with the place moved to bit {bit + 1}", flush=True)
    wrong_refused = not judge(arguments, name, FAULTS / f"{name}.patch", wrong)
    print(f"mbist self-test: the wrong place was {'refused' if wrong_refused else 'ACCEPTED'}", flush=True)
    print("mbist self-test: the tree without a defect, expecting its place", flush=True)
    clean_refused = not judge(arguments, "no_defect", None, PLACES[name])
    print(f"mbist self-test: the clean tree was {'refused' if clean_refused else 'ACCEPTED'}", flush=True)
    return wrong_refused and clean_refused


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True,
                        help="command that builds and runs the bench, with {build}, {top}, {files} and {args} fields")
    parser.add_argument("--design", type=Path, default=Path("designs/rosefinch.json"),
                        help="design file of the product, relative to the project's root")
    parser.add_argument("--work", required=True, help="folder for the copies, builds and logs")
    parser.add_argument("--only", nargs="+", choices=sorted(DERIVATIVE_PLACES), help="run these defects alone")
    parser.add_argument("--expect", action="append", metavar="NAME=MEMORY,ADDRESS,BIT",
                        help="expect another place for a defect")
    parser.add_argument("--timeout", type=int, default=TIMEOUT_S, help="time limit of a run in seconds")
    parser.add_argument("--self-test", action="store_true", help="require that a wrong place is refused")
    arguments = parser.parse_args()
    try:
        if arguments.self_test:
            passed = self_test(arguments)
            print(f"mbist self-test: {'PASS' if passed else 'FAIL'}")
        else:
            passed = check(arguments)
            print(f"mbist faults: {'PASS' if passed else 'FAIL'}")
    except (OSError, ValueError, KeyError) as error:
        print(f"mbist faults: {error}")
        print(f"mbist {'self-test' if arguments.self_test else 'faults'}: FAIL")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
