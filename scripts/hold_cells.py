#!/usr/bin/env python3
"""Delay cells of a netlist by the memory inputs that they lead to"""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^)]*?)\s*\)")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK"}


# Read every instance with the nets on each of its pins
def read_netlist(path):
    cells = {}
    driven = {}
    loads = collections.defaultdict(list)
    for master, name, body in INSTANCE.findall(open(path).read()):
        cells[name] = master
        for pin, nets in CONNECTION.findall(body):
            for net in [item.strip() for item in nets.strip("{} ").split(",") if item.strip()]:
                if not master.startswith("RM_") and pin in OUTPUTS:
                    driven[name] = net
                else:
                    loads[net].append((name, pin))
    return cells, driven, loads


# Follow a net through buffers and gates, not registers, to memory pins
def memory_inputs(net, cells, driven, loads, depth, seen):
    found = set()
    for name, pin in loads.get(net, []):
        master = cells.get(name, "")
        if master.startswith("RM_"):
            found.add("BIST" if "_BIST_" in pin else "functional")
        elif depth < 4 and name in driven and name not in seen and "df" not in master:
            seen.add(name)
            found |= memory_inputs(driven[name], cells, driven, loads, depth + 1, seen)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    arguments = parser.parse_args()

    print(f"hold cells: reading {arguments.netlist}")
    cells, driven, loads = read_netlist(arguments.netlist)
    delays = [name for name, master in cells.items() if "dlygate" in master]
    if not cells or not delays:
        print("  FAIL  no cells or no delay cells read")
        return 1

    # Sort each delay cell by what it leads to within four cells
    counts = collections.Counter()
    for name in delays:
        found = memory_inputs(driven.get(name), cells, driven, loads, 0, set())
        counts[" and ".join(sorted(found)) + " memory inputs" if found else "no memory input"] += 1
    print(f"hold cells: {len(delays)} delay cells")
    for kind, count in sorted(counts.items()):
        print(f"  {count:5d} before {kind}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
