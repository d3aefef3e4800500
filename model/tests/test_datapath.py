import numpy as np
import pytest

from lawu import datapath, formats, signal, tie

ONE_B = 1 << formats.FORMATS["nco_b"]["frac"]
LEVEL_INIT = formats.REGISTERS["LEVEL_INIT"]["reset"]
P4 = 4 * ONE_B


def window(samples, fill=0):
    """Window samples -9 to 24 in the level format from {window sample: conditioned value}."""
    values = [fill] * (formats.WINDOW_LAST - formats.WINDOW_FIRST + 1)
    for n, value in samples.items():
        values[n - formats.WINDOW_FIRST] = value
    return [value << formats.FORMATS["level"]["frac"] for value in values]


def initial_levels():
    return [LEVEL_INIT[s] for _ in range(formats.LANES) for s in range(4)]


def cycles(*rows):
    """Conditioned cycles from rows of 16 values, all valid."""
    cond = np.array(rows, dtype=np.int64).reshape(-1, 16)
    return cond, np.ones(len(cond), dtype=bool)


# Classes and tables

def test_class_numbering():
    assert datapath.transition_class(0, 1) == 0
    assert datapath.transition_class(0, 3) == 2
    assert datapath.transition_class(1, 0) == 3
    assert datapath.transition_class(2, 1) == 7
    assert datapath.transition_class(3, 0) == 9
    assert datapath.transition_class(3, 2) == 11
    seen = [datapath.transition_class(a, s) for a in range(4) for s in range(4) if a != s]
    assert seen == list(range(12))


def test_reciprocal_tables():
    assert datapath.RECIP[0] == 0
    assert datapath.RECIP[1] == 131072
    assert datapath.RECIP[3] == 43691
    assert datapath.RECIP[256] == 512
    assert datapath.RECIP[400] == 328
    assert datapath.RECIP[511] == 257
    assert len(datapath.RECIP) == formats.RECIP_DEPTH
    assert datapath.WRECIP[0] == 0
    assert datapath.WRECIP[1] == 65536
    assert datapath.WRECIP[3] == 21845
    assert datapath.WRECIP[60] == 1092


def test_interpolation():
    # 100 of 400 LSB: 100 * RECIP[400] = 32800, plus 16, >> 5
    assert datapath.interpolate(-100, 300, True) == 1025
    assert datapath.interpolate(100, -300, False) == 1025
    # D = 2000 is shifted by 2 to 500, N = 1000 to 250
    assert datapath.interpolate(-1000, 1000, True) == (250 * 262 + 16) >> 5
    # 511 * 257 overshoots 2^17, so the fraction is clamped
    assert datapath.interpolate(-511, 0, True) == 4096
    assert datapath.interpolate(0, 5, True) == 0


def test_centers_and_boundaries():
    assert datapath.centers(22528, 8192) == (4, 8)
    assert datapath.centers(-4096 + 100, 8192) == (-3, 1)
    kept = datapath.boundaries(ONE_B // 2, P4)
    assert [b >> 15 for b in kept] == [2048, 18432, 34816, 51200]
    assert datapath.boundaries(16 * ONE_B, P4) == []
    assert len(datapath.boundaries(0, 16 * ONE_B)) == 1


# Crossing search

def test_crossing_two_intervals_from_prediction():
    # P = 4, B = 5.5, a 1 to 3 edge from sample 6 to 8 that crosses at exactly 7.0
    samples = {n: -64 for n in range(-9, 7)}
    samples.update({7: 64, 8: 192, 9: 192, 10: 192})
    found = datapath.crossing(window(samples, 192), initial_levels(), 22528, 4, 8, 1, 3, 65536)
    assert found == (6, 6144, 6144)

    # the same edge crossing at 7.5 is found in interval 7, two after the predicted one
    samples[7] = 0
    samples[8] = 128
    found = datapath.crossing(window(samples, 192), initial_levels(), 22528, 4, 8, 1, 3, 65536)
    assert found == (7, 8192, 8192)


def test_crossing_rank_order():
    # f = 5 and intervals 3 to 7 are searched; each case has two rising straddles
    levels = [0] * 64
    b12 = 5 * 4096 + 100
    cases = [
        ([1, -1, 1, -1, 1, 1], 6),    # f - 1 and f + 1: f + 1 ranks first
        ([1, -1, 1, 1, -1, 1], 4),    # f - 1 and f + 2
        ([-1, 1, 1, 1, -1, 1], 7),    # f - 2 and f + 2
        ([-1, 1, 1, 1, 1, 1], 3),     # f - 2 alone
    ]
    for values, expected in cases:
        samples = dict(zip(range(3, 9), values))
        found = datapath.crossing(window(samples), levels, b12, 3, 8, 0, 1, 65536)
        assert found is not None and found[0] == expected, values


def test_crossing_miss():
    flat = window({n: -64 for n in range(-9, 25)})
    assert datapath.crossing(flat, initial_levels(), 22528, 4, 8, 1, 3, 65536) is None


# NCO

def test_deferral_and_slip_on_flat_signal():
    b0 = round(0.01 * ONE_B)
    p_init = round(3.98 * ONE_B)
    config = datapath.Config(p_init=p_init, b_init=b0)
    cond, valid = cycles(*([[0] * 16] * 34))
    result = datapath.run(cond, valid, config)

    # The first update, a hold, moves P to 3.9897. From then on B drops by 16 - 4 P every
    # set, a fifth boundary is deferred each time, and the set that takes B' below -1
    # slips one UI. That slip lies in the over-rate grace after run is set, so it is
    # counted but leaves the flag clear.
    p = datapath.restart_p(p_init)
    assert result.P[0] == p_init and np.all(result.P[1:] == p)
    b1 = b0 + 4 * p_init - 16 * ONE_B
    drift = 16 * ONE_B - 4 * p
    slip = next(n for n in range(1, 40) if b1 - n * drift < -ONE_B)
    assert slip == 23
    for n in range(1, slip + 1):
        assert result.B[n] == b1 - (n - 1) * drift
        assert result.m[n] == 4
    assert result.defer_count[slip] == slip + 1
    assert result.slip_count[slip - 1] == 0
    assert result.slip_count[slip] == 1
    assert not result.over_rate.any()
    assert result.B[slip + 1] == b1 - slip * drift + p
    assert result.defer_count[slip + 1] == slip + 1


def test_p_clamp_and_paths():
    gains = (100, 1000, 2000)
    b, p, r, deferred, slipped = datapath.nco_update(0, P4, 256 * 5, 4, (-8, 4, False), gains)
    assert b == 4 * P4 - 16 * ONE_B + ((100 * -8) >> formats.PHASE_SHIFT)
    assert p == P4 + 5 + ((1000 * -8) >> formats.FREQ_SHIFT)
    assert r == 256 * 5 + ((2000 * -8) >> formats.RAMP_SHIFT)
    assert not deferred and not slipped

    top = formats.P_MAX - 10
    _, p, _, _, _ = datapath.nco_update(0, top, 0, 1, (1 << 16, 8, False), (0, 65535, 0))
    assert p == formats.P_MAX
    _, p, _, _, _ = datapath.nco_update(0, formats.P_MIN + 10, 0, 4, (-(1 << 16), 8, False),
                                        (0, 65535, 0))
    assert p == formats.P_MIN


def test_weightless_set_and_hold():
    gains = (1000, 1000, 1000)
    b, p, r, _, _ = datapath.nco_update(ONE_B, P4, -512, 3, (77, 0, False), gains)
    assert (b, p, r) == (ONE_B + 3 * P4 - 16 * ONE_B + P4, P4 - 2, -512)
    b, p, r, _, _ = datapath.nco_update(ONE_B, P4, -512, 4, (77, 8, True), gains)
    assert (b, p, r) == (ONE_B, P4, -512)
    b, p, r, _, _ = datapath.nco_update(ONE_B, P4, -512, 4, (77, 8, True), gains, P4 + 9)
    assert (b, p, r) == (ONE_B, P4 + 9, 0)


def test_restart_p_and_count():
    # P_INIT plus 1/512 and 1/2048 of it, each rounded down, wrapped to 32 bits
    assert datapath.restart_p(P4) == P4 + P4 // 512 + P4 // 2048
    assert datapath.restart_p(2047) == 2047 + 3
    assert datapath.restart_p(0xFFFFFFFF) == (0xFFFFFFFF + 0x7FFFFF + 0x1FFFFF) & 0xFFFFFFFF

    # the RESTART_HOLDS-th hold entry in a row restarts, and so does every one after it
    held = 0
    restarts = []
    for n in range(formats.RESTART_HOLDS + 2):
        held, restart = datapath.restart_update(held, True)
        restarts.append(restart)
    assert restarts == [False] * (formats.RESTART_HOLDS - 1) + [True] * 3
    assert datapath.restart_update(held, False) == (0, False)
    assert datapath.restart_update(formats.RESTART_HOLDS, True) == (formats.RESTART_HOLDS, True)


def test_inv_p_schedule():
    assert datapath.inverse_p(P4) == 65536
    config = datapath.Config(p_init=P4, b_init=ONE_B // 2, freq_gain=30000)
    generated = signal.generate(signal.SignalConfig(n_cycles=110, ppm=3000, start_phase_ui=0.1))
    cond, valid = datapath.condition(generated.codes, True, False, config)
    result = datapath.run(cond, valid, config)

    # P moves from the first updates on, but sets 32 to 63 still use P_INIT
    assert np.all(result.inv_p[:64] == 65536)
    assert result.inv_p[64] == datapath.inverse_p(int(result.P[32]))
    assert result.inv_p[64] != 65536
    assert np.all(result.inv_p[64:96] == result.inv_p[64])


def test_hold_follows_invalid_cycle():
    generated = signal.generate(signal.SignalConfig(n_cycles=80, ppm=500, start_phase_ui=0.2))
    config = datapath.Config()
    cond, valid = datapath.condition(generated.codes, True, False, config)
    valid[30] = False
    result = datapath.run(cond, valid, config)
    # input cycle 30 is conditioned cycle 29, read by sets 28, 29 and 30
    assert list(np.nonzero(result.pd_hold)[0]) == [28, 29, 30]
    assert not result.slot_valid[28:31].any()
    held = 28 + formats.LOOP_DELAY
    for n in range(held, held + 3):
        assert result.P[n] == result.P[n - 1]
        assert result.R[n] == result.R[n - 1]
        expected = result.B[n - 1] + result.m[n - 1] * result.P[n - 1] - 16 * ONE_B
        assert result.B[n] == expected
    assert result.P[held + 3] != result.P[held + 2]


def test_long_hold_restarts_p_and_r():
    generated = signal.generate(signal.SignalConfig(n_cycles=1200, ppm=-3000,
                                                    start_phase_ui=0.2))
    config = datapath.Config()
    cond, valid = datapath.condition(generated.codes, True, False, config)
    start = 500
    for length in (formats.RESTART_HOLDS - 1, formats.RESTART_HOLDS + 3):
        valid = np.ones(len(cond), dtype=bool)
        valid[start + 1:start + length - 1] = False
        result = datapath.run(cond, valid, config)
        hold_sets = np.nonzero(result.pd_hold[formats.LOOP_DELAY:])[0] + formats.LOOP_DELAY
        assert len(hold_sets) == length
        first = hold_sets[0] + formats.LOOP_DELAY
        assert result.R[first - 1] != 0
        if length < formats.RESTART_HOLDS:
            assert np.all(result.P[first:first + length] == result.P[first - 1])
            assert np.all(result.R[first:first + length] == result.R[first - 1])
        else:
            restarted = first + formats.RESTART_HOLDS - 1
            assert np.all(result.P[first:restarted] == result.P[first - 1])
            assert np.all(result.P[restarted:first + length] == datapath.restart_p(config.p_init))
            assert np.all(result.R[restarted:first + length] == 0)


# Levels

def test_level_claims():
    high = [200] * 16
    low = [-200] * 16
    edge = [200] * 9 + [-200] * 7
    cond, valid = cycles(high, edge, low)
    config = datapath.Config(p_init=P4, b_init=ONE_B // 2)
    result = datapath.run(cond, valid, config, n_sets=1, level_every=1)

    # boundaries 0.5, 4.5 and 12.5 are flat and claim window samples -1 to 6 and 11 to 14
    # (half-open spans, sample -1 being lane 15 of the previous cycle); 8.5 is a 3 to 0
    # transition, so lanes 7 to 10 keep their levels
    assert list(result.symbol[0]) == [3, 3, 0, 0]
    assert list(result.cross[0]) == [False, False, True, False]
    assert result["class"][0, 2] == 9
    assert result.resid_s[0, 2] == 2
    assert result.pd_error[0] == 2 and result.pd_weight[0] == 8

    levels = result.level_snapshots[0]
    shift = formats.REGISTERS["LEVEL_SHIFT"]["reset"][0]
    rounding = (1 << shift) >> 1
    up = 12288 + ((12800 - 12288 + rounding) >> shift)
    down = -12288 + ((-12800 + 12288 + rounding) >> shift)
    for lane in range(16):
        expected = list(LEVEL_INIT)
        if lane <= 6 or lane == 15:
            expected[3] = up
        elif 11 <= lane <= 14:
            expected[0] = down
        assert list(levels[lane]) == expected, lane


def test_levels_reach_decisions_after_lag():
    # Set 0 sees 130 everywhere, decides 3 and pulls level 3 of every lane to 8320
    # (LEVEL_SHIFT 0), which lowers threshold 2 to 6208. Later cycles hold 110, which
    # decides 2 against the reset thresholds and 3 against the updated ones, so the first
    # cycle to decide 3 is the first whose set state includes set 0's update.
    config = datapath.Config(p_init=P4, b_init=ONE_B // 2, level_shift=0)
    lag = formats.LEVEL_LAG
    cond, valid = cycles(*([[130] * 16] * 2 + [[110] * 16] * (lag + 4)))
    result = datapath.run(cond, valid, config, n_sets=lag + 2)
    assert list(result.symbol[0]) == [3, 3, 3, 3]
    assert list(result.symbol[1:lag, 1]) == [2] * (lag - 1)
    assert result.symbol[lag, 1] == 3
    # set 1 claimed lane 7 for symbol 2 and raised threshold 2 again
    assert result.symbol[lag + 1, 1] == 2


# Conditioning

def test_offset_gain_and_saturation():
    config = datapath.Config(lane_offset=[-3] + [0] * 15, lane_gain=[24576] + [65535] * 15)
    codes = np.zeros((1, 16), dtype=np.uint8)
    codes[0, 0] = 200
    codes[0, 1] = 255
    codes[0, 2] = 0
    cond, valid = datapath.condition(codes, [False], False, config)
    assert cond[0, 0] == 207
    assert cond[0, 1] == 511
    assert cond[0, 2] == -512
    assert not valid[0]

    unity = datapath.Config(lane_offset=[0xFF] * 16)
    cond, _ = datapath.condition(np.full(16, 130, dtype=np.uint8), True, False, unity)
    assert np.all(cond == 2)


def test_table_override_restarts():
    table = [(7 * i) & 0xFF for i in range(1024)]
    config = datapath.Config(table=table)
    codes = np.full((6, 16), 128, dtype=np.uint8)
    enable = [False, True, True, False, True, True]
    cond, valid = datapath.condition(codes, [False] * 6, enable, config)
    expected = lambda j: (np.array(table[16 * j:16 * j + 16]) - 128) * 2  # noqa: E731
    assert np.all(cond[0] == 0) and not valid[0]
    assert np.all(cond[1] == expected(0)) and valid[1]
    assert np.all(cond[2] == expected(1))
    assert np.all(cond[3] == 0) and not valid[3]
    assert np.all(cond[4] == expected(0))
    assert np.all(cond[5] == expected(1))


def test_sums():
    cond = np.tile(np.arange(16), (200, 1)) - 8
    valid = np.ones(200, dtype=bool)
    valid[10] = False
    mean, power = datapath.sums(cond, valid, 5, 2)
    assert mean[0] == -8 * 127 and mean[15] == 7 * 127
    assert power[0] == 64 * 127
    with pytest.raises(ValueError):
        datapath.sums(cond, valid, 100, 2)


# Closed loop

def test_locks_on_clean_signal():
    config = signal.SignalConfig(n_cycles=3000, ppm=-300, start_phase_ui=0.35, rise_ui=0.5)
    generated = signal.generate(config)
    model = datapath.Config(p_init=signal.p_word(config.sample_rate, 320e6))
    cond, valid = datapath.condition(generated.codes, True, False, model)
    result = datapath.run(cond, valid, model)

    times, sets = tie.nco_boundaries(result, 1)
    error, _ = tie.time_error(times, generated.boundary_times)
    settled = error[sets >= 1500]
    assert np.sqrt(np.mean(settled ** 2)) < 0.03
    assert abs(result.P[1500:].mean() / ONE_B - config.nominal_ui) < 2e-5
    assert result.miss_count[-1] == 0
    assert result.slip_count[-1] == 0
    assert np.all(result.slot_valid[result.keep])


def test_record_slots():
    # The record keeps phi = B >>> 17 per set, and the host counts a set's slots as
    # round(((phi[n+1] - phi[n]) / 1024 + 16) / P), with 5 for a slip. A transmitter 400 ppm
    # fast defers a boundary in most sets and slips every few hundred.
    config = signal.SignalConfig(n_cycles=3000, ppm=400, start_phase_ui=0.1, noise_rms=1.0,
                                 rj_rms_ui=0.02)
    generated = signal.generate(config)
    model = datapath.Config(p_init=signal.p_word(config.sample_rate, 320e6))
    cond, valid = datapath.condition(generated.codes, True, False, model)
    result = datapath.run(cond, valid, model)

    frac = formats.FORMATS["record_phase"]["frac"]
    phi = result.B >> (formats.FORMATS["nco_b"]["frac"] - frac)
    ui = model.p_init / ONE_B
    counted = np.rint(((phi[1:] - phi[:-1]) / (1 << frac) + 16) / ui).astype(int)
    slipped = np.diff(result.slip_count) == 1
    expected = np.where(slipped[:-1], 5, result.m[1:-1])
    assert result.defer_count[-1] > 500
    assert result.slip_count[-1] >= 3
    assert np.array_equal(counted[1:], expected)


def test_every_lane_trains_when_the_grid_stands_still():
    # Clipped spans left lane 0 untrained at P = 4.000, B = 3.4 and lanes 9 to 15 at
    # P = 16, B = 0. With half-open spans over the whole window every lane is claimed.
    for p_samples, b_samples in ((4, 0.4), (4, 3.4), (4, -0.6), (16, 0.0), (16, 12.0)):
        config = datapath.Config(p_init=p_samples * ONE_B, b_init=int(b_samples * ONE_B))
        cond, valid = cycles(*([[200] * 16] * 12))
        result = datapath.run(cond, valid, config, n_sets=8)
        assert not result.cross.any()
        untrained = [lane for lane in range(16) if result.levels[lane][3] == LEVEL_INIT[3]]
        assert untrained == [], (p_samples, b_samples, untrained)
