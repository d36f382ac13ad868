#!/usr/bin/env python3
"""Row port paths on the block models against flat timing"""

import argparse
import json
import re
import sys
from pathlib import Path

FLOOR_NS = 0.002


class CompareError(Exception):
    pass


# Read the port paths and clock pin arrivals that the timing script wrote
def read_paths(path):
    ports, pins = {}, {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        try:
            record = json.loads(line)
        except json.JSONDecodeError as error:
            raise CompareError(f"{path}:{number}: unreadable line ({error})")
        if "port" in record:
            checks = record["report"]["checks"]
            if (record["slack"] is None) != (not checks):
                raise CompareError(f"{path}:{number}: slack and path report disagree")
            worst = min(checks, key=lambda check: check["slack"]) if checks else None
            ports[(record["port"], record["delay"])] = (record["slack"], worst)
        elif "pin" in record:
            pins[record["pin"]] = record
        else:
            raise CompareError(f"{path}:{number}: neither a port path nor a clock pin")
    if not ports or not pins:
        raise CompareError(f"{path}: no port paths or no clock pins")
    return ports, pins


# Read the block's register latency at an ideal clock pin
def read_latency(path):
    latency = {}
    for clock, table in re.findall(r"set block_clock_latency\((\w+)\) \{([^}]*)\}", Path(path).read_text()):
        values = [float(value) for value in table.split()]
        latency[clock] = values[1]
    if set(latency) != {"clk", "cfg_clk"}:
        raise CompareError(f"{path}: no latency table for both clocks")
    return latency


# Find the model's own arc on a path, in ns: the check at a block input, or
# the clock-to-output delay of a block output
def model_arc(check, delay, pins):
    if check["type"] == "check" and check["endpoint"].startswith("u_block"):
        return abs(check["margin"]) * 1e9, check["target_clock"]
    if check["type"] == "output_delay" and check["startpoint"].startswith("u_block"):
        block = check["startpoint"].split("/")[0]
        clock = check["source_clock"]
        pin = pins.get(f"{block}/{clock}")
        if pin is None:
            raise CompareError(f"no clock arrival at {block}/{clock}")
        start = check["source_path"][0]["arrival"] * 1e9
        return abs(start - pin["late" if delay == "max" else "early"]), clock
    raise CompareError(f"path {check['startpoint']} to {check['endpoint']} passes no block model")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--model", type=Path, required=True, help="port paths with the blocks as models")
    parser.add_argument("--flat", type=Path, required=True, help="port paths with the blocks flat")
    parser.add_argument("--latency", type=Path, required=True, help="the block's latency tables at this corner")
    parser.add_argument("--limit", type=float, default=3.0, help="model accuracy in percent")
    parser.add_argument("--skip", nargs="*", default=[], help="ports bounded by set_max_delay alone")
    args = parser.parse_args()

    print(f"port compare: {args.corner}: reading {args.model} and {args.flat}", flush=True)
    try:
        model, model_pins = read_paths(args.model)
        flat, _ = read_paths(args.flat)
        latency = read_latency(args.latency)
        if set(model) != set(flat):
            raise CompareError(f"the views time different ports: {sorted(set(model) ^ set(flat))[:8]}")

        # Hold each path to the models' accuracy on the arc that it passes
        # and on the block latency that the source latency carries
        rows, unconstrained, skipped, missing = [], 0, 0, []
        for key in sorted(model):
            port, delay = key
            model_slack, check = model[key]
            flat_slack, _ = flat[key]
            if port in args.skip:
                skipped += 1
                continue
            if model_slack is None and flat_slack is None:
                unconstrained += 1
                continue
            if model_slack is None or flat_slack is None:
                missing.append(f"{port} {delay}")
                continue
            arc, clock = model_arc(check, delay, model_pins)
            tolerance = max(FLOOR_NS, args.limit / 100 * (arc + latency[clock]))
            rows.append((abs(flat_slack - model_slack) / tolerance, port, delay, model_slack, flat_slack, arc,
                         tolerance))
    except (CompareError, KeyError, IndexError, TypeError, ValueError, OSError) as error:
        print(f"port compare: {args.corner}: {error}")
        print(f"port compare: {args.corner} FAIL")
        return 1

    print(f"port compare: {args.corner}: {len(rows)} paths compared, {unconstrained} unconstrained in both views, "
          f"{skipped} skipped ({', '.join(args.skip) or 'none'}), {len(missing)} timed in one view only")
    rows.sort(reverse=True)
    print(f"  {'port':18s} {'delay':5s} {'model':>9s} {'flat':>9s} {'diff':>8s} {'arc':>7s} {'limit':>7s}")
    for ratio, port, delay, model_slack, flat_slack, arc, tolerance in rows[:8]:
        print(f"  {port:18s} {delay:5s} {model_slack:9.4f} {flat_slack:9.4f} {flat_slack - model_slack:+8.4f} "
              f"{arc:7.3f} {tolerance:7.4f}")
    over = [row for row in rows if row[0] > 1]
    for name in missing[:8]:
        print(f"  FAIL  {name} timed in one view only")
    for ratio, port, delay, *_ in over[:20]:
        print(f"  FAIL  {port} {delay} differs by {ratio:.1f} times its limit")
    worst = rows[0][0] if rows else float("inf")
    print(f"port compare: {args.corner}: worst difference {100 * worst:.0f}% of its limit, {len(over)} paths over")
    passed = rows and not over and not missing
    print(f"port compare: {args.corner} {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
