#!/usr/bin/env python3
"""Hand-off manifest and notes"""

import argparse
import datetime
import hashlib
import json
import re
import subprocess
import sys
import textwrap
from pathlib import Path

# Figures of the sign-off runs that the manifest repeats
FIGURES = re.compile(r"^(setup_slack|hold_slack|period|die_width|die_height|die_area|placed_cells|ir_drop_pct|"
                     r"clock_arrival|timed_endpoints|drc_violations|router_violations)")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


# Read a sign-off run and compare the files it judged with the ones in use
def signoff_run(report_path, places, constraints, relevant):
    report = json.loads(report_path.read_text())
    written = datetime.datetime.fromtimestamp(report_path.stat().st_mtime, datetime.timezone.utc)
    inputs = {}
    reasons = []
    # A run made on the hand-off's own folder reads its files where they
    # are, and a base that it names keeps its own place
    recorded_files = report.get("inputs", {})
    places = {prefix: folder for prefix, folder in places.items()
              if not any(name.startswith(f"{folder}/") for name in recorded_files)}
    for recorded, digest in sorted(recorded_files.items()):
        path = Path(constraints.get(recorded, recorded))
        for prefix, folder in places.items():
            if recorded.startswith(prefix + "/"):
                path = folder / recorded[len(prefix) + 1:]
        state = "missing" if not path.is_file() else ("same" if sha256(path) == digest else "changed")
        inputs[recorded] = {"file": str(path), "state": state}
        if state != "same" and path.resolve() in relevant:
            reasons.append(f"{report['name']}: {path} is {state} since the sign-off run")
    if report.get("verdict") != "PASS":
        reasons.append(f"{report['name']}: the sign-off verdict is SIGNOFF {report.get('verdict')}")
    if report.get("not_run"):
        reasons.append(f"{report['name']}: the sign-off run left out {', '.join(report['not_run'])}")
    return {
        "name": report.get("name"),
        "report": str(report_path),
        "verdict": f"SIGNOFF {report.get('verdict')}",
        "release": report.get("release"),
        "report_written": written.isoformat(timespec="seconds"),
        "figures": {key: value for key, value in report.get("figures", {}).items() if FIGURES.match(key)},
        "inputs": inputs,
    }, reasons


# List the environment variables that a script reads
def env_names(path):
    return sorted(set(re.findall(r"::env\((\w+)\)", Path(path).read_text())))


# List what the checks noted and why the hand-off is open, if it is
def remarks(manifest):
    lines = [f"- {reason}" for reason in manifest["open_reasons"]]
    lines += [f"- {item['name']}: {item['text']}" for item in manifest["checks"] if item["status"] == "note"]
    if not lines:
        return ""
    return "Notes\n-----\n\n" + "\n".join(lines) + "\n"


# Say which base layers a change in metal needs
def base_note(base):
    if not base:
        return ""
    return textwrap.fill(f"The block is a change in metal on release {base}: its base layers are those of "
                         f"release {base}, and only its metal and via masks differ.", 72) + "\n"


# Describe the hand-off and how to time it again
def notes(args, manifest, sources):
    b, r = args.block, args.row
    block = manifest["signoff"][b]
    row = manifest["signoff"][r]
    state = "signed off" if manifest["signed_off"] else "NOT signed off (HANDOFF_ALLOW_OPEN=1)"
    single = {level: len({sources[f"{level}/{level}_{corner}.spef"]["source"] for corner in ("slow", "typ", "fast")}) == 1
              for level in (b, r)}
    parasitics = {level: "one extraction for all three corners" if single[level] else "max RC at slow, min RC at fast"
                  for level in single}
    known = {
        "FLAT_CORNER": "slow, typ or fast",
        "FLAT_LIBS": "the kit's Liberty of that corner, standard cells first",
        "FLAT_ROW_TOP": r,
        "FLAT_BLOCK_NETLIST": f"{b}/{b}.v",
        "FLAT_BLOCK_SPEF": f"{b}/{b}_CORNER.spef",
        "FLAT_BLOCK_SDC": f"{r}/{b}_crossings.sdc",
        "FLAT_ROW_NETLIST": f"{r}/{r}.v",
        "FLAT_ROW_SPEF": f"{r}/{r}_CORNER.spef",
        "FLAT_SDC": f"{r}/{r}_flat_MODE_CORNER.sdc",
        "FLAT_REPORT": "a report file of your choice",
        "HANDOFF_TOP": f"{b}, or {r} on the block's models",
        "HANDOFF_MODE": "func or shift",
        "HANDOFF_CORNER": "slow, typ or fast",
        "HANDOFF_LIBS": f"the kit's Liberty of that corner, and {b}/{b}_CORNER.lib for the row",
        "HANDOFF_NETLIST": f"{b}/{b}.v or {r}/{r}.v",
        "HANDOFF_SPEF": f"{b}/{b}_CORNER.spef or {r}/{r}_CORNER.spef",
        "HANDOFF_SDC": f"{b}/{b}_MODE_CORNER.sdc or {r}/{r}_MODE_CORNER.sdc",
    }
    files = [
        (f"{b}/{b}.gds", "block layout, kit cells and SRAMs merged"),
        (f"{b}/{b}.lef", "abstract, TopMetal1 supply pins, TopMetal2 free"),
        (f"{b}/{b}_CORNER.lib", "timing models at slow, typ and fast"),
        (f"{b}/{b}.v", "final netlist"),
        (f"{b}/{b}_pg.v", "final netlist with VDD and VSS, for LVS"),
        (f"{b}/{b}_CORNER.spef", f"parasitics, {parasitics[b]}"),
        (f"{b}/{b}_MODE_CORNER.sdc", "block constraints, func and shift"),
        ("model/rosefinch_model.sv", "reference model, see model/reference_model.rst"),
        (f"{r}/{r}.gds", "row layout with the blocks merged"),
        (f"{r}/{r}.v", f"row netlist, {r}_pg.v with supplies"),
        (f"{r}/{r}_CORNER.spef", f"row parasitics, {parasitics[r]}"),
        (f"{r}/{r}_MODE_CORNER.sdc", "row constraints on the block models"),
        (f"{r}/{r}_flat_MODE_CORNER.sdc", "row constraints with the blocks flat"),
        (f"{r}/{b}_crossings.sdc", "the block's clock crossing bounds"),
        ("scripts/handoff_timing.tcl", "timing of either level in a clean timer"),
        ("scripts/row_flat_timing.tcl", "flat timing of the row over both levels"),
    ]
    width = max(len(f"{b}/{b}_MODE_CORNER.sdc"), len(f"{r}/{r}_CORNER.spef")) + 2
    wide = max(len(name) for name, _ in files) + 2
    table = "\n".join(f"{name:{width if len(name) < width else wide}}{text}" for name, text in files)

    def variables(script):
        return "\n".join(f"  {name:20} {known.get(name, 'read by the script, see its source')}"
                         for name in env_names(args.handoff / script))

    return f"""Rosefinch-SLD hand-off {args.handoff.name}

This hand-off is {state}. It holds the block {b} and the row
{r} of four abutted blocks, from commit {manifest['commit']}.
{base_note(args.base)}The block's sign-off run ended {block['verdict']} ({block['report_written']}),
and the row's {row['verdict']} ({row['report_written']}). MANIFEST.json
lists every file with its SHA-256, size and source, the sign-off figures,
and the checks that were run on the views.

Files
-----

{table}

Every SDC stands alone. Its port budgets were resolved on the layout at its
own corner, so you read the file of the corner that you time. The block's
budgets count from a register clock pin near the mean clock arrival
(-reference_pin). The row's budgets, on the models and flat, count from the
virtual clocks clk_chip and cfg_clk_chip, and clk and cfg_clk carry a
negative source latency that brings their mean arrival at the blocks'
registers to that edge.

Timing again
------------

To time the block, or the row on the block's models, in a clean timer, set
these variables and run the timing script:

{variables('scripts/handoff_timing.tcl')}

  {args.timer} scripts/handoff_timing.tcl

To time the row flat, with every block as real logic and its own
parasitics, set these variables and run the flat script in the layout tool
of the project ({args.layout_command}):

{variables('scripts/row_flat_timing.tcl')}

  {args.layout_command} scripts/row_flat_timing.tcl

The flat script links the netlists from Liberty alone, without LEF.

{remarks(manifest)}"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", type=Path, required=True)
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--block", default="rosefinch", help="the block's name")
    parser.add_argument("--row", default="rosefinch_row", help="the row's name")
    parser.add_argument("--block-report", type=Path, required=True)
    parser.add_argument("--row-report", type=Path, required=True)
    parser.add_argument("--copies", required=True)
    parser.add_argument("--block-dir", type=Path, required=True)
    parser.add_argument("--row-dir", type=Path, required=True)
    parser.add_argument("--block-sdc", required=True)
    parser.add_argument("--row-sdc", required=True)
    parser.add_argument("--layout-command", required=True)
    parser.add_argument("--timer", required=True)
    parser.add_argument("--allow-open", default="0")
    parser.add_argument("--base", default="", help="the release whose base layers a change in metal needs")
    args = parser.parse_args()

    # Find the sign-off state of both levels
    places = {f"build/{args.block}": args.block_dir, f"build/{args.row}": args.row_dir}
    relevant = {Path(pair.split(":", 1)[0]).resolve() for pair in args.copies.split()}
    relevant |= {(args.block_dir / "6_final.def").resolve(), (args.row_dir / "6_final.def").resolve(),
                 Path(args.block_sdc).resolve(), Path(args.row_sdc).resolve()}
    constraints = {f"constraints/{Path(path).name}": path for path in (args.block_sdc, args.row_sdc)}
    block, block_reasons = signoff_run(args.block_report, places, constraints, relevant)
    row, row_reasons = signoff_run(args.row_report, places, constraints, relevant)
    reasons = block_reasons + row_reasons
    for reason in reasons:
        print(f"handoff manifest: {reason}")
    allow_open = args.allow_open == "1"
    if reasons and not allow_open:
        print("handoff manifest: FAIL, the hand-off is not what the sign-off runs judged; "
              "HANDOFF_ALLOW_OPEN=1 writes it all the same and records why")
        return 1

    # Read the view checks, which must all have passed
    views = json.loads(args.views.read_text())
    if any(item["status"] == "FAIL" for item in views["checks"]):
        print(f"handoff manifest: FAIL, the view checks in {args.views} failed")
        return 1

    status = git("status", "--porcelain", "--untracked-files=no")
    commit = git("rev-parse", "HEAD") + ("-dirty" if status else "")
    manifest = {
        "name": args.handoff.name,
        "commit": commit,
        "changes": status.splitlines(),
        "written": datetime.datetime.now(datetime.timezone.utc).isoformat(timespec="seconds"),
        "signed_off": not reasons,
        "allow_open": allow_open,
        "base": args.base,
        "open_reasons": reasons,
        "signoff": {args.block: block, args.row: row},
        "checks": views["checks"],
        "abstract": views["abstract"],
        "files": [],
    }

    # Name the source of every file
    sources = {}
    for pair in args.copies.split():
        source, name = pair.split(":", 1)
        sources[name] = {"source": source}
    for path in args.handoff.rglob("*.sdc"):
        name = str(path.relative_to(args.handoff))
        match = re.match(rf"({re.escape(args.block)}|{re.escape(args.row)})/\1_(flat_)?(func|shift)_(slow|typ|fast)\.sdc$", name)
        if match:
            level, flat, mode, corner = match.groups()
            if level == args.block:
                sources[name] = {"source": args.block_sdc, "resolved_on": str(args.block_dir / "6_final.odb")}
            elif flat:
                sources[name] = {"source": args.row_sdc, "resolved_on": "the hand-off's netlists and parasitics, flat"}
            else:
                sources[name] = {"source": args.row_sdc, "resolved_on": str(args.row_dir / "6_final.odb")}
            sources[name].update({"mode": mode, "corner": corner})
    sources[f"{args.row}/{args.block}_crossings.sdc"] = {"source": args.block_sdc}
    sources[f"{args.block}/{args.block}_pg.v"] = {"source": str(args.block_dir / "6_final.odb")}
    sources[f"{args.row}/{args.row}_pg.v"] = {"source": str(args.row_dir / "6_final.odb")}
    sources["README.txt"] = {"source": "written with the manifest"}

    (args.handoff / "README.txt").write_text(notes(args, manifest, sources))
    print("handoff: wrote README.txt")
    for path in sorted(args.handoff.rglob("*")):
        name = str(path.relative_to(args.handoff))
        if path.is_file() and name != "MANIFEST.json":
            manifest["files"].append({"name": name, "sha256": sha256(path), "size": path.stat().st_size,
                                      **sources.get(name, {"source": "unknown"})})
    unknown = [entry["name"] for entry in manifest["files"] if entry["source"] == "unknown"]
    if unknown:
        print(f"handoff manifest: FAIL, files of no known source: {', '.join(unknown)}")
        return 1
    (args.handoff / "MANIFEST.json").write_text(json.dumps(manifest, indent=1) + "\n")
    print(f"handoff: wrote MANIFEST.json, {len(manifest['files'])} files at commit {commit}"
          + ("" if manifest["signed_off"] else ", NOT signed off"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
