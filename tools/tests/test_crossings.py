# tools/crossings.py on small routed netlists written here
import json
import subprocess
import sys
from pathlib import Path

TOOL = Path(__file__).resolve().parents[1] / "crossings.py"
SPEED = "/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json"
CLOCK_TO_Q = 0.395
LUT = 0.180

MAP = f"""
speed_file = "{SPEED}"
tolerance_ns = 0.01
table = "TABLE"

[clocks]
clk_a = {{ net = "clk_a", period_ns = 10.0 }}
clk_b = {{ net = "clk_b", period_ns = 12.5 }}

[[row]]
name = "Level"
[[row.rule]]
class = "synchronizer"
launch = '^level_a$'
capture = '^u_level\\.meta$'
"""

TABLE = """Crossings
---------

.. list-table::
   :header-rows: 1

   * - Crossing
     - Bound
   * - Level
     - 10 ns
"""


def flop(name, clock, data, q, port="M"):
    return {name: {"type": "TRELLIS_FF", "loc": [1, 1, 1], "params": {},
                   "ports": {"CLK": ["in", clock], port: ["in", data], "Q": ["out", q]}}}


def design(through_lut=False, extra_raw=False, inverter=False):
    cells, nets = {}, {}
    cells.update(flop("level_a_TRELLIS_FF_Q", "clk_a", "d", "level_a"))
    cells.update(flop("meta_TRELLIS_FF_Q", "clk_b", "level_in", "u_level.meta"))
    cells.update(flop("q_TRELLIS_FF_Q", "clk_b", "u_level.meta", "u_level.q"))
    nets["clk_a"] = {"driver": None, "users": [["level_a_TRELLIS_FF_Q", "CLK", 0.0]], "aliases": []}
    nets["clk_b"] = {"driver": None, "users": [["meta_TRELLIS_FF_Q", "CLK", 0.0],
                                               ["q_TRELLIS_FF_Q", "CLK", 0.0]], "aliases": []}
    nets["d"] = {"driver": None, "users": [["level_a_TRELLIS_FF_Q", "M", 0.0]], "aliases": []}
    nets["u_level.meta"] = {"driver": ["meta_TRELLIS_FF_Q", "Q"],
                            "users": [["q_TRELLIS_FF_Q", "M", 0.3]], "aliases": []}
    nets["u_level.q"] = {"driver": ["q_TRELLIS_FF_Q", "Q"], "users": [], "aliases": []}
    if inverter:
        cells["invert"] = {"type": "TRELLIS_COMB", "loc": [1, 1, 0], "params": {},
                           "ports": {"A": ["in", "level_a"], "F": ["out", "level_in"]}}
        nets["level_a"] = {"driver": ["level_a_TRELLIS_FF_Q", "Q"], "users": [["invert", "A", 0.5]],
                           "aliases": []}
        nets["level_in"] = {"driver": ["invert", "F"], "users": [["meta_TRELLIS_FF_Q", "M", 0.4]],
                            "aliases": []}
    elif through_lut:
        cells["gate"] = {"type": "TRELLIS_COMB", "loc": [1, 1, 0], "params": {},
                         "ports": {"A": ["in", "level_a"], "B": ["in", "d"], "F": ["out", "level_in"]}}
        nets["d"]["users"].append(["gate", "B", 0.2])
        nets["level_a"] = {"driver": ["level_a_TRELLIS_FF_Q", "Q"], "users": [["gate", "A", 0.5]],
                           "aliases": []}
        nets["level_in"] = {"driver": ["gate", "F"], "users": [["meta_TRELLIS_FF_Q", "M", 0.4]],
                            "aliases": []}
    else:
        cells["meta_TRELLIS_FF_Q"]["ports"]["M"] = ["in", "level_a"]
        nets["level_a"] = {"driver": ["level_a_TRELLIS_FF_Q", "Q"],
                           "users": [["meta_TRELLIS_FF_Q", "M", 0.9]], "aliases": []}
    if extra_raw:
        cells.update(flop("raw_TRELLIS_FF_Q", "clk_b", "level_a", "raw_at_b"))
        nets["level_a"]["users"].append(["raw_TRELLIS_FF_Q", "M", 1.7])
        nets["clk_b"]["users"].append(["raw_TRELLIS_FF_Q", "CLK", 0.0])
        nets["raw_at_b"] = {"driver": ["raw_TRELLIS_FF_Q", "Q"], "users": [], "aliases": []}
    return {"cells": cells, "nets": nets}


def report(delay):
    step = {"delay": delay, "type": "routing"}
    return {"critical_paths": [{"from": "posedge clk_a", "to": "posedge clk_b", "path": [step]}]}


def run(tmp_path, capture, nextpnr, crossing_map=MAP, table=TABLE):
    result = tmp_path / "result"
    result.mkdir(exist_ok=True)
    if capture is not None:
        (result / "crossing_capture.json").write_text(json.dumps(capture))
    (result / "report.json").write_text(json.dumps(nextpnr))
    (tmp_path / "table.rst").write_text(table)
    map_path = tmp_path / "crossings.toml"
    map_path.write_text(crossing_map.replace("TABLE", str(tmp_path / "table.rst")))
    done = subprocess.run([sys.executable, str(TOOL), str(result), "--map", str(map_path),
                           "--json", str(tmp_path / "paths.json")],
                          capture_output=True, text=True, timeout=60)
    return done.returncode, done.stdout


def test_synchronized_level_passes(tmp_path):
    code, out = run(tmp_path, design(), report(CLOCK_TO_Q + 0.9))
    assert code == 0, out
    paths = json.loads((tmp_path / "paths.json").read_text())
    assert [(path["row"], path["class"]) for path in paths] == [("Level", "synchronizer")]
    assert abs(paths[0]["delay"] - (CLOCK_TO_Q + 0.9)) < 1e-6


def test_planted_raw_crossing_fails(tmp_path):
    code, out = run(tmp_path, design(extra_raw=True), report(CLOCK_TO_Q + 1.7))
    assert code == 1
    assert "no row for clk_a level_a to clk_b raw_at_b.M" in out


def test_gate_before_synchronizer_fails(tmp_path):
    code, out = run(tmp_path, design(through_lut=True), report(CLOCK_TO_Q + 0.5 + LUT + 0.4))
    assert code == 1
    assert "is not a first stage of a two-flop synchronizer, fed from one register" in out


def test_inverter_before_synchronizer_passes(tmp_path):
    code, out = run(tmp_path, design(inverter=True), report(CLOCK_TO_Q + 0.5 + LUT + 0.4))
    assert code == 0, out


def test_disagreement_with_nextpnr_fails(tmp_path):
    code, out = run(tmp_path, design(), report(CLOCK_TO_Q + 0.95))
    assert code == 1
    assert "worst path clk_a to clk_b" in out


def test_table_and_map_must_agree(tmp_path):
    table = TABLE + "   * - Snapshot RAM\n     - 12.5 ns\n"
    code, out = run(tmp_path, design(), report(CLOCK_TO_Q + 0.9), table=table)
    assert code == 1
    assert "table row 'Snapshot RAM' has no entry in the map" in out


def test_unknown_clock_net_fails(tmp_path):
    capture = design()
    capture["cells"]["q_TRELLIS_FF_Q"]["ports"]["CLK"] = ["in", "clk_b_fabric"]
    capture["nets"]["clk_b_fabric"] = {"driver": None, "users": [["q_TRELLIS_FF_Q", "CLK", 2.5]],
                                       "aliases": []}
    code, out = run(tmp_path, capture, report(CLOCK_TO_Q + 0.9))
    assert code == 1
    assert "clock net clk_b_fabric is in no clock of the map" in out


def test_missing_capture_fails(tmp_path):
    code, out = run(tmp_path, None, report(1.0))
    assert code == 1
    assert "FAIL" in out


def ram_design():
    capture = design()
    capture["cells"]["fifo_ram"] = {
        "type": "TRELLIS_COMB", "loc": [2, 2, 0], "params": {"MODE": "DPRAM"},
        "ports": {"WCK": ["in", "clk_a"], "WD": ["in", "d"], "A": ["in", "u_level.q"],
                  "F": ["out", "ram_out"]}}
    capture["cells"].update(flop("word_TRELLIS_FF_Q", "clk_b", "ram_out", "word_b"))
    capture["nets"]["clk_a"]["users"].append(["fifo_ram", "WCK", 0.0])
    capture["nets"]["clk_b"]["users"].append(["word_TRELLIS_FF_Q", "CLK", 0.0])
    capture["nets"]["d"]["users"].append(["fifo_ram", "WD", 0.1])
    capture["nets"]["u_level.q"]["users"].append(["fifo_ram", "A", 0.3])
    capture["nets"]["ram_out"] = {"driver": ["fifo_ram", "F"], "users": [["word_TRELLIS_FF_Q", "M", 0.2]],
                                  "aliases": []}
    capture["nets"]["word_b"] = {"driver": ["word_TRELLIS_FF_Q", "Q"], "users": [], "aliases": []}
    return capture


def test_ram_read_needs_a_ram_row(tmp_path):
    ram_row = MAP + """
[[row]]
name = "Memory"
[[row.rule]]
class = "CLASS"
launch = '^fifo_ram$'
capture = '^word_b$'
"""
    table = TABLE + "   * - Memory\n     - 12.5 ns\n"
    code, out = run(tmp_path, ram_design(), report(CLOCK_TO_Q + 0.9),
                    crossing_map=ram_row.replace("CLASS", "ram_after_flag"), table=table)
    assert code == 0, out
    paths = json.loads((tmp_path / "paths.json").read_text())
    memory = [path for path in paths if path["kind"] == "memory"]
    assert len(memory) == 1 and abs(memory[0]["delay"] - (0.714 + 0.2)) < 1e-6

    code, out = run(tmp_path, ram_design(), report(CLOCK_TO_Q + 0.9),
                    crossing_map=ram_row.replace("CLASS", "held_word"), table=table)
    assert code == 1
    assert "no row for clk_a fifo_ram to clk_b word_b.M" in out
