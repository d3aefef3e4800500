"""Jitter transfer of the loop at 160 and 80 MBd against the loop design."""

import math

import pytest

import transfer_run

# The design figures at 320 MBd (Loop design, Results)
DESIGN_PEAK = {1.0: (3.95, 805e3), 0.8: (4.63, 263e3)}
# The rounded register values may move the linear peak this much from the design figures
LINEAR_TOLERANCE_DB = 0.05
LINEAR_TOLERANCE_HZ = 0.03
# The bit-exact loop must peak within this of the linear prediction
PEAK_TOLERANCE_DB = transfer_run.PEAK_TOLERANCE_DB


def peaking_error(baud, scale, register_baud=None):
    """Linear peaking with the given register values less the design's, in dB."""
    peak = transfer_run.predicted_peak(baud, scale, register_baud)
    return peak["peaking_db"] - DESIGN_PEAK[scale][0], peak["peak_frequency"]


@pytest.mark.parametrize("baud", [320e6, 160e6, 80e6])
@pytest.mark.parametrize("scale", [1.0, 0.8])
def test_linear_peak_same_at_every_baud(baud, scale):
    error, frequency = peaking_error(baud, scale)
    assert abs(error) < LINEAR_TOLERANCE_DB
    assert abs(frequency / DESIGN_PEAK[scale][1] - 1) < LINEAR_TOLERANCE_HZ


def test_unscaled_registers_miss_the_design():
    # The 320 MBd values at 80 MBd run the frequency and ramp paths at a quarter of their
    # gain, which the check must see
    error, frequency = peaking_error(80e6, 1.0, register_baud=320e6)
    assert abs(error) > LINEAR_TOLERANCE_DB
    assert frequency < 0.2 * DESIGN_PEAK[1.0][1]


@pytest.mark.parametrize("baud", [160e6, 80e6])
@pytest.mark.parametrize("scale", [1.0, 0.8])
def test_bit_exact_peak(baud, scale):
    frequency = DESIGN_PEAK[scale][1]
    run = transfer_run.measure((baud, frequency, scale, 401, 20000, transfer_run.TRANSFER_UI,
                                None))
    assert run["slips"] == 0
    measured = 20 * math.log10(abs(complex(run["real"], run["imag"])))
    _, _, linear = transfer_run.predicted_curve(baud, scale, [frequency])
    predicted = 20 * math.log10(abs(linear[0]))
    assert abs(measured - predicted) < PEAK_TOLERANCE_DB, (measured, predicted)
    assert abs(measured - DESIGN_PEAK[scale][0]) < PEAK_TOLERANCE_DB, measured
