#!/usr/bin/env python3
"""Starting and routed utilization"""

import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan as floorplan  # noqa: E402


# Read the die, rows and components of a DEF, without its wiring
def read_layout(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise ValueError(f"no distance units in {path}")
    scale = float(units[1])
    rows = []
    for row in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?",
                           text, re.M):
        _, x, y, count_x, count_y, step_x, step_y = row.groups()
        rows.append((int(x) / scale, int(y) / scale, int(count_x), int(count_y),
                     int(step_x or 0) / scale, int(step_y or 0) / scale))
    components = floorplan.statements(floorplan.section(text, "COMPONENTS"))
    if not rows or not components:
        raise ValueError(f"no rows or no components in {path}")
    masters = [entry.split()[2] for entry in components]
    return {"rows": rows}, masters


# Sum the cell and macro areas, with scan flip-flops at their own or
# their plain size
def areas(masters, sizes):
    cells = plain = macros = 0.0
    unknown = set()
    for master in masters:
        if floorplan.NOT_COUNTED.match(master):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        area = sizes[master][0] * sizes[master][1]
        if master.startswith("RM_IHPSG13_"):
            macros += area
            continue
        cells += area
        twin = re.sub(r"^sg13g2_sdf", "sg13g2_df", master)
        plain += sizes[twin][0] * sizes[twin][1] if floorplan.SCAN_FLOP.match(master) and twin in sizes else area
    if unknown:
        raise ValueError(f"no size of {', '.join(sorted(unknown))}")
    return cells, plain, macros


def core_area(layout, site):
    core = floorplan.core_of(layout, site)
    return core, (core[2] - core[0]) * (core[3] - core[1])


def main():
    parser = argparse.ArgumentParser(description="Hold the starting utilization and report the routed one.")
    parser.add_argument("--floorplan", required=True, help="floorplan DEF")
    parser.add_argument("--routed", required=True, help="routed DEF")
    parser.add_argument("--target", type=float, default=floorplan.UTILIZATION, help="starting utilization in percent")
    parser.add_argument("--tolerance", type=float, default=floorplan.UTILIZATION_TOLERANCE, help="in points")
    arguments = parser.parse_args()
    for path in (arguments.floorplan, arguments.routed):
        if not Path(path).is_file():
            print(f"  FAIL  no file {path}")
            print("utilization target FAIL")
            return 1

    sizes, _, site = floorplan.library()
    try:
        print(f"utilization: reading {arguments.floorplan}", flush=True)
        start_layout, start_masters = read_layout(arguments.floorplan)
        print(f"utilization: reading {arguments.routed}", flush=True)
        routed_layout, routed_masters = read_layout(arguments.routed)
        _, start_plain, start_macros = areas(start_masters, sizes)
        routed_cells, _, routed_macros = areas(routed_masters, sizes)
    except ValueError as error:
        print(f"  FAIL  {error}")
        print("utilization target FAIL")
        return 1

    start_core, start_area = core_area(start_layout, site)
    routed_core, routed_area = core_area(routed_layout, site)
    print(f"utilization: core {start_core[2] - start_core[0]:.2f} x {start_core[3] - start_core[1]:.2f} um at the floorplan, "
          f"{routed_core[2] - routed_core[0]:.2f} x {routed_core[3] - routed_core[1]:.2f} um routed", flush=True)
    failures = 0

    # Hold the outline, since the starting figure is measured on it
    same = all(abs(a - b) < 1e-3 for a, b in zip(start_core, routed_core))
    failures += not same
    print(f"  {'pass' if same else 'FAIL'}  outline                {'routed core equals the floorplan core' if same else 'routed core differs from the floorplan core'}")

    starting = 100 * (start_plain + start_macros) / start_area
    held = abs(starting - arguments.target) <= arguments.tolerance
    failures += not held
    print(f"  {'pass' if held else 'FAIL'}  starting_utilization   {starting:.2f}% "
          f"(limit {arguments.target}% within {arguments.tolerance} points), cells {start_plain:.0f} um2 with plain flip-flops, "
          f"macros {start_macros:.0f} um2, core {start_area:.0f} um2")

    routed = 100 * (routed_cells + routed_macros) / routed_area
    print(f"  note  routed_utilization     {routed:.2f}%, cells {routed_cells:.0f} um2, macros {routed_macros:.0f} um2, "
          f"{sum(1 for master in routed_masters if not floorplan.NOT_COUNTED.match(master))} instances without fill")

    print(f"utilization target {'PASS' if not failures else 'FAIL'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
