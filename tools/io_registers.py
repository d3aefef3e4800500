#!/usr/bin/env python3
"""List the cell at the pin of every top-level port in a routed nextpnr-ecp5 design, check it
against the placement that each interface budget assumes, and take the routed pin figures."""

import argparse
import json
import pathlib
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
PLACEMENTS = ("io", "fabric", "clock", "none")
SIDES = ("input", "output", "enable")
FIGURES = ("pin to register", "clock to pin", "clock to enable")
IO_LOGIC = ("IOLOGIC", "SIOLOGIC")
CLOCK_CELLS = ("EHXPLLL", "ECLKSYNCB", "ECLKBRIDGECS", "DCCA", "DCSC", "CLKDIVF", "TRELLIS_ECLKBUF")
FLOPS = ("TRELLIS_FF",)
LOGIC = ("TRELLIS_COMB",)


class CheckError(Exception):
    pass


def load_json(path, what):
    if not path.exists():
        raise CheckError(f"missing {what}: {path}")
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise CheckError(f"unreadable {what} {path}: {error}") from error


def load_table(path):
    if not path.exists():
        raise CheckError(f"missing placement table: {path}")
    try:
        table = tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        raise CheckError(f"unreadable placement table {path}: {error}") from error

    expected = {}
    limits = {}
    for entry in table.get("port", []):
        name, placement, budget = entry.get("name"), entry.get("placement"), entry.get("budget")
        sides = entry.get("sides")
        limit = entry.get("limit_ns", {})
        if not isinstance(limit, dict) or any(figure not in FIGURES or not isinstance(value, (int, float))
                                               for figure, value in limit.items()):
            raise CheckError(f"bad limit_ns {limit} for port {name}, give ns for any of {FIGURES}")
        limits[name] = limit
        if not name or placement not in PLACEMENTS or not budget:
            raise CheckError(f"bad table entry {entry}: needs name, budget and a placement of {PLACEMENTS}")
        if sides is not None and (not sides or any(side not in SIDES for side in sides)):
            raise CheckError(f"bad sides {sides} for port {name}, choose from {SIDES}")
        if name in expected:
            raise CheckError(f"port {name} is listed twice in {path}")
        expected[name] = (placement, budget, tuple(sides) if sides else None)
    if not expected:
        raise CheckError(f"no [[port]] entries in {path}")
    return expected, limits


class Netlist:
    """Cells and nets of the routed design, with each net's driver and users."""

    def __init__(self, routed):
        modules = routed.get("modules", {})
        if len(modules) != 1:
            raise CheckError(f"expected one module in the routed design, found {len(modules)}")
        module = next(iter(modules.values()))
        self.ports = module.get("ports", {})
        self.cells = module.get("cells", {})
        if not self.ports or not self.cells:
            raise CheckError("routed design has no ports or no cells")
        self.driver, self.users = {}, {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell.get("connections", {}).items():
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if directions.get(pin) == "output":
                        self.driver[bit] = (name, pin)
                    else:
                        self.users.setdefault(bit, []).append((name, pin))
        self.net_names = {}
        for name, net in module.get("netnames", {}).items():
            for bit in net.get("bits", []):
                if isinstance(bit, int):
                    self.net_names.setdefault(bit, name)
        self.pads = {}
        for name, cell in self.cells.items():
            if cell["type"] == "TRELLIS_IO":
                for bit in cell["connections"].get("B", []):
                    self.pads[bit] = name

    def net(self, cell, pin):
        bits = self.cells[cell]["connections"].get(pin, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    def iologic(self, pad):
        """The IOLOGIC or SIOLOGIC attached to a pad, or None."""
        for pin, logic_pins in (("O", ("PADDI",)), ("IOLDO", ("IOLDO",)), ("IOLTO", ("IOLTO",))):
            bit = self.net(pad, pin)
            if bit is None:
                continue
            for name, user_pin in self.users.get(bit, []) + [self.driver.get(bit, (None, None))]:
                if name and self.cells[name]["type"] in IO_LOGIC and user_pin in logic_pins:
                    return name
        return None


def io_register_modes(cell):
    """Which sides of an IOLOGIC cell hold a register or DDR element: (input, output, enable)."""
    params = cell.get("parameters", {})
    connections = cell.get("connections", {})
    mode = params.get("MODE", "")

    def used(*pins):
        return any(connections.get(pin) for pin in pins)

    input_mode = output_mode = enable_mode = None
    if "IDDR" in mode and used("RXDATA0", "RXDATA1"):
        input_mode = params.get("IDDRXN.MODE", "IDDR") if mode == "IDDRXN" else "IDDRX1"
    elif "IREG" in mode and params.get("FF.INREGMODE") == "FF" and used("INFF"):
        input_mode = "IREG"
    if "ODDR" in mode and used("IOLDO"):
        output_mode = params.get("ODDRXN.MODE", "ODDR") if mode == "ODDRXN" else "ODDRX1"
    elif "OREG" in mode and params.get("OUTREG.OUTREGMODE") == "FF" and used("IOLDO"):
        output_mode = "OREG"
    if params.get("TSREG.OUTREGMODE") == "FF" and used("IOLTO"):
        enable_mode = "TSREG"
    return input_mode, output_mode, enable_mode


def describe_source(netlist, bit):
    """What drives an output pin's data or enable net in the fabric."""
    if bit is None:
        return "unconnected"
    name = netlist.net_names.get(bit, "")
    if name == "$PACKER_VCC_NET":
        return "constant 1"
    if name == "$PACKER_GND_NET":
        return "constant 0"
    if bit not in netlist.driver:
        return "undriven"
    cell, _ = netlist.driver[bit]
    kind = netlist.cells[cell]["type"]
    if kind in FLOPS:
        return "fabric flop"
    if kind in LOGIC:
        return "fabric logic"
    return kind


def describe_sinks(netlist, bit):
    """What an input pin feeds in the fabric."""
    users = netlist.users.get(bit, []) if bit is not None else []
    if not users:
        return "unused"
    kinds = {netlist.cells[cell]["type"] for cell, _ in users}
    if kinds & set(CLOCK_CELLS):
        return "clock"
    if kinds <= set(FLOPS):
        return "fabric flop"
    return "fabric logic"


class Timing:
    """Routed arrival times from nextpnr's detailed net report, keyed by sink pin."""

    def __init__(self, report):
        for section in ("critical_paths", "detailed_net_timings"):
            if section not in report:
                raise CheckError(f"timing report has no {section} section (run nextpnr with --detailed-timing-report)")
        self.critical_paths = report["critical_paths"]
        self.arrival = {}
        self.by_driver = {}
        for net in report["detailed_net_timings"]:
            for endpoint in net.get("endpoints", []):
                delay = endpoint.get("delay")
                if not isinstance(delay, list) or len(delay) != 2:
                    raise CheckError(f"unparsed endpoint delay on net {net.get('net')}: {delay}")
                key = (endpoint["cell"], endpoint["port"])
                self.arrival[key] = max(self.arrival.get(key, 0.0), float(delay[1]))
                sinks = self.by_driver.setdefault((net["driver"], net["port"]), {})
                sinks[key] = max(sinks.get(key, 0.0), float(delay[1]))

    def async_paths(self):
        rows = []
        for path in self.critical_paths:
            if "<async>" not in (path.get("from"), path.get("to")):
                continue
            steps = path.get("path", [])
            if not steps:
                raise CheckError(f"empty critical path {path.get('from')} -> {path.get('to')}")
            total = sum(float(step["delay"]) for step in steps)
            rows.append((path["from"], path["to"], total, steps[0]["from"]["cell"], steps[-1]["to"]["cell"]))
        return rows


def input_figure(netlist, timing, pad):
    """Worst routed arrival from the pad to the first registers, through at most two LUTs.

    nextpnr leaves some pad nets out of its detailed report, so the netlist gives the cells on
    the way and the report gives the arrival at each register input."""
    frontier = [(pad, "O")]
    for depth in range(3):
        reached, next_frontier = [], []
        for cell, pin in frontier:
            bit = netlist.net(cell, pin)
            arrivals = timing.by_driver.get((cell, pin), {})
            for sink, sink_pin in netlist.users.get(bit, []) if bit is not None else []:
                kind = netlist.cells[sink]["type"]
                if kind in FLOPS and (sink, sink_pin) in arrivals:
                    reached.append(arrivals[(sink, sink_pin)])
                elif kind in LOGIC:
                    next_frontier.append((sink, "F"))
        if reached:
            return max(reached), depth
        frontier = next_frontier
    return None, None


def output_figure(timing, pad, pin):
    return timing.arrival.get((pad, pin))


def classify(netlist, timing, port, index, bit):
    """One row of the pin list for a port bit."""
    direction = netlist.ports[port]["direction"]
    pad = netlist.pads.get(bit)
    row = {"port": port if len(netlist.ports[port]["bits"]) == 1 else f"{port}[{index}]", "name": port,
           "direction": direction, "pad": pad, "site": None, "input": None, "output": None,
           "enable": None, "in_io": {}, "clock": "", "figures": {}, "problems": []}
    if pad is None:
        row["problems"].append("no pad cell")
        return row
    attributes = netlist.cells[pad].get("attributes", {})
    row["site"] = attributes.get("LOC") or attributes.get("NEXTPNR_BEL")

    logic = netlist.iologic(pad)
    modes = io_register_modes(netlist.cells[logic]) if logic else (None, None, None)
    if logic:
        clocks = [netlist.net_names.get(netlist.net(logic, pin), "") for pin in ("ECLK", "CLK")
                  if pin in netlist.cells[logic]["connections"] and netlist.net(logic, pin) is not None]
        row["clock"] = ", ".join(clock for clock in clocks if clock)
    in_io = {"input": modes[0], "output": modes[1], "enable": modes[2]}

    if direction in ("input", "inout"):
        if modes[0]:
            row["input"] = f"I/O cell {modes[0]}"
        else:
            row["input"] = describe_sinks(netlist, netlist.net(pad, "O"))
            figure, depth = input_figure(netlist, timing, pad)
            if figure is not None:
                row["figures"]["pin to register"] = (figure, depth)
    if direction in ("output", "inout"):
        if modes[1]:
            row["output"] = f"I/O cell {modes[1]}"
        else:
            row["output"] = describe_source(netlist, netlist.net(pad, "I"))
            figure = output_figure(timing, pad, "I")
            if figure is not None:
                row["figures"]["clock to pin"] = (figure, None)
    if direction == "inout":
        if modes[2]:
            row["enable"] = f"I/O cell {modes[2]}"
        else:
            row["enable"] = describe_source(netlist, netlist.net(pad, "T"))
            figure = output_figure(timing, pad, "T")
            if figure is not None:
                row["figures"]["clock to enable"] = (figure, None)

    sides = [side for side in SIDES if row[side] is not None]
    row["in_io"] = {side: bool(in_io[side]) for side in sides}
    for side in sides:
        if row[side] in ("undriven", "unconnected"):
            row["problems"].append(f"{side} {row[side]}, so the pin level is undefined")
    return row


def check(rows, expected, netlist, limits=None):
    failures = []
    for port in netlist.ports:
        if port not in expected:
            failures.append(f"port {port} has no entry in the placement table")
    for port in expected:
        if port not in netlist.ports:
            failures.append(f"table port {port} is not a port of the routed design")

    for row in rows:
        placement, budget, sides = expected.get(row["name"], (None, None, None))
        for problem in row["problems"]:
            failures.append(f"{row['port']}: {problem}")
        for side in sides or ():
            if side not in row["in_io"]:
                failures.append(f"{row['port']}: the table asks for its {side} side, which the pin does not have")
        missing = [side for side in sides or row["in_io"] if not row["in_io"].get(side, True)]
        if placement == "io" and (missing or not row["in_io"]):
            found = ", ".join(f"{side} {row[side]}" for side in missing) or "no pin side"
            failures.append(f"{row['port']}: {budget} assumes a register in the I/O cell, found {found}")
        if placement == "clock" and row["input"] != "clock":
            failures.append(f"{row['port']}: {budget} assumes a dedicated clock input, found {row['input']}")
        if placement == "fabric":
            needed = []
            if row["input"] and row["input"] in ("fabric flop", "fabric logic"):
                needed.append("pin to register")
            if row["output"] in ("fabric flop", "fabric logic"):
                needed.append("clock to pin")
            if row["enable"] in ("fabric flop", "fabric logic"):
                needed.append("clock to enable")
            for figure in needed:
                if figure not in row["figures"]:
                    failures.append(f"{row['port']}: {budget} needs the routed {figure} figure, none in the report")
        for figure, limit in (limits or {}).get(row["name"], {}).items():
            if figure not in row["figures"]:
                failures.append(f"{row['port']}: {budget} limits the routed {figure} figure, none in the report")
            elif row["figures"][figure][0] > limit:
                failures.append(f"{row['port']}: {budget} allows {limit:.2f} ns {figure}, "
                                f"routed {row['figures'][figure][0]:.2f} ns")
    return failures


def format_figures(row):
    parts = []
    for name, (value, depth) in row["figures"].items():
        via = f" through {depth} LUT" if depth else ""
        parts.append(f"{name} {value:.2f}{via}")
    return ", ".join(parts)


def markdown(rows, expected, async_rows, failures, source):
    lines = [f"Pin cells and routed pin figures of {source}", ""]
    lines += ["| Port | Dir | Site | Input | Output | Enable | I/O cell clocks | Budget | Assumed | Routed ns |",
              "|---|---|---|---|---|---|---|---|---|---|"]
    for row in rows:
        placement, budget, sides = expected.get(row["name"], ("?", "?", None))
        if placement == "io" and sides:
            placement += " (" + ", ".join(sides) + ")"
        lines.append(f"| {row['port']} | {row['direction']} | {row['site'] or ''} | {row['input'] or ''} | "
                     f"{row['output'] or ''} | {row['enable'] or ''} | {row['clock']} | {budget} | {placement} | "
                     f"{format_figures(row)} |")
    lines += ["", "Worst async paths of the report (fabric part only, without pad buffers)", "",
              "| From | To | ns | Start | End |", "|---|---|---|---|---|"]
    for start, end, total, first, last in async_rows:
        lines.append(f"| {start} | {end} | {total:.2f} | {first} | {last} |")
    lines += ["", "Result: " + ("pass" if not failures else f"{len(failures)} failures"), ""]
    lines += [f"- {failure}" for failure in failures]
    return "\n".join(lines) + "\n"


def worst_by_port(rows):
    worst = {}
    for row in rows:
        for name, (value, _) in row["figures"].items():
            key = (row["name"], name)
            worst[key] = max(worst.get(key, 0.0), value)
    return worst


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=pathlib.Path, help="routed result folder with routed.json and report.json")
    parser.add_argument("--table", type=pathlib.Path, default=ROOT / "constraints" / "io_registers.toml")
    parser.add_argument("--markdown", type=pathlib.Path, help="write the full pin list here")
    args = parser.parse_args(argv)

    try:
        expected, limits = load_table(args.table)
        netlist = Netlist(load_json(args.run / "routed.json", "routed design"))
        timing = Timing(load_json(args.run / "report.json", "timing report"))
        rows = []
        for port, info in sorted(netlist.ports.items()):
            for index, bit in enumerate(info["bits"]):
                rows.append(classify(netlist, timing, port, index, bit))
        async_rows = timing.async_paths()
    except CheckError as error:
        print(f"io check: {error}")
        return 1

    failures = check(rows, expected, netlist, limits)
    if args.markdown:
        args.markdown.parent.mkdir(parents=True, exist_ok=True)
        args.markdown.write_text(markdown(rows, expected, async_rows, failures, args.run))

    in_io = sum(1 for row in rows if row["in_io"] and all(row["in_io"].values()))
    print(f"{len(rows)} pins, {in_io} with every side in an I/O cell")
    for (port, name), value in sorted(worst_by_port(rows).items()):
        print(f"  {port:16s} {name:16s} {value:6.2f} ns")
    for start, end, total, first, last in async_rows:
        print(f"  async {start} -> {end}: {total:.2f} ns ({first} -> {last})")
    for failure in failures:
        print(f"FAIL {failure}")
    print("io check: " + ("pass" if not failures else f"{len(failures)} failures"))
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
