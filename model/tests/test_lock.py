import types

import numpy as np
import pytest

from lawu import formats, lock

W = 16


def sets(count, error=100, weight=4, hold=0, cross=3, miss=0, kept=4, outer=2, slip=0,
         clamp=0, slot_cross=None, slot_valid=0b1111):
    """Per-set inputs, every set alike. The crossings sit in the first slots unless
    ``slot_cross`` is given."""
    if slot_cross is None:
        slot_cross = (1 << cross) - 1
    values = dict(error=error, weight=weight, hold=hold, cross=cross, miss=miss, kept=kept,
                  outer=outer, slot_cross=slot_cross, slot_valid=slot_valid, slip=slip,
                  clamp=clamp)
    return {name: np.full(count, value, dtype=np.int64) for name, value in values.items()}


def joined(*parts):
    return {name: np.concatenate([part[name] for part in parts]) for name in parts[0]}


def settings(window=W, min_cross=32, max_error=4000, max_miss=2, max_kept=64, acquire=2,
             release=2):
    return {"LOCK_WINDOW": window, "LOCK_MIN_CROSS": min_cross, "LOCK_MAX_ERROR": max_error,
            "LOCK_MAX_MISS": max_miss, "LOCK_MAX_KEPT": max_kept,
            "LOCK_COUNTS": acquire | release << 8}


# a good window: E = 1600, C = 48, M = 0, K = 64, O = 32, A = 32; a bad one has E = 6400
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
                       formats.REGISTERS["LOCK_MAX_KEPT"]["reset"][0],
                       counts & 0xFF, counts >> 8)


def test_fields_are_cut_and_stored_minimums():
    decoded = lock.Settings.from_registers({
        "LOCK_WINDOW": 0x10000, "LOCK_MIN_CROSS": 0x40000, "LOCK_MAX_ERROR": 0x1_0000_0007,
        "LOCK_MAX_MISS": 0xC0003, "LOCK_MAX_KEPT": 0x40009,
        "LOCK_COUNTS": 0xFFFF0000}).decoded()
    assert decoded == (16, 1, 7, 3, 9, 1, 1)
    assert lock.Settings.from_registers({"LOCK_WINDOW": 15}).decoded()[0] == 16
    assert lock.Settings.from_registers({"LOCK_WINDOW": 17}).decoded()[0] == 17
    assert lock.Settings.from_registers({"LOCK_MIN_CROSS": 2}).decoded()[1] == 2
    assert lock.Settings.from_registers({"LOCK_COUNTS": 0x0500}).decoded()[5:] == (1, 5)
    assert lock.Settings.from_registers({"LOCK_COUNTS": 0x0007}).decoded()[5:] == (7, 1)


# Window sums

def test_error_sum_skips_weightless_and_held_sets():
    inputs = sets(W)
    inputs["error"][:4] = [-300, 200, 5000, 7000]
    inputs["weight"][:4] = [2, 1, 0, 3]
    inputs["hold"][:4] = [0, 0, 0, 1]
    result = lock.detect(inputs, settings(max_error=10 ** 6))
    # 300 + 200 + 12 x 100; the weightless set and the held set add nothing
    assert result.windows["E"].tolist() == [1700]
    assert result.windows["H"].tolist() == [True]
    assert result.windows["good"].tolist() == [False]


def test_window_sums_and_bounds():
    inputs = sets(2 * W, cross=2, miss=1)
    inputs["slip"][20] = 1
    inputs["kept"][W:W + 4] = [3, 4, 4, 3]
    inputs["clamp"][5] = 1
    inputs["outer"][:3] = 0
    result = lock.detect(inputs, settings())
    assert result.windows["first"].tolist() == [0, 16]
    assert result.windows["last"].tolist() == [15, 31]
    assert result.windows["E"].tolist() == [1600, 1600]
    assert result.windows["C"].tolist() == [32, 32]
    assert result.windows["M"].tolist() == [16, 16]
    assert result.windows["K"].tolist() == [64, 62]
    assert result.windows["O"].tolist() == [26, 32]
    assert result.windows["A"].tolist() == [16, 16]
    assert result.windows["S"].tolist() == [0, 1]
    assert result.windows["X"].tolist() == [True, False]


def test_window_without_crossing_is_bad():
    # a flat input: no error, no miss, no slip, and still bad, even with LOCK_MIN_CROSS 0
    result = lock.detect(sets(10 * W, error=0, weight=0, cross=0),
                         settings(min_cross=0, acquire=1))
    assert not result.windows["good"].any()
    assert result.windows["E"].max() == 0
    assert result.events == []


def test_hold_makes_a_window_bad():
    inputs = sets(2 * W, **GOOD)
    inputs["hold"][20] = 1
    inputs["weight"][20] = 0
    result = lock.detect(inputs, settings(acquire=1))
    assert result.windows["good"].tolist() == [True, False]
    assert result.registers["LOCK_STATUS"] == 0b0101


def test_slip_makes_a_window_bad():
    inputs = sets(2 * W, **GOOD)
    inputs["slip"][1] = 1
    result = lock.detect(inputs, settings(acquire=1))
    assert result.windows["good"].tolist() == [False, True]
    assert result.locks() == [31]


def test_clamp_makes_a_window_bad():
    inputs = sets(2 * W, **GOOD)
    inputs["clamp"][31] = 1
    result = lock.detect(inputs, settings(acquire=1))
    assert result.windows["good"].tolist() == [True, False]
    assert result.registers["LOCK_STATUS"] == lock.status_word(1, 0, 0, 0, lock.NONE, True)
    assert result.registers["LOCK_STATUS"] == 0b1000001


def test_harmonic_lock_is_bad():
    # a small error and enough crossings, but twice the boundaries of the UI length set
    inputs = sets(2 * W, **GOOD, kept=8)
    result = lock.detect(inputs, settings(max_kept=68, acquire=1))
    assert result.windows["K"].tolist() == [128, 128]
    assert not result.windows["good"].any()


def test_inner_levels_only_make_a_window_bad():
    # decisions frozen on the inner levels, as the level trackers leave them without a
    # signal, can still give a regular crossing pattern with a small error
    inputs = joined(sets(W, **GOOD), sets(2 * W, **GOOD, outer=0))
    result = lock.detect(inputs, settings(acquire=1, release=2))
    assert result.windows["good"].tolist() == [True, False, False]
    assert result.events == [(15, "lock", lock.NONE), (47, "loss", lock.RELEASE)]
    assert result.registers["LOCK_STATUS"] == lock.status_word(0, 0, 0, 0, lock.RELEASE,
                                                               inner=True)
    assert result.registers["LOCK_STATUS"] == 0b10010000


@pytest.mark.parametrize("outer, good", [(6, True), (5, False)])
def test_outer_symbols_against_an_eighth_of_the_crossings(outer, good):
    # C = 48, so O must reach 6
    inputs = sets(W, **GOOD, outer=0)
    inputs["outer"][:outer] = 1
    result = lock.detect(inputs, settings(acquire=1))
    assert result.windows["good"].tolist() == [good]
    assert result.registers["LOCK_STATUS"] >> 7 & 1 == (not good)


# Adjacent crossings

def test_adjacent_crossings_within_a_set():
    # slots 0 to 3 as 1011: slot 1 follows slot 0, slot 3 follows a slot without one, and
    # slot 0 of the next set follows slot 3
    inputs = sets(W, cross=3, slot_cross=0b1011)
    result = lock.detect(inputs, settings())
    assert result.windows["A"].tolist() == [1 + 2 * (W - 1)]


@pytest.mark.parametrize("first, second, pairs", [
    (0b1000, 0b0001, 1), (0b0100, 0b0001, 0), (0b0000, 0b0001, 0), (0b1111, 0b1111, 7)])
def test_adjacent_crossing_across_two_sets(first, second, pairs):
    inputs = joined(sets(1, slot_cross=first), sets(1, slot_cross=second), sets(14, cross=0))
    result = lock.detect(inputs, settings())
    assert result.windows["A"].tolist() == [pairs]


def test_last_valid_slot_is_the_one_before_slot_zero():
    # three valid slots with a crossing at the last; slot 3 is invalid and never counts
    inputs = joined(sets(1, slot_cross=0b0100, slot_valid=0b0111),
                    sets(1, slot_cross=0b0001, slot_valid=0b0011), sets(14, cross=0))
    assert lock.detect(inputs, settings()).windows["A"].tolist() == [1]
    inputs = joined(sets(1, slot_cross=0b0010, slot_valid=0b0111),
                    sets(1, slot_cross=0b0001, slot_valid=0b0011), sets(14, cross=0))
    assert lock.detect(inputs, settings()).windows["A"].tolist() == [0]


def test_crossings_on_invalid_slots_are_ignored():
    inputs = joined(sets(1, slot_cross=0b1111, slot_valid=0b0011),
                    sets(1, slot_cross=0b1111, slot_valid=0b0000), sets(14, cross=0))
    assert lock.detect(inputs, settings()).windows["A"].tolist() == [1]


def test_set_without_valid_slots_passes_the_last_crossing_on():
    # the held set in between has no valid slot, so slot 0 after it follows slot 3 before it
    inputs = joined(sets(1, slot_cross=0b1000), sets(1, cross=0, slot_valid=0, hold=1),
                    sets(1, slot_cross=0b0001), sets(13, cross=0))
    assert lock.detect(inputs, settings()).windows["A"].tolist() == [1]


def test_adjacent_pair_across_a_window_end():
    inputs = joined(sets(W - 1, cross=0), sets(1, slot_cross=0b1000),
                    sets(1, slot_cross=0b0001), sets(W - 1, cross=0))
    assert lock.detect(inputs, settings()).windows["A"].tolist() == [0, 1]


def test_no_pair_across_a_run_start_or_the_request():
    inputs = joined(sets(20, slot_cross=0b1001), sets(20, slot_cross=0b1001))
    # slot 0 pairs with slot 3 of the set before, except at set 0 of each run
    result = lock.detect(inputs, settings(window=20), restarts=[20])
    assert result.windows["A"].tolist() == [19, 19]
    unlock = np.zeros(40, dtype=bool)
    unlock[20] = True
    result = lock.detect(inputs, settings(window=19), unlock=unlock)
    assert result.windows["A"].tolist() == [18, 18]
    assert result.windows["first"].tolist() == [0, 21]


def test_half_rate_pattern_is_bad_whatever_its_density():
    # every other boundary crosses, as a signal at half the rate does: C = 32, A = 0
    inputs = sets(4 * W, cross=2, slot_cross=0b0101, outer=2)
    result = lock.detect(inputs, settings(acquire=1))
    assert result.windows["A"].tolist() == [0] * 4
    assert not result.windows["good"].any()
    assert result.registers["LOCK_STATUS"] == lock.status_word(0, 0, 0, 0, lock.NONE,
                                                               paired=True)
    assert result.registers["LOCK_STATUS"] == 0b1_0000_0000


@pytest.mark.parametrize("pairs, good", [(4, True), (3, False)])
def test_adjacent_crossings_against_an_eighth_of_the_crossings(pairs, good):
    # C = 32 with one adjacent pair in each of the first ``pairs`` sets
    inputs = sets(W, cross=2, slot_cross=0b0101)
    inputs["slot_cross"][:pairs] = 0b0011
    result = lock.detect(inputs, settings(acquire=1, min_cross=32))
    assert result.windows["C"].tolist() == [32]
    assert result.windows["A"].tolist() == [pairs]
    assert result.windows["good"].tolist() == [good]
    assert result.registers["LOCK_STATUS"] >> 8 & 1 == (not good)


def test_kept_bit_shows_a_window_over_the_bound():
    inputs = joined(sets(W, **GOOD), sets(W, **GOOD, kept=5))
    result = lock.detect(inputs, settings(acquire=1, release=2))
    assert result.windows["good"].tolist() == [True, False]
    assert result.registers["LOCK_STATUS"] == lock.status_word(1, 0, 0, 0, lock.NONE,
                                                               kept=True)
    assert result.registers["LOCK_STATUS"] == 0b10_0000_0001


def test_missing_slot_inputs_are_refused():
    inputs = sets(W)
    del inputs["slot_cross"]
    with pytest.raises(ValueError, match="slot_cross"):
        lock.detect(inputs, settings())


@pytest.mark.parametrize("name, value, good", [
    ("min_cross", 48, True), ("min_cross", 49, False),
    ("max_error", 1600, True), ("max_error", 1599, False),
    ("max_miss", 16, True), ("max_miss", 15, False),
    ("max_kept", 64, True), ("max_kept", 63, False),
])
def test_count_thresholds(name, value, good):
    # each window: C = 48, E = 1600, M = 16, K = 64
    given = dict(min_cross=1, max_error=10 ** 6, max_miss=100, max_kept=100)
    given[name] = value
    result = lock.detect(sets(W, error=-100, cross=3, miss=1), settings(**given))
    assert result.windows["good"].tolist() == [good]


# State

def test_acquire_needs_good_windows_in_a_row():
    inputs = joined(sets(2 * W, **GOOD), sets(W, **BAD), sets(3 * W, **GOOD))
    result = lock.detect(inputs, settings(acquire=3))
    assert result.windows["good"].tolist() == [True, True, False, True, True, True]
    # the bad third window restarts the count, so the sixth window declares lock
    assert result.events == [(95, "lock", lock.NONE)]
    assert result.registers["lock_set"] == 95
    assert result.locked[94] == 0 and result.locked[95] == 1


def test_release_needs_bad_windows_in_a_row():
    inputs = joined(sets(W, **GOOD), sets(2 * W, **BAD), sets(W, **GOOD), sets(3 * W, **BAD))
    result = lock.detect(inputs, settings(acquire=1, release=3))
    assert result.events == [(15, "lock", lock.NONE), (111, "loss", lock.RELEASE)]
    assert result.windows["locked"].tolist() == [True, True, True, True, True, True, False]
    assert result.registers["LOCK_STATUS"] == lock.status_word(0, 0, 0, 0, lock.RELEASE)
    assert result.registers["loss_set"] == 111


def test_counts_of_zero_are_taken_as_one():
    inputs = joined(sets(W, **GOOD), sets(W, **BAD), sets(W, **GOOD))
    result = lock.detect(inputs, settings(acquire=0, release=0))
    assert result.events == [(15, "lock", lock.NONE), (31, "loss", lock.RELEASE),
                             (47, "lock", lock.NONE)]


def test_window_below_sixteen_is_sixteen_sets():
    result = lock.detect(sets(40, **GOOD), settings(window=3, acquire=2))
    assert result.windows["last"].tolist() == [15, 31]
    assert result.locks() == [31]


def test_lock_declared_again_after_a_loss():
    inputs = joined(sets(2 * W, **GOOD), sets(2 * W, **BAD), sets(2 * W, **GOOD))
    result = lock.detect(inputs, settings())
    assert result.events == [(31, "lock", lock.NONE), (63, "loss", lock.RELEASE),
                             (95, "lock", lock.NONE)]


# Saturations

def test_error_sum_stops_at_its_width():
    # 65,535 sets of |e| = 2^17 would sum to 8.59e9
    inputs = sets(65535, error=-(1 << 17))
    result = lock.detect(inputs, settings(window=65535, max_error=0xFFFFFFFF, min_cross=1,
                                          max_kept=262140))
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
                         settings(window=65535, min_cross=262140, max_kept=262140, acquire=1))
    assert result.windows["C"].tolist() == [262140]
    assert result.windows["K"].tolist() == [262140]
    assert result.locks() == [65534]
    assert result.registers["LOCK_LAST_COUNTS"] == 262140


# Register view

def test_peak_error_is_cleared_at_lock():
    inputs = joined(sets(W, error=150), sets(W, error=200), sets(W, error=100),
                    sets(W, error=120))
    result = lock.detect(inputs, settings(acquire=2))
    assert result.locks() == [31]
    # windows after the lock only: 1600 and 1920
    assert result.registers["LOCK_PEAK_ERROR"] == 1920
    assert result.registers["LOCK_LAST_ERROR"] == 1920
    assert result.registers["LOCK_STATUS"] == lock.status_word(1, 1, 0, 0, lock.NONE)


def test_bsn_registers():
    inputs = joined(sets(2 * W, **GOOD), sets(2 * W, **BAD))
    result = lock.detect(inputs, settings())
    bsn = np.arange(4 * W) // 10 + 1000
    assert result.bsn_registers(bsn) == (1003, 1006)
    assert lock.detect(sets(3), settings()).bsn_registers(bsn) == (None, None)


# Run, clock loss and writes

def test_run_clear_declares_a_loss_when_locked():
    # run cleared after set 39 and set again before set 40
    result = lock.detect(sets(80, **GOOD), settings(), restarts=[40])
    # the window of sets 32 to 39 is dropped, the next run starts at set 40
    assert result.events == [(31, "lock", lock.NONE), (39, "loss", lock.RUN_CLEARED),
                             (71, "lock", lock.NONE)]
    assert result.windows["first"].tolist() == [0, 16, 40, 56]
    assert result.registers["LOCK_STATUS"] == lock.status_word(1, 1, 0, 0, lock.RUN_CLEARED)


def test_run_clear_while_unlocked_declares_nothing():
    result = lock.detect(sets(48, **GOOD), settings(), restarts=[20])
    assert result.events == []
    assert result.windows["first"].tolist() == [0, 20]


def test_run_clear_after_the_last_set():
    result = lock.detect(sets(40, **GOOD), settings(), stopped=True)
    assert result.events == [(31, "lock", lock.NONE), (39, "loss", lock.RUN_CLEARED)]
    assert result.registers["loss_set"] == 39
    assert not lock.detect(sets(20, **GOOD), settings(), stopped=True).events


def test_clock_loss_request():
    inputs = sets(96, **GOOD)
    unlock = np.zeros(96, dtype=bool)
    unlock[36:40] = True
    result = lock.detect(inputs, settings(), unlock=unlock)
    # sets 36 to 39 are taken under the request and belong to no window
    assert result.events == [(31, "lock", lock.NONE), (35, "loss", lock.CLOCK),
                             (71, "lock", lock.NONE)]
    assert result.windows["first"].tolist() == [0, 16, 40, 56, 72]
    assert result.registers["loss_set"] == 35


def test_restart_under_the_request_has_cause_run_cleared():
    unlock = np.zeros(48, dtype=bool)
    unlock[40] = True
    result = lock.detect(sets(48, **GOOD), settings(), restarts=[40], unlock=unlock)
    assert result.events == [(31, "lock", lock.NONE), (39, "loss", lock.RUN_CLEARED)]


def test_window_write_below_the_count_ends_the_window():
    # 20 sets into a window of 40, LOCK_WINDOW becomes 16: the window ends at set 20
    writes = [(20, "LOCK_WINDOW", 16)]
    result = lock.detect(sets(60, **GOOD), settings(window=40, min_cross=1, max_error=10 ** 6),
                         writes=writes)
    assert result.windows["last"].tolist() == [20, 36, 52]
    assert result.windows["C"].tolist() == [63, 48, 48]


def test_other_registers_are_read_at_the_last_set():
    writes = [(5, "LOCK_MIN_CROSS", 49), (20, "LOCK_MIN_CROSS", 48)]
    result = lock.detect(sets(2 * W, **GOOD), settings(min_cross=1), writes=writes)
    assert result.windows["good"].tolist() == [False, True]


def test_unknown_register_is_refused():
    with pytest.raises(ValueError):
        lock.detect(sets(W), settings(), writes=[(1, "PHASE_GAIN", 3)])


# Inputs from a datapath run

def test_set_inputs_take_differences_of_the_counters():
    result = types.SimpleNamespace(
        pd_error=np.array([5, -7, 0, 1]), pd_weight=np.array([3, 2, 0, 1]),
        pd_hold=np.array([False, False, True, False]), cross_count=np.array([3, 5, 5, 6]),
        miss_count=np.array([0, 1, 1, 1]), slip_count=np.array([0, 0, 1, 1]),
        m=np.array([4, 3, 4, 1]),
        slot_valid=np.array([[1, 1, 1, 1], [1, 1, 1, 0], [0, 0, 0, 0], [1, 0, 0, 0]], dtype=bool),
        cross=np.array([[1, 1, 0, 1], [0, 1, 1, 0], [0, 0, 0, 0], [1, 0, 0, 0]], dtype=bool),
        symbol=np.array([[0, 1, 2, 3], [3, 3, 1, 0], [0, 0, 0, 0], [2, 0, 0, 0]]),
        P=np.array([formats.P_MIN, formats.P_MIN + 1, formats.P_MAX - 1, formats.P_MAX]))
    inputs = lock.set_inputs(result)
    assert inputs["cross"].tolist() == [3, 2, 0, 1]
    assert inputs["miss"].tolist() == [0, 1, 0, 0]
    assert inputs["slip"].tolist() == [0, 0, 1, 0]
    assert inputs["hold"].tolist() == [0, 0, 1, 0]
    assert inputs["kept"].tolist() == [4, 3, 4, 1]
    assert inputs["clamp"].tolist() == [1, 0, 0, 1]
    assert inputs["outer"].tolist() == [2, 2, 0, 0]
    assert inputs["error"].tolist() == [5, -7, 0, 1]
    assert inputs["slot_cross"].tolist() == [0b1011, 0b0110, 0, 0b0001]
    assert inputs["slot_valid"].tolist() == [0b1111, 0b0111, 0, 0b0001]



def test_reset_values_are_the_320_mbd_defaults_of_the_lock_run():
    import lock_run

    defaults = lock_run.defaults(320e6)
    assert {name: formats.REGISTERS[name]["reset"][0] for name in defaults} == defaults
