# tools/floorplan.py on a small routed design
import json
import subprocess
import sys
from pathlib import Path

TOOL = Path(__file__).resolve().parents[1] / "floorplan.py"


def cell(cell_type, bel, connections=None, directions=None):
    attributes = {"NEXTPNR_BEL": bel} if bel else {}
    return {"type": cell_type, "attributes": attributes, "connections": connections or {},
            "port_directions": directions or {}}


def design():
    out, into = {"Q": "output", "DI": "input", "CLK": "input"}, {"A": "input", "Z": "output"}
    cells = {
        "u_loop.sum$CCU2_COMB0": cell("TRELLIS_COMB", "X10/Y20/SLICEA", {"A": [1], "Z": [2]}, into),
        "u_loop.state": cell("TRELLIS_FF", "X14/Y24/SLICEA", {"DI": [2], "Q": [1], "CLK": [9]}, out),
        "$nextpnr_CCU2C_5$CCU2_COMB0": cell("TRELLIS_COMB", "X12/Y22/SLICEB", {"A": [7], "Z": [2]}, into),
        "u_lanes.g_lane[3].u_lane.level": cell("TRELLIS_COMB", "X30/Y40/SLICEA"),
        "u_lanes.g_lane[12].u_lane.level": cell("TRELLIS_COMB", "X50/Y60/SLICEA"),
        "u_lanes.g_slot[1].u_slot.pick": cell("TRELLIS_FF", "X60/Y40/SLICEC"),
        "u_lanes.g_unit[7].u_unit.product": cell("MULT18X18D", "X40/Y34/MULT18_0"),
        "u_lanes.window_q": cell("TRELLIS_FF", "X20/Y50/SLICED"),
        "u_capture.right_side.word": cell("TRELLIS_FF", "X70/Y12/SLICEA"),
        "u_hist.bank.mem": cell("DP16KD", "X50/Y70/EBR0"),
        "u_host.rx_q": cell("TRELLIS_FF", "X120/Y80/SLICEA", {"DI": [5], "Q": [6], "CLK": [9]}, out),
        "usb_data[0]$tr_io": cell("TRELLIS_IO", "X126/Y80/PIOA", {"O": [5]}, {"O": "output"}),
        "sdram_cke$tr_io": cell("TRELLIS_IO", "X78/Y0/PIOA", {"I": [8]}, {"I": "input"}),
        "$gbuf$clk_sample": cell("DCCA", "X3/Y46/LDCC4", {"CLKO": [9]}, {"CLKO": "output"}),
        "u_sdram.dq_q": cell("TRELLIS_FF", "X80/Y2/SLICEA", {"Q": [20]}, {"Q": "output"}),
        "sdram_dq[0]$tr_io$IOL": cell("SIOLOGIC", "X80/Y0/IOLOGICA", {"TXDATA0": [20], "CLK": [9], "IOLDO": [21]},
                                      {"TXDATA0": "input", "CLK": "input", "IOLDO": "output"}),
        "sdram_dq[0]$tr_io": cell("TRELLIS_IO", "X80/Y0/PIOA", {"IOLDO": [21]}, {"IOLDO": "input"}),
    }
    return {"modules": {"top": {"cells": cells}}}


def run(tmp_path, data, *options):
    folder = tmp_path / "seed3"
    folder.mkdir(exist_ok=True)
    (folder / "routed.json").write_text(json.dumps(data))
    return subprocess.run([sys.executable, str(TOOL), str(folder), *options], capture_output=True, text=True)


def row(output, unit):
    for line in output.splitlines():
        fields = [field.strip() for field in line.strip("|").split("|")]
        if fields[0] == unit:
            return fields
    raise AssertionError(f"no row for {unit} in\n{output}")


def test_figures(tmp_path):
    result = run(tmp_path, design())
    assert result.returncode == 0, result.stdout
    loop = row(result.stdout, "u_loop")
    assert loop[2:8] == ["2", "1", "0", "0", "0", "0"]
    assert loop[8:15] == ["10..14", "20..24", "10..14", "20..24", "12, 22", "4%", "4%"]
    assert row(result.stdout, "u_lanes: lane levels and decisions")[8:10] == ["30..50", "40..60"]
    assert row(result.stdout, "u_lanes: lane levels and decisions")[13] == "17%"
    assert row(result.stdout, "u_lanes: interval units")[6] == "1"
    assert row(result.stdout, "u_lanes: slots")[3] == "1"
    assert row(result.stdout, "u_lanes: window, boundaries and look-ahead")[3] == "1"
    assert row(result.stdout, "u_capture: right side")[3] == "1"
    assert row(result.stdout, "u_host")[7] == "1"
    assert row(result.stdout, "(pins tied to a constant)")[7:9] == ["1", "no fabric cell"]
    assert row(result.stdout, "(global clock buffers)")[7] == "1"
    assert row(result.stdout, "u_sdram")[2:8] == ["0", "1", "0", "0", "0", "2"]
    assert "17 cells, 4 of them given a unit by their neighbours" in result.stdout


def test_lane_array_listed_first(tmp_path):
    lines = [line for line in run(tmp_path, design()).stdout.splitlines() if line.startswith("| u_")]
    assert lines[0].startswith("| u_lanes: ")
    assert all(line.startswith("| u_lanes: ") for line in lines[:4])


def test_update_rewrites_only_the_section(tmp_path):
    document = tmp_path / "floorplan.rst"
    document.write_text("Floorplan\n=========\n\nBefore.\n\n.. floorplan figures begin\n\nold\n\n"
                        ".. floorplan figures end\n\nAfter.\n")
    result = run(tmp_path, design(), "--run", "commit abc1234, seed 3", "--picture", "placement.png",
                 "--update", str(document))
    assert result.returncode == 0, result.stdout
    text = document.read_text()
    assert text.startswith("Floorplan\n=========\n\nBefore.\n\n.. floorplan figures begin")
    assert text.endswith(".. floorplan figures end\n\nAfter.\n")
    assert "old" not in text
    assert "routed result of commit abc1234, seed 3" in text
    assert ".. figure:: placement.png" in text
    assert "   * - u_loop\n     - " in text

    # the section must be valid reStructuredText, docutils being part of the docs check
    check = subprocess.run([sys.executable, "-m", "docutils", "--halt=warning", str(document), "/dev/null"],
                           capture_output=True, text=True)
    assert check.returncode == 0, check.stderr


def test_update_needs_markers_and_run(tmp_path):
    document = tmp_path / "floorplan.rst"
    document.write_text("Floorplan\n=========\n")
    result = run(tmp_path, design(), "--run", "commit abc1234, seed 3", "--update", str(document))
    assert result.returncode == 1 and "lacks the lines" in result.stdout
    result = run(tmp_path, design(), "--update", str(document))
    assert result.returncode == 1 and "needs --run" in result.stdout


def test_missing_or_empty_result_fails(tmp_path):
    result = subprocess.run([sys.executable, str(TOOL), str(tmp_path / "none")], capture_output=True, text=True)
    assert result.returncode == 1 and "missing" in result.stdout
    result = run(tmp_path, {"modules": {"top": {"cells": {}}}})
    assert result.returncode == 1 and "holds no cells" in result.stdout


def test_unplaced_cell_fails(tmp_path):
    data = design()
    data["modules"]["top"]["cells"]["u_loop.state"]["attributes"] = {}
    result = run(tmp_path, data)
    assert result.returncode == 1 and "u_loop.state is not placed" in result.stdout


def test_isolated_fabric_cell_fails(tmp_path):
    data = design()
    data["modules"]["top"]["cells"]["$abc$17"] = cell("TRELLIS_COMB", "X5/Y5/SLICEA", {"A": [40], "Z": [41]},
                                                      {"A": "input", "Z": "output"})
    result = run(tmp_path, data)
    assert result.returncode == 1 and "1 cells left without a unit" in result.stdout
