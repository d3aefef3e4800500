"""The testbench's window reference against the bit-exact model on random sets."""

import pathlib
import random
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from lawu import lock  # noqa: E402
from lock_reference import LockReference  # noqa: E402

FIELDS = ("error", "weight", "hold", "cross", "miss", "kept", "outer", "slip", "clamp")


def random_sets(rng, count):
    """Mostly clean sets with runs of bad ones, so that windows go both ways."""
    sets = {name: [] for name in FIELDS}
    bad = 0
    for _ in range(count):
        if bad == 0 and rng.random() < 0.01:
            bad = rng.randrange(5, 80)
        rough = bad > 0
        bad = max(bad - 1, 0)
        sets["error"].append(rng.randrange(-131072, 131072) if rough else rng.randrange(-40, 40))
        sets["weight"].append(rng.choice((0, 1, 8, 63)))
        sets["hold"].append(int(rough and rng.random() < 0.05))
        sets["cross"].append(rng.randrange(0, 5) if rough else rng.randrange(2, 5))
        sets["miss"].append(rng.randrange(0, 5) if rough else int(rng.random() < 0.02))
        sets["kept"].append(rng.randrange(0, 5))
        sets["outer"].append(rng.randrange(0, 2) if rough else rng.randrange(1, 5))
        sets["slip"].append(int(rough and rng.random() < 0.01))
        sets["clamp"].append(int(rough and rng.random() < 0.01))
    return sets


@pytest.mark.parametrize("seed", range(6))
def test_reference_matches_model(seed):
    rng = random.Random(seed)
    count = 6000
    sets = random_sets(rng, count)
    settings = {"LOCK_WINDOW": rng.choice((16, 37, 64)), "LOCK_MIN_CROSS": 40,
                "LOCK_MAX_ERROR": 5000, "LOCK_MAX_MISS": 3, "LOCK_MAX_KEPT": 200,
                "LOCK_COUNTS": rng.choice((0x0101, 0x0302, 0x0000, 0x0203))}
    writes = sorted((rng.randrange(1, count), name, value) for name, value in
                    (("LOCK_WINDOW", rng.choice((0, 15, 20, 90))), ("LOCK_MAX_ERROR", 3000),
                     ("LOCK_COUNTS", 0x0201)))
    restarts = sorted(rng.sample(range(100, count), 3))

    model = lock.detect(sets, settings, writes=writes, restarts=restarts)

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
        events += [(n, kind, cause) for kind, cause in ref.step(**fields, bsn=n)]

    assert events == [(int(n), kind, int(cause)) for n, kind, cause in model.events]
    assert len(events) > 10, "too few locks and losses to compare"
    for name in ("LOCK_STATUS", "LOCK_LAST_ERROR", "LOCK_LAST_COUNTS", "LOCK_PEAK_ERROR"):
        assert ref.read(name) == model.registers[name], name
