"""Induction proof on the lock detector: the bad-window count is 0 whenever lock is not held.

That is why clearing the count on a good window while unlocked as well (planted fault 9)
changes nothing. A copy of the detector that also counts bad windows while unlocked must fail the proof, or
the proof shows nothing.
"""

import os
import pathlib
import shutil
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[3]
DETECTOR = ROOT / "rtl" / "lock" / "lock_detector.sv"
SOURCES = [ROOT / "rtl" / "pkg" / "lawu_pkg.sv", ROOT / "rtl" / "common" / "sync2.sv",
           ROOT / "rtl" / "common" / "rise_stretch.sv"]
COUNT_LINE = "        if (!c_good && locked) bad_run <= declare_release ? '0 : bad_run + 8'd1;\n"
ASSERTION = """
  always_comb begin
    if (rst_n && !locked) assert (bad_run == '0);
  end
"""


def build_dir():
    out = pathlib.Path(os.environ.get("UNIT_BUILD_DIR", ROOT / "build" / "unit")) / "lock_proofs"
    out.mkdir(parents=True, exist_ok=True)
    return out


def checked_copy(text):
    end = text.rindex("endmodule")
    return text[:end] + ASSERTION + text[end:]


def prove(out, name, text):
    if shutil.which("yosys") is None:
        pytest.fail("yosys not found")
    path = out / f"{name}.sv"
    path.write_text(text)
    files = " ".join(str(source) for source in SOURCES + [path])
    # async2sync makes the reset synchronous, and the first cycle is held in reset so that the
    # base case starts from the reset state; the outputs are dropped to keep only the cone
    script = (f"read_slang {files} --top lock_detector; prep -top lock_detector; async2sync; "
              f"delete -output o:*; opt_clean -purge; memory_map; opt -fast; "
              f"sat -tempinduct -prove-asserts -set-at 1 rst_n 0 -maxsteps 4")
    log = out / f"{name}.log"
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script],
                            capture_output=True, text=True, timeout=600)
    return result.returncode, log.read_text() if log.exists() else result.stderr


def test_bad_count_zero_while_unlocked():
    out = build_dir()
    text = DETECTOR.read_text()
    assert text.count(COUNT_LINE) == 1, "bad-window count line not found in the detector"

    broken = checked_copy(text.replace(COUNT_LINE, COUNT_LINE.replace("!c_good && locked", "!c_good")))
    _, broken_log = prove(out, "detector_broken", broken)
    assert "proof failed" in broken_log or "FAIL!" in broken_log, \
        f"the broken copy was not refuted, see {out}/detector_broken.log"

    code, log = prove(out, "detector_checked", checked_copy(text))
    assert code == 0 and "Induction step proven: SUCCESS!" in log, \
        f"bad_run == 0 while unlocked not proven, see {out}/detector_checked.log"
