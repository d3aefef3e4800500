# tools/io_registers.py on a small routed design with one pin of each kind
import json
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
TOOL = ROOT / "tools" / "io_registers.py"
TABLE = ROOT / "constraints" / "io_registers.toml"
TOP = ROOT / "rtl" / "top" / "lawu_cdr_top.sv"

IO_PINS = {"O": "output", "I": "input", "T": "input", "B": "inout", "IOLDO": "input", "IOLTO": "input"}
LOGIC_PINS = {"PADDI": "input", "INFF": "output", "TXDATA0": "input", "TSDATA0": "input",
              "IOLDO": "output", "IOLTO": "output", "CLK": "input"}


def pad(site, bits):
    return {"type": "TRELLIS_IO", "parameters": {}, "attributes": {"LOC": site},
            "port_directions": IO_PINS, "connections": {pin: bits.get(pin, []) for pin in IO_PINS}}


def iologic(mode, bits, **params):
    params["MODE"] = mode
    return {"type": "SIOLOGIC", "parameters": params, "attributes": {},
            "port_directions": LOGIC_PINS, "connections": {pin: bits.get(pin, []) for pin in LOGIC_PINS}}


def flop(d, q):
    return {"type": "TRELLIS_FF", "parameters": {}, "attributes": {},
            "port_directions": {"M": "input", "Q": "output", "CLK": "input"},
            "connections": {"M": [d] if d else [], "Q": [q] if q else [], "CLK": [90]}}


def design():
    """Ports: data_in (I/O register), data_out (I/O register), bus (I/O register both ways and
    enable), flag_in (fabric flop), flag_out (fabric flop), clock_in (PLL)."""
    cells = {
        "data_in$tr_io": pad("A1", {"B": [1], "O": [10]}),
        "data_in$IOL": iologic("IREG_OREG", {"PADDI": [10], "INFF": [11]}, **{"FF.INREGMODE": "FF"}),
        "data_out$tr_io": pad("A2", {"B": [2], "IOLDO": [20]}),
        "data_out$IOL": iologic("IREG_OREG", {"TXDATA0": [21], "IOLDO": [20]}, **{"OUTREG.OUTREGMODE": "FF"}),
        "bus$tr_io": pad("A3", {"B": [3], "O": [30], "IOLDO": [31], "IOLTO": [32]}),
        "bus$IOL": iologic("IREG_OREG", {"PADDI": [30], "INFF": [33], "IOLDO": [31], "IOLTO": [32],
                                         "TXDATA0": [34], "TSDATA0": [35]},
                           **{"FF.INREGMODE": "FF", "OUTREG.OUTREGMODE": "FF", "TSREG.OUTREGMODE": "FF"}),
        "flag_in$tr_io": pad("B1", {"B": [4], "O": [40]}),
        "flag_in_ff": flop(40, 41),
        "flag_out$tr_io": pad("B2", {"B": [5], "I": [50]}),
        "flag_out_ff": flop(51, 50),
        "clock_in$tr_io": pad("B3", {"B": [6], "O": [60]}),
        "pll": {"type": "EHXPLLL", "parameters": {}, "attributes": {},
                "port_directions": {"CLKI": "input", "CLKOP": "output"}, "connections": {"CLKI": [60], "CLKOP": [90]}},
    }
    ports = {"data_in": ("input", [1]), "data_out": ("output", [2]), "bus": ("inout", [3]),
             "flag_in": ("input", [4]), "flag_out": ("output", [5]), "clock_in": ("input", [6])}
    return {"modules": {"top": {"ports": {name: {"direction": d, "bits": b} for name, (d, b) in ports.items()},
                                "cells": cells, "netnames": {"n50": {"bits": [50]}}}}}


def report():
    return {"critical_paths": [
                {"from": "<async>", "to": "posedge clk", "path": [
                    {"type": "source", "delay": 0.0, "from": {"cell": "flag_in$tr_io", "port": "O"},
                     "to": {"cell": "flag_in$tr_io", "port": "O"}},
                    {"type": "routing", "delay": 2.5, "from": {"cell": "flag_in$tr_io", "port": "O"},
                     "to": {"cell": "flag_in_ff", "port": "M"}}]}],
            "detailed_net_timings": [
                {"net": "flag_in", "driver": "flag_in$tr_io", "port": "O", "event": "<async>",
                 "endpoints": [{"cell": "flag_in_ff", "port": "M", "event": "posedge clk", "delay": [2.5, 2.5]}]},
                {"net": "flag_out", "driver": "flag_out_ff", "port": "Q", "event": "posedge clk",
                 "endpoints": [{"cell": "flag_out$tr_io", "port": "I", "event": "<async>", "delay": [3.0, 3.1]}]}]}


TABLE_TEXT = """
[[port]]
name = "data_in"
budget = "test"
placement = "io"

[[port]]
name = "data_out"
budget = "test"
placement = "io"

[[port]]
name = "bus"
budget = "test"
placement = "io"

[[port]]
name = "flag_in"
budget = "test"
placement = "{flag_in}"

[[port]]
name = "flag_out"
budget = "test"
placement = "fabric"

[[port]]
name = "clock_in"
budget = "test"
placement = "clock"
"""


def run(tmp_path, routed=None, timing=None, table=None):
    run_dir = tmp_path / "run"
    run_dir.mkdir(exist_ok=True)
    if routed is not False:
        (run_dir / "routed.json").write_text(json.dumps(routed or design()))
    if timing is not False:
        (run_dir / "report.json").write_text(json.dumps(timing or report()))
    table_path = tmp_path / "table.toml"
    table_path.write_text(table or TABLE_TEXT.format(flag_in="fabric"))
    return subprocess.run([sys.executable, str(TOOL), str(run_dir), "--table", str(table_path),
                           "--markdown", str(tmp_path / "pins.md")], capture_output=True, text=True)


def test_good_design_passes(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "6 pins, 3 with every side in an I/O cell" in result.stdout
    assert "flag_in          pin to register    2.50 ns" in result.stdout
    assert "flag_out         clock to pin       3.10 ns" in result.stdout
    pins = (tmp_path / "pins.md").read_text()
    assert "| bus | inout | A3 | I/O cell IREG | I/O cell OREG | I/O cell TSREG |  | test | io |" in pins


def test_fabric_flop_claimed_in_io_cell_fails(tmp_path):
    result = run(tmp_path, table=TABLE_TEXT.format(flag_in="io"))
    assert result.returncode == 1
    assert "FAIL flag_in: test assumes a register in the I/O cell, found input fabric flop" in result.stdout


def test_enable_outside_io_cell_fails(tmp_path):
    routed = design()
    cells = routed["modules"]["top"]["cells"]
    cells["bus$IOL"]["parameters"]["TSREG.OUTREGMODE"] = "NONE"
    result = run(tmp_path, routed=routed)
    assert result.returncode == 1
    assert "FAIL bus: test assumes a register in the I/O cell, found enable unconnected" in result.stdout


def test_io_on_listed_sides_only(tmp_path):
    routed = design()
    cells = routed["modules"]["top"]["cells"]
    cells["bus$IOL"]["parameters"]["TSREG.OUTREGMODE"] = "NONE"
    cells["bus$IOL"]["connections"]["IOLTO"] = []
    cells["bus$tr_io"]["connections"]["IOLTO"] = []
    cells["bus$tr_io"]["connections"]["T"] = [37]
    cells["bus_enable_ff"] = flop(36, 37)
    timing = report()
    timing["detailed_net_timings"].append(
        {"net": "bus_enable", "driver": "bus_enable_ff", "port": "Q", "event": "posedge clk",
         "endpoints": [{"cell": "bus$tr_io", "port": "T", "event": "<async>", "delay": [1.0, 1.2]}]})
    table = TABLE_TEXT.format(flag_in="fabric").replace(
        'name = "bus"\nbudget = "test"\nplacement = "io"',
        'name = "bus"\nbudget = "test"\nplacement = "io"\nsides = ["input", "output"]')
    result = run(tmp_path, routed=routed, timing=timing, table=table)
    assert result.returncode == 0, result.stdout
    assert "bus              clock to enable    1.20 ns" in result.stdout

    table = table.replace('name = "data_in"\nbudget = "test"\nplacement = "io"',
                          'name = "data_in"\nbudget = "test"\nplacement = "io"\nsides = ["output"]')
    result = run(tmp_path, routed=routed, timing=timing, table=table)
    assert result.returncode == 1
    assert "FAIL data_in: the table asks for its output side, which the pin does not have" in result.stdout


def test_undriven_output_fails(tmp_path):
    routed = design()
    del routed["modules"]["top"]["cells"]["flag_out_ff"]
    result = run(tmp_path, routed=routed)
    assert result.returncode == 1
    assert "FAIL flag_out: output undriven, so the pin level is undefined" in result.stdout


def test_missing_figure_fails(tmp_path):
    timing = report()
    timing["detailed_net_timings"] = timing["detailed_net_timings"][:1]
    result = run(tmp_path, timing=timing)
    assert result.returncode == 1
    assert "FAIL flag_out: test needs the routed clock to pin figure" in result.stdout


def test_port_without_table_entry_fails(tmp_path):
    table = TABLE_TEXT.format(flag_in="fabric").replace('name = "clock_in"', 'name = "clock_elsewhere"')
    result = run(tmp_path, table=table)
    assert result.returncode == 1
    assert "port clock_in has no entry in the placement table" in result.stdout
    assert "table port clock_elsewhere is not a port of the routed design" in result.stdout


def test_missing_inputs_fail(tmp_path):
    result = run(tmp_path, timing=False)
    assert result.returncode == 1
    assert "missing timing report" in result.stdout

    timing = report()
    del timing["detailed_net_timings"]
    result = run(tmp_path, timing=timing)
    assert result.returncode == 1
    assert "no detailed_net_timings section" in result.stdout


def test_table_covers_every_top_port():
    import tomllib
    entries = tomllib.loads(TABLE.read_text())["port"]
    names = [entry["name"] for entry in entries]
    declared = re.findall(r"^\s*(?:input|output|inout)\s+(?:logic|wire)\s*(?:\[[^\]]+\])?\s*(\w+)",
                          TOP.read_text(), flags=re.MULTILINE)
    assert declared, "no ports found in the top level"
    assert sorted(names) == sorted(declared)


def limited_table(limit):
    return TABLE_TEXT.format(flag_in="fabric").replace(
        'name = "flag_out"\nbudget = "test"\nplacement = "fabric"',
        f'name = "flag_out"\nbudget = "test"\nplacement = "fabric"\nlimit_ns = {{ "clock to pin" = {limit} }}')


def test_figure_within_limit_passes(tmp_path):
    result = run(tmp_path, table=limited_table("3.10"))
    assert result.returncode == 0, result.stdout


def test_figure_over_limit_fails(tmp_path):
    result = run(tmp_path, table=limited_table("3.05"))
    assert result.returncode == 1
    assert "FAIL flag_out: test allows 3.05 ns clock to pin, routed 3.10 ns" in result.stdout


def test_limit_without_figure_fails(tmp_path):
    timing = report()
    timing["detailed_net_timings"] = timing["detailed_net_timings"][:1]
    result = run(tmp_path, timing=timing, table=limited_table("3.10"))
    assert result.returncode == 1
    assert "FAIL flag_out: test limits the routed clock to pin figure, none in the report" in result.stdout


def test_bad_limit_entry_fails(tmp_path):
    table = limited_table("3.10").replace('"clock to pin" = 3.10', '"clock to pad" = 3.10')
    result = run(tmp_path, table=table)
    assert result.returncode == 1
    assert "bad limit_ns" in result.stdout
