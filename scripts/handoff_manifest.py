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
    block = manifest["signoff"]["rosefinch"]
    row = manifest["signoff"]["rosefinch_row"]
    state = "signed off" if manifest["signed_off"] else "NOT signed off (HANDOFF_ALLOW_OPEN=1)"
    single = {level: len({sources[f"{level}/{level}_{corner}.spef"]["source"] for corner in ("slow", "typ", "fast")}) == 1
              for level in ("rosefinch", "rosefinch_row")}
    parasitics = {level: "one extraction for all three corners" if single[level] else "max RC at slow, min RC at fast"
                  for level in single}
    known = {
        "FLAT_CORNER": "slow, typ or fast",
        "FLAT_LIBS": "the kit's Liberty of that corner, standard cells first",
        "FLAT_BLOCK_NETLIST": "rosefinch/rosefinch.v",
        "FLAT_BLOCK_SPEF": "rosefinch/rosefinch_CORNER.spef",
        "FLAT_BLOCK_SDC": "rosefinch_row/rosefinch_crossings.sdc",
        "FLAT_ROW_NETLIST": "rosefinch_row/rosefinch_row.v",
        "FLAT_ROW_SPEF": "rosefinch_row/rosefinch_row_CORNER.spef",
        "FLAT_SDC": "rosefinch_row/rosefinch_row_flat_MODE_CORNER.sdc",
        "FLAT_REPORT": "a report file of your choice",
        "HANDOFF_TOP": "rosefinch, or rosefinch_row on the block's models",
        "HANDOFF_MODE": "func or shift",
        "HANDOFF_CORNER": "slow, typ or fast",
        "HANDOFF_LIBS": "the kit's Liberty of that corner, and rosefinch/rosefinch_CORNER.lib for the row",
        "HANDOFF_NETLIST": "rosefinch/rosefinch.v or rosefinch_row/rosefinch_row.v",
        "HANDOFF_SPEF": "rosefinch/rosefinch_CORNER.spef or rosefinch_row/rosefinch_row_CORNER.spef",
        "HANDOFF_SDC": "rosefinch/rosefinch_MODE_CORNER.sdc or rosefinch_row/rosefinch_row_MODE_CORNER.sdc",
    }

    def variables(script):
        return "\n".join(f"  {name:20} {known.get(name, 'read by the script, see its source')}"
                         for name in env_names(args.handoff / script))

    return f"""Rosefinch-SLD hand-off {args.handoff.name}

This hand-off is {state}. It holds the block rosefinch and the row
rosefinch_row of four abutted blocks, from commit {manifest['commit']}.
{base_note(args.base)}The block's sign-off run ended {block['verdict']} ({block['report_written']}),
and the row's {row['verdict']} ({row['report_written']}). MANIFEST.json
lists every file with its SHA-256, size and source, the sign-off figures,
and the checks that were run on the views.

Files
-----

rosefinch/rosefinch.gds                  block layout, kit cells and SRAMs merged
rosefinch/rosefinch.lef                  abstract, TopMetal1 supply pins, TopMetal2 free
rosefinch/rosefinch_CORNER.lib           timing models at slow, typ and fast
rosefinch/rosefinch.v                    final netlist
rosefinch/rosefinch_pg.v                 final netlist with VDD and VSS, for LVS
rosefinch/rosefinch_CORNER.spef          parasitics, {parasitics['rosefinch']}
rosefinch/rosefinch_MODE_CORNER.sdc      block constraints, func and shift
model/rosefinch_model.sv                 reference model, see model/reference_model.rst
rosefinch_row/rosefinch_row.gds          row layout with the blocks merged
rosefinch_row/rosefinch_row.v            row netlist, rosefinch_row_pg.v with supplies
rosefinch_row/rosefinch_row_CORNER.spef  row parasitics, {parasitics['rosefinch_row']}
rosefinch_row/rosefinch_row_MODE_CORNER.sdc       row constraints on the block models
rosefinch_row/rosefinch_row_flat_MODE_CORNER.sdc  row constraints with the blocks flat
rosefinch_row/rosefinch_crossings.sdc    the block's clock crossing bounds
scripts/handoff_timing.tcl               timing of either level in a clean timer
scripts/row_flat_timing.tcl              flat timing of the row over both levels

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
    places = {"build/rosefinch": args.block_dir, "build/rosefinch_row": args.row_dir}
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
        "signoff": {"rosefinch": block, "rosefinch_row": row},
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
        match = re.match(r"(rosefinch(?:_row)?)/\1_(flat_)?(func|shift)_(slow|typ|fast)\.sdc$", name)
        if match:
            level, flat, mode, corner = match.groups()
            if level == "rosefinch":
                sources[name] = {"source": args.block_sdc, "resolved_on": str(args.block_dir / "6_final.odb")}
            elif flat:
                sources[name] = {"source": args.row_sdc, "resolved_on": "the hand-off's netlists and parasitics, flat"}
            else:
                sources[name] = {"source": args.row_sdc, "resolved_on": str(args.row_dir / "6_final.odb")}
            sources[name].update({"mode": mode, "corner": corner})
    sources["rosefinch_row/rosefinch_crossings.sdc"] = {"source": args.block_sdc}
    sources["rosefinch/rosefinch_pg.v"] = {"source": str(args.block_dir / "6_final.odb")}
    sources["rosefinch_row/rosefinch_row_pg.v"] = {"source": str(args.row_dir / "6_final.odb")}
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
