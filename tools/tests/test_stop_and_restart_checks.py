# The top-level checks of clock_stop_requests and bsn_restart_monitor on good and bad answers
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tb"))

import run_cases  # noqa: E402
from run_cases import CLOCK_ABSENT, OK, formats  # noqa: E402

BLOCK = formats.CYCLES_PER_BLOCK
RESTART_BLOCKS = 2


# Clock-stop sweep

def sweep_log(kind, outcomes):
    """Commands, responses and expectations of a sweep whose points answer as ``outcomes``
    says: (request status, whether the check read shows that it acted)."""
    script = run_cases.Script()
    run_cases.stop_sweep(script, {"request": kind, "delays_ns": list(range(len(outcomes))), "stop_ns": 2200})
    commands, responses = [], []
    points = iter(outcomes)
    status = acted = None
    for step, line in enumerate(script.lines, start=1):
        fields = line.split()
        if fields[0] not in ("read", "write"):
            continue
        rule = script.expect[step]
        opcode = 1 if fields[0] == "read" else 2
        address = int(fields[1], 16)
        tag = len(commands) & 0xFF
        value = 0
        if "stop_request" in rule:
            status, acted = next(points)
            answer = status
        elif "stop_check" in rule:
            point = rule["stop_check"]
            answer, value = OK, point["acted"] if acted else point["untouched"]
        else:
            answer, value = OK, rule.get("value", 0)
        if opcode == 2 or answer != OK:
            value = 0
        commands.append({"opcode": opcode, "tag": tag, "address": address, "step": step, "time": 0, "data": 0})
        responses.append({"time": 0, "words": [opcode << 12 | answer << 8 | tag, address, value & 0xFFFF,
                                                value >> 16]})
    case = {"after_stream": [{"action": "stop_sweep", "request": kind}]}
    return case, commands, responses, script.expect


def sweep_problems(kind, outcomes):
    case, commands, responses, expect = sweep_log(kind, outcomes)
    return run_cases.stop_sweep_problems(case, commands, responses, expect, {})


def test_sweep_passes_when_answers_tell_the_truth():
    for kind in ("hist_count_high", "pdj_count", "profile_data_high", "record_start", "hist_arm",
                 "bsn_init_low", "phase_gain"):
        assert sweep_problems(kind, [(CLOCK_ABSENT, False), (CLOCK_ABSENT, False), (OK, True)]) == []


def test_absent_request_that_acted_fails():
    problems = sweep_problems("profile_data_high", [(CLOCK_ABSENT, False), (CLOCK_ABSENT, True), (OK, True)])
    assert len(problems) == 1 and "answered CLOCK_ABSENT, then read 0x1a, expected 0x19" in problems[0]


def test_ok_request_that_did_not_act_fails():
    problems = sweep_problems("record_start", [(CLOCK_ABSENT, False), (OK, False), (OK, True)])
    assert len(problems) == 1 and "answered OK, then read 0x0, expected 0x1" in problems[0]


def test_sweep_with_one_answer_fails():
    problems = sweep_problems("phase_gain", [(OK, True), (OK, True)])
    assert problems == ["clock stop: every phase_gain request got the same answer, so the sweep misses the "
                        "stretch in which the sample side holds it"]


# Block-number restarts

def restart_trace(trials, landings):
    """Conditioning rows of the trials: each fresh start, RESTART_BLOCKS regular blocks and a
    restart ``landing`` sets after the last block start."""
    starts, numbers, row = [], [], 100
    for (first, restart, _), landing in zip(trials, landings):
        blocks = RESTART_BLOCKS if landing < BLOCK else RESTART_BLOCKS - 1
        for block in range(blocks + 1):
            starts.append(row + BLOCK * block)
            numbers.append(first + block)
        starts.append(row + BLOCK * blocks + landing)
        numbers.append(restart)
        row = starts[-1] + 3 * BLOCK
    trace = {name: np.zeros(row, dtype=np.int64) for name in ("cond_block_start", "cond_sync", "cond_bsn")}
    trace["cond_block_start"][starts] = 1
    trace["cond_sync"][starts] = 1
    for start, number in zip(starts, numbers):
        trace["cond_bsn"][start:] = number
    return trace


def restart_case(landings):
    trials = []
    for ahead in (None, 1, 1000, 1 << 40):
        for _ in range(len(landings) // 4):
            first = 0x7_0000_0000 + 0x1000 * len(trials)
            due = first + RESTART_BLOCKS + 1
            trials.append([first, first if ahead is None else due + ahead, 0])
    return {"events": [{"action": "bsn_restarts", "trials": trials}]}, trials


def restart_recorded(trials, landings, counted=()):
    """BSN_MONITOR and descriptor word 12 as the rule gives them, or as a misplaced restart's
    count for the trials in ``counted``."""
    recorded = {}
    for index, ((first, restart, _), landing) in enumerate(zip(trials, landings)):
        previous = first + (RESTART_BLOCKS - 1 if landing == BLOCK else RESTART_BLOCKS)
        value = run_cases.monitor_count(restart - previous) if landing == BLOCK or index in counted else 0
        recorded[f"restart:{index}:monitor"] = recorded[f"restart:{index}:descriptor"] = value
    return recorded


LANDINGS = [64, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 63] * 4


def test_restarts_pass_when_counted_by_the_rule():
    case, trials = restart_case(LANDINGS)
    trace = restart_trace(trials, LANDINGS)
    figures = {}
    assert run_cases.bsn_restart_problems(case, trace, restart_recorded(trials, LANDINGS), figures) == []
    assert figures["restart_sets_after_block_start"] == LANDINGS


def test_exact_restart_counts():
    assert run_cases.monitor_count(-1) == 1 << 16
    assert run_cases.monitor_count(3) == 2
    assert run_cases.monitor_count(1002) == 1001
    assert run_cases.monitor_count(1 << 40) == 0xFFFF


def test_misplaced_restart_counted_fails():
    case, trials = restart_case(LANDINGS)
    problems = run_cases.bsn_restart_problems(case, restart_trace(trials, LANDINGS),
                                              restart_recorded(trials, LANDINGS, counted=(14,)), {})
    assert len(problems) == 2 and all(p.startswith("bsn restart 14: block start 2 sets after block") for p in problems)


def test_restarts_that_never_land_exactly_fail():
    landings = [landing if landing != BLOCK else 11 for landing in LANDINGS]
    case, trials = restart_case(landings)
    problems = run_cases.bsn_restart_problems(case, restart_trace(trials, landings),
                                              restart_recorded(trials, landings), {})
    assert len(problems) == 4 and all("which needs 64" in p for p in problems)
