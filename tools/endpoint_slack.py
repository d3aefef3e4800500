#!/usr/bin/env python3
"""Worst end points within one clock of a routed run, from the post-route capture"""

import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from crossings import ROOT, CheckError, Design, SpeedGrade, cell_names, display  # noqa: E402


# Register family of a cell name: indices and generated suffixes dropped
def family(name):
    name = re.sub(r"_(TRELLIS_FF|TRELLIS_COMB|LUT4|CCU2C|DPRAM|MULT18X18D|DP16KD).*$", "", name)
    name = re.sub(r"\[\d+\]", "[]", name)
    return re.sub(r"_\d+$", "", name)


def worst_input(design, cell, port):
    timing = design.timing[cell]
    best = None
    for source, sink, delay in timing.comb:
        if sink != port:
            continue
        source_net = design.cells[cell]["ports"][source][1]
        times = [time for (launch, _), time in design.arrival(source_net).items() if launch == "clk"]
        if not times:
            continue
        total = max(times) + design.route.get((source_net, cell, source), 0.0) + delay
        if best is None or total > best[0]:
            best = (total, source_net)
    return best


# The chain of cells behind an end point's latest arrival
def trace(design, cell, port):
    net_name = design.cells[cell]["ports"][port][1]
    steps = []
    for _ in range(200):
        driver = design.nets[net_name]["driver"]
        if driver is None:
            break
        driver_cell, driver_port = driver
        times = [time for (launch, _), time in design.arrival(net_name).items() if launch == "clk"]
        steps.append((driver_cell, max(times) if times else 0.0))
        if any(start == driver_port for start, _, _ in design.timing[driver_cell].starts):
            break
        found = worst_input(design, driver_cell, driver_port)
        if found is None:
            break
        net_name = found[1]
    return list(reversed(steps))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("result", help="folder with crossing_capture.json and report.json")
    parser.add_argument("--count", type=int, default=40, help="end points listed")
    parser.add_argument("--window", type=float, default=0.5,
                        help="families counted within this many ns of the worst")
    parser.add_argument("--trace", type=int, default=3, help="worst end points traced")
    parser.add_argument("--clock", help="clock net of a full-size run (for example clk_sample)")
    args = parser.parse_args()

    try:
        crossing_map = tomllib.loads((ROOT / "flow" / "crossings.toml").read_text())
        result = Path(args.result)
        capture = json.loads((result / "crossing_capture.json").read_text())
        report = json.loads((result / "report.json").read_text())
        speed = SpeedGrade(crossing_map["speed_file"])
        clock_nets = {}
        for cell in capture["cells"].values():
            if cell["type"] == "TRELLIS_FF" and "CLK" in cell["ports"]:
                clock_nets[cell["ports"]["CLK"][1]] = "other"
        if args.clock:
            chosen = [net for net in clock_nets if net.split("$")[-1] == args.clock]
            if len(chosen) != 1:
                raise CheckError(f"clock {args.clock} not among {sorted(clock_nets)}")
            clock_nets[chosen[0]] = "clk"
        elif len(clock_nets) == 1:
            clock_nets = {net: "clk" for net in clock_nets}
        else:
            raise CheckError(f"expected one clock net, found {sorted(clock_nets)}")
        design = Design(capture, speed, clock_nets)
    except (OSError, KeyError, ValueError, CheckError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL: {type(error).__name__}: {error}")
        return 1

    ends = []
    for cell, timing in design.timing.items():
        for end_port, clock_port, setup in timing.ends:
            if design.domain(cell, clock_port) != "clk":
                continue
            net_name = design.cells[cell]["ports"][end_port][1]
            arrivals = design.arrival(net_name)
            times = [time for (launch, kind), time in arrivals.items()
                     if launch == "clk" and kind == "register"]
            if times:
                total = max(times) + design.route.get((net_name, cell, end_port), 0.0) + setup
                ends.append((total, cell, end_port))
    if not ends:
        print("FAIL: no timed end point")
        return 1
    ends.sort(reverse=True)

    # The worst end point must agree with nextpnr's critical path
    clock_net = next(net for net, name in clock_nets.items() if name == "clk")
    theirs = [sum(step["delay"] for step in path["path"]) for path in report.get("critical_paths", [])
              if path["from"].endswith(" " + clock_net) and path["to"].endswith(" " + clock_net)]
    if len(theirs) != 1 or abs(theirs[0] - ends[0][0]) > crossing_map.get("tolerance_ns", 0.01):
        print(f"FAIL: worst end point {ends[0][0]:.3f} ns, nextpnr {theirs}")
        return 1
    print(f"worst {ends[0][0]:.3f} ns ({1000 / ends[0][0]:.2f} MHz), nextpnr {theirs[0]:.3f} ns")

    names = {}

    def name_of(cell):
        if cell not in names:
            names[cell] = display(cell_names(cell, design.cells[cell], design.nets))
        return names[cell]

    print(f"\n{args.count} worst end points")
    for total, cell, port in ends[:args.count]:
        print(f"  {total:7.3f}  {name_of(cell)}.{port}")

    counts = defaultdict(lambda: [0, 0.0])
    for total, cell, port in ends:
        if total < ends[0][0] - args.window:
            break
        entry = counts[family(name_of(cell))]
        entry[0] += 1
        entry[1] = max(entry[1], total)
    print(f"\nfamilies within {args.window} ns of the worst")
    for key, (count, worst) in sorted(counts.items(), key=lambda item: -item[1][1]):
        print(f"  {worst:7.3f}  {count:5d}  {key}")

    for total, cell, port in ends[:args.trace]:
        print(f"\npath to {name_of(cell)}.{port} ({total:.3f} ns)")
        for step_cell, time in trace(design, cell, port):
            loc = design.cells[step_cell]["loc"]
            print(f"  {time:7.3f}  {loc}  {name_of(step_cell)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
