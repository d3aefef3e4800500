"""ssc_profile against the profile model and the register, buffer and reset rules."""

import numpy as np
import pytest

from file_harness import ROOT, simulate, verilate
from lawu import formats, profile

REG = {name: formats.REGISTERS[name]["addr"] for name in formats.REGISTERS
       if name.startswith("PROFILE_")}
RESET_VALUES = {name: formats.REGISTERS[name]["reset"][0] for name in REG}
FIRST, LAST = min(REG.values()), max(REG.values())
BASE = 4 << formats.FORMATS["nco_p"]["frac"]
TAG_START = 0xFFFF - 2500

LOCKED, READY, FROZEN, CLEARING = 1, 2, 4, 8
ENABLE = 1
LATENCY = 2
DATA_LATENCY = 4
# A write is applied in the edge that ends its answer cycle, so it holds from the third
# cycle after its strobe. A request looks at the state of the cycle after its strobe.
APPLIED = LATENCY + 1
ACTS = 1
SCAN_CYCLES = 1041
CLEAR_CYCLES = 1024
# Release figures from the strobe: the first taken after the freezing crossing, and the
# first crossing that may freeze the other buffer
RELEASE_TAKEN = 1039
RELEASE_FREE = 1024
WORDS = 2 * profile.BINS
# Rows of a read of every word, eight per pair
READ_ROWS = 8 * WORDS


@pytest.fixture(scope="module")
def binary():
    sources = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "rtl/profile").glob("*.sv"))
    assert sources, "no ssc_profile RTL"
    return verilate("tb_ssc_profile", sources + ["tb/unit/profile/tb_ssc_profile.sv"])


# Set sources

def spread(name, length, period, depth=10538 << 8, noise=80 << 8, seed=1, marker=False,
           start=40):
    """UI length of ``name`` over one period, at its mean and rising in row ``start``, with
    white noise. ``marker`` puts the row number in the low byte, so that the centre tells
    which set was the first active one."""
    rng = np.random.default_rng(seed)
    x = ((np.arange(length) - start + period / 4) % period) / period
    if name == "triangle":
        shape = np.where(x < 0.5, 2 * x, 2 - 2 * x)
    else:
        shape = 0.5 - 0.5 * np.cos(2 * np.pi * x)
    p = BASE + np.round(depth * shape + rng.normal(0, noise, length)).astype(np.int64)
    if marker:
        p = (p & ~0xFF) | (np.arange(length) & 0xFF)
    return p


def square(parts, depth=1 << 22, lead=1000):
    """Low for ``low`` sets and high for the rest of each ``(length, low)``."""
    pieces = [np.full(lead, BASE + depth // 2, dtype=np.int64)]
    for length, low in parts:
        pieces += [np.full(low, BASE), np.full(length - low, BASE + depth)]
    return np.concatenate(pieces).astype(np.int64)


class Sets:
    """Per-row loop and detector inputs: bnd_run, P, holding and the detector entries."""

    def __init__(self, p, seed=1, hold_rate=0.0, run_from=40, error_range=(-2000, 2000),
                 kinds=None):
        rng = np.random.default_rng(seed + 100)
        length = len(p)
        self.p = np.asarray(p, dtype=np.int64) & 0xFFFFFFFF
        self.run = np.arange(length) >= run_from
        self.tag = (TAG_START + np.cumsum(self.run) - self.run) & 0xFFFF
        self.holding = rng.random(length) < hold_rate
        # Entry given in row c is meant for the set of row c + 2
        wanted = (np.roll(self.tag, -2) + 1 - formats.LOOP_DELAY) & 0xFFFF
        kinds = kinds or {"good": 1.0}
        weights = np.array(list(kinds.values()))
        kind = np.array(list(kinds))[rng.choice(len(kinds), size=length,
                                                 p=weights / weights.sum())]
        self.pd_strobe = kind != "absent"
        wrong = (wanted + rng.integers(1, 0xFFFF, length)) & 0xFFFF
        self.pd_tag = np.where(kind == "tag", wrong, wanted)
        self.pd_hold = kind == "hold"
        self.pd_weight = np.where(kind == "zero", 0, rng.integers(1, 64, length))
        self.pd_error = rng.integers(error_range[0], error_range[1] + 1, length)
        extremes = rng.random(length) < 0.02
        self.pd_error[extremes] = rng.choice([-(1 << 17), (1 << 17) - 1], int(extremes.sum()))
        self._error = None

    def __len__(self):
        return len(self.p)

    def error(self):
        """``e_n`` of every row from the entry two rows earlier, as the estimator must form it."""
        if self._error is None:
            wanted = (self.tag[2:] + 1 - formats.LOOP_DELAY) & 0xFFFF
            taken = (self.pd_strobe[:-2] & (self.pd_tag[:-2] == wanted) & ~self.pd_hold[:-2]
                     & (self.pd_weight[:-2] != 0))
            self._error = np.zeros(len(self), dtype=np.int64)
            self._error[2:] = np.where(taken, self.pd_error[:-2], 0)
        return self._error


class Stimulus:
    """Input rows with register requests over a prepared run of sets."""

    def __init__(self, sets):
        self.sets = sets
        self.rows = []
        self.requests = []
        self.resets = []
        self.reset = 0
        self.pauses = {}

    @property
    def row(self):
        return len(self.rows)

    def step(self, strobe=0, write=0, address=0, data=0):
        row = self.row
        assert row < len(self.sets), "the stimulus outran its sets"
        if self.reset:
            self.resets.append(row)
        s = self.sets
        self.rows.append((self.reset, strobe, write, address, data, int(s.run[row]),
                          int(s.tag[row]), int(s.p[row]), int(s.holding[row]),
                          int(s.pd_strobe[row]), int(s.pd_tag[row]), int(s.pd_hold[row]),
                          int(s.pd_weight[row]), int(s.pd_error[row]) & 0x3FFFF,
                          self.pauses.get(row, 0)))

    def idle(self, cycles):
        for _ in range(cycles):
            self.step()

    def idle_until(self, row):
        assert row >= self.row, f"row {row} already passed (at {self.row})"
        self.idle(row - self.row)

    def request(self, write, name_or_address, data=0, latency=None, spacing=None):
        address = REG.get(name_or_address, name_or_address)
        if latency is None:
            latency = DATA_LATENCY if (address == REG["PROFILE_DATA_LOW"] and not write) \
                else LATENCY
        self.requests.append((self.row, write, address, data, latency))
        self.step(1, write, address, data)
        self.idle((spacing or latency + 1) - 1)
        return len(self.requests) - 1

    def write(self, name, data, **kwargs):
        return self.request(1, name, data, **kwargs)

    def read(self, name, **kwargs):
        return self.request(0, name, **kwargs)

    def read_at(self, row, name):
        """Read whose strobe falls on ``row``."""
        self.idle_until(row)
        return self.read(name)

    def release_at(self, row):
        self.idle_until(row)
        return self.write("PROFILE_STATUS", READY)

    def results(self):
        return {name: self.read(name) for name in RESULTS}

    def words(self, count=WORDS):
        """Pairs of PROFILE_DATA_LOW and PROFILE_DATA_HIGH reads from PROFILE_ADDR on."""
        return [(self.read("PROFILE_DATA_LOW"), self.read("PROFILE_DATA_HIGH"))
                for _ in range(count)]

    def enable(self):
        """PROFILE_CONTROL.enable per row, a write holding from the third row after its
        strobe and a reset clearing it."""
        value = np.zeros(len(self.sets), dtype=bool)
        events = [(row, False) for row in self.resets]
        for row, write, address, data, _ in self.requests:
            if write and address == REG["PROFILE_CONTROL"]:
                events.append((row + APPLIED, bool(data & ENABLE)))
        for row, state in sorted(events):
            value[row:] = state
        return value

    def model(self, config, start=0):
        """Model run over every prepared row from ``start`` on, with the requests made so
        far and the frozen sets as row numbers."""
        stop = len(self.sets)
        s = self.sets
        active = (s.run & self.enable())[start:stop]
        releases = [row - start for row, write, address, data, _ in self.requests
                    if write and address == REG["PROFILE_STATUS"] and data & READY
                    and start <= row < stop]
        frozen, trace = profile.run(s.p[start:stop], s.error()[start:stop],
                                    s.holding[start:stop], config, active, releases)
        for buffer in frozen:
            buffer.set += start
        return frozen, trace

    def lines(self):
        self.idle(16)
        return [" ".join(f"{v:x}" for v in row) for row in self.rows]


RESULTS = ("PROFILE_PERIOD", "PROFILE_CENTER", "PROFILE_DEPTH", "PROFILE_EXTREMES",
           "PROFILE_RESIDUAL_POWER", "PROFILE_RESIDUAL_PEAK")


class Answers:
    """Port rules of every request, then the answers by request index."""

    def __init__(self, stim, out):
        self.stim = stim
        self.data = []
        starts = [request[0] for request in stim.requests] + [len(out) - 1]
        owned = set()
        for index, (row, write, address, _, latency) in enumerate(stim.requests):
            hit = FIRST <= address <= LAST
            assert out[row][0] == hit, f"hit of 0x{address:04x} at row {row}"
            window = [r for r in range(row + 1, starts[index + 1] + 1) if out[r][1]]
            if not hit:
                assert not window, f"ready at rows {window} for 0x{address:04x}"
                self.data.append(None)
                continue
            assert len(window) == 1, \
                f"request 0x{address:04x} at row {row}: ready at rows {window}"
            assert window[0] - row == latency, \
                f"0x{address:04x} at row {row} answered after {window[0] - row}, not {latency}"
            if write:
                assert out[window[0]][2] == 0, "a write answers zero"
            owned.add(window[0])
            self.data.append(out[window[0]][2])
        for index, row in enumerate(out):
            if row[1]:
                assert index in owned, f"ready at row {index} without a request"
            else:
                assert row[2] == 0, f"rdata 0x{row[2]:x} without ready at row {index}"

    def __getitem__(self, index):
        return self.data[index]

    def words(self, pairs):
        values = []
        for low, high in pairs:
            assert self.data[high] >> 4 == 0, "PROFILE_DATA_HIGH holds bits 35:32 only"
            values.append(self.data[high] << 32 | self.data[low])
        return values


def run(binary, name, stim):
    return Answers(stim, simulate(binary, name, stim.lines()))


def configure(stim, config, enable=True):
    stim.write("PROFILE_PERIODS", config.periods)
    stim.write("PROFILE_HYST", config.hyst)
    if enable:
        stim.write("PROFILE_CONTROL", ENABLE)


def check_results(answers, reads, buffer, label=""):
    expected = buffer.results
    values = {
        "PROFILE_PERIOD": expected["period"],
        "PROFILE_CENTER": expected["center"],
        "PROFILE_DEPTH": expected["depth"],
        "PROFILE_EXTREMES": expected["max_bin"] | expected["min_bin"] << 16,
        "PROFILE_RESIDUAL_POWER": expected["residual_power"],
        "PROFILE_RESIDUAL_PEAK": expected["residual_peak"],
    }
    for name, value in values.items():
        assert answers[reads[name]] == value, \
            f"{label}{name} reads 0x{answers[reads[name]]:x}, model 0x{value:x}"


def check_words(answers, pairs, buffer, start=0, label=""):
    expected = np.concatenate([buffer.frequency, buffer.residual])
    seen = answers.words(pairs)
    for offset, value in enumerate(seen):
        address = (start + offset) % WORDS
        word = "residual" if address >= profile.BINS else "frequency"
        assert value == int(expected[address]), \
            f"{label}{word} word of bin {address % profile.BINS}: read 0x{value:x}, " \
            f"model 0x{int(expected[address]):x}"


def check_locked(stim, answers, polls, trace, start=0):
    for index in polls:
        acts = stim.requests[index][0] + ACTS
        expected = bool(trace.locked[acts - start])
        assert bool(answers[index] & LOCKED) == expected, \
            f"locked {answers[index] & LOCKED} at row {acts}, model {int(expected)}"


def quiet_rows(trace, first, last, margin=300, step=500):
    """Rows between ``first`` and ``last`` at least ``margin`` away from every crossing."""
    crossings = np.array([n for n, _, _ in trace.crossings] or [-10 ** 9])
    rows = []
    for row in range(first, last, step):
        if np.abs(crossings - row).min() >= margin:
            rows.append(row)
    return rows


def plan(sets, config, releases=(), enable_row=None):
    """Model run of the sets alone, to place requests against its crossings and freezes.
    The unit is enabled before the first set unless ``enable_row`` is given."""
    active = sets.run.copy()
    if enable_row is not None:
        active[:enable_row + APPLIED] = False
    return profile.run(sets.p, sets.error(), sets.holding, config, active, list(releases))


def settle_after_reset(stim):
    stim.idle(CLEAR_CYCLES + 16)


# Register port

def test_register_port(binary):
    sets = Sets(np.full(6000, BASE), run_from=10 ** 6)
    stim = Stimulus(sets)
    clearing = stim.read("PROFILE_STATUS")
    settle_after_reset(stim)
    cleared = stim.read("PROFILE_STATUS")
    resets = {name: stim.read(name) for name in REG}
    outside = [stim.read(address) for address in (FIRST - 1, LAST + 1, 0x1200, 0x12FF)]
    outside.append(stim.write(FIRST - 1, 0xFFFFFFFF))
    masks = {}
    for name in ("PROFILE_CONTROL", "PROFILE_PERIODS", "PROFILE_HYST", "PROFILE_ADDR"):
        stim.write(name, 0xFFFFFFFF)
        masks[name] = stim.read(name)
    for name in RESULTS + ("PROFILE_DATA_LOW", "PROFILE_DATA_HIGH"):
        stim.write(name, 0xFFFFFFFF)
    stim.write("PROFILE_CONTROL", 0)
    read_only = {name: stim.read(name) for name in RESULTS}
    # A release while nothing is ready does nothing
    stim.write("PROFILE_STATUS", 0xFFFFFFFF)
    status = stim.read("PROFILE_STATUS")
    # Data reads give zero without a frozen buffer, and the high read still steps the address
    stim.write("PROFILE_ADDR", 0x7FE)
    pairs = stim.words(3)
    stepped = stim.read("PROFILE_ADDR")
    # Only the low bits of the configuration are kept
    stim.write("PROFILE_PERIODS", 0x1234)
    periods = stim.read("PROFILE_PERIODS")
    stim.write("PROFILE_HYST", 0x80000 | 77)
    hyst = stim.read("PROFILE_HYST")
    answers = run(binary, "register_port", stim)

    assert answers[clearing] == CLEARING, "both buffers are cleared after the reset"
    assert answers[cleared] == 0
    for name, index in resets.items():
        assert answers[index] == RESET_VALUES[name], f"reset value of {name}"
    assert all(answers[index] is None for index in outside)
    assert answers[masks["PROFILE_CONTROL"]] == 1
    assert answers[masks["PROFILE_PERIODS"]] == 0xFF
    assert answers[masks["PROFILE_HYST"]] == 0x7FFFF
    assert answers[masks["PROFILE_ADDR"]] == 0x7FF
    for name, index in read_only.items():
        assert answers[index] == 0, f"{name} took a write"
    assert answers[status] == 0, "a release without a ready buffer changed the status"
    assert answers.words(pairs) == [0, 0, 0]
    assert answers[stepped] == 1, "PROFILE_DATA_HIGH steps PROFILE_ADDR from 0x7FF to 0"
    assert answers[periods] == 0x34 and answers[hyst] == 77


@pytest.mark.parametrize("phase", range(3))
def test_clearing_after_reset(binary, phase):
    sets = Sets(np.full(1400, BASE), run_from=10 ** 6)
    stim = Stimulus(sets)
    stim.idle(CLEAR_CYCLES - 40 + phase)
    polls = [stim.read("PROFILE_STATUS") for _ in range(30)]
    answers = run(binary, f"clearing_after_reset_{phase}", stim)

    # The first edge after the reset falls in the cycle before row 0
    for index in polls:
        acts = stim.requests[index][0] + ACTS
        expected = CLEARING if acts < CLEAR_CYCLES - 1 else 0
        assert answers[index] == expected, \
            f"status 0x{answers[index]:x} in row {acts}, {acts + 1} cycles after the reset"


# Lock and freeze on synthetic profiles

@pytest.mark.parametrize("shape, period, ready_polls", [
    ("triangle", 2000, (1033, 1036, 1039, 1042)),
    ("sine", 1536, (1034, 1037, 1040)),
])
def test_profile_freezes(binary, shape, period, ready_polls):
    config = profile.Config(periods=4, hyst=256)
    length = 12 * period + READ_ROWS + 4000
    start = 40
    sets = Sets(spread(shape, length, period, seed=len(shape)), seed=2, hold_rate=0.01,
                kinds={"good": 0.8, "absent": 0.05, "tag": 0.05, "hold": 0.05, "zero": 0.05})
    frozen, trace = plan(sets, config)
    assert frozen, "the model does not freeze on this profile"
    freeze = frozen[0].set

    stim = Stimulus(sets)
    configure(stim, config)
    before = stim.read("PROFILE_STATUS")
    polls = [stim.read_at(row, "PROFILE_STATUS")
             for row in quiet_rows(trace, start + 100, freeze - 100)]
    early = stim.read_at(freeze + 900, "PROFILE_DEPTH")
    ready = [stim.read_at(freeze + offset, "PROFILE_STATUS") for offset in ready_polls]
    reads = stim.results()
    stim.write("PROFILE_ADDR", 0)
    pairs = stim.words()
    wrapped = stim.read("PROFILE_ADDR")
    answers = run(binary, f"freeze_{shape}", stim)

    frozen, trace = stim.model(config)
    assert frozen[0].set == freeze and frozen[0].buffer == 0
    assert answers[before] == CLEARING
    check_locked(stim, answers, polls, trace)
    assert any(answers[i] & LOCKED for i in polls) and not answers[polls[0]] & LOCKED
    assert answers[early] == 0, "the results changed before the scan was done"
    for offset, index in zip(ready_polls, ready):
        expected = offset + ACTS >= SCAN_CYCLES
        assert bool(answers[index] & READY) == expected, \
            f"ready {answers[index] & READY} {offset} rows after the freezing crossing"
        assert not answers[index] & (FROZEN | CLEARING)
    check_results(answers, reads, frozen[0])
    check_words(answers, pairs, frozen[0])
    assert answers[wrapped] == 0
    counts = [profile.split_frequency(word)[1] for word in frozen[0].frequency]
    assert max(counts) == config.periods and sum(counts) > 3 * profile.BINS


# Accept and reject rule

def test_accept_window_and_limits(binary):
    config = profile.Config(periods=3, hyst=256)
    wide = 4096
    parts = [(wide, 2048)] * 3
    parts += [(wide + 256, 2048), (wide + 256, 2048), (4352 + 272, 2048), (4624, 2048),
              (4624 + 290, 2048), (4914, 2048), (4914 - 307, 2048), (4607, 2048),
              (4607 - 288, 2048), (4319, 2048)]
    parts += [(1024, 512)] * 3 + [(1023, 512)] * 2 + [(1024, 512)] * 4
    parts += [(66000, 2048), (wide, 2048)]
    p = square(parts)
    sets = Sets(np.concatenate([p, np.full(READ_ROWS + 4000, BASE)]), seed=3)
    frozen, trace = plan(sets, config)
    verdicts = [(length, ok) for _, length, ok in trace.crossings]
    # The stimulus gives the lengths that test each bound
    for case in [(4352, True), (4624, True), (4914, False), (4607, True), (4319, False),
                 (1024, True), (1023, False), (65536, False)]:
        assert case in verdicts, f"the stimulus has no period {case}"
    assert len(frozen) == 1

    stim = Stimulus(sets)
    configure(stim, config)
    polls = [stim.read_at(row, "PROFILE_STATUS")
             for row in quiet_rows(trace, 200, len(p), 200, 250)]
    stim.idle_until(max(stim.row, frozen[0].set + SCAN_CYCLES))
    reads = stim.results()
    stim.write("PROFILE_ADDR", 0)
    pairs = stim.words()
    answers = run(binary, "accept_window", stim)

    frozen, trace = stim.model(config)
    check_locked(stim, answers, polls, trace)
    check_results(answers, reads, frozen[0])
    check_words(answers, pairs, frozen[0])


def test_unlock_on_bad_period(binary):
    config = profile.Config(periods=3, hyst=256)
    period = 2000
    p = spread("triangle", 24 * period, period, seed=4)
    # One period stretched by a quarter: its crossing and the next are rejected
    cut = 5 * period
    p = np.concatenate([p[:cut], np.repeat(p[cut:cut + 1], period // 4), p[cut:]])
    sets = Sets(p, seed=4, hold_rate=0.02, kinds={"good": 0.9, "hold": 0.1})
    frozen, trace = plan(sets, config)
    rejected = [n for n, _, ok in trace.crossings if not ok]
    assert len(rejected) >= 3 and frozen and frozen[0].set > rejected[-1]
    assert trace.locked[rejected[1] - 1] and not trace.locked[rejected[1]]

    stim = Stimulus(sets)
    configure(stim, config)
    polls = [stim.read_at(row, "PROFILE_STATUS")
             for row in quiet_rows(trace, 200, frozen[0].set, 300, 400)]
    stim.idle_until(frozen[0].set + SCAN_CYCLES)
    reads = stim.results()
    stim.write("PROFILE_ADDR", 0)
    pairs = stim.words()
    answers = run(binary, "unlock", stim)

    frozen, trace = stim.model(config)
    check_locked(stim, answers, polls, trace)
    unlocked = [i for i in polls if rejected[1] < stim.requests[i][0] < rejected[-1]]
    assert unlocked and all(not answers[i] & LOCKED for i in unlocked)
    check_results(answers, reads, frozen[0])
    check_words(answers, pairs, frozen[0])


# Detector entries and held sets

def test_hold_and_empty_entries(binary):
    config = profile.Config(periods=2, hyst=256)
    period = 1800
    length = 8 * period + READ_ROWS + 4000
    sets = Sets(spread("triangle", length, period, seed=5), seed=5, hold_rate=0.05,
                error_range=(3000, 3000),
                kinds={"good": 0.6, "absent": 0.1, "tag": 0.1, "hold": 0.1, "zero": 0.1})
    frozen, _ = plan(sets, config)
    assert frozen

    stim = Stimulus(sets)
    configure(stim, config)
    stim.idle_until(frozen[0].set + SCAN_CYCLES)
    reads = stim.results()
    stim.write("PROFILE_ADDR", 0)
    pairs = stim.words()
    answers = run(binary, "hold_entries", stim)

    frozen, _ = stim.model(config)
    check_results(answers, reads, frozen[0])
    check_words(answers, pairs, frozen[0])
    # The rule matters: with every entry taken as it stands the sums would differ
    naive = np.where(np.roll(sets.pd_strobe, 2), np.roll(sets.pd_error, 2), 0)
    naive_frozen, _ = profile.run(sets.p, naive, sets.holding, config, sets.run)
    assert not np.array_equal(naive_frozen[0].residual, frozen[0].residual)
    unheld, _ = profile.run(sets.p, sets.error(), np.zeros(len(sets), dtype=bool), config,
                            sets.run)
    assert not np.array_equal(unheld[0].frequency, frozen[0].frequency)


# Buffers

def double_buffer_sets(length, seed=6):
    period = 1100
    return Sets(spread("sine", length, period, seed=seed), seed=seed, hold_rate=0.01,
                kinds={"good": 0.9, "zero": 0.1}), period


def test_double_buffering(binary):
    config = profile.Config(periods=2, hyst=256)
    length = 120000
    sets, period = double_buffer_sets(length)
    first, trace = plan(sets, config)
    freeze = first[0].set

    stim = Stimulus(sets)
    configure(stim, config)
    stim.idle_until(freeze + SCAN_CYCLES)
    status_a = stim.read("PROFILE_STATUS")
    reads_a = stim.results()
    stim.write("PROFILE_ADDR", 0)
    pairs_a = stim.words()
    # The other buffer fills while the first is read, and waits for the release
    release_a = stim.write("PROFILE_STATUS", READY)
    after_release = stim.read("PROFILE_STATUS")
    stim.write("PROFILE_ADDR", 5)
    zeros = stim.words(2)
    stim.idle(CLEAR_CYCLES - 60)
    clear_polls = [stim.read("PROFILE_STATUS") for _ in range(40)]

    frozen, _ = stim.model(config)
    assert len(frozen) >= 2, "the stimulus is too short for the second freeze"
    second = frozen[1].set
    stim.idle_until(second + 900)
    results_held = stim.results()
    stim.idle_until(second + SCAN_CYCLES)
    status_b = stim.read("PROFILE_STATUS")
    reads_b = stim.results()
    stim.write("PROFILE_ADDR", 0x3FE)
    pairs_b = stim.words()
    stim.write("PROFILE_STATUS", READY)

    frozen, _ = stim.model(config)
    assert len(frozen) >= 3, "the stimulus is too short for the third freeze"
    stim.idle_until(frozen[2].set + SCAN_CYCLES)
    status_c = stim.read("PROFILE_STATUS")
    reads_c = stim.results()
    stim.write("PROFILE_ADDR", 0)
    pairs_c = stim.words()
    answers = run(binary, "double_buffering", stim)

    frozen, trace = stim.model(config)
    a, b, c = frozen[:3]
    assert [a.buffer, b.buffer, c.buffer] == [0, 1, 0]
    release_row = stim.requests[release_a][0]
    assert b.set >= release_row + RELEASE_FREE
    assert b.periods > config.periods, "the second buffer did not wait for the release"
    assert answers[status_a] & ~LOCKED == READY
    check_results(answers, reads_a, a, "first: ")
    check_words(answers, pairs_a, a, label="first: ")
    assert answers[after_release] & (READY | CLEARING) == CLEARING
    assert answers.words(zeros) == [0, 0]
    busy = [stim.requests[i][0] + ACTS for i in clear_polls if answers[i] & CLEARING]
    idle = [stim.requests[i][0] + ACTS for i in clear_polls if not answers[i] & CLEARING]
    assert busy and idle and max(busy) < min(idle)
    assert abs(min(idle) - (release_row + ACTS + CLEAR_CYCLES)) <= 4, \
        f"clearing ended {min(idle) - release_row} rows after the release strobe"
    check_results(answers, results_held, a, "held: ")
    assert answers[status_b] & ~LOCKED == READY | FROZEN
    check_results(answers, reads_b, b, "second: ")
    check_words(answers, pairs_b, b, 0x3FE, "second: ")
    assert answers[status_c] & ~LOCKED == READY
    check_results(answers, reads_c, c, "third: ")
    check_words(answers, pairs_c, c, label="third: ")


@pytest.mark.parametrize("offset, taken", [(RELEASE_TAKEN - 1, False),
                                           (RELEASE_TAKEN, True)])
def test_release_after_scan(binary, offset, taken):
    config = profile.Config(periods=2, hyst=256)
    sets, _ = double_buffer_sets(40000, seed=7)
    first, _ = plan(sets, config)
    freeze = first[0].set

    stim = Stimulus(sets)
    configure(stim, config)
    stim.release_at(freeze + offset)
    status = stim.read("PROFILE_STATUS")
    stim.idle(12000)
    late = stim.read("PROFILE_STATUS")
    reads = stim.results()
    stim.write("PROFILE_ADDR", 0)
    pairs = stim.words()
    answers = run(binary, f"release_{offset}", stim)

    frozen, _ = stim.model(config)
    assert (len(frozen) >= 2) == taken
    assert answers[status] & (READY | CLEARING) == (CLEARING if taken else READY), \
        f"a release {offset} rows after the freezing crossing: status reads {answers[status]:x}"
    assert answers[late] & READY
    last = frozen[-1]
    check_results(answers, reads, last)
    check_words(answers, pairs, last)


@pytest.mark.parametrize("lead, swaps", [(RELEASE_FREE, True),
                                         (RELEASE_FREE - 1, False)])
def test_buffer_free_after_release(binary, lead, swaps):
    config = profile.Config(periods=2, hyst=256)
    sets, period = double_buffer_sets(40000, seed=8)
    first, trace = plan(sets, config)
    freeze = first[0].set
    accepted = [n for n, _, ok in trace.crossings if ok and n > freeze + 3 * period]
    target = accepted[1]
    release = target - lead
    assert release >= freeze + RELEASE_TAKEN

    stim = Stimulus(sets)
    configure(stim, config)
    stim.release_at(release)
    status = stim.read_at(target + SCAN_CYCLES, "PROFILE_STATUS")
    stim.idle_until(target + SCAN_CYCLES + 2 * period)
    reads = stim.results()
    stim.write("PROFILE_ADDR", 0)
    pairs = stim.words()
    answers = run(binary, f"free_{lead}", stim)

    frozen, _ = stim.model(config)
    assert (frozen[1].set == target) == swaps
    assert bool(answers[status] & READY) == swaps, \
        f"a crossing {lead} sets after the release {'did not freeze' if swaps else 'froze'} " \
        "the other buffer"
    check_results(answers, reads, frozen[1])
    check_words(answers, pairs, frozen[1])


def test_count_saturation(binary):
    # PROFILE_PERIODS of 0 counts as 1
    config = profile.Config(periods=0, hyst=256)
    period = 1024
    periods = 262
    length = (periods + 8) * period + READ_ROWS + 4000
    # A depth of 2^29 drives d into its 20-bit limits at both ends
    sets = Sets(spread("triangle", length, period, depth=1 << 29, noise=0, seed=9), seed=9,
                error_range=(100000, 131071))
    first, trace = plan(sets, config)
    assert all(length == period for _, length, _ in trace.crossings[3:])
    release = first[0].set + (periods - 2) * period + 200

    stim = Stimulus(sets)
    configure(stim, config)
    stim.release_at(release)
    frozen, _ = stim.model(config)
    assert len(frozen) >= 2
    stim.idle_until(frozen[1].set + SCAN_CYCLES)
    reads = stim.results()
    stim.write("PROFILE_ADDR", 0)
    pairs = stim.words()
    answers = run(binary, "saturation", stim)

    frozen, _ = stim.model(config)
    buffer = frozen[1]
    counts = {profile.split_frequency(word)[1] for word in buffer.frequency}
    assert counts == {profile.COUNT_MAX} and buffer.periods == profile.COUNT_MAX
    check_results(answers, reads, buffer)
    check_words(answers, pairs, buffer)


# Enable and the write timing of the register port

@pytest.mark.parametrize("disable_lead", [LATENCY, LATENCY + 1])
def test_enable_write_timing(binary, disable_lead):
    """The first active set and the last one follow from a write being applied in the
    edge that ends its answer cycle."""
    config = profile.Config(periods=2, hyst=256)
    period = 1300
    enable_row = 300
    sets = Sets(spread("triangle", 36000, period, seed=10, marker=True, start=enable_row),
                seed=10, run_from=0,
                kinds={"good": 0.9, "absent": 0.1})
    frozen, trace = plan(sets, config, enable_row=enable_row)
    assert trace.center[enable_row + APPLIED] == sets.p[enable_row + APPLIED]

    stim = Stimulus(sets)
    stim.write("PROFILE_PERIODS", config.periods)
    stim.write("PROFILE_HYST", config.hyst)
    stim.idle_until(enable_row)
    stim.write("PROFILE_CONTROL", ENABLE)
    stim.idle_until(frozen[0].set + SCAN_CYCLES)
    reads = stim.results()
    stim.write("PROFILE_ADDR", 0)
    pairs = stim.words()
    stim.write("PROFILE_STATUS", READY)
    # Disable whose answer cycle falls on the second freezing crossing, or the cycle before it
    frozen, _ = stim.model(config)
    crossing = frozen[1].set
    stim.idle_until(crossing - disable_lead)
    stim.write("PROFILE_CONTROL", 0)
    stim.idle_until(crossing + SCAN_CYCLES + 10)
    status = stim.read("PROFILE_STATUS")
    second = stim.results()
    answers = run(binary, f"enable_timing_{disable_lead}", stim)

    frozen, _ = stim.model(config)
    assert answers[reads["PROFILE_CENTER"]] & 0xFF == (enable_row + APPLIED) & 0xFF, \
        f"the first active set is row {answers[reads['PROFILE_CENTER']] & 0xFF} mod 256, " \
        f"expected {enable_row + APPLIED} (the write applied in the edge of its answer)"
    check_results(answers, reads, frozen[0])
    check_words(answers, pairs, frozen[0])
    freezes = disable_lead == LATENCY
    assert (len(frozen) == 2) == freezes
    assert bool(answers[status] & READY) == freezes, \
        f"disable answered {LATENCY - disable_lead} rows before the crossing: " \
        f"status 0x{answers[status]:x}"
    if freezes:
        check_results(answers, second, frozen[1], "second: ")
    else:
        check_results(answers, second, frozen[0], "kept: ")


# Reset of clk_sample

def test_reset_in_mid_buffer(binary):
    config = profile.Config(periods=3, hyst=256)
    period = 1500
    sets = Sets(spread("sine", 60000, period, seed=11), seed=11, hold_rate=0.01,
                kinds={"good": 0.9, "tag": 0.1})
    first, trace = plan(sets, config)
    freeze = first[0].set

    stim = Stimulus(sets)
    configure(stim, config)
    stim.idle_until(freeze + SCAN_CYCLES)
    before = stim.read("PROFILE_STATUS")
    # Reset with one buffer ready and the other half full
    stim.idle_until(freeze + 2 * period + 50)
    stim.reset = 1
    stim.idle(3)
    stim.reset = 0
    release = stim.row
    first_access = stim.read("PROFILE_STATUS")
    pair = stim.words(1)
    resets = {name: stim.read(name) for name in REG
              if name not in ("PROFILE_DATA_LOW", "PROFILE_DATA_HIGH")}
    stim.idle_until(release + CLEAR_CYCLES + 40)
    cleared = stim.read("PROFILE_STATUS")
    configure(stim, config)
    frozen, _ = stim.model(config, release)
    after_freeze = frozen[0].set
    stim.idle_until(after_freeze + SCAN_CYCLES)
    status = stim.read("PROFILE_STATUS")
    reads = stim.results()
    stim.write("PROFILE_ADDR", 0)
    pairs = stim.words()
    answers = run(binary, "reset_mid_buffer", stim)

    frozen, _ = stim.model(config, release)
    assert answers[before] & READY
    assert stim.requests[first_access][0] == release
    assert answers[first_access] == CLEARING, \
        f"status in the first cycle after the reset reads 0x{answers[first_access]:x}"
    assert answers.words(pair) == [0]
    for name, index in resets.items():
        expected = RESET_VALUES[name]
        if name == "PROFILE_STATUS":
            expected = CLEARING
        if name == "PROFILE_ADDR":
            expected = 1
        assert answers[index] == expected, f"{name} after the reset reads {answers[index]:x}"
    assert answers[cleared] == 0
    assert frozen[0].buffer == 0 and frozen[0].set == after_freeze
    assert answers[status] & ~LOCKED == READY
    check_results(answers, reads, frozen[0])
    check_words(answers, pairs, frozen[0])


# Writes and events while the estimator runs

def status_polls(stim, rows):
    return [stim.read_at(row, "PROFILE_STATUS") for row in rows]


def read_freeze(stim, row):
    """Status, results and every word once the freeze of ``row`` is ready."""
    stim.idle_until(row + SCAN_CYCLES)
    status = stim.read("PROFILE_STATUS")
    reads = stim.results()
    stim.write("PROFILE_ADDR", 0)
    return status, reads, stim.words()


def test_status_writes_other_than_release(binary):
    """A write of PROFILE_STATUS without bit 1, of 0 or of every other bit, changes nothing
    (Register map, PROFILE_STATUS)."""
    config = profile.Config(periods=2, hyst=256)
    sets, period = double_buffer_sets(70000, seed=12)
    first, _ = plan(sets, config)
    freeze = first[0].set

    stim = Stimulus(sets)
    configure(stim, config)
    stim.idle_until(freeze + SCAN_CYCLES)
    status = stim.read("PROFILE_STATUS")
    for value in (0, 0xFFFFFFFF & ~READY, LOCKED | FROZEN | CLEARING):
        stim.write("PROFILE_STATUS", value)
    after = stim.read("PROFILE_STATUS")
    # Long enough for the accumulating buffer to complete several times over
    stim.idle(8 * period)
    late = stim.read("PROFILE_STATUS")
    reads = stim.results()
    stim.write("PROFILE_ADDR", 0)
    pairs = stim.words()
    release = stim.write("PROFILE_STATUS", READY)
    released = stim.read("PROFILE_STATUS")
    frozen, _ = stim.model(config)
    assert len(frozen) >= 2, "the stimulus is too short for the second freeze"
    stim.idle_until(frozen[1].set + SCAN_CYCLES)
    second_status = stim.read("PROFILE_STATUS")
    second = stim.results()
    answers = run(binary, "status_writes", stim)

    frozen, _ = stim.model(config)
    a, b = frozen[:2]
    release_row = stim.requests[release][0]
    assert b.set >= release_row + RELEASE_FREE, "the model took a write without bit 1"
    for index in (status, after, late):
        assert answers[index] & ~LOCKED == READY, \
            f"status 0x{answers[index]:x} after writes of PROFILE_STATUS without bit 1"
    check_results(answers, reads, a)
    check_words(answers, pairs, a)
    assert answers[released] & (READY | CLEARING) == CLEARING
    assert answers[second_status] & ~LOCKED == READY | FROZEN
    assert b.periods > config.periods, "the second buffer did not wait for the release"
    check_results(answers, second, b, "second: ")


@pytest.mark.parametrize("how", ["enable", "run"])
def test_inactive_keeps_lock_and_results(binary, how):
    """With PROFILE_CONTROL.enable or LOOP_CONTROL.run cleared the frozen buffer, ready, the
    results and locked keep their values and a release still works, and the next activation
    starts afresh with locked clear (Interface of lawu-cdr, SSC profile)."""
    config = profile.Config(periods=2, hyst=256)
    sets, period = double_buffer_sets(90000, seed=13)
    first, trace = plan(sets, config)
    freeze = first[0].set
    # Inactive from a quiet row, locked and accumulating, with the first buffer ready
    stop = quiet_rows(trace, freeze + SCAN_CYCLES + period, freeze + SCAN_CYCLES + 3 * period,
                      200, 50)[0]
    # Active again where P passes its mean, so that the new centre lies mid-profile
    resume = stop + 6 * period - (stop + 6 * period - 40) % period
    assert trace.locked[stop - 1]
    if how == "run":
        sets.run[stop:resume] = False

    stim = Stimulus(sets)
    configure(stim, config)
    stim.idle_until(freeze + SCAN_CYCLES)
    ready = stim.read("PROFILE_STATUS")
    if how == "enable":
        stim.idle_until(stop - APPLIED)
        stim.write("PROFILE_CONTROL", 0)
    held = status_polls(stim, range(stop + 50, stop + 2 * period, 400))
    results_held = stim.results()
    release = stim.write("PROFILE_STATUS", READY)
    released = stim.read("PROFILE_STATUS")
    cleared = stim.read_at(stim.row + CLEAR_CYCLES + 10, "PROFILE_STATUS")
    results_released = stim.results()
    if how == "enable":
        stim.idle_until(resume - APPLIED)
        stim.write("PROFILE_CONTROL", ENABLE)
    stim.idle_until(resume + 8)
    fresh = stim.read("PROFILE_STATUS")
    frozen, trace = stim.model(config)
    assert len(frozen) >= 2, "the stimulus is too short for a freeze after the activation"
    polls = status_polls(stim, quiet_rows(trace, resume + 100, frozen[1].set, 200, 300))
    status, reads, pairs = read_freeze(stim, frozen[1].set)
    answers = run(binary, f"inactive_{how}", stim)

    frozen, trace = stim.model(config)
    a, b = frozen[:2]
    active = sets.run & stim.enable()
    assert not active[stop:resume].any() and active[stop - 1] and active[resume]
    assert answers[ready] & ~LOCKED == READY
    for index in held:
        assert answers[index] == LOCKED | READY, \
            f"status 0x{answers[index]:x} at row {stim.requests[index][0]} while inactive"
    check_results(answers, results_held, a, "inactive: ")
    assert answers[released] & (LOCKED | READY | CLEARING) == LOCKED | CLEARING, \
        "a release while inactive"
    assert answers[cleared] == LOCKED
    check_results(answers, results_released, a, "released: ")
    assert not answers[fresh] & LOCKED, "locked survived the new activation"
    assert b.set > resume
    check_locked(stim, answers, polls, trace)
    assert any(answers[i] & LOCKED for i in polls)
    assert answers[status] & ~LOCKED == READY | FROZEN
    check_results(answers, reads, b, "after the activation: ")
    check_words(answers, pairs, b, label="after the activation: ")


@pytest.mark.parametrize("clock_stop", [False, True])
def test_retrain_while_locked(binary, clock_stop):
    """The held sets of a retrain fold nothing, the period that spans them is not accepted,
    locked clears with the accumulating buffer and comes back within about three periods,
    and the frozen buffer and the results are kept (Interface of lawu-cdr, SSC profile and
    ADC clock stop). A clock stop ahead of the retrain holds clk_sample for 3 us."""
    config = profile.Config(periods=3, hyst=256)
    period = 2000
    retrain = 16000
    length = 90000
    before = spread("triangle", length, period, seed=14)
    first, trace = plan(Sets(before, seed=14), config)
    stop = quiet_rows(trace, first[0].set + SCAN_CYCLES + period, length, 300, 50)[0]
    assert trace.locked[stop - 1]
    # The loop holds P through the retrain, and the modulation has moved on meanwhile
    after = spread("triangle", length, period, seed=15, start=40 + 777)
    p = np.concatenate([before[:stop], np.full(retrain, before[stop - 1]), after[stop:]])
    back = stop + retrain
    sets = Sets(p[:length], seed=14, hold_rate=0.01, kinds={"good": 0.9, "hold": 0.1})
    sets.holding[stop:back] = True
    sets.pd_hold[stop - 2:back - 2] = True

    stim = Stimulus(sets)
    if clock_stop:
        stim.pauses[stop] = 300
    configure(stim, config)
    stim.idle_until(first[0].set + SCAN_CYCLES)
    reads_a = stim.results()
    frozen, trace = stim.model(config)
    spanning = [(n, size, ok) for n, size, ok in trace.crossings if n >= back][0]
    polls = status_polls(stim, quiet_rows(trace, stim.row + 10, back + 5 * period, 200, 250))
    held = stim.results()
    release = stim.release_at(stim.row + 20)
    frozen, trace = stim.model(config)
    assert len(frozen) >= 2, "the stimulus is too short for a freeze after the retrain"
    status, reads_b, pairs = read_freeze(stim, frozen[1].set)
    answers = run(binary, f"retrain_{int(clock_stop)}", stim)

    frozen, trace = stim.model(config)
    a, b = frozen[:2]
    assert a.set < stop and b.set > back
    assert not [n for n, _, _ in trace.crossings if stop <= n < back]
    assert spanning[1] > retrain, "the first crossing after the retrain does not span it"
    assert not spanning[2], "the period spanning the retrain was accepted"
    assert trace.locked[spanning[0] - 1] and not trace.locked[spanning[0]]
    relock = spanning[0] + int(np.argmax(trace.locked[spanning[0]:]))
    assert relock > spanning[0] and relock - back <= 4 * period, \
        f"locked again {relock - back} sets after the retrain"
    assert not any(trace.bin[stop:back] >= 0), "a held set was folded"
    check_locked(stim, answers, polls, trace)
    in_retrain = [i for i in polls if stop < stim.requests[i][0] < back]
    assert in_retrain and all(answers[i] & READY for i in polls)
    check_results(answers, reads_a, a, "first: ")
    check_results(answers, held, a, "kept: ")
    assert stim.requests[release][0] > relock
    assert answers[status] & ~LOCKED == READY | FROZEN
    check_results(answers, reads_b, b, "after the retrain: ")
    check_words(answers, pairs, b, label="after the retrain: ")


def accepted_crossings(trace):
    """Rows of the accepted crossings of a run without a rejection after the first."""
    verdicts = [(n, ok) for n, _, ok in trace.crossings]
    first = [ok for _, ok in verdicts].index(True)
    assert all(ok for _, ok in verdicts[first:]), "a period after the lock was rejected"
    return [n for n, _ in verdicts[first:]]


@pytest.mark.parametrize("initial, counted, written, effective", [
    (16, 3, 2, 4),     # below the count: freezes at the next accepted crossing
    (16, 3, 256, 4),   # bits 7:0 are 0, which counts as 1
    (3, 1, 6, 6),      # above the count: freezes when the count reaches it
])
def test_periods_written_while_running(binary, initial, counted, written, effective):
    """PROFILE_PERIODS written while running applies at once, and the buffer freezes at the
    first accepted crossing at which its count of periods has reached the new value
    (Interface of lawu-cdr, SSC profile)."""
    period = 1500
    sets = Sets(spread("sine", 16 * period + READ_ROWS + 4000, period, seed=16), seed=16,
                hold_rate=0.01)
    _, trace = plan(sets, profile.Config(periods=initial, hyst=256))
    accepted = accepted_crossings(trace)
    # The lock is the first accepted crossing and each one after it counts a period
    write_row = (accepted[counted] + accepted[counted + 1]) // 2
    expected, _ = plan(sets, profile.Config(periods=effective, hyst=256))
    assert expected[0].set == accepted[effective] and expected[0].periods == effective
    assert initial > counted + 1

    stim = Stimulus(sets)
    configure(stim, profile.Config(periods=initial, hyst=256))
    stim.idle_until(write_row)
    stim.write("PROFILE_PERIODS", written)
    readback = stim.read("PROFILE_PERIODS")
    early = stim.read_at(accepted[counted + 1] + SCAN_CYCLES + 10, "PROFILE_STATUS") \
        if effective > counted + 1 else None
    status, reads, pairs = read_freeze(stim, expected[0].set)
    answers = run(binary, f"periods_{initial}_{written}", stim)

    assert answers[readback] == written & 0xFF
    if early is not None:
        assert not answers[early] & READY, "froze before the count reached the new value"
    assert answers[status] & ~LOCKED == READY
    check_results(answers, reads, expected[0])
    check_words(answers, pairs, expected[0])


def hyst_crossings(f, hyst, start):
    """Crossings with their verdicts, and locked per set, from the smoothed deviation ``f``
    and a hysteresis per set. A period ends at a rising crossing through the hysteresis and
    is accepted when it fits and lies within 1/16 of a fitting predecessor (Interface of
    lawu-cdr, SSC profile)."""
    below = crossed = locked = False
    since = 0
    last = None
    crossings = []
    lock = np.zeros(len(f), dtype=bool)
    for n in range(start, len(f)):
        rising = below and f[n] > hyst[n]
        if f[n] < -hyst[n]:
            below = True
        elif f[n] > hyst[n]:
            below = False
        since = min(since + 1, profile.PERIOD_MAX + 1)
        if rising:
            if crossed:
                fits = profile.PERIOD_MIN <= since <= profile.PERIOD_MAX
                ok = fits and last is not None and abs(since - last) <= last >> profile.ACCEPT_SHIFT
                crossings.append((n, since, ok))
                locked = ok
                last = since if fits else None
            crossed = True
            since = 0
        lock[n] = locked
    return crossings, lock


def test_hyst_written_while_running(binary):
    """PROFILE_HYST written while running applies from the next set. A hysteresis above the
    deviation drops the crossings and locked stays, and set back it ends a period that is
    not accepted, which clears locked and the accumulating buffer (Interface of lawu-cdr,
    SSC profile)."""
    config = profile.Config(periods=3, hyst=256)
    period = 2000
    big = 8000
    start = 40
    sets = Sets(spread("triangle", 20 * period + READ_ROWS + 4000, period, seed=17), seed=17,
                run_from=start)
    _, trace = plan(sets, config)
    f = trace.f
    assert np.abs(f[start + period:]).max() < big - 500
    accepted = accepted_crossings(trace)
    # Raised in the upper half after the first counted period, lowered three periods later
    # in the lower half
    raise_row = next(n for n in range(accepted[1] + 300, accepted[2]) if f[n] > 1500)
    lower_row = next(n for n in range(raise_row + 3 * period, len(f)) if f[n] < -1500)

    def hyst_from(offset):
        hyst = np.full(len(f), config.hyst)
        hyst[raise_row + offset:lower_row + offset] = big
        return hyst

    crossings, locked = hyst_crossings(f, hyst_from(1), start)
    for offset in range(4):
        assert hyst_crossings(f, hyst_from(offset), start)[0] == crossings, \
            "the rows of the writes are not clear of the thresholds"
    after = [c for c in crossings if c[0] > lower_row]
    assert not after[0][2] and not after[1][2] and all(ok for _, _, ok in after[2:])
    assert not [c for c in crossings if raise_row < c[0] < lower_row]
    # The buffer freezes at the third counted period after the new lock
    freeze, _, _ = after[5]
    lengths = [size for _, size, _ in after[3:6]]

    stim = Stimulus(sets)
    configure(stim, config)
    rows = [n for n in range(start + 200, freeze + SCAN_CYCLES - 20, 250)
            if min(abs(n - c[0]) for c in crossings) >= 200
            and abs(n - raise_row) >= 50 and abs(n - lower_row) >= 50]
    polls = status_polls(stim, [n for n in rows if n < raise_row])
    stim.idle_until(raise_row - LATENCY)
    stim.write("PROFILE_HYST", big)
    polls += status_polls(stim, [n for n in rows if raise_row < n < lower_row])
    stim.idle_until(lower_row - LATENCY)
    stim.write("PROFILE_HYST", config.hyst)
    polls += status_polls(stim, [n for n in rows if n > lower_row])
    status, reads, pairs = read_freeze(stim, freeze)
    answers = run(binary, "hyst_while_running", stim)

    for index in polls:
        acts = stim.requests[index][0] + ACTS
        assert bool(answers[index] & LOCKED) == bool(locked[acts]), \
            f"locked {answers[index] & LOCKED} at row {acts}, expected {int(locked[acts])}"
        assert bool(answers[index] & READY) == (acts >= freeze + SCAN_CYCLES)
    raised = [i for i in polls if raise_row < stim.requests[i][0] < lower_row]
    assert len(raised) >= 8 and all(answers[i] & LOCKED for i in raised)
    assert answers[status] & ~LOCKED == READY
    assert answers[reads["PROFILE_PERIOD"]] == (sum(lengths) << 8) // 3
    assert answers[reads["PROFILE_CENTER"]] == trace.center[freeze]
    # Only the three periods after the new lock are in the buffer
    counts = [profile.split_frequency(word)[1] for word in answers.words(pairs[:profile.BINS])]
    assert max(counts) == 3 and counts.count(3) > 900


def test_address_written_between_data_reads(binary):
    """A write of PROFILE_ADDR between the PROFILE_DATA_LOW and HIGH reads leaves the latched
    bits, and the HIGH read then steps the written address (Interface of lawu-cdr, SSC
    profile, and Where requests meet)."""
    config = profile.Config(periods=4, hyst=256)
    period = 2000
    sets = Sets(spread("triangle", 12 * period + 6000, period, seed=18), seed=18,
                error_range=(-3000, 1000))
    frozen, _ = plan(sets, config)
    assert frozen, "the model does not freeze on this profile"
    words = [int(word) for word in np.concatenate([frozen[0].frequency, frozen[0].residual])]
    negative = [a for a in range(profile.BINS, WORDS - 1) if words[a] >> 32 == 0xF]
    positive = [a for a in range(profile.BINS, WORDS - 1) if words[a] >> 32 == 0 and words[a]]
    assert negative and positive, "no residual words of both signs"
    # Frequency words hold at most 4 samples, so their bits 35:32 are zero
    cases = [(negative[0], 5), (7, negative[1]), (positive[0], negative[2])]

    stim = Stimulus(sets)
    configure(stim, config)
    stim.idle_until(frozen[0].set + SCAN_CYCLES)
    status = stim.read("PROFILE_STATUS")
    reads = []
    for first, second in cases:
        stim.write("PROFILE_ADDR", first)
        low = stim.read("PROFILE_DATA_LOW")
        stim.write("PROFILE_ADDR", second)
        high = stim.read("PROFILE_DATA_HIGH")
        stepped = stim.read("PROFILE_ADDR")
        reads.append((low, high, stepped, stim.words(1)))
    answers = run(binary, "address_between_reads", stim)

    assert answers[status] & READY
    for (first, second), (low, high, stepped, pair) in zip(cases, reads):
        assert words[first] >> 32 != words[second] >> 32
        assert answers[low] == words[first] & 0xFFFFFFFF
        assert answers[high] == words[first] >> 32, \
            f"PROFILE_DATA_HIGH 0x{answers[high]:x} after 0x{second:03x} was written, " \
            f"latched from 0x{first:03x} 0x{words[first] >> 32:x}"
        assert answers[stepped] == second + 1, \
            f"PROFILE_ADDR 0x{answers[stepped]:03x} after 0x{second:03x} was written"
        check_words(answers, pair, frozen[0], second + 1)
