import hashlib
import pathlib
import shutil
import subprocess
import sys

import numpy as np
import pytest

from lawu import signal
from lawu.signal import SignalConfig

ROOT = pathlib.Path(__file__).resolve().parents[2]
MAKE_CASES = ROOT / "tools" / "make_cases.py"
LEVEL_CODES = np.array([32, 96, 160, 224])


def ui_series(generated):
    """UI lengths and the times at their middles."""
    times = generated.boundary_times
    return np.diff(times), 0.5 * (times[1:] + times[:-1])


def centers(generated):
    """Sample indices that lie inside a symbol, clear of both edges."""
    config = generated.config
    margin = config.rise_ui * config.nominal_ui / 2 + 0.01
    k = np.arange(config.n_samples, dtype=np.float64)
    index = np.searchsorted(generated.edge_times, k, side="right") - 1
    clear = ((k - generated.edge_times[index] >= margin)
             & (generated.edge_times[index + 1] - k >= margin))
    return np.nonzero(clear)[0], generated.symbols[index[clear]]


# Time base

def test_boundaries_without_spread_are_exact():
    generated = signal.generate(SignalConfig(n_cycles=50, start_phase_ui=0.75))
    times = generated.boundary_times
    assert times[0] <= 0 < times[1]
    assert times[1] == 3.0
    assert np.all(np.diff(times) == 4.0)
    assert signal.boundary_position(generated, 0) == -1.0
    assert signal.boundary_position(generated, 7) == -1.0


def test_ssc_depth_and_top_of_triangle():
    config = SignalConfig(n_cycles=8000, ssc_depth=0.005, ssc_freq=33e3)
    lengths, _ = ui_series(signal.generate(config))
    assert lengths.min() == pytest.approx(4.0, abs=2e-5)
    assert lengths.max() == pytest.approx(4.0 / (1 - 0.005), abs=2e-5)
    assert np.all(lengths >= 4.0 - 1e-9)


def test_ssc_period_from_spectrum():
    config = SignalConfig(baud=80e6, n_cycles=40000, ssc_depth=0.005, ssc_freq=37e3)
    lengths, middles = ui_series(signal.generate(config))
    step = 64.0
    grid = np.arange(middles[0], middles[-1], step)
    series = np.interp(grid, middles, lengths)
    series -= series.mean()
    spectrum = np.abs(np.fft.rfft(series * np.hanning(len(series)), 16 * len(series)))
    frequency = np.fft.rfftfreq(16 * len(series), step / config.sample_rate)
    peak = frequency[np.argmax(spectrum)]
    assert peak == pytest.approx(37e3, rel=0.01)


def test_ssc_repeats_after_one_period():
    config = SignalConfig(n_cycles=20000, ssc_depth=0.004, ssc_freq=30e3)
    lengths, middles = ui_series(signal.generate(config))
    period = config.sample_rate / config.ssc_freq
    inside = middles < middles[-1] - 1.1 * period
    shifted = np.interp(middles[inside] + period, middles, lengths)
    assert np.max(np.abs(shifted - lengths[inside])) < 1e-5
    wrong = np.interp(middles[inside] + 0.9 * period, middles, lengths)
    assert np.max(np.abs(wrong - lengths[inside])) > 1e-3


def test_ssc_phase_starts_at_the_bottom():
    config = SignalConfig(n_cycles=100, ssc_depth=0.005, ssc_freq=33e3, ssc_phase=0.5)
    lengths, _ = ui_series(signal.generate(config))
    assert lengths[1] == pytest.approx(4.0 / (1 - 0.005), abs=1e-5)


def test_ui_count_per_period():
    config = SignalConfig(ssc_depth=0.005, ssc_freq=33e3, ssc_phase=0.3)
    period = config.sample_rate / config.ssc_freq
    t = np.array([1000.0, 250000.0])
    count = signal.tx_phase(config, t + period) - signal.tx_phase(config, t)
    assert count == pytest.approx(period / 4.0 * (1 - 0.005 / 2), rel=1e-12)


def test_ppm_sets_the_mean_ui():
    for ppm in (100.0, -250.0):
        generated = signal.generate(SignalConfig(n_cycles=3000, ppm=ppm))
        times = generated.boundary_times
        mean = (times[-1] - times[0]) / (len(times) - 1)
        assert mean == pytest.approx(4.0 / (1 + ppm * 1e-6), rel=1e-12)
    fast = signal.generate(SignalConfig(n_cycles=10, ppm=100.0)).boundary_times
    assert np.all(np.diff(fast) < 4.0)


def test_random_jitter_moves_edges_only():
    config = SignalConfig(n_cycles=4000, rj_rms_ui=0.03, seed=9)
    jittered = signal.generate(config)
    clean = signal.generate(SignalConfig(n_cycles=4000, seed=9))
    assert np.array_equal(jittered.boundary_times, clean.boundary_times)
    offset = (jittered.edge_times - jittered.boundary_times) / config.nominal_ui
    assert np.std(offset) == pytest.approx(0.03, rel=0.05)
    assert abs(np.mean(offset)) < 0.002


# Levels and waveform

def test_symbols_are_uniform():
    generated = signal.generate(SignalConfig(n_cycles=4000, seed=4))
    share = np.bincount(generated.symbols, minlength=4) / len(generated.symbols)
    assert np.all(np.abs(share - 0.25) < 0.01)


def test_clean_levels_at_symbol_centers():
    generated = signal.generate(SignalConfig(n_cycles=500, seed=2, rise_ui=0.5))
    index, symbols = centers(generated)
    assert len(index) > 1000
    assert np.array_equal(generated.codes[index], LEVEL_CODES[symbols])


def test_edge_samples_lie_between_levels():
    generated = signal.generate(SignalConfig(n_cycles=500, seed=2, rise_ui=0.5))
    codes = generated.codes.astype(int)
    assert np.isin(codes, LEVEL_CODES, invert=True).mean() > 0.05
    assert codes.min() >= 32 and codes.max() <= 224
    hard = signal.generate(SignalConfig(n_cycles=500, seed=2, rise_ui=0.0, start_phase_ui=0.1))
    assert np.all(np.isin(hard.codes, LEVEL_CODES))


def test_noise_statistics():
    config = SignalConfig(n_cycles=4000, seed=5, noise_rms=2.0, rise_ui=0.25)
    generated = signal.generate(config)
    index, symbols = centers(generated)
    error = generated.codes[index].astype(float) - LEVEL_CODES[symbols]
    # Quantization adds 1/12 LSB squared to the noise power
    assert np.std(error) == pytest.approx(np.sqrt(4.0 + 1 / 12), rel=0.03)
    assert abs(np.mean(error)) < 0.05
    for symbol in range(4):
        level = generated.codes[index[symbols == symbol]].astype(float).mean()
        assert level == pytest.approx(LEVEL_CODES[symbol], abs=0.1)


def test_channel_post_cursor():
    config = SignalConfig(n_cycles=8, symbols=(0, 0, 0, 0, 3, 3, 3, 3), channel=(0.75, 0.25),
                          start_phase_ui=0.5)
    generated = signal.generate(config)
    # Symbol k is centred on sample 4k, so symbol 4 is the first 3 after four 0s
    assert generated.codes[12] == 128 - 96
    assert generated.codes[16] == 128 + 48
    assert generated.codes[20] == 128 + 96
    assert generated.codes[32] == 128 - 48


def test_clock_pattern():
    generated = signal.generate(SignalConfig(n_cycles=20, pattern="clock", start_phase_ui=0.5))
    assert generated.symbols[:6].tolist() == [0, 3, 0, 3, 0, 3]
    assert generated.codes[0] == 32 and generated.codes[4] == 224


def test_table_signal_repeats_without_a_seam():
    sequence = tuple(np.arange(256) * 7 % 4)
    config = SignalConfig(n_cycles=128, symbols=sequence, start_phase_ui=0.25)
    codes = signal.generate(config).codes
    assert np.array_equal(codes[:1024], codes[1024:])


def test_fixed_symbols_repeat():
    sequence = (1, 2, 3, 0, 0)
    generated = signal.generate(SignalConfig(n_cycles=10, symbols=sequence))
    expected = np.resize(np.array(sequence), len(generated.symbols))
    assert np.array_equal(generated.symbols, expected)


# ADC lanes and quantization

def test_lane_offset_and_gain_per_lane():
    offsets = tuple(range(-8, 8))
    gains = tuple(1.0 + 0.01 * lane for lane in range(16))
    config = SignalConfig(n_cycles=4, symbols=(3,), lane_offset=offsets, lane_gain=gains)
    codes = signal.generate(config).cycles()
    expected = np.floor(128 + 96 * np.array(gains) + np.array(offsets) + 0.5)
    assert np.array_equal(codes, np.tile(expected, (4, 1)))


def test_lane_is_sample_index_mod_16():
    offsets = (0,) * 5 + (10,) + (0,) * 10
    codes = signal.generate(SignalConfig(n_cycles=3, symbols=(1,), lane_offset=offsets)).codes
    assert np.nonzero(codes != 96)[0].tolist() == [5, 21, 37]


@pytest.mark.parametrize("level, code", [(-200.0, 0), (-128.0, 0), (-0.5, 128), (-0.4, 128),
                                         (0.6, 129), (127.0, 255), (200.0, 255)])
def test_quantization_and_clipping(level, code):
    config = SignalConfig(n_cycles=2, symbols=(0,), levels=(level, 0, 0, 0))
    codes = signal.generate(config).codes
    assert codes.dtype == np.uint8
    assert np.all(codes == code)


# Determinism

def test_same_seed_same_signal():
    config = SignalConfig(n_cycles=300, seed=11, ssc_depth=0.005, noise_rms=1.5, rj_rms_ui=0.02)
    first = signal.generate(config)
    second = signal.generate(config)
    for name in ("codes", "symbols", "boundary_times", "edge_times"):
        assert np.array_equal(getattr(first, name), getattr(second, name))
    other = signal.generate(SignalConfig(n_cycles=300, seed=12, ssc_depth=0.005, noise_rms=1.5,
                                         rj_rms_ui=0.02))
    assert not np.array_equal(first.codes, other.codes)


def test_shorter_run_is_a_prefix():
    settings = dict(seed=11, ssc_depth=0.005, noise_rms=1.5, rj_rms_ui=0.02, channel=(0.8, 0.2))
    short = signal.generate(SignalConfig(n_cycles=100, **settings))
    long = signal.generate(SignalConfig(n_cycles=300, **settings))
    assert np.array_equal(short.codes, long.codes[:1600])
    count = len(short.symbols) - 2
    assert np.array_equal(short.symbols[:count], long.symbols[:count])
    assert np.array_equal(short.edge_times[:count], long.edge_times[:count])


def test_random_streams_are_pinned():
    # The committed cases depend on these streams staying as they are
    generated = signal.generate(SignalConfig(n_cycles=4, seed=1))
    assert generated.symbols[:16].tolist() == PINNED_SYMBOLS
    noise = signal._gaussian(1, signal._NOISE, 4)
    assert noise.round(9).tolist() == PINNED_NOISE


PINNED_SYMBOLS = [2, 3, 0, 3, 1, 1, 3, 1, 2, 0, 3, 2, 1, 3, 1, 1]
PINNED_NOISE = [-0.989574957, -0.17637403, 1.767655246, 0.312230451]


# Pattern-dependent edge displacement

PDJ_OFF_CASES = [
    (dict(n_cycles=3000, seed=21, ssc_depth=0.005, ssc_freq=33e3, ppm=40.0, rj_rms_ui=0.01,
          noise_rms=1.5, channel=(0.9, 0.1), start_phase_ui=0.3),
     "e783b2bb62eca2e4dbf7885614aa47a343a85a0e23828b029658738b33d693f0"),
    (dict(baud=80e6, n_cycles=3000, seed=22, ssc_depth=0.005, ssc_freq=33e3, rj_rms_ui=0.01,
          noise_rms=1.5, channel=(0.9, 0.1), start_phase_ui=0.3),
     "e79d72db20d60640559c4965d343c86bd28b40ed35415d6679b44bf744d0bc7b"),
]


@pytest.mark.parametrize("settings, digest", PDJ_OFF_CASES)
def test_pdj_off_leaves_the_codes_unchanged(settings, digest):
    # Digests of the codes as the generator gave them before pdj_ui existed
    generated = signal.generate(SignalConfig(**settings))
    assert hashlib.sha256(generated.codes.tobytes()).hexdigest() == digest
    assert "pdj_ui" not in SignalConfig(**settings).to_dict()


def edge_bins(symbols):
    """Bin of the edge into each symbol, worked out symbol by symbol."""
    result = []
    for j, after in enumerate(symbols):
        if j < 3 or symbols[j - 1] == after:
            result.append(-1)
            continue
        before = symbols[j - 1]
        klass = 3 * before + after - (1 if after > before else 0)
        result.append(16 * klass + 4 * symbols[j - 3] + symbols[j - 2])
    return np.array(result)


def test_pdj_bins_of_the_worked_cases():
    bins = signal.pdj_bins([2, 1, 3, 0, 1, 3, 0, 2])
    assert bins[4:].tolist() == [7, 92, 145, 23]
    assert signal.pdj_bins([2, 0, 3, 1])[3] == 168
    assert signal.pdj_bins([1, 3, 0, 0, 2])[3] == -1
    symbols = signal.generate(SignalConfig(n_cycles=200, seed=3)).symbols
    assert np.array_equal(signal.pdj_bins(symbols), edge_bins(symbols.tolist()))


@pytest.mark.parametrize("baud", [320e6, 80e6])
def test_pdj_moves_the_edges_of_one_bin_only(baud):
    settings = dict(baud=baud, n_cycles=12000, seed=8, ssc_depth=0.005, ssc_freq=33e3,
                    rj_rms_ui=0.01, noise_rms=1.5, channel=(0.9, 0.1), start_phase_ui=0.3)
    chosen = 7
    table = [0.0] * 192
    table[chosen] = -0.05
    config = SignalConfig(pdj_ui=table, **settings)
    moved = signal.generate(config)
    plain = signal.generate(SignalConfig(**settings))

    assert np.array_equal(moved.symbols, plain.symbols)
    assert np.array_equal(moved.boundary_times, plain.boundary_times)
    bins = edge_bins(moved.symbols.tolist())
    hit = bins == chosen
    hit[:3] = False
    shift = moved.edge_times - plain.edge_times
    local = signal.ui_length(config, moved.boundary_times)
    assert hit.sum() > 20
    assert np.allclose(shift[hit] / local[hit], -0.05, rtol=0, atol=1e-9)
    assert np.all(shift[3:][~hit[3:]] == 0)

    # only samples within an edge's reach of a moved edge change
    reach = config.rise_ui * config.nominal_ui / 2 + 0.05 * local.max()
    samples = np.nonzero(moved.codes != plain.codes)[0]
    assert len(samples) > 0
    nearest = np.min(np.abs(samples[:, None] - moved.boundary_times[hit][None, :]), axis=1)
    assert np.all(nearest <= reach)


def test_pdj_config_checks():
    table = [0.01 * (index % 5 - 2) for index in range(192)]
    config = SignalConfig(n_cycles=10, pdj_ui=table)
    assert SignalConfig.from_dict(config.to_dict()) == config
    assert len(config.to_dict()["pdj_ui"]) == 192
    with pytest.raises(ValueError):
        SignalConfig(pdj_ui=[0.0] * 191)
    with pytest.raises(ValueError):
        SignalConfig(pdj_ui=[0.3] + [0.0] * 191)


# Config

def test_config_round_trip_and_checks():
    config = SignalConfig(n_cycles=10, symbols=(1, 2), channel=(0.9, 0.1))
    assert SignalConfig.from_dict(config.to_dict()) == config
    with pytest.raises(ValueError):
        SignalConfig.from_dict({"bogus": 1})
    with pytest.raises(ValueError):
        SignalConfig(levels=(1, 2, 3))
    with pytest.raises(ValueError):
        SignalConfig(pattern="prbs")
    with pytest.raises(ValueError):
        SignalConfig(lane_offset=(0,) * 15)
    with pytest.raises(ValueError):
        SignalConfig(baud=700e6)


def test_register_words():
    assert signal.p_word(1.28e9, 320e6) == 4 << 27
    assert signal.p_word(1.28e9, 80e6) == 16 << 27
    assert signal.b_word(-1.0) == -(1 << 27)


# Committed cases

def run_check(folder):
    return subprocess.run([sys.executable, str(MAKE_CASES), "--check", "--dir", str(folder)],
                          capture_output=True, text=True, timeout=600)


def test_committed_cases_are_current():
    result = run_check(ROOT / "tests" / "cases")
    assert result.returncode == 0, result.stdout + result.stderr


def test_case_check_catches_an_edit(tmp_path):
    folder = tmp_path / "cases"
    shutil.copytree(ROOT / "tests" / "cases", folder)
    stimulus = folder / "p4_ssc" / "stimulus.hex"
    lines = stimulus.read_text().splitlines()
    lines[100] = lines[100][:-1] + ("0" if lines[100][-1] != "0" else "1")
    stimulus.write_text("\n".join(lines) + "\n")
    (folder / "lane_offsets" / "table.hex").write_text("00\n")
    result = run_check(folder)
    assert result.returncode == 1
    assert "differs: p4_ssc/stimulus.hex" in result.stdout
    assert "not written by the generator: lane_offsets/table.hex" in result.stdout


CASE_NAMES = ["power_up_train", "right_phase_sweep", "p4_ssc", "tx_fast_100ppm", "baud80_ssc",
              "lane_offsets", "clock_stop", "reset_each_domain", "reset_phase_sweep_0",
              "reset_phase_sweep_1", "reset_phase_sweep_2", "reset_phase_sweep_3",
              "table_toggle", "acquire_offset", "pair_skew_wrap", "record_readout", "profile_ssc",
              "reset_record_readout", "levels_b3p4", "levels_bm0p6", "levels_p16",
              "register_sweep", "p_clamp", "train_fail", "record_clock_loss", "record_slips",
              "pdj_p4_ssc", "pdj_baud80_ssc", "ring_host_trigger", "ring_lock_loss", "lock_p4",
              "lock_baud80", "lock_flat", "lock_half_rate", "lock_clock_stop",
              "lock_clock_stop_table", "pdj_clock_full", "interface_outcomes", "retrain_outcomes"]
CASE_NAMES += ["snapshot_status_sweep", "over_rate_run_clear"]
CASE_NAMES += ["train_late_patterns", "train_stop_sweep", "train_stop_marker", "train_reset_sweep"]
CASE_NAMES += ["clock_stop_requests", "bsn_restart_monitor"]
CASE_NAMES += ["acquire_start_sweep"]


def test_case_files():
    total = 0
    folders = [path for path in (ROOT / "tests" / "cases").iterdir() if path.is_dir()]
    assert sorted(path.name for path in folders) == sorted(CASE_NAMES)
    for folder in folders:
        lines = (folder / "stimulus.hex").read_text().splitlines()
        assert lines[0].startswith("// Generated by tools/make_cases.py")
        assert all(len(line) == 32 for line in lines[1:])
        total += sum(path.stat().st_size for path in folder.iterdir())

    # About 200 kB per case of 6,000 lines, 38 cases of which most are shorter
    assert total < 5_000_000
