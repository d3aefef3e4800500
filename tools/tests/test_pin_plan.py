# Pin plan check on copies of the committed constraints, with and without planted settings
import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tools"))

import check_pin_plan  # noqa: E402

def constraints(tmp_path, edit=None):
    """Copies of both LPF files with one edit."""
    paths = []
    for name in ("adc.lpf", "board.lpf"):
        text = (ROOT / "constraints" / name).read_text()
        if edit:
            text = edit(text)
        path = tmp_path / name
        path.write_text(text)
        paths.append(path)
    return paths


def run(paths):
    if not check_pin_plan.TILEDATA.exists():
        pytest.fail(f"missing {check_pin_plan.TILEDATA}")
    errors, _, _ = check_pin_plan.check((ROOT / "doc" / "interface.rst").read_text(),
                                        (ROOT / "doc" / "pin_plan.rst").read_text(), paths,
                                        check_pin_plan.TILEDATA)
    return errors


def test_inputs_without_pull_pass(tmp_path):
    assert run(constraints(tmp_path)) == []


def test_pull_down_on_an_input_is_caught(tmp_path):
    errors = run(constraints(tmp_path, lambda text: text.replace(
        'IOBUF PORT "usb_rxf_n" IO_TYPE=LVCMOS33 PULLMODE=NONE;', 'IOBUF PORT "usb_rxf_n" IO_TYPE=LVCMOS33;')))
    assert any(error.startswith("usb_rxf_n: 1 of 1 bits get PULLMODE DOWN") for error in errors), errors


def test_missing_reset_pull_up_is_caught(tmp_path):
    errors = run(constraints(tmp_path, lambda text: text.replace("PULLMODE=UP", "PULLMODE=NONE")))
    assert any(error.startswith("reset_n: 1 of 1 bits get PULLMODE NONE") for error in errors), errors


def test_missing_termination_is_caught(tmp_path):
    errors = run(constraints(tmp_path, lambda text: text.replace(
        'IOBUF PORT "adc_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;', 'IOBUF PORT "adc_data[3]" IO_TYPE=LVDS;')))
    assert "adc_data[3]: LVDS input without the 100 ohm termination" in errors, errors


def test_wrong_drive_is_caught(tmp_path):
    errors = run(constraints(tmp_path, lambda text: text.replace(
        'IOBUF PORT "sdram_clk" IO_TYPE=LVCMOS33 DRIVE=8', 'IOBUF PORT "sdram_clk" IO_TYPE=LVCMOS33 DRIVE=4')))
    assert "sdram_clk: settings DRIVE=4 SLEWRATE=FAST, plan DRIVE=8 SLEWRATE=FAST" in errors, errors


def test_wrong_site_is_caught(tmp_path):
    errors = run(constraints(tmp_path, lambda text: text.replace(
        'LOCATE COMP "led[2]" SITE "M18";', 'LOCATE COMP "led[2]" SITE "M19";')))
    assert "led[2]: LOCATE M19, plan M18" in errors, errors
