#!/usr/bin/env python3
"""Hand-off layouts against the sign-off runs"""

import argparse
import json
import shutil
import sys
from pathlib import Path

from handoff_manifest import sha256


def check(gds, netlist, reports, recorded, manifest, entry, netlist_entry):
    results = []

    def item(name, passed, text):
        results.append((name, passed, text))
        print(f"{'pass' if passed else 'FAIL'}  {name}: {text}", flush=True)

    # Hash the hand-off's files
    gds_digest = sha256(gds)
    print(f"pv_checksums: {gds} {gds_digest}")
    netlist_digest = sha256(netlist) if netlist else None
    if netlist:
        print(f"pv_checksums: {netlist} {netlist_digest}")

    # Compare with what each sign-off run read
    for report_path in reports:
        report = json.loads(Path(report_path).read_text())
        inputs = report.get("inputs", {})
        if recorded not in inputs:
            item(f"{report_path}/gds", False, f"the run records no checksum of {recorded}")
        else:
            same = inputs[recorded] == gds_digest
            item(f"{report_path}/gds", same,
                 f"{recorded} {inputs[recorded]} {'equals' if same else 'differs from'} the hand-off's GDS")
        for deck in ("drc", "lvs"):
            status = report.get("checks", {}).get(deck, {}).get("status")
            item(f"{report_path}/{deck}", status == "pass", f"{deck} {status}")
        print(f"note  {report_path}/verdict: SIGNOFF {report.get('verdict')}, release {report.get('release')}")
        if netlist:
            listed = [name for name, digest in inputs.items() if digest == netlist_digest]
            print(f"note  {report_path}/netlist: {'read as ' + ', '.join(listed) if listed else 'not among the inputs'}"
                  f"; its LVS compares the layout with the database of the DEF")

    # Compare with the hand-off's own manifest
    if manifest:
        files = {row["name"]: row for row in json.loads(Path(manifest).read_text()).get("files", [])}
        for name, digest in ((entry, gds_digest), (netlist_entry, netlist_digest)):
            if not name:
                continue
            row = files.get(name)
            same = row is not None and row.get("sha256") == digest
            item(f"manifest/{name}", same,
                 "no such entry" if row is None else f"{row.get('sha256')} {'equals' if same else 'differs from'} the file")
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--netlist", help="the netlist with supplies, hashed and looked up")
    parser.add_argument("--report", action="append", required=True, help="a sign-off run's report.json")
    parser.add_argument("--recorded", required=True, help="the GDS's name among the run's inputs")
    parser.add_argument("--manifest")
    parser.add_argument("--entry", help="the GDS's name in the manifest")
    parser.add_argument("--netlist-entry", help="the netlist's name in the manifest")
    parser.add_argument("--self-test", metavar="WORK", help="change one byte of a copy, which must fail")
    args = parser.parse_args()

    for path in [args.gds, args.netlist, args.manifest, *args.report]:
        if path and not Path(path).is_file():
            print(f"pv_checksums: missing {path}")
            return 1
    gds = Path(args.gds)

    if args.self_test:
        work = Path(args.self_test)
        work.mkdir(parents=True, exist_ok=True)
        copy = work / gds.name
        shutil.copyfile(gds, copy)
        with open(copy, "r+b") as handle:
            handle.seek(copy.stat().st_size // 2)
            byte = handle.read(1)
            handle.seek(-1, 1)
            handle.write(bytes([byte[0] ^ 0x01]))
        print(f"pv_checksums: self-test, one byte changed at offset {copy.stat().st_size // 2} of {copy}")
        gds = copy

    try:
        results = check(gds, args.netlist, args.report, args.recorded, args.manifest, args.entry, args.netlist_entry)
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"pv_checksums: cannot check: {error}")
        return 1
    failed = [name for name, passed, _ in results if not passed]
    print(f"pv_checksums: {len(results) - len(failed)} passed, {len(failed)} failed")

    if args.self_test:
        gds.unlink()
        watched = [name for name, _, _ in results if name.endswith("/gds") or name == f"manifest/{args.entry}"]
        caught = bool(watched) and all(name in failed for name in watched)
        print(f"pv_checksums: self-test {'passed, the changed byte was caught' if caught else 'FAILED, the changed byte went through'}")
        return 0 if caught else 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
