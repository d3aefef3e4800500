#!/usr/bin/env python3
"""Clock crossings of a routed result, mapped to the crossing table and bounded"""

import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
ASYNC = "<async>"

FF_INPUTS = {"DI": "DI0", "M": "M0", "CE": "CE", "LSR": "LSR"}
RAM_WRITE_INPUTS = {"WD": "WD0", "WAD0": "WAD0", "WAD1": "WAD1", "WAD2": "WAD2", "WAD3": "WAD3",
                    "WRE": "WRE"}
COMB_INPUTS = ("A", "B", "C", "D", "M", "F1", "FXA", "FXB", "FCI")
IOLOGIC_UNTIMED = {"CLK", "ECLK", "IOLDO", "IOLDOI", "IOLDOD", "IOLTO", "PADDI", "DQSR90", "DQSW",
                   "DQSW270"}
RAMW_ARCS = {("A0", "WADO3"), ("A1", "WDO1"), ("B0", "WADO1"), ("B1", "WDO3"), ("C0", "WADO2"),
             ("C1", "WDO0"), ("D0", "WADO0"), ("D1", "WDO2")}
# Cells that carry no timed path, or only a clock
UNTIMED_TYPES = {"EHXPLLL", "DELAYF", "OSCG"}
# Cells that nextpnr times as asynchronous ends, and those of them that drive a pin
ASYNC_CELLS = {"DTR", "USRMCLK", "SEDGA", "GSR", "JTAGG"}
PIN_CELLS = {"TRELLIS_IO", "USRMCLK"}
ASYNC_ENDPOINTS = {"ECLKSYNCB": ("STOP",), "CLKDIVF": ("RST", "ALIGNWD"), "ECLKBRIDGECS": ("SEL",)}

CLASSES = ("synchronizer", "reset_synchronizer", "gray_pointer", "held_word", "ram_after_flag")
FIRST_STAGE = re.compile(r"(^|\.)meta(\[\d+\])?$")
GENERATED = re.compile(r"_(TRELLIS_FF|TRELLIS_COMB|LUT4|CCU2C|DPRAM)")
RESET_STAGE = re.compile(r"((^|\.)chain(\[\d+\])?|^src:rtl/common/reset_sync\.sv:\d+)$")


class CheckError(Exception):
    pass


# Speed grade file, read as nextpnr's chip database builder reads it
class SpeedGrade:
    def __init__(self, path):
        try:
            data = json.loads(Path(path).read_text())
        except OSError as error:
            raise CheckError(f"speed grade file: {error}")
        self.paths = {}
        self.setup = {}
        for cell, entries in data.items():
            paths, setup = {}, {}
            for entry in entries:
                if entry["type"] == "IOPath":
                    source = entry["from_pin"]
                    source = source[1] if isinstance(source, list) else source
                    paths[(source, entry["to_pin"])] = min(entry["rising"][2], entry["falling"][2]) / 1000
                elif entry["type"] == "SetupHold" and not isinstance(entry["pin"], list):
                    setup.setdefault((entry["clock"][1], entry["pin"]), entry["setup"][2] / 1000)
            self.paths[cell] = paths
            self.setup[cell] = setup

        logic, carry = self.paths["SLOGICB"], self.paths["SCCU2C"]
        self.comb = {}
        for pin in "ABCD":
            self.comb[(pin, "F")] = logic[(pin + "0", "F0")]
            self.comb[(pin, "OFX")] = logic[(pin + "0", "OFX0")]
        self.comb[("M", "OFX")] = logic[("M0", "OFX0")]
        self.comb[("F1", "OFX")] = logic[("A1", "OFX0")] - logic[("A1", "F1")]
        self.comb[("FXA", "OFX")] = logic[("FXA", "OFX1")]
        self.comb[("FXB", "OFX")] = logic[("FXB", "OFX1")]
        self.carry = [{}, {}]
        for half in (0, 1):
            for pin in "ABCD":
                self.carry[half][(pin, "F")] = carry[(f"{pin}{half}", f"F{half}")]
                self.carry[half][(pin, "FCO")] = carry[(f"{pin}{half}", "FCO")]
        self.carry[0][("FCI", "F")] = carry[("FCI", "F0")]
        self.carry[0][("FCI", "FCO")] = carry[("FCI", "FCO")]
        self.carry[1][("FCI", "F")] = carry[("FCI", "F1")] - carry[("FCI", "FCO")]
        self.carry[1][("FCI", "FCO")] = 0.0
        self.clock_to_q = logic[("CLK", "Q0")]
        self.ram_read = self.paths["SDPRAME"][("WCK", "F0")]


def parameter(cell, name, default):
    value = cell["params"].get(name, default).strip()
    if len(value) > 8 and set(value) <= {"0", "1"}:
        return str(int(value, 2))
    return value


# Timing arcs of one cell: clock pins, start points, end points and combinational arcs
class CellTiming:
    def __init__(self):
        self.clocks = {}
        self.starts = []
        self.ends = []
        self.comb = []
        self.memory = []
        self.ram_ports = []


def cell_timing(name, cell, speed):
    kind = cell["type"]
    ports = cell["ports"]
    timing = CellTiming()

    def net(port):
        return ports[port][1] if port in ports else None

    def inputs():
        return [port for port, (direction, _) in ports.items() if direction == "in"]

    def outputs():
        return [port for port, (direction, _) in ports.items() if direction == "out"]

    if kind == "TRELLIS_FF":
        if parameter(cell, "CLKMUX", "CLK") == "INV":
            raise CheckError(f"{name}: inverted clock is not supported")
        if "CLK" not in ports:
            return timing
        timing.clocks["CLK"] = net("CLK")
        if "Q" in ports:
            timing.starts.append(("Q", "CLK", speed.clock_to_q))
        for port, pin in FF_INPUTS.items():
            if port in ports:
                timing.ends.append((port, "CLK", speed.setup["SLOGICB"].get(("CLK", pin), 0.0)))
    elif kind == "TRELLIS_COMB":
        mode = parameter(cell, "MODE", "LOGIC")
        connected = [port for port in ("A", "B", "C", "D", "FCI") if port in ports]
        arcs = speed.comb
        if mode == "CCU2":
            arcs = speed.carry[(cell["loc"][2] >> 2) % 2]
        for source in COMB_INPUTS:
            if source not in ports:
                continue
            for sink in ("F", "FCO", "OFX"):
                if sink in ports and (source, sink) in arcs:
                    if sink == "F" and not connected:
                        continue
                    timing.comb.append((source, sink, arcs[(source, sink)]))
        if mode == "DPRAM" and "WCK" in ports:
            if parameter(cell, "WCKMUX", "WCK") == "INV":
                raise CheckError(f"{name}: inverted RAM write clock is not supported")
            timing.clocks["WCK"] = net("WCK")
            for port, pin in RAM_WRITE_INPUTS.items():
                if port in ports:
                    timing.ends.append((port, "WCK", speed.setup["SDPRAME"].get(("WCK", pin), 0.0)))
            # The memory contents are launched by the write clock. nextpnr has no such arc, so
            # these starts are kept apart from the ones that its report is checked against.
            if "F" in ports:
                timing.memory.append(("F", "WCK", speed.ram_read))
    elif kind == "TRELLIS_RAMW":
        for source, sink in RAMW_ARCS:
            if source in ports and sink in ports:
                timing.comb.append((source, sink, 0.0))
    elif kind == "DP16KD":
        table_name = "DP16KD:REGMODE_A={},REGMODE_B={}".format(parameter(cell, "REGMODE_A", "NOREG"),
                                                              parameter(cell, "REGMODE_B", "NOREG"))
        table_paths, table_setup = speed.paths[table_name], speed.setup[table_name]
        pdp = parameter(cell, "DATA_WIDTH_A", "0") == "36"
        for clock in ("CLKA", "CLKB"):
            if clock in ports:
                if parameter(cell, clock + "MUX", clock) == "INV":
                    raise CheckError(f"{name}: inverted RAM clock is not supported")
                timing.clocks[clock] = net(clock)
        pdp_read = {"OCEB", "CEB"} | {f"ADB{index}" for index in range(5, 14)}
        for port, (direction, _) in ports.items():
            if port in ("CLKA", "CLKB"):
                continue
            half = "CLK" + port.rstrip("0123456789")[-1]
            clock = half
            if pdp:
                clock = "CLKB" if direction == "out" or port in pdp_read else "CLKA"
            if clock not in timing.clocks:
                continue
            if direction == "out":
                timing.starts.append((port, clock, table_paths[(half, port)]))
            else:
                timing.ends.append((port, clock, table_setup.get((half, port), 0.0)))
        # Contents written on one port and read on the other cross inside the block
        if len(set(timing.clocks.values())) > 1:
            if pdp or "WEA" in ports:
                timing.ram_ports.append(("CLKA", "CLKB"))
            if "WEB" in ports and not pdp:
                timing.ram_ports.append(("CLKB", "CLKA"))
    elif kind == "MULT18X18D":
        registers = [parameter(cell, key, "NONE") for key in
                     ("REG_INPUTA_CLK", "REG_INPUTB_CLK", "REG_PIPELINE_CLK", "REG_OUTPUT_CLK")]
        clocks = {net(port) for port in ("CLK0", "CLK1", "CLK2", "CLK3") if port in ports}
        if any(register != "NONE" for register in registers):
            if len(clocks) != 1:
                raise CheckError(f"{name}: a multiplier on {len(clocks)} clocks is not supported")
            regs = "ALL" if all(register != "NONE" for register in registers[:3]) else \
                "INPUT" if registers[0] != "NONE" else "PIPELINE" if registers[2] != "NONE" else "OUTPUT"
            table_paths, table_setup = speed.paths[f"MULT18X18D:REGS={regs}"], \
                speed.setup[f"MULT18X18D:REGS={regs}"]
            clock_port = next(port for port in ("CLK0", "CLK1", "CLK2", "CLK3") if port in ports)
            timing.clocks[clock_port] = net(clock_port)
            clock_to_out = max([value for (source, sink), value in table_paths.items()
                                if source.startswith("CLK")] or [0.0])
            for port in outputs():
                if port.startswith("P"):
                    timing.starts.append((port, clock_port, clock_to_out))
            for port in inputs():
                if port.startswith("CLK"):
                    continue
                group = port if port.startswith("SIGNED") else port.rstrip("0123456789")
                group = {"CE": "CE0", "RST": "RST0"}.get(group, group)
                timing.ends.append((port, clock_port, table_setup.get(("CLK0", group), 0.0)))
        else:
            table = speed.paths["MULT18X18D:REGS=NONE"]
            for source in inputs():
                group = source if source.startswith("SIGNED") else source[0]
                for sink in outputs():
                    if sink.startswith("P") and (group, "P") in table:
                        timing.comb.append((source, sink, table[(group, "P")]))
    elif kind in ("IOLOGIC", "SIOLOGIC"):
        if "CLK" not in ports:
            return timing
        timing.clocks["CLK"] = net("CLK")
        for port, (direction, _) in ports.items():
            if port in IOLOGIC_UNTIMED:
                continue
            if direction == "out":
                timing.starts.append((port, "CLK", 0.5))
            else:
                timing.ends.append((port, "CLK", 0.1))
    elif kind == "TRELLIS_IO":
        if "O" in ports:
            timing.starts.append(("O", None, 0.0))
        for port in ("I", "T"):
            if port in ports:
                timing.ends.append((port, None, 0.0))
    elif kind in ASYNC_CELLS:
        for port, (direction, _) in ports.items():
            if direction == "out":
                timing.starts.append((port, None, 0.0))
            else:
                timing.ends.append((port, None, 0.0))
    elif kind in ("DCCA", "DCSC", "TRELLIS_ECLKBUF", "ECLKSYNCB", "ECLKBRIDGECS", "CLKDIVF"):
        for port in ASYNC_ENDPOINTS.get(kind, ()):
            if port in ports:
                timing.ends.append((port, None, 0.0))
    elif kind not in UNTIMED_TYPES:
        raise CheckError(f"{name}: cell type {kind} is not supported")
    return timing


# Names that identify a cell in the RTL: the nets on its register output with all their
# aliases, the memory name of a RAM, the pin of an I/O cell (pin:), the source line of the
# process that made it (src:) and, for reports only, the cell name (cell:). Yosys builds cell
# names from neighbouring nets, so a cell name can point at the wrong register.
def cell_names(name, cell, nets):
    names = []
    if cell["type"] == "TRELLIS_FF" and "Q" in cell["ports"]:
        net = cell["ports"]["Q"][1]
        names = [net] + nets[net]["aliases"]
    elif cell["type"] in ("DP16KD", "TRELLIS_COMB"):
        names = [re.sub(r"(\.\d+\.\d+)?(\$DPRAM_COMB\d)?$", "", name)]
    elif cell["type"] in ("IOLOGIC", "SIOLOGIC", "TRELLIS_IO"):
        names = ["pin:" + re.sub(r"\$tr_io(\$IOL)?$", "", name)]
    source = cell.get("src", "").split("|")[0]
    if source and "/share/yosys/" not in source:
        names.append("src:" + re.sub(r"\.\d+(-\d+\.\d+)?$", "", source))
    names.append("cell:" + name)
    return names


# The most readable of a cell's names, for reports
def display(names):
    for name in names:
        if not name.startswith(("pin:", "src:", "cell:")) and not GENERATED.search(name):
            return name
    return next((name for name in names if name.startswith(("pin:", "src:"))), names[-1])


class Design:
    def __init__(self, capture, speed, clock_nets):
        self.cells = capture["cells"]
        self.nets = capture["nets"]
        self.clock_nets = clock_nets
        self.timing = {}
        self.route = {}
        self.unknown_clocks = defaultdict(list)
        for net_name, net in self.nets.items():
            for cell, port, delay in net["users"]:
                self.route[(net_name, cell, port)] = delay
        for name, cell in self.cells.items():
            timing = cell_timing(name, cell, speed)
            self.timing[name] = timing
            for clock_port, clock_net in timing.clocks.items():
                if clock_net not in clock_nets:
                    self.unknown_clocks[clock_net].append(f"{name}.{clock_port}")
        self.arrivals = {}

    def domain(self, cell, clock_port):
        if clock_port is None:
            return ASYNC
        return self.clock_nets.get(self.timing[cell].clocks[clock_port], "unknown")

    # Latest arrival at a net's driver, per launching clock and kind (register or memory)
    def arrival(self, net_name):
        if net_name in self.arrivals:
            return self.arrivals[net_name]
        stack = [net_name]
        while stack:
            current = stack[-1]
            if current in self.arrivals:
                stack.pop()
                continue
            driver = self.nets[current]["driver"] if current in self.nets else None
            if driver is None:
                self.arrivals[current] = {}
                stack.pop()
                continue
            cell, port = driver
            timing = self.timing[cell]
            pending = [self.cells[cell]["ports"][source][1] for source, sink, _ in timing.comb
                       if sink == port and self.cells[cell]["ports"][source][1] not in self.arrivals]
            if pending:
                stack.extend(pending)
                continue
            result = {}
            for start_port, clock_port, delay in timing.starts:
                if start_port == port:
                    key = (self.domain(cell, clock_port), "register")
                    result[key] = max(result.get(key, 0.0), delay)
            for start_port, clock_port, delay in timing.memory:
                if start_port == port:
                    key = (self.domain(cell, clock_port), "memory")
                    result[key] = max(result.get(key, 0.0), delay)
            for source, sink, delay in timing.comb:
                if sink != port:
                    continue
                source_net = self.cells[cell]["ports"][source][1]
                route = self.route.get((source_net, cell, source), 0.0)
                for key, time in self.arrivals[source_net].items():
                    result[key] = max(result.get(key, float("-inf")), time + route + delay)
            self.arrivals[current] = result
            stack.pop()
        return self.arrivals[net_name]

    # Every launching cell behind one end point, with its worst delay to it
    def launches(self, end_cell, end_port, setup, foreign):
        net_name = self.cells[end_cell]["ports"][end_port][1]
        best = {}
        found = {}
        work = [(net_name, self.route.get((net_name, end_cell, end_port), 0.0) + setup, 0)]
        while work:
            current, tail, depth = work.pop()
            if best.get(current, float("-inf")) >= tail:
                continue
            best[current] = tail
            driver = self.nets[current]["driver"]
            if driver is None:
                continue
            cell, port = driver
            timing = self.timing[cell]
            for starts, kind in ((timing.starts, "register"), (timing.memory, "memory")):
                for start_port, clock_port, delay in starts:
                    if start_port != port:
                        continue
                    key = (self.domain(cell, clock_port), kind)
                    if key in foreign:
                        total = delay + tail
                        if total > found.get((cell, key), (float("-inf"), 0))[0]:
                            found[(cell, key)] = (total, depth)
            for source, sink, delay in timing.comb:
                if sink != port:
                    continue
                source_net = self.cells[cell]["ports"][source][1]
                if not foreign & set(self.arrival(source_net)):
                    continue
                route = self.route.get((source_net, cell, source), 0.0)
                work.append((source_net, tail + delay + route, depth + 1))
        return found

    # The register behind an end point when only buffers and inverters lie between, else None.
    # A gate with one input cannot glitch, so such a chain is as good as a direct connection.
    def single_source(self, cell, port):
        for _ in range(64):
            net_name = self.cells[cell]["ports"][port][1]
            driver = self.nets[net_name]["driver"]
            if driver is None:
                return None
            cell, port = driver
            timing = self.timing[cell]
            if any(start_port == port for start_port, _, _ in timing.starts):
                return cell
            sources = [source for source, sink, _ in timing.comb if sink == port]
            if len(sources) != 1:
                return None
            port = sources[0]
        return None


def find_paths(design):
    paths = []
    worst = {}
    for cell, timing in design.timing.items():
        for end_port, clock_port, setup in timing.ends:
            capture = design.domain(cell, clock_port)
            net_name = design.cells[cell]["ports"][end_port][1]
            arrivals = design.arrival(net_name)
            route = design.route.get((net_name, cell, end_port), 0.0)
            for (launch, kind), time in arrivals.items():
                if kind == "register":
                    pair = (launch, capture)
                    worst[pair] = max(worst.get(pair, 0.0), time + route + setup)
            foreign = {key for key in arrivals if key[0] != capture}
            if not foreign:
                continue
            for (launch_cell, (launch, kind)), (delay, depth) in design.launches(
                    cell, end_port, setup, foreign).items():
                paths.append({"launch_cell": launch_cell, "launch": launch, "kind": kind,
                              "capture_cell": cell, "capture_port": end_port, "capture": capture,
                              "delay": round(delay, 4), "depth": depth})
        for write_clock, read_clock in timing.ram_ports:
            launch, capture = design.domain(cell, write_clock), design.domain(cell, read_clock)
            if launch != capture:
                paths.append({"launch_cell": cell, "launch": launch, "kind": "memory",
                              "capture_cell": cell, "capture_port": read_clock, "capture": capture,
                              "delay": 0.0, "depth": 0})
    return paths, worst


def report_pairs(report, clock_nets):
    pairs = {}
    for path in report.get("critical_paths", []):
        ends = []
        for event in (path["from"], path["to"]):
            if event == ASYNC:
                ends.append(ASYNC)
                continue
            edge, _, net = event.partition(" ")
            if edge != "posedge":
                raise CheckError(f"report: unsupported clock event {event}")
            ends.append(clock_nets.get(net, net))
        if ends[0] != ends[1]:
            pairs[tuple(ends)] = sum(step["delay"] for step in path["path"])
    return pairs


def table_rows(document):
    text = Path(document).read_text()
    section = re.search(r"^Crossings\n-+\n(.*?)(^\S[^\n]*\n-+\n|\Z)", text, re.S | re.M)
    if not section:
        raise CheckError(f"{document}: no Crossings section")
    table = re.search(r"^\.\. list-table::.*?\n((?:[ \t]+.*\n|\n)+)", section.group(1), re.M)
    if not table:
        raise CheckError(f"{document}: no crossing table in the Crossings section")
    rows = re.findall(r"^\s+\* - (.+)$", table.group(1), re.M)
    return rows[1:]


def classify(path, rule, names, design):
    kind = rule["class"]
    capture_names = names[path["capture_cell"]]
    data_pin = path["capture_port"] in ("DI", "M")
    if kind in ("synchronizer", "gray_pointer"):
        direct = design.single_source(path["capture_cell"], path["capture_port"]) == path["launch_cell"]
        ok = data_pin and direct and any(FIRST_STAGE.search(n) for n in capture_names)
        return ok, "first stage of a two-flop synchronizer, fed from one register with no gate between"
    if kind == "reset_synchronizer":
        ok = path["capture_port"] == "LSR" and any(RESET_STAGE.search(n) for n in capture_names)
        return ok, "asynchronous reset of a reset synchronizer"
    if kind == "held_word":
        return path["kind"] == "register", "word held by its protocol"
    if kind == "ram_after_flag":
        return path["kind"] == "memory", "RAM contents read after a synchronized flag or pointer"
    raise CheckError(f"map: unknown class {kind}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("result", nargs="?", default="build/full/seed3",
                        help="folder of a flow/pnr.sh run")
    parser.add_argument("--map", default=str(ROOT / "flow" / "crossings.toml"))
    parser.add_argument("--markdown", help="write the rows and the check against nextpnr here")
    parser.add_argument("--json", help="write every crossing path here")
    args = parser.parse_args()

    failures = []
    try:
        crossing_map = tomllib.loads(Path(args.map).read_text())
        result = Path(args.result)
        capture = json.loads((result / "crossing_capture.json").read_text())
        report = json.loads((result / "report.json").read_text())
        speed = SpeedGrade(crossing_map["speed_file"])
        clocks = crossing_map["clocks"]
        clock_nets = {clock["net"]: name for name, clock in clocks.items()}
        design = Design(capture, speed, clock_nets)
        paths, worst = find_paths(design)
        nextpnr = report_pairs(report, clock_nets)
    except (OSError, KeyError, ValueError, CheckError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL: {type(error).__name__}: {error}")
        return 1

    for net, pins in sorted(design.unknown_clocks.items()):
        failures.append(f"clock net {net} is in no clock of the map ({len(pins)} pins, {pins[0]})")

    # Rows of the table against the rows of the map
    rows = crossing_map.get("row", [])
    row_names = [row["name"] for row in rows]
    if "table" in crossing_map:
        try:
            table = table_rows(ROOT / crossing_map["table"])
        except (OSError, CheckError) as error:
            print(f"FAIL: {error}")
            return 1
        for name in table:
            if name not in row_names:
                failures.append(f"table row '{name}' has no entry in the map")
        for name in row_names:
            if name not in table:
                failures.append(f"map row '{name}' is not in the table")

    # Worst path per clock pair against nextpnr's critical paths
    tolerance = crossing_map.get("tolerance_ns", 0.01)
    validation = []
    for pair in sorted(set(nextpnr) | {pair for pair in worst if pair[0] != pair[1]}):
        ours, theirs = worst.get(pair), nextpnr.get(pair)
        agree = ours is not None and theirs is not None and abs(ours - theirs) <= tolerance
        validation.append((pair, ours, theirs, agree))
        if not agree:
            failures.append(f"worst path {pair[0]} to {pair[1]}: ours {ours}, nextpnr {theirs}")

    # Every path between two clocks to one row
    names = {}
    for path in paths:
        for cell in (path["launch_cell"], path["capture_cell"]):
            if cell not in names:
                names[cell] = cell_names(cell, design.cells[cell], design.nets)
    rules = []
    for row in rows:
        for rule in row.get("rule", []):
            if rule["class"] not in CLASSES:
                failures.append(f"map row '{row['name']}': unknown class {rule['class']}")
                continue
            exclude = re.compile(rule["exclude_capture"]) if "exclude_capture" in rule else None
            rules.append((row["name"], rule, re.compile(rule["launch"]), re.compile(rule["capture"]),
                          exclude))
    async_rules = [(re.compile(entry["capture"]), entry) for entry in crossing_map.get("async", [])]

    per_row = {name: {"paths": 0, "worst": None, "classes": defaultdict(int)} for name in row_names}
    clock_crossings = [path for path in paths if ASYNC not in (path["launch"], path["capture"])]
    for path in paths:
        if path["launch"] == ASYNC or path["capture"] != ASYNC:
            continue
        cell = design.cells[path["capture_cell"]]
        if cell["type"] not in PIN_CELLS and not any(
                pattern.search(path["capture_cell"]) for pattern, _ in async_rules):
            failures.append(f"asynchronous end point {path['capture_cell']}.{path['capture_port']} "
                            f"from {path['launch']} is neither a pin nor listed in the map")
    unmapped = 0
    for path in clock_crossings:
        # Cell names are shown in reports but never matched, as they can name the wrong register
        launch_names = [name for name in names[path["launch_cell"]] if not name.startswith("cell:")]
        capture_names = [name for name in names[path["capture_cell"]] if not name.startswith("cell:")]
        matches = [(row, rule) for row, rule, launch, capture, exclude in rules
                   if (rule["class"] == "ram_after_flag") == (path["kind"] == "memory")
                   and path["launch"] in rule.get("from", [path["launch"]])
                   and path["capture"] in rule.get("to", [path["capture"]])
                   and any(launch.search(n) for n in launch_names)
                   and any(capture.search(n) for n in capture_names)
                   and not (exclude and any(exclude.search(n) for n in capture_names))]
        where = (f"{path['launch']} {display(names[path['launch_cell']])} to {path['capture']} "
                 f"{display(names[path['capture_cell']])}.{path['capture_port']} ({path['delay']:.2f} ns)")
        if not matches:
            unmapped += 1
            failures.append(f"no row for {where}")
            path["row"] = None
            continue
        # Yosys merges equal flops, so one synchronizer can serve two structures of one kind
        if len({rule["class"] for _, rule in matches}) > 1:
            failures.append(f"rows of different kinds for {where}: {sorted({row for row, _ in matches})}")
        row, rule = matches[0]
        path["row"] = row
        path["also"] = sorted({other for other, _ in matches} - {row})
        ok, meaning = classify(path, rule, names, design)
        path["class"] = rule["class"]
        if not ok:
            failures.append(f"row '{row}': {where} is not a {meaning}")
        if path["launch"] not in clocks or path["capture"] not in clocks:
            continue
        bound = min(clocks[path["launch"]]["period_ns"], clocks[path["capture"]]["period_ns"])
        path["bound"] = bound
        if path["delay"] > bound:
            failures.append(f"row '{row}': {where} exceeds its bound of {bound} ns")
        entry = per_row[row]
        entry["paths"] += 1
        entry["classes"][rule["class"]] += 1
        # A row's worst path is the one with the least margin, as its clocks may differ
        if entry["worst"] is None or bound - path["delay"] < entry["worst"]["bound"] - entry["worst"]["delay"]:
            entry["worst"] = path

    for name, entry in per_row.items():
        if entry["paths"] == 0 and not next(row for row in rows if row["name"] == name).get("no_paths"):
            failures.append(f"row '{name}' has no routed path")

    # Results
    lines = ["| Crossing | Paths | Worst routed ns | Bound ns | Worst path |", "|---|---|---|---|---|"]
    for name in row_names:
        entry = per_row[name]
        worst_path = entry["worst"]
        if worst_path is None:
            lines.append(f"| {name} | 0 | | | |")
            continue
        lines.append(f"| {name} | {entry['paths']} | {worst_path['delay']:.2f} | {worst_path['bound']:g} | "
                     f"{display(names[worst_path['launch_cell']])} to "
                     f"{display(names[worst_path['capture_cell']])}.{worst_path['capture_port']} |")
    lines += ["", "| Launch | Capture | Ours ns | nextpnr ns | Agree |", "|---|---|---|---|---|"]
    for (launch, capture), ours, theirs, agree in validation:
        ours_text = f"{ours:.3f}" if ours is not None else "none"
        theirs_text = f"{theirs:.3f}" if theirs is not None else "none"
        lines.append(f"| {launch} | {capture} | {ours_text} | {theirs_text} | {'yes' if agree else 'NO'} |")
    io_paths = len(paths) - len(clock_crossings)
    lines += ["", f"{len(clock_crossings)} paths between two clocks, {unmapped} without a row, "
              f"{io_paths} to or from pins and clock controls, tolerance {tolerance} ns."]
    print("\n".join(lines))
    if args.markdown:
        Path(args.markdown).write_text("\n".join(lines) + "\n")
    if args.json:
        for path in paths:
            path["launch_names"] = names.get(path["launch_cell"], [])
            path["capture_names"] = names.get(path["capture_cell"], [])
        Path(args.json).write_text(json.dumps(paths, indent=1))

    # Paths that differ only in bit index and delay are listed once, with their count and worst delay
    groups = {}
    for failure in failures:
        key = re.sub(r" \((\d+\.\d+) ns\)", "", re.sub(r"\[\d+\]", "[*]", failure))
        delay = re.search(r"\((\d+\.\d+) ns\)", failure)
        count, worst = groups.get(key, (0, None))
        if delay and (worst is None or float(delay.group(1)) > worst):
            worst = float(delay.group(1))
        groups[key] = (count + 1, worst)
    for key, (count, worst) in groups.items():
        extra = f" ({count} paths, worst {worst:.2f} ns)" if count > 1 and worst is not None else \
            f" ({worst:.2f} ns)" if worst is not None else ""
        print(f"FAIL: {key}{extra}")
    print(f"crossings: {'FAIL' if failures else 'pass'} ({len(failures)} failures)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
