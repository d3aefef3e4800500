"""Loop after an ADC clock stop under down-spread and the retrain that follows it."""

import pytest

import stop_run
from lawu import signal
from tie_run import LANE_OFFSETS

# Cycles 0 to 6,345 are taken, 355 are lost with the clock and 16,800 are invalid (210 us)
LOCKED = 6346
STOPPED = 355
RETRAIN = 16800


def stop_at_38_khz(lane_offset):
    first_valid = LOCKED + STOPPED + RETRAIN
    parts = [(0, LOCKED, True), (LOCKED + STOPPED, RETRAIN, False),
             (first_valid, stop_run.AFTER_SETS, True)]
    config = signal.SignalConfig(
        baud=320e6, n_cycles=first_valid + stop_run.AFTER_SETS + 2, seed=1011, ssc_depth=0.005,
        ssc_freq=38492, ssc_phase=0.507, ssc_shape="sine", noise_rms=1.5, rj_rms_ui=0.02,
        channel=(0.85, 0.15), rise_ui=0.5, start_phase_ui=0.3, lane_offset=lane_offset)
    return config, parts, 320e6, 1.0


def stop_of_sweep(stop):
    parts = stop_run.segments(stop)
    config = stop_run.stop_config(stop, parts[-1][0] + parts[-1][1] + 2)
    return config, parts, stop.baud, stop.scale


# Each stop holds P near the bottom of the spread and returns near its top
CASES = {
    "sine_38k_lane_offsets": lambda: stop_at_38_khz(LANE_OFFSETS),
    "sine_38k": lambda: stop_at_38_khz((0.0,) * 16),
    "triangle_35k_low_gain": lambda: stop_of_sweep(stop_run.Stop(
        320e6, 0.8, "triangle", 35e3, 0.4254, 63.57, 2.43, 213.2, 2267)),
}


@pytest.mark.parametrize("name", sorted(CASES))
def test_loop_reacquires_after_clock_stop(name):
    config, parts, baud, scale = CASES[name]()
    record, _, _ = stop_run.outcome(config, parts, stop_run.loop_registers(baud, scale),
                                    stop_run.defaults(baud))
    figures = ", ".join(f"{key} {record[key]}" for key in (
        "held_p", "held_r", "tx_ui_at_return", "settle_updates", "p_min", "p_max", "p_end",
        "r_end", "slips_return", "slips_after", "relock_us", "locked_at_end"))

    assert record["locked_before"] and record["reference_locked"], figures
    assert record["p_outside_sets"] == 0, figures
    assert record["settle_updates"] <= stop_run.SETTLE_UPDATES, figures
    assert record["slips_after"] == 0 and not record["over_rate_after_stop"], figures
    assert record["relock_us"] is not None and record["locked_at_end"], figures
    assert record["failures"] == [], figures
