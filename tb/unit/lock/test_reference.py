"""The testbench's window reference against the bit-exact model on random sets."""

import pathlib
import random
import sys

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from lawu import lock  # noqa: E402
from lock_reference import LockReference  # noqa: E402

FIELDS = ("error", "weight", "hold", "cross", "miss", "kept", "outer", "slip", "clamp")


def random_sets(rng, count):
    """Mostly clean sets with runs of rough ones and runs whose crossings fall on alternate
    boundaries only, so that windows go both ways."""
    sets = {name: [] for name in FIELDS + ("slot_cross", "slot_valid")}
    bad = 0
    kind = "clean"
    boundary = 0
    for _ in range(count):
        if bad == 0 and rng.random() < 0.01:
            bad = rng.randrange(5, 80)
            kind = rng.choice(("rough", "half rate"))
        rough = bad > 0 and kind == "rough"
        half = bad > 0 and kind == "half rate"
        bad = max(bad - 1, 0)
        valid = 4 if rng.random() < 0.9 else rng.randrange(0, 4)
        density = rng.random() if rough else 0.85
        crossed = []
        for _ in range(valid):
            crossed.append(int((not half or boundary % 2 == 0) and rng.random() < density))
            boundary += 1
        sets["slot_valid"].append([int(slot < valid) for slot in range(4)])
        sets["slot_cross"].append(crossed + [0] * (4 - valid))
        sets["error"].append(rng.randrange(-131072, 131072) if rough else rng.randrange(-40, 40))
        sets["weight"].append(rng.choice((0, 1, 8, 63)))
        sets["hold"].append(int(rough and rng.random() < 0.05))
        sets["cross"].append(sum(crossed))
        sets["miss"].append(rng.randrange(0, 5) if rough else int(rng.random() < 0.02))
        sets["kept"].append(rng.randrange(0, 5))
        sets["outer"].append(rng.randrange(0, min(valid, 1) + 1) if rough
                             else rng.randrange(min(valid, 1), valid + 1))
        sets["slip"].append(int(rough and rng.random() < 0.01))
        sets["clamp"].append(int(rough and rng.random() < 0.01))
    return sets


def mask(bits):
    return sum(int(bit) << slot for slot, bit in enumerate(bits))


@pytest.mark.parametrize("seed", range(6))
def test_reference_matches_model(seed):
    rng = random.Random(seed)
    count = 6000
    sets = random_sets(rng, count)
    settings = {"LOCK_WINDOW": rng.choice((16, 37, 64)), "LOCK_MIN_CROSS": 24,
                "LOCK_MAX_ERROR": 5000, "LOCK_MAX_MISS": 3, "LOCK_MAX_KEPT": 200,
                "LOCK_COUNTS": rng.choice((0x0101, 0x0302, 0x0000, 0x0203))}
    writes = sorted((rng.randrange(1, count), name, value) for name, value in
                    (("LOCK_WINDOW", rng.choice((0, 15, 20, 90))), ("LOCK_MAX_ERROR", 3000),
                     ("LOCK_COUNTS", 0x0201)))
    restarts = sorted(rng.sample(range(100, count), 3))

    # The model takes each set's slots as a bit mask, slot 0 in bit 0
    inputs = {name: np.asarray(values) for name, values in sets.items()}
    for name in ("slot_cross", "slot_valid"):
        inputs[name] = np.asarray([mask(bits) for bits in sets[name]])
    model = lock.detect(inputs, settings, writes=writes, restarts=restarts)

    ref = LockReference()
    for name, value in settings.items():
        ref.write(name, value)
    events = []
    pending = list(writes)
    for n in range(count):
        while pending and pending[0][0] <= n:
            _, name, value = pending.pop(0)
            ref.write(name, value)
        if n in restarts:
            events += [(n - 1, kind, cause) for kind, cause in ref.run_cleared(0)]
        fields = {name: sets[name][n] for name in FIELDS}
        fields.update(slot_cross=mask(sets["slot_cross"][n]),
                      slot_valid=mask(sets["slot_valid"][n]))
        events += [(n, kind, cause) for kind, cause in ref.step(**fields, bsn=n)]

    assert events == [(int(n), kind, int(cause)) for n, kind, cause in model.events]
    assert len(events) > 10, "too few locks and losses to compare"
    for name in ("LOCK_STATUS", "LOCK_LAST_ERROR", "LOCK_LAST_COUNTS", "LOCK_PEAK_ERROR"):
        assert ref.read(name) == model.registers[name], name


def steps(masks, ref=None):
    """``a_n`` of each (valid slots, crossing slots) in turn, from a fresh reference unless
    ``ref`` is given."""
    ref = ref or LockReference()
    return [ref.adjacent(cross, valid) for valid, cross in masks]


def test_adjacent_by_hand():
    assert steps([(0xF, 0b1111), (0xF, 0b1111)]) == [3, 4]
    assert steps([(0xF, 0b0110), (0xF, 0b1011), (0xF, 0b0001)]) == [1, 1, 1]
    # Only the last valid slot carries, over sets without one
    assert steps([(0x7, 0b100), (0x0, 0), (0x0, 0), (0x1, 1), (0x3, 0b11)]) == [0, 0, 0, 1, 2]
    assert steps([(0x7, 0b011), (0xF, 0b0001)]) == [1, 0]
    # Half rate: every other boundary, whatever the valid slots
    assert steps([(0xF, 0b0101), (0x1, 0b0), (0x3, 0b01), (0x7, 0b010), (0x3, 0b01)]) == [0] * 5
    # A run start, a request and a reset leave no boundary before the next slot 0
    ref = LockReference()
    for clear in (lambda: ref.run_cleared(0), lambda: ref.unlock(0), ref.reset):
        steps([(0xF, 0b1000)], ref)
        clear()
        assert steps([(0xF, 0b0001)], ref) == [0]


def test_status_bits_by_hand():
    ref = LockReference()
    ref.write("LOCK_WINDOW", 16)
    ref.write("LOCK_MIN_CROSS", 1)
    ref.write("LOCK_MAX_KEPT", 40)
    # C 32, A 0, O 3 and K 48: inner, paired and kept
    for n in range(16):
        ref.step(0, 1, 0, 2, 0, 0, 0, 3, int(n < 3), 0b0101, 0xF, 0)
    assert ref.read("LOCK_STATUS") == 0b11_1000_0000
    # C 32, A 3, O 4 and K 32: paired alone makes the window bad
    for n in range(16):
        ref.step(0, 1, 0, 2, 0, 0, 0, 2, int(n < 4), 0b0011 if n < 3 else 0b0101, 0xF, 0)
    assert ref.read("LOCK_STATUS") == 0b1_0000_0000
    # C 32, A 4, O 4 and K 32: every test met at its limit
    for n in range(16):
        ref.step(0, 1, 0, 2, 0, 0, 0, 2, int(n < 4), 0b0011 if n < 4 else 0b0101, 0xF, 0)
    assert ref.read("LOCK_STATUS") == 0b10
