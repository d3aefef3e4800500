import types

import numpy as np
import pytest

from lawu import formats, lock


def sets(count, error=100, weight=4, hold=0, cross=3, miss=0, slip=0):
    """Per-set inputs, every set alike."""
    return {
        "error": np.full(count, error, dtype=np.int64),
        "weight": np.full(count, weight, dtype=np.int64),
        "hold": np.full(count, hold, dtype=np.int64),
        "cross": np.full(count, cross, dtype=np.int64),
        "miss": np.full(count, miss, dtype=np.int64),
        "slip": np.full(count, slip, dtype=np.int64),
    }


def joined(*parts):
    return {name: np.concatenate([part[name] for part in parts]) for name in parts[0]}


def settings(window=4, min_cross=8, max_error=1000, max_miss=2, acquire=2, release=2):
    return {"LOCK_WINDOW": window, "LOCK_MIN_CROSS": min_cross, "LOCK_MAX_ERROR": max_error,
            "LOCK_MAX_MISS": max_miss, "LOCK_COUNTS": acquire | release << 8}


GOOD = dict(error=100, cross=3)
BAD = dict(error=400, cross=3)


# Reset values and decoding

def test_reset_values_come_from_the_register_map():
    decoded = lock.Settings().decoded()
    counts = formats.REGISTERS["LOCK_COUNTS"]["reset"][0]
    assert decoded == (formats.REGISTERS["LOCK_WINDOW"]["reset"][0],
                       formats.REGISTERS["LOCK_MIN_CROSS"]["reset"][0],
                       formats.REGISTERS["LOCK_MAX_ERROR"]["reset"][0],
                       formats.REGISTERS["LOCK_MAX_MISS"]["reset"][0],
                       counts & 0xFF, counts >> 8)


def test_fields_are_cut_and_zero_taken_as_one():
    decoded = lock.Settings.from_registers({
        "LOCK_WINDOW": 0x10000, "LOCK_MIN_CROSS": 0x40005, "LOCK_MAX_ERROR": 0x1_0000_0007,
        "LOCK_MAX_MISS": 0xC0003, "LOCK_COUNTS": 0xFFFF0000}).decoded()
    assert decoded == (1, 5, 7, 3, 1, 1)
    assert lock.Settings.from_registers({"LOCK_COUNTS": 0x0500}).decoded()[4:] == (1, 5)
    assert lock.Settings.from_registers({"LOCK_COUNTS": 0x0007}).decoded()[4:] == (7, 1)


# Window sums

def test_error_sum_skips_weightless_and_held_sets():
    inputs = sets(4)
    inputs["error"][:] = [-300, 200, 5000, 7000]
    inputs["weight"][:] = [2, 1, 0, 3]
    inputs["hold"][:] = [0, 0, 0, 1]
    result = lock.detect(inputs, settings(max_error=10 ** 6))
    # 300 + 200; the weightless set and the held set add nothing
    assert result.windows["E"].tolist() == [500]
    assert result.windows["H"].tolist() == [True]
    assert result.windows["good"].tolist() == [False]


def test_window_sums_and_bounds():
    inputs = sets(8, cross=2, miss=1)
    inputs["slip"][5] = 1
    result = lock.detect(inputs, settings())
    assert result.windows["first"].tolist() == [0, 4]
    assert result.windows["last"].tolist() == [3, 7]
    assert result.windows["E"].tolist() == [400, 400]
    assert result.windows["C"].tolist() == [8, 8]
    assert result.windows["M"].tolist() == [4, 4]
    assert result.windows["S"].tolist() == [0, 1]


def test_window_without_crossing_is_bad():
    # a flat input: no error, no miss, no slip, and still bad
    result = lock.detect(sets(40, error=0, weight=0, cross=0), settings(acquire=1))
    assert not result.windows["good"].any()
    assert result.windows["E"].max() == 0
    assert result.events == []


def test_hold_makes_a_window_bad():
    inputs = sets(8, **GOOD)
    inputs["hold"][6] = 1
    inputs["weight"][6] = 0
    result = lock.detect(inputs, settings(acquire=1))
    assert result.windows["good"].tolist() == [True, False]
    assert result.registers["LOCK_STATUS"] == 0b0101


def test_slip_makes_a_window_bad():
    inputs = sets(8, **GOOD)
    inputs["slip"][1] = 1
    result = lock.detect(inputs, settings(acquire=1))
    assert result.windows["good"].tolist() == [False, True]
    assert result.locks() == [7]


@pytest.mark.parametrize("name, value, good", [
    ("min_cross", 12, True), ("min_cross", 13, False),
    ("max_error", 400, True), ("max_error", 399, False),
    ("max_miss", 4, True), ("max_miss", 3, False),
])
def test_count_thresholds(name, value, good):
    # each window: C = 12, E = 400, M = 4
    given = dict(min_cross=1, max_error=10 ** 6, max_miss=100)
    given[name] = value
    result = lock.detect(sets(4, error=-100, cross=3, miss=1), settings(**given))
    assert result.windows["good"].tolist() == [good]


# State

def test_acquire_needs_good_windows_in_a_row():
    inputs = joined(sets(8, **GOOD), sets(4, **BAD), sets(12, **GOOD))
    result = lock.detect(inputs, settings(acquire=3))
    assert result.windows["good"].tolist() == [True, True, False, True, True, True]
    # the bad third window restarts the count, so the sixth window declares lock
    assert result.events == [(23, "lock", lock.NONE)]
    assert result.registers["lock_set"] == 23
    assert result.locked[22] == 0 and result.locked[23] == 1


def test_release_needs_bad_windows_in_a_row():
    inputs = joined(sets(4, **GOOD), sets(8, **BAD), sets(4, **GOOD), sets(12, **BAD))
    result = lock.detect(inputs, settings(acquire=1, release=3))
    assert result.events == [(3, "lock", lock.NONE), (27, "loss", lock.RELEASE)]
    assert result.windows["locked"].tolist() == [True, True, True, True, True, True, False]
    assert result.registers["LOCK_STATUS"] == lock.status_word(0, 0, 0, 0, lock.RELEASE)
    assert result.registers["loss_set"] == 27


def test_counts_of_zero_are_taken_as_one():
    inputs = joined(sets(4, **GOOD), sets(4, **BAD), sets(4, **GOOD))
    result = lock.detect(inputs, settings(acquire=0, release=0))
    assert result.events == [(3, "lock", lock.NONE), (7, "loss", lock.RELEASE),
                             (11, "lock", lock.NONE)]


def test_window_of_zero_is_one_set():
    inputs = sets(3, **GOOD)
    result = lock.detect(inputs, settings(window=0, min_cross=3, max_error=100, acquire=2))
    assert result.windows["last"].tolist() == [0, 1, 2]
    assert result.locks() == [1]


def test_lock_declared_again_after_a_loss():
    inputs = joined(sets(8, **GOOD), sets(8, **BAD), sets(8, **GOOD))
    result = lock.detect(inputs, settings())
    assert result.events == [(7, "lock", lock.NONE), (15, "loss", lock.RELEASE),
                             (23, "lock", lock.NONE)]


# Saturations

def test_error_sum_stops_at_its_width():
    # 65,535 sets of |e| = 2^17 would sum to 8.59e9
    inputs = sets(65535, error=-(1 << 17))
    result = lock.detect(inputs, settings(window=65535, max_error=0xFFFFFFFF, min_cross=0))
    assert result.windows["E"].tolist() == [(1 << 32) - 1]
    assert result.windows["good"].tolist() == [True]
    assert result.registers["LOCK_LAST_ERROR"] == 0xFFFFFFFF


def test_slip_sum_stops_at_255():
    result = lock.detect(sets(300, slip=1), settings(window=300))
    assert result.windows["S"].tolist() == [255]


def test_last_counts_clip_the_misses_only():
    result = lock.detect(sets(5000, cross=4, miss=4), settings(window=5000))
    assert result.windows["C"].tolist() == [20000]
    assert result.windows["M"].tolist() == [20000]
    assert result.registers["LOCK_LAST_COUNTS"] == 20000 | 16383 << 18


def test_full_count_fits_eighteen_bits():
    # 65,535 sets of four crossings, the largest C, still compares in full
    result = lock.detect(sets(65535, cross=4, error=0),
                         settings(window=65535, min_cross=262140, acquire=1))
    assert result.windows["C"].tolist() == [262140]
    assert result.locks() == [65534]
    assert result.registers["LOCK_LAST_COUNTS"] == 262140


# Register view

def test_peak_error_is_cleared_at_lock():
    inputs = joined(sets(4, error=150), sets(4, error=200), sets(4, error=100),
                    sets(4, error=120))
    result = lock.detect(inputs, settings(acquire=2))
    assert result.locks() == [7]
    # windows after the lock only: 400 and 480
    assert result.registers["LOCK_PEAK_ERROR"] == 480
    assert result.registers["LOCK_LAST_ERROR"] == 480
    assert result.registers["LOCK_STATUS"] == lock.status_word(1, 1, 0, 0, lock.NONE)


def test_bsn_registers():
    inputs = joined(sets(8, **GOOD), sets(8, **BAD))
    result = lock.detect(inputs, settings())
    bsn = np.arange(16) // 3 + 1000
    assert result.bsn_registers(bsn) == (1002, 1005)
    assert lock.detect(sets(3), settings()).bsn_registers(bsn) == (None, None)


# Run, clock loss and writes

def test_run_clear_declares_a_loss_when_locked():
    inputs = sets(20, **GOOD)
    run = np.ones(20, dtype=bool)
    run[10] = False
    result = lock.detect(inputs, settings(), run=run)
    # the window of sets 8 and 9 is dropped, the next starts at set 11
    assert result.events == [(7, "lock", lock.NONE), (10, "loss", lock.RUN_CLEARED),
                             (18, "lock", lock.NONE)]
    assert result.windows["first"].tolist() == [0, 4, 11, 15]
    assert result.registers["LOCK_STATUS"] == lock.status_word(1, 1, 0, 0, lock.RUN_CLEARED)


def test_run_clear_while_unlocked_declares_nothing():
    run = np.ones(12, dtype=bool)
    run[5] = False
    result = lock.detect(sets(12, **GOOD), settings(), run=run)
    assert result.events == []
    assert result.windows["first"].tolist() == [0, 6]


def test_clock_loss_request():
    inputs = sets(24, **GOOD)
    unlock = np.zeros(24, dtype=bool)
    unlock[9:12] = True
    result = lock.detect(inputs, settings(), unlock=unlock)
    assert result.events == [(7, "lock", lock.NONE), (9, "loss", lock.CLOCK_LOSS),
                             (19, "lock", lock.NONE)]
    assert result.registers["loss_set"] == 9


def test_cleared_run_wins_over_a_window_end():
    run = np.ones(12, dtype=bool)
    run[11] = False
    unlock = np.zeros(12, dtype=bool)
    unlock[11] = True
    result = lock.detect(sets(12, **GOOD), settings(), run=run, unlock=unlock)
    assert result.events == [(7, "lock", lock.NONE), (11, "loss", lock.RUN_CLEARED)]
    assert result.windows["last"].tolist() == [3, 7]


def test_window_write_below_the_count_ends_the_window():
    # six sets into a window of 10, LOCK_WINDOW becomes 4: the window ends at set 6
    writes = [(6, "LOCK_WINDOW", 4)]
    result = lock.detect(sets(16, **GOOD), settings(window=10, min_cross=1, max_error=10 ** 6),
                         writes=writes)
    assert result.windows["last"].tolist() == [6, 10, 14]
    assert result.windows["C"].tolist() == [21, 12, 12]


def test_other_registers_are_read_at_the_last_set():
    writes = [(2, "LOCK_MIN_CROSS", 13), (5, "LOCK_MIN_CROSS", 12)]
    result = lock.detect(sets(8, **GOOD), settings(min_cross=1), writes=writes)
    assert result.windows["good"].tolist() == [False, True]


def test_unknown_register_is_refused():
    with pytest.raises(ValueError):
        lock.detect(sets(4), settings(), writes=[(1, "PHASE_GAIN", 3)])


# Inputs from a datapath run

def test_set_inputs_take_differences_of_the_counters():
    result = types.SimpleNamespace(
        pd_error=np.array([5, -7, 0]), pd_weight=np.array([3, 2, 0]),
        pd_hold=np.array([False, False, True]), cross_count=np.array([3, 5, 5]),
        miss_count=np.array([0, 1, 1]), slip_count=np.array([0, 0, 1]))
    inputs = lock.set_inputs(result)
    assert inputs["cross"].tolist() == [3, 2, 0]
    assert inputs["miss"].tolist() == [0, 1, 0]
    assert inputs["slip"].tolist() == [0, 0, 1]
    assert inputs["hold"].tolist() == [0, 0, 1]
    assert inputs["error"].tolist() == [5, -7, 0]
