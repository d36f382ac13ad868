#!/usr/bin/env python3
"""Kept nets in a netlist: one driver each, and no buffer between the driver and its loads"""

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "COUT", "S"}


# Cells of a flat netlist, each as (master, instance, {pin: net})
def read_cells(path):
    text = open(path).read()
    cells = []
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    for master, instance, body in pattern.findall(text):
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", body))
        cells.append((master, instance, {pin: net.strip() for pin, net in pins.items()}))
    return cells


def net_name(name):
    return name if not re.search(r"[.\[\]$]", name) else "\\" + name


def check(netlist, names):
    cells = read_cells(netlist)
    if not cells:
        print(f"kept nets: FAIL, no cells read from {netlist}")
        return 1
    failures = 0
    for name in names:
        wanted = net_name(name)
        drivers = []
        loads = []
        for master, instance, pins in cells:
            for pin, net in pins.items():
                if net == wanted:
                    (drivers if pin in OUTPUT_PINS else loads).append((master, instance, pin))
        buffers = [load for load in loads if re.match(r"sg13g2_(buf|dlygate)", load[0])]
        state = "pass"
        if len(drivers) != 1:
            state = "FAIL"
            print(f"  FAIL  {name}: {len(drivers)} drivers")
        elif not loads:
            state = "FAIL"
            print(f"  FAIL  {name}: no loads")
        elif buffers:
            state = "FAIL"
            print(f"  FAIL  {name}: buffered by {', '.join(instance for _, instance, _ in buffers)}")
        if state == "FAIL":
            failures += 1
            continue
        master, instance, pin = drivers[0]
        print(f"  pass  {name}: one net, driven by {instance}/{pin} ({master}), {len(loads)} loads: "
              + ", ".join(f"{load_instance}/{load_pin}" for _, load_instance, load_pin in loads))
    print(f"kept nets: {len(names) - failures} of {len(names)} are one net in {netlist}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--nets", nargs="+", required=True)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        # A net name that the netlist lacks must be refused
        if check(args.netlist, [args.nets[0] + "_absent"]) == 0:
            print("kept nets self-test: FAIL, a missing net was accepted")
            return 1
        print("kept nets self-test: pass, a missing net is refused")
        return 0
    return check(args.netlist, args.nets)


if __name__ == "__main__":
    sys.exit(main())
