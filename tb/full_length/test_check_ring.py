"""The ring run's period numbering on synthetic symbol streams, in order and with faults."""

import pathlib
import sys

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import check_record  # noqa: E402
import check_ring  # noqa: E402

TABLE = [int(value) for value in np.random.default_rng(9).integers(0, 4, 200)]
MODULUS = check_ring.PERIOD_MODULUS


def periods(numbers):
    """Symbols of whole table periods, each with its number in the digits."""
    stream = []
    for number in numbers:
        period = list(TABLE)
        for digit, position in enumerate(check_ring.DIGIT_POSITIONS):
            period[position] = (number >> (2 * digit)) & 3
        stream += period
    return np.asarray(stream, dtype=np.int64)


def verdict(stream, kept_blocks):
    checks = check_record.Checks()
    numbers, problem = check_ring.period_numbers(stream, TABLE)
    if problem:
        checks.add("blocks in order", False, problem)
    else:
        check_ring.check_period_order(checks, numbers, kept_blocks)
    return checks


def test_numbers_in_order_from_any_offset_and_across_the_modulus():
    stream = periods(range(MODULUS - 30, MODULUS + 30))[57:-31]
    checks = verdict(stream, 60)
    assert checks.passed, checks.results
    assert checks.figures["first_period"] == MODULUS - 29
    assert checks.figures["last_period"] == 29


def test_oldest_block_one_off_across_the_wrap_fails():
    # A ring read from one block past its oldest ends with the oldest block again.
    numbers = list(range(1000, 1060))
    stream = periods(numbers[1:] + numbers[:1])
    checks = verdict(stream, 60)
    assert not checks.passed
    assert "1059 then 1000" in checks.results[0]["detail"]


@pytest.mark.parametrize("numbers", [
    list(range(100, 130)) + list(range(131, 160)),
    list(range(100, 130)) + list(range(129, 160)),
])
def test_missing_or_repeated_period_fails(numbers):
    assert not verdict(periods(numbers), len(numbers)).passed


def test_lost_symbols_fail():
    stream = periods(range(100, 140))
    stream = np.concatenate([stream[:3000], stream[3010:]])
    checks = verdict(stream, 40)
    assert not checks.passed and "differ from the table" in checks.results[0]["detail"]


def test_too_few_periods_for_the_blocks_kept_fails():
    assert not verdict(periods(range(100, 140)), 60).passed
