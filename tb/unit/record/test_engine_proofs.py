"""SAT proofs on the SDRAM engine: data_ready against the staging adder, and the flags that
are registered with the command state (Yosys)."""

import os
import pathlib
import shutil
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[3]
ENGINE = ROOT / "rtl/sdram/sdram_engine.sv"
BUILD = pathlib.Path(os.environ.get("UNIT_BUILD_DIR", ROOT / "build" / "unit")).resolve() / "engine_proofs"

# The count after this cycle as the adder formed it before data_ready was taken off it
ADDER = "(drop_staged ? 5'd0 : staged_count + 5'(data_accept) - 5'(stage_take))"

STAGED_CHECK = f"""  always_comb begin
    assert (staged_eight == ({ADDER} >= 5'd8));
    assert (staged_next == {ADDER});
  end
"""

# wait_next never holds another state, which the other four need to be inductive
FLAG_CHECK = """  always_comb begin
    if (rst_n) begin
      assert (wait_next == S_IDLE || wait_next == S_INIT || wait_next == S_REFRESH ||
              wait_next == S_ACTIVATE || wait_next == S_COLUMN);
      assert (burst_beat == (state == S_COLUMN || state == S_WRITE));
      assert (stage_take == (job_data && (state == S_COLUMN || state == S_WRITE)));
      assert (data_column == (job_data && state == S_COLUMN));
      assert (desc_load == (state == S_ISSUE));
    end
  end
"""


def engine_with(check, name, replace=None):
    """A copy of the engine with the check added before endmodule and an optional planted edit."""
    text = ENGINE.read_text()
    if replace is not None:
        old, new = replace
        assert text.count(old) == 1, f"planted line not found once in {ENGINE}: {old!r}"
        text = text.replace(old, new)
    end = text.rindex("endmodule")
    BUILD.mkdir(parents=True, exist_ok=True)
    path = BUILD / f"{name}.sv"
    path.write_text(text[:end] + check + "\n" + text[end:])
    return path


def prove(path, sat):
    if shutil.which("yosys") is None:
        pytest.fail("yosys is not on the path")
    # async2sync turns the asynchronous reset into a synchronous one, so that the solver
    # can model the flip-flops
    script = (f"read_slang {ROOT / 'rtl/pkg/lawu_pkg.sv'} {ROOT / 'rtl/common/sync2.sv'} {path} "
              "--top sdram_engine; prep -top sdram_engine; async2sync; delete -output o:*; "
              f"opt_clean -purge; memory_map; opt -fast; {sat}")
    done = subprocess.run(["yosys", "-p", script], capture_output=True, text=True, timeout=600)
    log = done.stdout + done.stderr
    (path.with_suffix(".log")).write_text(log)
    return done.returncode, log


# One step with every register free covers every count, accept, take and drop, reachable
# or not
STEP = "sat -seq 1 -prove-asserts -verify -show-inputs -show-regs"
INDUCTION = "sat -tempinduct -prove-asserts -set-at 1 rst_n 0 -maxsteps 4"


def test_data_ready_equals_staging_adder():
    code, log = prove(engine_with(STAGED_CHECK, "staged_eight"), STEP)
    assert code == 0, log[-2000:]
    assert "SAT proof finished - no model found: SUCCESS!" in log


def test_planted_compare_is_refuted():
    planted = ("staged_count >= 5'd7 && staged_count != 5'd31",
               "staged_count >= 5'd6 && staged_count != 5'd31")
    code, log = prove(engine_with(STAGED_CHECK, "staged_eight_planted", planted), STEP)
    assert code != 0
    assert "SAT proof finished - model found: FAIL!" in log


def test_registered_flags_follow_state():
    code, log = prove(engine_with(FLAG_CHECK, "state_flags"), INDUCTION)
    assert code == 0, log[-2000:]
    assert "Induction step proven: SUCCESS!" in log


def test_planted_flag_is_refuted():
    planted = ("            data_column <= job_data;\n            stage_take  <= job_data;",
               "            data_column <= 1'b1;\n            stage_take  <= job_data;")
    code, log = prove(engine_with(FLAG_CHECK, "state_flags_planted", planted), INDUCTION)
    assert "Induction step proven: SUCCESS!" not in log
    assert "Reached maximum number of time steps -> proof failed." in log
