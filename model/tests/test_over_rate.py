import numpy as np

from lawu import datapath, formats, loop_design, signal

GRACE = formats.OVER_RATE_GRACE
FIRST_UPDATE = formats.LOOP_DELAY - 1


def slip_sets(result):
    return np.nonzero(np.diff(np.r_[0, result.slip_count]))[0]


def expected_flag(result):
    """Sticky flag per set, worked out from the detector's hold bits and the slips."""
    calm = 0
    flag = False
    flags = []
    slipped = np.diff(np.r_[0, result.slip_count]) > 0
    for n in range(len(result.slip_count)):
        source = n + 1 - formats.LOOP_DELAY
        hold = source < 0 or bool(result.pd_hold[source])
        flag = flag or (slipped[n] and not hold and calm >= GRACE)
        calm = 0 if hold else min(calm + 1, GRACE)
        flags.append(flag)
    return np.array(flags)


def test_grace_covers_acquisition():
    # Any start phase, the UI error and slope that a restart leaves under a 0.5% spread and
    # the detector's wrap settle within 0.01 UI in at most half the grace
    for baud in (320e6, 80e6):
        for scale in (1.0, 0.8):
            words = loop_design.register_values(baud, scale=scale)
            gains = loop_design.effective_gains(
                words["PHASE_GAIN"], words["FREQ_GAIN"], words["RAMP_GAIN"], baud)
            settled = loop_design.acquisition(gains, baud)
            assert settled is not None and settled <= GRACE // 2, (baud, scale, settled)
            assert settled > formats.ACQUIRE_UPDATES
    assert GRACE & (GRACE - 1) == 0


def test_restart_errors():
    ui_errors, ui_slope = loop_design.restart_errors(320e6)
    assert abs(ui_errors[0] / 4 + 0.00244) < 1e-5
    assert abs(ui_errors[1] / 4 - 0.00258) < 1e-5
    assert abs(ui_slope - 3.14e-5) < 1e-7


def test_fast_signal_flags_after_grace_only():
    # 400 ppm fast slips a UI every 625 sets. Slips during acquisition, during a hold of
    # 700 cycles and during the re-acquisition after it are counted but not flagged, and
    # the first slip after the grace sets the flag. P_INIT lies 0.4% short, so that P is
    # short of the signal's UI after the restarts as well.
    config = signal.SignalConfig(n_cycles=4200, ppm=400, start_phase_ui=0.1, noise_rms=1.0,
                                 rj_rms_ui=0.02, seed=7)
    generated = signal.generate(config)
    model = datapath.Config(p_init=signal.p_word(config.sample_rate, 320e6 * 1.004))
    capture_valid = np.ones(config.n_cycles, dtype=bool)
    capture_valid[1000:1700] = False
    cond, valid = datapath.condition(generated.codes, capture_valid, False, model)
    result = datapath.run(cond, valid, model)

    held = np.nonzero(result.pd_hold[FIRST_UPDATE:])[0] + FIRST_UPDATE + formats.LOOP_DELAY - 1
    hold_first, hold_last = held[0], held[-1]
    slips = slip_sets(result)
    acquiring = slips[slips < FIRST_UPDATE + GRACE]
    holding = slips[(slips >= hold_first) & (slips <= hold_last)]
    reacquiring = slips[(slips > hold_last) & (slips <= hold_last + GRACE)]
    after = slips[slips > hold_last + GRACE]
    assert len(acquiring) >= 1 and len(holding) >= 1 and len(reacquiring) >= 1
    assert len(after) >= 1

    flagged_from = after[0]
    assert not result.over_rate[:flagged_from].any()
    assert result.over_rate[flagged_from:].all()
    assert np.array_equal(result.over_rate, expected_flag(result))
    assert result.slip_count[-1] == len(slips)


def test_nominal_rate_acquisition_slip_is_not_flagged():
    # P_INIT 0.7% short on a nominal signal, so P 0.46% short after the restart, walks B
    # below -1 before the loop has pulled P in, so the NCO slips four times while it
    # acquires and then locks without another slip
    config = signal.SignalConfig(n_cycles=3000, start_phase_ui=0.3, noise_rms=1.0,
                                 rj_rms_ui=0.01, seed=11)
    generated = signal.generate(config)
    model = datapath.Config(p_init=signal.p_word(config.sample_rate, 320e6 * 1.007))
    cond, valid = datapath.condition(generated.codes, True, False, model)
    result = datapath.run(cond, valid, model)

    slips = slip_sets(result)
    assert len(slips) >= 2 and slips[0] > FIRST_UPDATE and slips[-1] < FIRST_UPDATE + GRACE
    assert abs(result.P[-500:].mean() / (1 << 27) - 4.0) < 1e-3
    assert not result.over_rate.any()
