"""LEVEL_LAG 6 against 4 around a step of the lane offsets."""

import numpy as np
import pytest

import level_lag_run
from lawu import formats

NEGATIVE = tuple(-value for value in level_lag_run.LANE_OFFSETS)


def runs(baud, lags, seed=503):
    return [level_lag_run.measure((baud, lag, NEGATIVE, level_lag_run.LANE_OFFSETS, seed))
            for lag in lags]


def within_limits(difference):
    windows = ("settled", "first 200 sets", "transient", "after")
    return (difference["tie_ui"] < level_lag_run.TIE_LIMIT_UI
            and all(abs(difference[w]["wrong_symbols"]) <= level_lag_run.MISDECISION_LIMIT
                    and difference[w]["class_residual_ui"] < level_lag_run.RESIDUAL_LIMIT_UI
                    and difference[w]["lane_residual_ui"] < level_lag_run.RESIDUAL_LIMIT_UI
                    for w in windows))


@pytest.mark.parametrize("baud", [320e6, 80e6])
def test_lag_6_acts_like_lag_4(baud):
    group = runs(baud, (4, formats.LEVEL_LAG))
    assert all(run["slips"] == 0 and run["misses"] == 0 for run in group)
    assert within_limits(level_lag_run.compare(group, lag=formats.LEVEL_LAG))
    # the levels take hundreds of sets to follow the step, against a lag of a few
    assert np.median([run["level_settle_sets"][0] for run in group]) > 50 * formats.LEVEL_LAG


def test_long_lag_is_seen():
    group = runs(320e6, (4, 1500))
    assert not within_limits(level_lag_run.compare(group, lag=1500))
