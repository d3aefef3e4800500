# tools/netlist_drivers.py on small netlists, good and bad
import copy
import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
TOOL = ROOT / "tools" / "netlist_drivers.py"

FF = {"type": "TRELLIS_FF", "port_directions": {"CLK": "input", "DI": "input", "Q": "output"}}
LUT = {"type": "LUT4", "port_directions": {"A": "input", "Z": "output"}}

GOOD = {"modules": {"lawu_cdr_top": {
    "ports": {"clk": {"direction": "input", "bits": [2]},
              "d": {"direction": "input", "bits": [3]},
              "q": {"direction": "output", "bits": [5]},
              "dq": {"direction": "inout", "bits": [6]}},
    "cells": {"u_copy": dict(FF, connections={"CLK": [2], "DI": [3], "Q": [4]}),
              "u_lut": dict(LUT, connections={"A": [4], "Z": [5]}),
              "u_pad": {"type": "BB", "port_directions": {"B": "inout"}, "connections": {"B": [6]}}},
    "netnames": {"run": {"bits": [4]}, "alias": {"bits": [9]}}}}}


def run(tmp_path, netlist, cells="u_copy TRELLIS_FF Q\n"):
    (tmp_path / "n.json").write_text(json.dumps(netlist))
    (tmp_path / "cells.txt").write_text(cells)
    return subprocess.run([sys.executable, str(TOOL), str(tmp_path / "n.json"), "--cells",
                           str(tmp_path / "cells.txt")], capture_output=True, text=True)


def test_good_netlist_passes(tmp_path):
    result = run(tmp_path, GOOD)
    assert result.returncode == 0, result.stdout
    assert "netlist drivers: pass" in result.stdout


def test_read_bit_without_driver_fails(tmp_path):
    bad = copy.deepcopy(GOOD)
    bad["modules"]["lawu_cdr_top"]["cells"]["u_lut"]["connections"]["A"] = [7]
    result = run(tmp_path, bad)
    assert result.returncode == 1 and "is read but has no driver" in result.stdout


def test_two_drivers_fail(tmp_path):
    bad = copy.deepcopy(GOOD)
    bad["modules"]["lawu_cdr_top"]["cells"]["u_lut"]["connections"]["Z"] = [4]
    result = run(tmp_path, bad)
    assert result.returncode == 1 and "has 2 drivers" in result.stdout


def test_merged_copy_fails(tmp_path):
    result = run(tmp_path, GOOD, "u_copy TRELLIS_FF Q\nu_copy_1 TRELLIS_FF Q\n")
    assert result.returncode == 1 and "u_copy_1 is not in the netlist" in result.stdout


def test_copy_without_load_fails(tmp_path):
    bad = copy.deepcopy(GOOD)
    bad["modules"]["lawu_cdr_top"]["cells"]["u_lut"]["connections"]["A"] = [3]
    result = run(tmp_path, bad)
    assert result.returncode == 1 and "has no load on Q" in result.stdout


def test_wrong_type_and_unreadable_list_fail(tmp_path):
    assert "not a LUT4" in run(tmp_path, GOOD, "u_copy LUT4 Q\n").stdout
    assert run(tmp_path, GOOD, "u_copy TRELLIS_FF\n").returncode == 1
    assert run(tmp_path, GOOD, "# nothing\n").returncode == 1
