#!/usr/bin/env python3
"""LVS with the kit's KLayout deck"""

import argparse
import json
import os
import shlex
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

from handoff_manifest import sha256

MATCH = "Congratulations! Netlists match."
MISMATCH = "Netlists don't match"


def descendants(root):
    children = {}
    for entry in Path("/proc").iterdir():
        if not entry.name.isdigit():
            continue
        try:
            fields = (entry / "stat").read_text().rsplit(")", 1)[1].split()
        except OSError:
            continue
        children.setdefault(int(fields[1]), []).append(int(entry.name))
    found, queue = [], [root]
    while queue:
        pid = queue.pop()
        found.append(pid)
        queue.extend(children.get(pid, []))
    return found


def resident_kb(pids):
    total = 0
    for pid in pids:
        try:
            for line in Path(f"/proc/{pid}/status").read_text().splitlines():
                if line.startswith("VmRSS:"):
                    total += int(line.split()[1])
        except OSError:
            pass
    return total


# Stop the run when it outgrows its memory or its time, and note why
class Watch(threading.Thread):
    def __init__(self, process, limit_kb, timeout_s, interval_s=5.0):
        super().__init__(daemon=True)
        self.process = process
        self.limit_kb = limit_kb
        self.timeout_s = timeout_s
        self.interval_s = interval_s
        self.peak_kb = 0
        self.reason = None
        self.start_time = time.monotonic()

    def run(self):
        while self.process.poll() is None:
            used = resident_kb(descendants(self.process.pid))
            self.peak_kb = max(self.peak_kb, used)
            elapsed = time.monotonic() - self.start_time
            if self.limit_kb and used > self.limit_kb:
                self.reason = f"resident memory {used / 1048576:.1f} GB over the limit of {self.limit_kb / 1048576:.1f} GB"
            elif self.timeout_s and elapsed > self.timeout_s:
                self.reason = f"no result after {elapsed:.0f} s, the limit is {self.timeout_s:.0f} s"
            if self.reason:
                os.killpg(self.process.pid, signal.SIGTERM)
                try:
                    self.process.wait(timeout=30)
                except subprocess.TimeoutExpired:
                    os.killpg(self.process.pid, signal.SIGKILL)
                return
            time.sleep(self.interval_s)


def read_time_report(path):
    figures = {}
    if not path.is_file():
        return figures
    for line in path.read_text().splitlines():
        key, _, value = line.strip().rpartition(": ")
        if key == "Maximum resident set size (kbytes)":
            figures["peak_rss_kb"] = int(value)
        elif key.startswith("Elapsed (wall clock) time"):
            parts = [float(part) for part in value.split(":")]
            seconds = 0.0
            for part in parts:
                seconds = seconds * 60 + part
            figures["wall_s"] = round(seconds, 1)
        elif key == "User time (seconds)":
            figures["user_s"] = float(value)
        elif key == "Exit status":
            figures["exit_status"] = int(value)
    return figures


# Circuits, nets, devices, pins and instances that the comparison left unmatched
def summarize(report, limit):
    import klayout.db as kdb

    lvs = kdb.LayoutVsSchematic()
    lvs.read(str(report))
    xref = lvs.xref()
    if xref is None:
        return ["the report holds no comparison"]
    status_name = {kdb.NetlistCrossReference.Match: "match",
                   kdb.NetlistCrossReference.MatchWithWarning: "match with warning",
                   kdb.NetlistCrossReference.Mismatch: "mismatch",
                   kdb.NetlistCrossReference.NoMatch: "no match",
                   kdb.NetlistCrossReference.Skipped: "skipped"}
    lines = []

    def name(item):
        if item is None:
            return "(none)"
        for attribute in ("expanded_name", "name"):
            value = getattr(item, attribute, None)
            value = value() if callable(value) else value
            if value:
                return str(value)
        return "(unnamed)"

    for pair in xref.each_circuit_pair():
        state = status_name.get(pair.status(), str(pair.status()))
        if state in ("match", "match with warning"):
            continue
        lines.append(f"circuit {name(pair.first())} / {name(pair.second())}: {state}")
        for label, each in (("net", xref.each_net_pair), ("device", xref.each_device_pair),
                            ("pin", xref.each_pin_pair), ("instance", xref.each_subcircuit_pair)):
            bad = [item for item in each(pair) if item.status() not in
                   (kdb.NetlistCrossReference.Match, kdb.NetlistCrossReference.MatchWithWarning)]
            if bad:
                lines.append(f"  {len(bad)} {label}s unmatched")
            for item in bad[:limit]:
                lines.append(f"    {label} layout {name(item.first())} schematic {name(item.second())}: "
                             f"{status_name.get(item.status(), str(item.status()))}")
    return lines or ["every circuit matched"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--schematic", required=True)
    parser.add_argument("--deck", required=True, help="the kit's sg13g2.lvs")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--mode", choices=["deep", "flat"], default="deep")
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--memory-limit-gb", type=float, default=25.0)
    parser.add_argument("--timeout-s", type=float, default=0.0)
    parser.add_argument("--expect", choices=["match", "mismatch"], default="match")
    parser.add_argument("--summary-limit", type=int, default=20)
    parser.add_argument("--flatten", action="append", default=[], help="flatten circuits matching this out of the layout netlist")
    parser.add_argument("--blackbox", action="append", default=[], help="compare this circuit at its pins alone")
    args = parser.parse_args()

    work = Path(os.path.abspath(args.work))
    work.mkdir(parents=True, exist_ok=True)
    for stale in ("lvs.log", "deck.log", "result.json", "time.txt", "extracted.cir", "report.lvsdb"):
        (work / stale).unlink(missing_ok=True)
    layout = Path(os.path.abspath(args.layout))
    schematic = Path(os.path.abspath(args.schematic))
    deck = Path(os.path.abspath(args.deck))
    for path in (layout, schematic, deck):
        if not path.is_file():
            print(f"pv_lvs: missing {path}")
            return 1

    # Pin the deck's thread count. Cells without devices are flattened out
    # of the extracted netlist before the deck purges it, and black boxes
    # are blanked before the deck aligns the netlists.
    lines = [f"# Kit LVS deck on {args.threads} threads, written by pv_lvs.py",
             "$stdout.sync = true", f"threads({args.threads})"]
    if args.flatten:
        lines += ["def netlist", "  extracted = super", "  unless @flattened", "    @flattened = true",
                  *[f"    extracted.flatten_circuit({json.dumps(pattern)})" for pattern in args.flatten],
                  f"    puts('flattened {' '.join(args.flatten)} out of the layout netlist')",
                  "  end", "  extracted", "end"]
    if args.blackbox:
        lines += ["def align",
                  *[f"  blank_circuit({json.dumps(name)})" for name in args.blackbox],
                  "  super", "end"]
    lines.append(f"# %include {deck}")
    runner = work / "run.lvs"
    runner.write_text("\n".join(lines) + "\n")

    switches = {
        "input": layout, "topcell": args.top, "schematic": schematic, "report": work / "report.lvsdb",
        "log": work / "deck.log", "target_netlist": work / "extracted.cir", "run_mode": args.mode,
        "no_net_names": "false", "spice_comments": "false", "net_only": "false", "top_lvl_pins": "false",
        "no_simplify": "false", "no_series_res": "false", "no_parallel_res": "false",
        "combine_devices": "false", "purge": "false", "purge_nets": "false",
        "ignore_top_ports_mismatch": "false",
    }
    command = [args.klayout, "-b", "-r", str(runner)]
    for key, value in switches.items():
        command += ["-rd", f"{key}={value}"]
    timed = ["/usr/bin/time", "-v", "-o", str(work / "time.txt")] + command
    (work / "command.txt").write_text(shlex.join(command) + "\n")
    print(f"pv_lvs: {args.top} from {layout}")
    print(f"pv_lvs: against {schematic}")
    print(f"pv_lvs: {shlex.join(command)}")
    print(f"pv_lvs: log in {work / 'lvs.log'}")

    environment = dict(os.environ, OMP_NUM_THREADS=str(args.threads))
    started = time.monotonic()
    with open(work / "lvs.log", "w") as log:
        process = subprocess.Popen(timed, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   env=environment, start_new_session=True, cwd=work)
        watch = Watch(process, int(args.memory_limit_gb * 1048576), args.timeout_s)
        watch.start()
        for line in process.stdout:
            log.write(line)
            log.flush()
            print(f"pv_lvs: {line.rstrip()}", flush=True)
        code = process.wait()
        watch.join(timeout=60)
    seconds = round(time.monotonic() - started, 1)

    # Judge the run by the deck's own verdict
    text = (work / "lvs.log").read_text(errors="replace")
    figures = read_time_report(work / "time.txt")
    if watch.reason:
        outcome = "stopped"
    elif code != 0:
        outcome = "crashed"
    elif MATCH in text:
        outcome = "match"
    elif MISMATCH in text:
        outcome = "mismatch"
    else:
        outcome = "no verdict"
    result = {
        "top": args.top, "layout": str(layout), "layout_sha256": sha256(layout),
        "schematic": str(schematic), "schematic_sha256": sha256(schematic), "deck": str(deck),
        "mode": args.mode, "threads": args.threads, "command": shlex.join(command),
        "flattened": args.flatten, "black_boxes": args.blackbox, "deck_wrapper": runner.read_text(),
        "outcome": outcome, "expected": args.expect, "exit_code": code, "seconds": seconds,
        "peak_rss_kb": figures.get("peak_rss_kb", watch.peak_kb), "time": figures,
        "stopped_because": watch.reason,
    }
    if outcome in ("match", "mismatch"):
        try:
            result["summary"] = summarize(work / "report.lvsdb", args.summary_limit)
        except Exception as error:
            result["summary"] = [f"the report could not be read: {error}"]
        for line in result["summary"]:
            print(f"pv_lvs: {line}")
    (work / "result.json").write_text(json.dumps(result, indent=2) + "\n")

    memory = result["peak_rss_kb"] / 1048576
    print(f"pv_lvs: {args.top}: {outcome}, {seconds:.0f} s, peak {memory:.2f} GB resident")
    if watch.reason:
        print(f"pv_lvs: stopped, {watch.reason}")
    passed = outcome == args.expect
    verb = "passed" if passed else "FAILED"
    print(f"pv_lvs: {args.top} {verb}: expected {args.expect}, found {outcome}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
