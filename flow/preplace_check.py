#!/usr/bin/env python3
"""Check a placed or routed nextpnr-ecp5 JSON against the regions of flow/preplace_regions.py:
where the cells of each region landed, and how many fell outside it. Cells outside a region
are reported for information; a missing design or an unplaced cell fails."""

import argparse
import json
import pathlib
import re
import runpy
import sys

BEL = re.compile(r"^X(\d+)/Y(\d+)/")
HERE = pathlib.Path(__file__).resolve().parent


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed_json", type=pathlib.Path)
    parser.add_argument("--regions", type=pathlib.Path, default=HERE / "preplace_regions.py")
    parser.add_argument("--top", default="lawu_cdr_top")
    parser.add_argument("--optional", nargs="?", const="1", default="",
                        help="check the optional regions too, all or those named as in PNR_REGIONS")
    args = parser.parse_args()

    if not args.placed_json.exists():
        print(f"FAIL: missing {args.placed_json}")
        return 1
    try:
        regions = runpy.run_path(str(args.regions))["active_regions"](args.optional)
    except ValueError as error:
        print(f"FAIL: {error}")
        return 1
    modules = json.loads(args.placed_json.read_text())["modules"]
    module = modules.get(args.top) or next(iter(modules.values()))
    drivers = {}
    for cell_name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    drivers[bit] = cell_name

    failures = []
    notes = []
    print("| Region | Rectangle | Cells | Outside | Landed in |")
    print("|---|---|---|---|---|")
    for name, x0, y0, x1, y1, prefixes, pads in regions:
        inside = outside = 0
        xs, ys = [], []
        pad_cells = set()
        for cell_name, cell in module["cells"].items():
            if cell["type"] == "TRELLIS_IO" and pads and cell_name.startswith(pads):
                for port in ("I", "T"):
                    for bit in cell["connections"].get(port, []):
                        if bit in drivers:
                            pad_cells.add(drivers[bit])
        for cell_name, cell in module["cells"].items():
            if not cell_name.startswith(prefixes) and cell_name not in pad_cells:
                continue
            bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
            match = BEL.match(bel or "")
            if not match:
                failures.append(f"{cell_name} has no placement")
                continue
            x, y = int(match[1]), int(match[2])
            xs.append(x)
            ys.append(y)
            if x0 <= x <= x1 and y0 <= y <= y1:
                inside += 1
            else:
                outside += 1
        if not xs:
            failures.append(f"region {name}: no placed cell matches {prefixes}")
            continue
        if outside:
            notes.append(f"region {name}: {outside} cells outside x {x0}..{x1}, y {y0}..{y1}")
        print(f"| {name} | x {x0}..{x1}, y {y0}..{y1} | {inside + outside} | {outside} | "
              f"x {min(xs)}..{max(xs)}, y {min(ys)}..{max(ys)} |")
    for note in notes:
        print(f"information only: {note}")
    for failure in failures[:20]:
        print(f"FAIL: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
