#!/usr/bin/env python3
"""Static drop of the block and the row together"""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

ITEM = re.compile(r"drop/(\S+)")
FIGURE = re.compile(r"\s*([-+0-9.eE]+)\s*%")


class ReportError(Exception):
    pass


# Read the drop of each supply net from a sign-off report
def drops(path):
    path = Path(path)
    if not path.is_file():
        raise ReportError(f"no sign-off report at {path}")
    report = json.loads(path.read_text())
    check = report.get("checks", {}).get("ir")
    if not check:
        raise ReportError(f"{path} has no ir check")
    found = {}
    for item in check.get("items", []):
        match = ITEM.fullmatch(item.get("name", ""))
        if not match:
            continue
        figure = FIGURE.match(item.get("text", ""))
        if item.get("status") == "error" or not figure:
            raise ReportError(f"{path} has no drop for {match[1]}: {item.get('text', '')}")
        found[match[1]] = float(figure[1])
    if not found:
        raise ReportError(f"{path} has no drop of any supply net")
    overall = report.get("figures", {}).get("ir_drop_pct")
    if isinstance(overall, dict):
        overall = overall.get("value")
    if overall is None or abs(float(overall) - max(found.values())) > 1e-3:
        raise ReportError(f"{path} gives ir_drop_pct {overall}, but its worst net has {max(found.values()):.4g}%")
    return found


def share(path):
    limits = tomllib.loads(Path(path).read_text()).get("limits", {})
    if "ir_drop_pct" not in limits:
        raise ReportError(f"{path} sets no ir_drop_pct")
    return float(limits["ir_drop_pct"])


def main():
    parser = argparse.ArgumentParser(description="Hold the static drop of the block and the row's grid to their shares and their sum.")
    parser.add_argument("--block", required=True, help="sign-off report of the block")
    parser.add_argument("--row", required=True, help="sign-off report of the row")
    parser.add_argument("--block-limits", required=True, help="limits file of the block, with its share")
    parser.add_argument("--row-limits", required=True, help="limits file of the row, with its share")
    parser.add_argument("--total", type=float, required=True, help="limit of the sum on each rail, in percent")
    arguments = parser.parse_args()
    failures = 0
    try:
        print(f"ir: reading {arguments.block}", flush=True)
        block = drops(arguments.block)
        print(f"ir: reading {arguments.row}", flush=True)
        row = drops(arguments.row)
        block_share = share(arguments.block_limits)
        row_share = share(arguments.row_limits)
    except (ReportError, ValueError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"  FAIL  {error}")
        print("ir target FAIL")
        return 1

    def judge(name, value, limit):
        nonlocal failures
        held = value <= limit
        failures += not held
        print(f"  {'pass' if held else 'FAIL'}  {name:22s} {value:.3f}% (limit {limit}%)")

    for rail in sorted(block.keys() | row.keys()):
        if rail not in block or rail not in row:
            failures += 1
            print(f"  FAIL  {rail:22s} found in the {'block' if rail in block else 'row'} report alone")
            continue
        judge(f"block/{rail}", block[rail], block_share)
        judge(f"row/{rail}", row[rail], row_share)
        judge(f"sum/{rail}", block[rail] + row[rail], arguments.total)
    print(f"ir target {'PASS' if not failures else 'FAIL'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
