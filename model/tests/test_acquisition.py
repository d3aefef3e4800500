"""Loop acquisition after a run start and after a long hold, from start phases near the
detector's wrap."""

import pathlib

import numpy as np

from lawu import datapath, formats, loop_design, signal, tie

ROOT = pathlib.Path(__file__).resolve().parents[2]
TABLE_FILE = ROOT / "tests" / "fixtures" / "acquire_table.txt"

ONE = 1 << formats.FORMATS["nco_p"]["frac"]
ERROR_ONE = 1 << formats.FORMATS["pd_error"]["frac"]
P_INIT = 0x20000000
UI = P_INIT / ONE

# Lock is judged over WINDOW sets from 13 us (1,040 sets) after run is set or after the data
# return, the time at which Interface (Lock, tracking and latency) lets a test take the loop
# as locked. The limits are those of a locked loop, a phase error within 0.01 UI on average.
LOCKED_AFTER = 1040
WINDOW = 512
P_TOLERANCE = 2e-4
MEAN_LIMIT = 0.01
SPREAD_LIMIT = 0.02

# Table signal
LANE_OFFSET = [0, 2, -2, 2, 0, -4, 1, 0, 0, -3, 2, -4, 1, 1, 4, -1]
LANE_GAIN = [0x3B6C, 0x3B28, 0x479B, 0x4152, 0x4121, 0x3D16, 0x4359, 0x425B,
             0x426C, 0x3ABA, 0x3A4E, 0x408F, 0x45FB, 0x4729, 0x40C7, 0x38D4]


def table_codes():
    lines = TABLE_FILE.read_text().splitlines()
    codes = [int(word) for line in lines if not line.startswith("#") for word in line.split()]
    assert len(codes) == formats.TABLE_DEPTH, f"{TABLE_FILE} holds {len(codes)} codes"
    return codes


def table_config(b_init, scale=1.0):
    registers = {"TABLE": table_codes(), "LANE_OFFSET": LANE_OFFSET, "LANE_GAIN": LANE_GAIN,
                 "P_INIT": P_INIT, "B_INIT": b_init}
    if scale != 1.0:
        words = loop_design.register_values(320e6, scale=scale)
        for name in ("PHASE_GAIN", "FREQ_GAIN", "RAMP_GAIN"):
            registers[name] = words[name]
    return datapath.Config.from_registers(registers)


def table_stream(config, enable):
    """Conditioned table output, with the table pointer at 0 in input cycle 0 and again at
    every rise of ``enable``. Cycles with enable clear are invalid."""
    enable = np.asarray(enable, dtype=bool)
    codes = np.zeros((len(enable), formats.SAMPLES_PER_CYCLE), dtype=np.int64)
    return datapath.condition(codes, enable, enable, config)


def sample_word(position):
    return int(round(position * ONE)) & 0xFFFFFFFF


def verdict(result, first, generated=None, run_start=None):
    """What keeps the loop from being locked over the window that starts at set ``first``,
    or an empty string."""
    sets = slice(first, first + WINDOW)
    p = result.P[sets] / ONE
    error = result.pd_error[sets] / ERROR_ONE / p
    faults = []
    if len(p) < WINDOW:
        faults.append(f"only {len(p)} sets")
    drift = np.abs(p / UI - 1).max()
    if drift > P_TOLERANCE:
        faults.append(f"P {p[-1]:.4f} ({100 * drift:.2f}% off)")
    if abs(error.mean()) > MEAN_LIMIT or error.std() > SPREAD_LIMIT:
        faults.append(f"pd_error {error.mean():+.3f} UI mean, {error.std():.3f} UI rms")
    if generated is not None:
        times, owner = tie.nco_boundaries(result, run_start)
        inside = (owner >= first) & (owner < first + WINDOW)
        time_error, _ = tie.time_error(times[inside], generated.boundary_times)
        if abs(time_error.mean()) > MEAN_LIMIT or time_error.std() > SPREAD_LIMIT:
            faults.append(f"TIE {time_error.mean():+.3f} UI mean, {time_error.std():.3f} UI rms")
    return ", ".join(faults)


def run_start_misses(points, scale=1.0):
    """Points ``(b_init, run_start)`` of a table run at which the loop is not locked in time."""
    config = table_config(0, scale)
    cycles = max(start for _, start in points) + LOCKED_AFTER + WINDOW + 2
    cond, valid = table_stream(config, np.ones(cycles, dtype=bool))
    misses = []
    for b_init, start in points:
        config.b_init = b_init
        result = datapath.run(cond, valid, config, run_start=start,
                              n_sets=LOCKED_AFTER + WINDOW)
        fault = verdict(result, LOCKED_AFTER)
        if fault:
            misses.append(f"B_INIT {b_init:#010x} run_start {start}: {fault}")
    return misses


# Run start on the table

# B_INIT of 3.5 samples and its whole-UI copies, and 15.64 samples
LISTED = [(sample_word(position), start) for position in (3.5, 7.5, 11.5, 15.5)
          for start in (29, 33)] + [(0x7D200000, start) for start in (29, 31, 32, 33)]


def test_table_run_start_listed_phases():
    misses = [f"gain {scale}, {miss}" for scale in (1.0, 0.8)
              for miss in run_start_misses(LISTED, scale)]
    assert not misses, f"{len(misses)} of {2 * len(LISTED)} points:\n" + "\n".join(misses)


def test_table_run_start_phase_sweep():
    # 3.375 to 3.75 samples in steps of 1/64, and run starts that move the data by a cycle
    points = [(sample_word(3.375 + step / 64), start)
              for start in range(29, 35) for step in range(25)]
    misses = run_start_misses(points)
    assert not misses, f"{len(misses)} of {len(points)} points:\n" + "\n".join(misses)


# Run start on a generated signal

def generated_signal(noise_rms, cycles):
    rng = np.random.default_rng(101)
    lane_offset = tuple(float(x) for x in rng.integers(-4, 5, 16))
    lane_gain = tuple(float(x) for x in rng.uniform(0.875, 1.125, 16))
    symbols = tuple(int(x) for x in np.random.default_rng(1).integers(0, 4, 256))
    config = signal.SignalConfig(baud=320e6, n_cycles=cycles, seed=7, rise_ui=0.35,
                                 levels=(-90.0, -30.0, 30.0, 90.0), lane_offset=lane_offset,
                                 lane_gain=lane_gain, start_phase_ui=0.5, symbols=symbols,
                                 noise_rms=noise_rms)
    return signal.generate(config)


def test_generated_signal_phase_sweep():
    # B_INIT 11.375 to 11.75 samples in steps of 1/64, around 11.625
    cases = [(0.0, 1), (0.0, 2), (0.8, 1)]
    cycles = max(start for _, start in cases) + LOCKED_AFTER + WINDOW + 2
    registers = loop_design.register_values(320e6)
    registers["P_INIT"] = signal.p_word(1.28e9, 320e6)
    config = datapath.Config.from_registers(registers)
    misses = []
    count = 0
    for noise_rms, start in cases:
        generated = generated_signal(noise_rms, cycles)
        cond, valid = datapath.condition(generated.codes, True, False, config)
        for step in range(25):
            position = 11.375 + step / 64
            config.b_init = signal.b_word(position)
            result = datapath.run(cond, valid, config, run_start=start,
                                  n_sets=LOCKED_AFTER + WINDOW)
            fault = verdict(result, LOCKED_AFTER, generated, start)
            count += 1
            if fault:
                misses.append(f"noise {noise_rms} B_INIT {position:.6f} run_start {start}: "
                              f"{fault}")
    assert not misses, f"{len(misses)} of {count} points:\n" + "\n".join(misses)


# Return after a hold of a retrain's length

LOCKED_CYCLES = 4000
# The restarted P is 0.244% long, so the NCO falls 0.0098 UI a set behind the data during
# the hold, and lengths one set apart meet the returning data at every phase of a UI.
HOLD_LENGTHS = range(16890, 16994)


def test_return_after_retrain_hold():
    config = table_config(0x7D200000)
    restart = P_INIT + (P_INIT >> 9) + (P_INIT >> 11)
    misses = []
    for hold in HOLD_LENGTHS:
        cycles = 1 + LOCKED_CYCLES + hold + LOCKED_AFTER + WINDOW + 2
        enable = np.ones(cycles, dtype=bool)
        enable[1 + LOCKED_CYCLES:1 + LOCKED_CYCLES + hold] = False
        cond, valid = table_stream(config, enable)
        result = datapath.run(cond, valid, config, run_start=1)

        # locked before the hold and restarted by it
        before = verdict(result, LOCKED_CYCLES - 1 - WINDOW)
        assert not before, f"hold {hold}: not locked before the hold ({before})"
        returned = LOCKED_CYCLES + hold + 1
        assert result.P[returned] == restart, f"hold {hold}: P {result.P[returned]:#x}"

        fault = verdict(result, returned + LOCKED_AFTER)
        if fault:
            misses.append(f"hold {hold}: {fault}")
    assert not misses, (f"{len(misses)} of {len(HOLD_LENGTHS)} hold lengths:\n"
                        + "\n".join(misses))
