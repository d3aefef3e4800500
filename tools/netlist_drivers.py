#!/usr/bin/env python3
"""Drivers and kept cells of the synthesized netlist (Yosys JSON).

Usage: tools/netlist_drivers.py NETLIST.json --cells flow/netlist_cells.txt [--top lawu_cdr_top]

A bit that a cell reads or a top-level output carries must have a driver, and only the bits
of an inout pin may have more than one. Each cell of the cell list must be in the netlist
under its instance name, of the listed type, with a load on its output. The list holds
the flip-flops that the design replicates on purpose, which synthesis would otherwise merge.

Names of nets are not checked. After mapping, a net keeps its RTL names only as aliases, and
an alias of a net that mapping moved onto another wire is left with no driver while the
logic is intact, so a named net without a driver is printed as information only.
"""

import argparse
import collections
import json
import sys


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_cell_list(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.split()
            if len(fields) != 3:
                fail(f"{path}:{number}: cannot read '{text}'")
            rows.append(tuple(fields))
    if not rows:
        fail(f"{path} lists no cell")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--cells", required=True)
    parser.add_argument("--top", default="lawu_cdr_top")
    args = parser.parse_args()

    required = read_cell_list(args.cells)
    try:
        with open(args.netlist) as handle:
            data = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.netlist}: {error}")

    top = data.get("modules", {}).get(args.top)
    if top is None:
        fail(f"no module {args.top} in {args.netlist}")
    cells = top.get("cells", {})
    if not cells:
        fail(f"module {args.top} has no cells")

    drivers = collections.Counter()
    loads = collections.Counter()
    for name, cell in cells.items():
        directions = cell.get("port_directions")
        if directions is None:
            fail(f"cell {name} ({cell.get('type')}) has no port directions")
        for port, bits in cell.get("connections", {}).items():
            direction = directions.get(port)
            if direction is None:
                fail(f"cell {name} port {port} has no direction")
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if direction in ("output", "inout"):
                    drivers[bit] += 1
                if direction in ("input", "inout"):
                    loads[bit] += 1

    inout = set()
    for info in top.get("ports", {}).values():
        for bit in info["bits"]:
            if not isinstance(bit, int):
                continue
            if info["direction"] in ("input", "inout"):
                drivers[bit] += 1
            if info["direction"] in ("output", "inout"):
                loads[bit] += 1
            if info["direction"] == "inout":
                inout.add(bit)

    names = collections.defaultdict(list)
    for name, net in top.get("netnames", {}).items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names[bit].append(f"{name}[{index}]" if len(net["bits"]) > 1 else name)

    def label(bit):
        return ", ".join(names.get(bit, ["(no name)"])[:3])

    errors = []
    undriven = sorted(bit for bit in loads if drivers[bit] == 0)
    shorted = sorted(bit for bit, count in drivers.items() if count > 1 and bit not in inout)
    for bit in undriven:
        errors.append(f"bit {bit} ({label(bit)}) is read but has no driver")
    for bit in shorted:
        errors.append(f"bit {bit} ({label(bit)}) has {drivers[bit]} drivers")

    for name, cell_type, port in required:
        cell = cells.get(name)
        if cell is None:
            errors.append(f"cell {name} is not in the netlist")
            continue
        if cell["type"] != cell_type:
            errors.append(f"cell {name} is a {cell['type']}, not a {cell_type}")
            continue
        bits = [bit for bit in cell["connections"].get(port, []) if isinstance(bit, int)]
        if not bits or not any(loads[bit] for bit in bits):
            errors.append(f"cell {name} has no load on {port}")
        else:
            print(f"kept: {name} {cell_type}, {sum(loads[bit] for bit in bits)} loads on {port}")

    aliases = sum(1 for bit in names if drivers[bit] == 0 and loads[bit] == 0)
    print(f"{args.netlist}: {len(cells)} cells, {len(loads)} read bits, "
          f"{len(required)} kept cells listed")
    print(f"information: {aliases} named bits with neither driver nor load (aliases and unused)")

    for error in errors[:40]:
        print(f"  {error}")
    if errors:
        fail(f"netlist drivers, {len(errors)} errors")
    print("netlist drivers: pass")


if __name__ == "__main__":
    main()
