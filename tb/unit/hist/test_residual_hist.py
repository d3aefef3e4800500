"""residual_hist against the histogram model and the gate, readout, clear and reset rules."""

import random

import numpy as np
import pytest

from file_harness import ROOT, simulate, verilate
from lawu import formats, hist

BLOCK = formats.CYCLES_PER_BLOCK
SLOTS = formats.SLOTS
REG = {name: formats.REGISTERS[name]["addr"] for name in formats.REGISTERS
       if name.startswith("HIST_")}
RESET_VALUES = {name: formats.REGISTERS[name]["reset"][0] for name in REG}
# residual_hist claims the histogram and the jitter bin registers
FIRST, LAST = min(REG.values()), formats.REGISTERS["PDJ_COUNT"]["addr"]
BUSY, DONE = 1, 2
ARM, CLEAR = 1, 2
COUNT_LATENCY = 5
TAIL = 6
CLEAR_CYCLES = 512 + TAIL
ADDRESSES = 1 << 13
BINS = hist.BINS * hist.CLASSES


@pytest.fixture(scope="module")
def binary():
    sources = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "rtl/hist").glob("*.sv"))
    assert sources, "no residual_hist RTL"
    return verilate("tb_residual_hist", sources + ["tb/unit/hist/tb_residual_hist.sv"])


def no_sets(rng, start):
    return 0, 0, [0] * SLOTS, [0] * SLOTS, [0] * SLOTS


def clock_like(rng, start):
    """0 and 3 alternating at four samples per UI: slots 0 and 2 cross from 0 to 3 (class 2),
    slots 1 and 3 from 3 to 0 (class 9), and each slot hits one bin in every set."""
    return 1, 1, [1] * SLOTS, [2, 9, 2, 9], [100, -3000, 110, -2990]


def random_sets(rng, start):
    """Crossings crowded onto a few classes and bins, so that updates collide at every
    distance, with extremes for the clamp, invalid classes and invalid sets."""
    strobe = 0 if (start and rng.random() < 0.5) or rng.random() < 0.05 else 1
    ok = 0 if rng.random() < 0.1 else 1
    cross, klass, resid = [], [], []
    for slot in range(SLOTS):
        cross.append(1 if rng.random() < 0.8 else 0)
        if slot < 2:
            klass.append(rng.choice([0, 1]))
            resid.append(rng.choice([0, 31, 32, -1, -32, 64]))
        else:
            klass.append(rng.choice([5, 11, 12, 15] if rng.random() < 0.3 else [3, 7]))
            resid.append(rng.choice([-32768, 32767, -8193, -8192, -8191, 8160, 8191, 8192,
                                     rng.randint(-32768, 32767), rng.randint(-600, 600)]))
    return strobe, ok, cross, klass, resid


class Stimulus:
    """Input rows with register requests and the sets and blocks seen by the unit."""

    def __init__(self, seed=1, bsn=0x00000007_FFFFFFFE, sync_period=2):
        self.rng = random.Random(seed)
        self.rows = []
        self.requests = []
        self.reset = 0
        self.source = no_sets
        self.blocks = False
        self.phase = 0
        self.block_number = 0
        self.sync_period = sync_period
        self.next_bsn = bsn
        self.bsn = 0
        self.valid, self.cross, self.klass, self.resid = [], [], [], []
        self.start, self.sync, self.set_bsn = [], [], []

    def step(self, strobe=0, write=0, address=0, data=0):
        start = sync = 0
        if self.blocks:
            if self.phase == 0:
                start = 1
                sync = int(self.block_number % self.sync_period == 0)
                self.bsn = self.next_bsn
                self.next_bsn += 1
                self.block_number += 1
            self.phase = (self.phase + 1) % BLOCK
        set_strobe, ok, cross, klass, resid = self.source(self.rng, start)
        self.valid.append(bool(set_strobe and ok))
        self.cross.append(cross)
        self.klass.append(klass)
        self.resid.append(resid)
        self.start.append(bool(start))
        self.sync.append(bool(sync))
        self.set_bsn.append(self.bsn)
        cross_word = sum(bit << k for k, bit in enumerate(cross))
        class_word = sum((c & 0xF) << (4 * k) for k, c in enumerate(klass))
        resid_word = sum((r & 0xFFFF) << (16 * k) for k, r in enumerate(resid))
        self.rows.append((self.reset, strobe, write, address, data, set_strobe, ok, cross_word,
                          class_word, resid_word, start, sync, self.bsn))

    def idle(self, cycles):
        for _ in range(cycles):
            self.step()

    def idle_until(self, row):
        assert row >= len(self.rows), f"row {row} already passed"
        self.idle(row - len(self.rows))

    def next_sync_row(self, earliest=None):
        """Row of the first sync set at or after ``earliest`` (the current row by default),
        with blocks running."""
        row, phase, number = len(self.rows), self.phase, self.block_number
        earliest = row if earliest is None else earliest
        while row < earliest or not (phase == 0 and number % self.sync_period == 0):
            if phase == 0:
                number += 1
            phase = (phase + 1) % BLOCK
            row += 1
        return row

    def request(self, write, name_or_address, data=0, latency=(1,), spacing=None):
        address = REG.get(name_or_address, name_or_address)
        latency = (latency,) if isinstance(latency, int) else tuple(latency)
        self.requests.append((len(self.rows), write, address, data, latency))
        self.step(1, write, address, data)
        # The sample register block answers a read one cycle after the unit and strobes
        # again only after that, so the next request is two cycles after the answer
        self.idle((spacing or max(latency) + 2) - 1)
        return len(self.requests) - 1

    def write(self, name, data):
        return self.request(1, name, data)

    def arm(self):
        """Write HIST_CONTROL.arm; return the request and the row of the sync it waits for,
        the first one from the answer cycle on."""
        sync_row = self.next_sync_row(len(self.rows) + 1)
        return self.write("HIST_CONTROL", ARM), sync_row

    def read(self, name, **kwargs):
        return self.request(0, name, **kwargs)

    def counts(self, pairs, busy=False):
        """Read pairs of HIST_COUNT_LOW and HIST_COUNT_HIGH from HIST_ADDR on."""
        low_latency = 1 if busy else COUNT_LATENCY
        return [(self.read("HIST_COUNT_LOW", latency=low_latency),
                 self.read("HIST_COUNT_HIGH")) for _ in range(pairs)]

    def poll_status(self, cycles):
        """HIST_STATUS read every other cycle, which a read without an address step allows."""
        return [self.read("HIST_STATUS", spacing=2) for _ in range(cycles // 2)]

    def lines(self):
        self.idle(16)
        return [" ".join(f"{v:x}" for v in row) for row in self.rows]


class Answers:
    """Port rules of every request, then the answers by request index."""

    def __init__(self, stim, out):
        self.stim = stim
        self.row = []
        self.data = []
        starts = [request[0] for request in stim.requests] + [len(out) - 1]
        owned = set()
        for index, (row, write, address, _, latency) in enumerate(stim.requests):
            hit = FIRST <= address <= LAST
            assert out[row][0] == hit, f"hit of 0x{address:04x} at row {row}"
            window = [r for r in range(row + 1, starts[index + 1] + 1) if out[r][1]]
            if not hit:
                assert not window, f"ready at rows {window} for 0x{address:04x}"
                self.row.append(None)
                self.data.append(None)
                continue
            assert len(window) == 1, \
                f"request 0x{address:04x} at row {row}: ready at rows {window}"
            assert window[0] - row in latency, \
                f"0x{address:04x} at row {row} answered after {window[0] - row}, not {latency}"
            if write:
                assert out[window[0]][2] == 0, "a write answers zero"
            owned.add(window[0])
            self.row.append(window[0])
            self.data.append(out[window[0]][2])
        for index, row in enumerate(out):
            if row[1]:
                assert index in owned, f"ready at row {index} without a request"
            else:
                assert row[2] == 0, f"rdata 0x{row[2]:x} without ready at row {index}"

    def __getitem__(self, index):
        return self.data[index]

    def wide(self, low, high):
        return self.data[high] << 32 | self.data[low]

    def counts(self, pairs):
        values = []
        for low, high in pairs:
            assert self.data[high] >> 6 == 0, "HIST_COUNT_HIGH holds bits 37:32 only"
            values.append(self.wide(low, high))
        return values


def run(binary, name, stim):
    rows = simulate(binary, name, stim.lines())
    return Answers(stim, rows)


def gate_of(stim, arm, blocks):
    """First set, stop and last block set of the gate armed by request ``arm``."""
    answer = stim.requests[arm][0] + 1
    first = answer + stim.sync[answer:].index(True)
    stop, last, ended = hist.gate_range(len(stim.rows), first, blocks, stim.start)
    assert ended, "the stimulus ends inside the gate"
    return first, stop, last


def model_counts(stim, gates, counts=None):
    for first, stop, _ in gates:
        inside = np.zeros(len(stim.rows), dtype=bool)
        inside[first:stop] = True
        counts = hist.accumulate(stim.valid, stim.cross, stim.klass, stim.resid, inside, counts)
    return counts


def check_readout(answers, pairs, counts, start=0):
    totals = hist.readout(counts).reshape(-1)
    seen = answers.counts(pairs)
    for offset, value in enumerate(seen):
        address = (start + offset) % ADDRESSES
        expected = int(totals[address]) if address < BINS else 0
        assert value == expected, \
            f"class {address >> 9} bin {address & 511}: read {value}, model {expected}"


def check_gate_bsn(stim, answers, first_low, first_high, last_low, last_high, gate):
    first, _, last = gate
    assert answers.wide(first_low, first_high) == stim.set_bsn[first]
    assert answers.wide(last_low, last_high) == stim.set_bsn[last]


def check_gate_end(stim, answers, polls, stop):
    """done rises as the gate ends and busy clears six cycles later."""
    done = [stim.requests[i][0] for i in polls if answers[i] & DONE]
    idle = [stim.requests[i][0] for i in polls if not answers[i] & BUSY]
    assert done and idle, "the gate did not end inside the polls"
    assert stop <= done[0] <= stop + 3, f"done at row {done[0]}, gate stop at {stop}"
    assert TAIL - 1 <= idle[0] - done[0] <= TAIL + 1, \
        f"busy cleared {idle[0] - done[0]} cycles after done"


def check_busy_until(stim, answers, polls, last_busy):
    """Polls read busy up to row ``last_busy`` and idle after it, and one falls on it."""
    rows = [stim.requests[i][0] for i in polls]
    assert last_busy in rows and rows[-1] > last_busy, f"no poll at row {last_busy}"
    for index, row in zip(polls, rows):
        assert bool(answers[index] & BUSY) == (row <= last_busy), \
            f"busy {answers[index] & BUSY} at row {row}, expected up to row {last_busy}"


def settle_after_reset(stim):
    stim.idle(CLEAR_CYCLES + 20)


def test_clock_like_gate(binary):
    stim = Stimulus()
    settle_after_reset(stim)
    stim.blocks = True
    stim.source = clock_like
    stim.write("HIST_BLOCKS", 3)
    arm, sync_row = stim.arm()
    armed = stim.read("HIST_STATUS")
    stim.write("HIST_ADDR", 0)
    busy_pairs = stim.counts(2, busy=True)
    busy_addr = stim.read("HIST_ADDR")
    stim.idle_until(sync_row + 3 * BLOCK - 24)
    polls = stim.poll_status(48)
    status = stim.read("HIST_STATUS")
    bsn = [stim.read(name) for name in ("HIST_FIRST_BSN_LOW", "HIST_FIRST_BSN_HIGH",
                                        "HIST_LAST_BSN_LOW", "HIST_LAST_BSN_HIGH")]
    blocks = stim.read("HIST_BLOCKS")
    stim.write("HIST_ADDR", 0)
    pairs = stim.counts(BINS)
    # Classes 12 to 15 read zero, and the address wraps to class 0 bin 0
    stim.write("HIST_ADDR", 0x1800)
    pairs_high = stim.counts(2)
    stim.write("HIST_ADDR", 0x1FFF)
    pairs_wrap = stim.counts(2)
    wrapped = stim.read("HIST_ADDR")
    answers = run(binary, "clock_like", stim)

    gate = gate_of(stim, arm, 3)
    counts = model_counts(stim, [gate])
    assert gate[1] - gate[0] == 3 * BLOCK
    assert answers[armed] == BUSY
    assert answers.counts(busy_pairs) == [0, 0], "count reads while busy"
    assert answers[busy_addr] == 2, "HIST_COUNT_HIGH steps HIST_ADDR while busy"
    check_gate_end(stim, answers, polls, gate[1])
    assert answers[status] == DONE
    check_gate_bsn(stim, answers, *bsn, gate)
    assert answers[blocks] == 3
    assert hist.readout(counts).max() == 2 * 3 * BLOCK
    check_readout(answers, pairs, counts)
    check_readout(answers, pairs_high, counts, 0x1800)
    check_readout(answers, pairs_wrap, counts, 0x1FFF)
    assert answers[wrapped] == 1


@pytest.mark.parametrize("seed", [1, 2])
def test_random_gates_accumulate(binary, seed):
    stim = Stimulus(seed, bsn=0x12345678_9ABCDEF0 + seed, sync_period=3)
    settle_after_reset(stim)
    stim.blocks = True
    stim.source = random_sets
    resets = {name: stim.read(name) for name in REG
              if name not in ("HIST_CONTROL", "HIST_COUNT_LOW", "HIST_COUNT_HIGH")}
    stim.write("HIST_BLOCKS", 2)
    stim.write("HIST_ADDR", 5)
    first_arm, sync_row = stim.arm()
    stim.idle_until(sync_row + 10)
    # In a gate: counts read zero and step the address, HIST_BLOCKS waits for the next gate
    busy_pairs = stim.counts(3, busy=True)
    busy_addr = stim.read("HIST_ADDR")
    stim.write("HIST_BLOCKS", 5)
    stim.idle(3 * BLOCK)
    status_between = stim.read("HIST_STATUS")
    blocks_between = stim.read("HIST_BLOCKS")
    # Second gate armed right after a sync, with a length of 0 written while armed
    stim.idle_until(stim.next_sync_row() + 1)
    second_arm, sync_row = stim.arm()
    stim.write("HIST_BLOCKS", 0)
    stim.idle_until(sync_row + BLOCK + 20)
    status = stim.read("HIST_STATUS")
    bsn = [stim.read(name) for name in ("HIST_FIRST_BSN_LOW", "HIST_FIRST_BSN_HIGH",
                                        "HIST_LAST_BSN_LOW", "HIST_LAST_BSN_HIGH")]
    stim.write("HIST_ADDR", 0)
    pairs = stim.counts(BINS)
    answers = run(binary, f"random_{seed}", stim)

    for name, index in resets.items():
        assert answers[index] == RESET_VALUES[name], f"reset value of {name}"
    first = gate_of(stim, first_arm, 2)
    second = gate_of(stim, second_arm, 0)
    assert second[1] - second[0] == BLOCK
    assert stim.requests[busy_pairs[0][0]][0] > first[0]
    assert stim.requests[busy_pairs[-1][1]][0] < first[1]
    assert answers.counts(busy_pairs) == [0, 0, 0]
    assert answers[busy_addr] == 8
    assert answers[status_between] == DONE
    assert answers[blocks_between] == 5, "HIST_BLOCKS written in a gate is kept for the next"
    assert answers[status] == DONE
    check_gate_bsn(stim, answers, *bsn, second)
    counts = model_counts(stim, [first, second])
    check_readout(answers, pairs, counts)


def test_requests_against_state(binary):
    stim = Stimulus(3, sync_period=2)
    settle_after_reset(stim)
    stim.blocks = True
    stim.source = clock_like
    stim.write("HIST_BLOCKS", 1)
    _, sync_row = stim.arm()
    stim.idle_until(sync_row + BLOCK + 20)
    done_first = stim.read("HIST_STATUS")

    # Arm and clear in one write: the clear runs, the arm is ignored
    both = stim.write("HIST_CONTROL", ARM | CLEAR)
    clearing = stim.read("HIST_STATUS")
    stim.idle(CLEAR_CYCLES - 41)
    clear_polls = stim.poll_status(80)
    stim.idle(3 * stim.sync_period * BLOCK)
    after_clear = stim.read("HIST_STATUS")
    stim.write("HIST_ADDR", 2 << 9)
    cleared_pairs = stim.counts(hist.BINS)

    # Arm and clear while busy are ignored, the gate runs to its end
    stim.write("HIST_BLOCKS", 2)
    sync_arm, sync_row = stim.arm()
    stim.idle_until(sync_row + BLOCK)
    stim.write("HIST_CONTROL", ARM)
    stim.write("HIST_CONTROL", CLEAR)
    stim.idle_until(sync_row + 2 * BLOCK + 40)
    final = stim.read("HIST_STATUS")
    stim.idle(4 * stim.sync_period * BLOCK)
    still = stim.read("HIST_STATUS")
    bsn = [stim.read(name) for name in ("HIST_FIRST_BSN_LOW", "HIST_FIRST_BSN_HIGH",
                                        "HIST_LAST_BSN_LOW", "HIST_LAST_BSN_HIGH")]
    stim.write("HIST_ADDR", 0)
    pairs = stim.counts(BINS)
    answers = run(binary, "requests", stim)

    assert answers[done_first] == DONE
    assert answers[clearing] & BUSY, "busy is set by the clear"
    # The clear takes effect in the edge that ends the answer cycle, then busy for 518 cycles
    check_busy_until(stim, answers, clear_polls, stim.requests[both][0] + 1 + CLEAR_CYCLES)
    assert answers[after_clear] == 0, "an arm given with a clear started a gate"
    check_readout(answers, cleared_pairs, np.zeros((12, 4, 512), dtype=np.int64), 2 << 9)

    gate = gate_of(stim, sync_arm, 2)
    assert answers[final] == DONE and answers[still] == DONE
    check_gate_bsn(stim, answers, *bsn, gate)
    counts = model_counts(stim, [gate])
    check_readout(answers, pairs, counts)


def test_requests_in_the_sync_cycle(binary):
    stim = Stimulus(5, sync_period=2)
    settle_after_reset(stim)
    stim.blocks = True
    stim.source = random_sets
    period = stim.sync_period * BLOCK
    bsn_names = ("HIST_FIRST_BSN_LOW", "HIST_FIRST_BSN_HIGH", "HIST_LAST_BSN_LOW",
                 "HIST_LAST_BSN_HIGH")
    cases = []

    def finish(arm, first, blocks):
        stop = first + blocks * BLOCK
        stim.idle_until(stop - 2)
        polls = stim.poll_status(24)
        bsn = [stim.read(name) for name in bsn_names]
        cases.append((arm, first, blocks, polls, bsn))

    # Arm whose answer cycle meets the sync: the gate starts with that set
    stim.write("HIST_BLOCKS", 1)
    sync_row = stim.next_sync_row()
    stim.idle_until(sync_row - 1)
    arm, _ = stim.arm()
    finish(arm, sync_row, 1)

    # Arm whose strobe meets the sync: the gate waits for the next one
    sync_row = stim.next_sync_row()
    stim.idle_until(sync_row)
    arm, _ = stim.arm()
    finish(arm, sync_row + period, 1)

    # HIST_BLOCKS write whose answer cycle meets the sync: the gate takes the new length
    arm, sync_row = stim.arm()
    stim.idle_until(sync_row - 1)
    stim.write("HIST_BLOCKS", 3)
    finish(arm, sync_row, 3)

    # HIST_BLOCKS write whose strobe meets the sync: the gate keeps the old length
    arm, sync_row = stim.arm()
    stim.idle_until(sync_row)
    stim.write("HIST_BLOCKS", 2)
    finish(arm, sync_row, 3)
    blocks_after = stim.read("HIST_BLOCKS")

    stim.write("HIST_ADDR", 0)
    pairs = stim.counts(BINS)
    answers = run(binary, "sync_cycle", stim)

    gates = []
    for number, (arm, first, blocks, polls, bsn) in enumerate(cases):
        gate = gate_of(stim, arm, blocks)
        assert gate[0] == first, \
            f"case {number}: gate starts at row {gate[0]} in the model, expected {first}"
        # done stays set from the first gate on, so busy marks the end
        idle = [stim.requests[i][0] for i in polls if not answers[i] & BUSY]
        assert idle and TAIL - 1 <= idle[0] - gate[1] <= TAIL + 4, \
            f"case {number}: busy cleared at row {idle[:1]}, gate stop at {gate[1]}"
        assert all(not answers[i] & BUSY for i in polls if stim.requests[i][0] >= idle[0])
        check_gate_bsn(stim, answers, *bsn, gate)
        gates.append(gate)
    assert answers[blocks_after] == 2, "HIST_BLOCKS written in the sync cycle was lost"
    check_readout(answers, pairs, model_counts(stim, gates))


def test_reset_in_mid_gate(binary):
    stim = Stimulus(4, sync_period=1)
    settle_after_reset(stim)
    stim.blocks = True
    stim.source = clock_like
    stim.write("HIST_BLOCKS", 1)
    _, sync_row = stim.arm()
    stim.idle_until(sync_row + BLOCK + 20)
    stim.write("HIST_ADDR", (2 << 9) | 259)
    before = stim.counts(1)
    stim.write("HIST_BLOCKS", 4)
    _, sync_row = stim.arm()
    stim.idle_until(sync_row + BLOCK + 7)
    stim.reset = 1
    stim.idle(3)
    stim.reset = 0
    release = len(stim.rows)
    # Access in the first cycle after the reset ends
    first_access = stim.read("HIST_STATUS")
    busy_pair = stim.counts(1, busy=True)
    resets = {name: stim.read(name) for name in REG if name != "HIST_CONTROL"}
    stim.idle_until(release + CLEAR_CYCLES - 40)
    clear_polls = stim.poll_status(80)
    stim.idle(6 * BLOCK)
    after = stim.read("HIST_STATUS")
    stim.write("HIST_ADDR", 0)
    pairs = stim.counts(BINS)
    answers = run(binary, "reset_mid_gate", stim)

    assert answers.counts(before) == [2 * BLOCK]
    assert stim.requests[first_access][0] == release
    assert answers[first_access] == BUSY
    assert answers.counts(busy_pair) == [0]
    for name, index in resets.items():
        expected = RESET_VALUES[name] + (1 if name == "HIST_ADDR" else 0)
        if name == "HIST_STATUS":
            expected = BUSY
        assert answers[index] == expected, f"{name} after the reset reads {answers[index]:x}"
    idle = [stim.requests[i][0] for i in clear_polls if not answers[i] & BUSY]
    assert idle and 0 <= idle[0] - (release + CLEAR_CYCLES) <= 1, \
        f"busy after the reset until row {idle[:1]}, reset ended at {release}"
    assert answers[after] == 0, "the gate survived the reset"
    check_readout(answers, pairs, np.zeros((12, 4, 512), dtype=np.int64))


# Block source, loop and gate states around the gate

PDJ_SETS = formats.REGISTERS["PDJ_SETS"]["addr"]
BSN_NAMES = ("HIST_FIRST_BSN_LOW", "HIST_FIRST_BSN_HIGH", "HIST_LAST_BSN_LOW",
             "HIST_LAST_BSN_HIGH")


def gate_stimulus(seed, source, sync_period=2, bsn=0x00000007_FFFFFFFE):
    stim = Stimulus(seed, bsn=bsn, sync_period=sync_period)
    settle_after_reset(stim)
    stim.blocks = True
    stim.source = source
    return stim


def restart_blocks(stim, bsn):
    """BSN_CONTROL.enable written again: the next set starts block ``bsn`` with a sync."""
    stim.blocks = True
    stim.phase = 0
    stim.block_number = 0
    stim.next_bsn = bsn


def block_phase(stim, row):
    return row - max(r for r in range(row + 1) if stim.start[r])


def gate_stop_row(stim, arm, blocks):
    """Stop of the gate armed by request ``arm``, with regular blocks from its sync."""
    return stim.next_sync_row(stim.requests[arm][0] + 1) + max(blocks, 1) * BLOCK


def check_busy_falls(stim, answers, polls, stop, label):
    """With done already set by an earlier gate, busy falling marks the end of a gate."""
    idle = [stim.requests[i][0] for i in polls if not answers[i] & BUSY]
    assert idle and TAIL - 1 <= idle[0] - stop <= TAIL + 4, \
        f"{label}: busy fell at row {idle[:1]}, the gate's blocks ended at row {stop}"
    assert all(not answers[i] & BUSY for i in polls if stim.requests[i][0] >= idle[0])


def class_edge_sets(rng, start):
    """Crossings in the end bins of classes 2 and 3, in classes 12 to 15 and in any class."""
    cross = [1 if rng.random() < 0.7 else 0 for _ in range(SLOTS)]
    klass = [2, 3, rng.randint(12, 15), rng.randint(0, 15)]
    resid = [rng.choice([8160, 32767]), rng.choice([-8192, -32768]),
             rng.randint(-32768, 32767), rng.randint(-32768, 32767)]
    return (0 if rng.random() < 0.05 else 1), 1, cross, klass, resid


def invalid_clock_like(rng, start):
    return 1, 0, [1] * SLOTS, [2, 9, 2, 9], [100, -3000, 110, -2990]


def test_address_step_across_classes(binary):
    """Bin 511 of a class is followed by bin 0 of the next, and classes 12 to 15 read zero
    with OK (Interface of lawu-cdr, Histograms)."""
    stim = gate_stimulus(6, class_edge_sets)
    stim.write("HIST_BLOCKS", 3)
    arm, _ = stim.arm()
    stim.idle_until(gate_stop_row(stim, arm, 3) + 20)
    status = stim.read("HIST_STATUS")
    stim.write("HIST_ADDR", (2 << 9) | 510)
    step_pairs = stim.counts(3)
    stepped = stim.read("HIST_ADDR")
    stim.write("HIST_ADDR", 12 << 9)
    high_pairs = stim.counts(4 * hist.BINS + 1)
    wrapped = stim.read("HIST_ADDR")
    answers = run(binary, "address_step", stim)

    gate = gate_of(stim, arm, 3)
    offered = sum(1 for row in range(gate[0], gate[1]) if stim.valid[row]
                  for slot in range(SLOTS)
                  if stim.cross[row][slot] and stim.klass[row][slot] >= hist.CLASSES)
    assert offered > 100, "the gate offers too few crossings of classes 12 to 15"
    counts = model_counts(stim, [gate])
    totals = hist.readout(counts)
    assert totals[2, 511] > 0 and totals[3, 0] > 0
    assert answers[status] == DONE
    check_readout(answers, step_pairs, counts, (2 << 9) | 510)
    assert answers[stepped] == (3 << 9) | 1
    values = answers.counts(high_pairs)
    assert values[:-1] == [0] * (4 * hist.BINS), "a count of classes 12 to 15 is not zero"
    assert values[-1] == int(totals[0, 0]), "0x1FFF steps to class 0 bin 0"
    assert answers[wrapped] == 1


def test_blocks_written_zero(binary):
    """HIST_BLOCKS written 0 is stored, reads 0 and counts as 1, and a write in a gate leaves
    that gate its length (Interface of lawu-cdr, Writable registers and Histograms)."""
    stim = gate_stimulus(7, clock_like)
    zero = stim.write("HIST_BLOCKS", 0)
    zero_back = stim.read("HIST_BLOCKS")
    one_arm, _ = stim.arm()
    stim.idle_until(gate_stop_row(stim, one_arm, 1) - 24)
    one_polls = stim.poll_status(48)
    one_bsn = [stim.read(name) for name in BSN_NAMES]
    stim.write("HIST_BLOCKS", 0xFFFFFFFF)
    full_back = stim.read("HIST_BLOCKS")

    stim.write("HIST_BLOCKS", 3)
    three_arm, sync_row = stim.arm()
    stim.idle_until(sync_row + BLOCK + 20)
    stim.write("HIST_BLOCKS", 0)
    in_gate_back = stim.read("HIST_BLOCKS")
    stim.idle_until(sync_row + 3 * BLOCK - 24)
    three_polls = stim.poll_status(48)
    three_bsn = [stim.read(name) for name in BSN_NAMES]

    next_arm, _ = stim.arm()
    stim.idle_until(gate_stop_row(stim, next_arm, 1) + 40)
    next_bsn = [stim.read(name) for name in BSN_NAMES]
    stim.write("HIST_ADDR", 2 << 9)
    pairs = stim.counts(hist.BINS)
    answers = run(binary, "blocks_zero", stim)

    assert answers[zero] == 0
    assert answers[zero_back] == 0, "HIST_BLOCKS written 0 does not read 0"
    assert answers[full_back] == 0xFFFFFFFF
    assert answers[in_gate_back] == 0
    one = gate_of(stim, one_arm, 0)
    three = gate_of(stim, three_arm, 3)
    after = gate_of(stim, next_arm, 0)
    assert one[1] - one[0] == BLOCK and after[1] - after[0] == BLOCK
    assert three[1] - three[0] == 3 * BLOCK
    check_gate_end(stim, answers, one_polls, one[1])
    check_gate_bsn(stim, answers, *one_bsn, one)
    assert answers.wide(one_bsn[0], one_bsn[1]) == answers.wide(one_bsn[2], one_bsn[3])
    check_busy_falls(stim, answers, three_polls, three[1], "0 written in a gate of 3")
    check_gate_bsn(stim, answers, *three_bsn, three)
    check_gate_bsn(stim, answers, *next_bsn, after)
    check_readout(answers, pairs, model_counts(stim, [one, three, after]), 2 << 9)


def test_gate_without_sets_and_with_invalid_sets(binary):
    """A gate with the loop stopped runs its length, counts nothing and leaves PDJ_SETS, and
    the invalid sets after an ADC clock stop count towards the blocks and add nothing
    (Interface of lawu-cdr, Histograms and Pattern-dependent jitter bins)."""
    stim = gate_stimulus(8, clock_like)
    stim.write("HIST_BLOCKS", 1)
    first_arm, _ = stim.arm()
    stim.idle_until(gate_stop_row(stim, first_arm, 1) + 20)
    sets_before = stim.read(PDJ_SETS)

    # Loop stopped
    stim.source = no_sets
    stim.write("HIST_BLOCKS", 2)
    stopped_arm, _ = stim.arm()
    stim.idle_until(gate_stop_row(stim, stopped_arm, 2) - 24)
    stopped_polls = stim.poll_status(48)
    stopped_bsn = [stim.read(name) for name in BSN_NAMES]
    sets_after = stim.read(PDJ_SETS)
    stim.write("HIST_ADDR", 2 << 9)
    stopped_pairs = stim.counts(hist.BINS)

    # Invalid sets over the second and third of four blocks
    stim.source = clock_like
    stim.write("HIST_BLOCKS", 4)
    invalid_arm, sync_row = stim.arm()
    stim.idle_until(sync_row + BLOCK - 5)
    stim.source = invalid_clock_like
    stim.idle_until(sync_row + 3 * BLOCK + 3)
    stim.source = clock_like
    stim.idle_until(sync_row + 4 * BLOCK - 24)
    invalid_polls = stim.poll_status(48)
    invalid_sets = stim.read(PDJ_SETS)
    stim.write("HIST_ADDR", 0)
    pairs = stim.counts(BINS)
    answers = run(binary, "gate_without_sets", stim)

    first = gate_of(stim, first_arm, 1)
    stopped = gate_of(stim, stopped_arm, 2)
    invalid = gate_of(stim, invalid_arm, 4)
    assert not any(stim.valid[stopped[0]:stopped[1]])
    check_busy_falls(stim, answers, stopped_polls, stopped[1], "gate without sets")
    check_gate_bsn(stim, answers, *stopped_bsn, stopped)
    assert answers[sets_before] == BLOCK
    assert answers[sets_after] == BLOCK, "PDJ_SETS moved in a gate without sets"
    counts = model_counts(stim, [first])
    check_readout(answers, stopped_pairs, counts, 2 << 9)

    check_busy_falls(stim, answers, invalid_polls, invalid[1], "gate with invalid sets")
    assert invalid[1] - invalid[0] == 4 * BLOCK
    assert sum(1 for row in range(*invalid[:2]) if not stim.valid[row]) == 2 * BLOCK + 8
    assert answers[invalid_sets] == BLOCK + 4 * BLOCK, "PDJ_SETS skipped the invalid sets"
    counts = model_counts(stim, [invalid], counts)
    assert hist.readout(counts).sum() == 256 * 3 - 4 * 8
    check_readout(answers, pairs, counts)


def test_gate_with_the_source_disabled(binary):
    """With BSN_CONTROL.enable clear an armed unit waits for a sync and a gate for its
    remaining block starts, as long as it takes, and only a clk_sample reset cancels an
    armed unit (Interface of lawu-cdr, Histograms and Block numbers)."""
    stim = gate_stimulus(9, clock_like)
    stim.blocks = False
    stim.write("HIST_BLOCKS", 2)
    waiting_arm = stim.write("HIST_CONTROL", ARM)
    stim.idle(300 * BLOCK)
    waiting = stim.read("HIST_STATUS")
    restart_blocks(stim, 0x0000_0001_0000_0100)
    restart_sync = len(stim.rows)
    stim.idle_until(restart_sync + 2 * BLOCK - 24)
    waited_polls = stim.poll_status(48)
    waited_bsn = [stim.read(name) for name in BSN_NAMES]

    # Source disabled in the second block of a gate of 3
    stim.write("HIST_BLOCKS", 3)
    stopped_arm, sync_row = stim.arm()
    stim.idle_until(sync_row + BLOCK + 30)
    stim.blocks = False
    stim.idle(200 * BLOCK)
    held = stim.read("HIST_STATUS")
    held_bsn = [stim.read(name) for name in BSN_NAMES]
    restart_blocks(stim, 0x0000_0002_0000_0000)
    restart_row = len(stim.rows)
    stim.idle_until(restart_row + BLOCK - 24)
    held_polls = stim.poll_status(48)
    held_end_bsn = [stim.read(name) for name in BSN_NAMES]
    stim.write("HIST_ADDR", 0)
    pairs = stim.counts(BINS)

    # Armed with the source disabled, then a clk_sample reset
    stim.blocks = False
    stim.write("HIST_CONTROL", ARM)
    stim.idle(20 * BLOCK)
    armed = stim.read("HIST_STATUS")
    stim.reset = 1
    stim.idle(3)
    stim.reset = 0
    stim.idle(CLEAR_CYCLES + 10)
    restart_blocks(stim, 0x40)
    stim.idle(6 * BLOCK)
    cancelled = stim.read("HIST_STATUS")
    stim.write("HIST_ADDR", (2 << 9) | 259)
    cancelled_pair = stim.counts(1)
    answers = run(binary, "source_disabled", stim)

    assert answers[waiting] == BUSY, "an armed unit gave up without a sync"
    waited = gate_of(stim, waiting_arm, 2)
    assert waited[0] == restart_sync, "the armed unit did not take the restart's sync"
    check_busy_falls(stim, answers, waited_polls, waited[1], "gate after a long wait")
    check_gate_bsn(stim, answers, *waited_bsn, waited)
    assert answers.wide(waited_bsn[0], waited_bsn[1]) == 0x0000_0001_0000_0100

    stopped = gate_of(stim, stopped_arm, 3)
    assert answers[held] == BUSY | DONE, "the gate ended without its block starts"
    assert answers.wide(held_bsn[2], held_bsn[3]) == stim.set_bsn[stopped[0]] + 1
    assert stopped[1] == restart_row + BLOCK, "the restart's block start is the third block"
    check_busy_falls(stim, answers, held_polls, stopped[1], "gate across a disabled source")
    check_gate_bsn(stim, answers, *held_end_bsn, stopped)
    assert answers.wide(held_end_bsn[2], held_end_bsn[3]) == 0x0000_0002_0000_0000
    counts = model_counts(stim, [waited, stopped])
    # The sets that arrive while the gate waits are inside it
    assert hist.readout(counts).sum() == 256 * 2 + 4 * (stopped[1] - stopped[0])
    check_readout(answers, pairs, counts)

    assert answers[armed] == BUSY | DONE
    assert answers[cancelled] == 0, "an armed unit survived a clk_sample reset"
    assert answers.counts(cancelled_pair) == [0]


def test_gate_bsn_read_during_gates(binary):
    """Before its sync HIST_FIRST_BSN and HIST_LAST_BSN show the last gate, and during a gate
    both show the gate in progress, HIST_LAST_BSN its latest block (Interface of lawu-cdr,
    Histograms)."""
    stim = gate_stimulus(10, random_sets, bsn=0x00000007_FFFFFFF8)
    stim.write("HIST_BLOCKS", 1)
    first_arm, _ = stim.arm()
    stim.idle_until(gate_stop_row(stim, first_arm, 1) + 20)
    stim.write("HIST_BLOCKS", 4)
    # Armed just after a sync, so that the reads before the next one come while armed
    stim.idle_until(stim.next_sync_row() + 1)
    second_arm, sync_row = stim.arm()
    armed_reads = [stim.read(name) for name in BSN_NAMES]
    during = []
    for block in range(4):
        stim.idle_until(sync_row + block * BLOCK + 20)
        during.append([stim.read(name) for name in BSN_NAMES])
    stim.idle_until(sync_row + 4 * BLOCK + 20)
    after = [stim.read(name) for name in BSN_NAMES]
    answers = run(binary, "bsn_during_gate", stim)

    first = gate_of(stim, first_arm, 1)
    second = gate_of(stim, second_arm, 4)
    assert second[0] == sync_row and stim.requests[armed_reads[-1]][0] < sync_row
    check_gate_bsn(stim, answers, *armed_reads, first)
    first_bsn = stim.set_bsn[second[0]]
    assert first_bsn >> 32 != (first_bsn + 3) >> 32, "the gate does not cross into bit 32"
    for block, reads in enumerate(during):
        assert block_phase(stim, stim.requests[reads[0]][0]) >= 8
        assert block_phase(stim, stim.requests[reads[-1]][0]) < BLOCK - 8
        assert answers.wide(reads[0], reads[1]) == first_bsn, \
            f"HIST_FIRST_BSN in block {block} of the gate"
        assert answers.wide(reads[2], reads[3]) == first_bsn + block, \
            f"HIST_LAST_BSN in block {block} of the gate"
    check_gate_bsn(stim, answers, *after, second)


def test_clock_like_gate_total(binary):
    """With the clock-like table pattern a gate of N blocks counts 256 N crossings, all in
    classes 2 and 9 (Interface of lawu-cdr, Histograms). The comparison with CROSS_COUNT
    needs the loop and is made at the top level."""
    stim = gate_stimulus(11, clock_like, sync_period=1)
    stim.write("HIST_BLOCKS", 5)
    arm, _ = stim.arm()
    stim.idle_until(gate_stop_row(stim, arm, 5) + 20)
    stim.write("HIST_ADDR", 0)
    pairs = stim.counts(BINS)
    answers = run(binary, "clock_like_total", stim)

    check_readout(answers, pairs, model_counts(stim, [gate_of(stim, arm, 5)]))
    values = np.array(answers.counts(pairs)).reshape(hist.CLASSES, hist.BINS)
    assert values.sum() == 256 * 5
    assert values[[2, 9]].sum() == values.sum()


def first_idle_row(stim, answers, polls):
    idle = [stim.requests[i][0] for i in polls if not answers[i] & BUSY]
    assert idle, "busy did not fall inside the polls"
    return idle[0]


def test_arm_as_busy_falls(binary):
    """An arm in the cycle in which busy falls at the end of a gate is either ignored or
    armed for the next sync, while an arm before it is ignored and one after it arms the
    unit (Interface of lawu-cdr, Histograms). The fall is first measured with status polls
    at both row parities, and the arms are then swept across it."""
    stim = gate_stimulus(12, clock_like, sync_period=1)
    stim.write("HIST_BLOCKS", 1)
    calibration = []
    for parity in range(2):
        arm, _ = stim.arm()
        stop = gate_stop_row(stim, arm, 1)
        stim.idle_until(stop - 10 + parity)
        calibration.append((stop, stim.poll_status(40)))
    answers = run(binary, "busy_falls_calibration", stim)
    offsets = [first_idle_row(stim, answers, polls) - stop for stop, polls in calibration]
    fall = min(offsets)
    assert max(offsets) - fall == 1 and TAIL - 1 <= fall <= TAIL + 4, \
        f"busy fell {offsets} rows after the end of the gate's blocks"

    stim = gate_stimulus(12, clock_like, sync_period=1)
    stim.write("HIST_BLOCKS", 1)
    cases = []
    for k in range(-4, 5):
        first_arm, _ = stim.arm()
        fall_row = gate_stop_row(stim, first_arm, 1) + fall
        stim.idle_until(fall_row + k)
        second_arm, _ = stim.arm()
        stim.idle_until(fall_row + 12)
        after = stim.read("HIST_STATUS")
        second_stop = gate_stop_row(stim, second_arm, 1)
        stim.idle_until(second_stop - 10)
        polls = stim.poll_status(40)
        stim.idle(BLOCK)
        cases.append((k, first_arm, second_arm, after, polls))
    answers = run(binary, "arm_as_busy_falls", stim)

    outcomes = {}
    for k, first_arm, second_arm, after, polls in cases:
        first = gate_of(stim, first_arm, 1)
        assert stim.requests[second_arm][0] - (first[1] + fall) == k
        if answers[after] == BUSY | DONE:
            second = gate_of(stim, second_arm, 1)
            assert first_idle_row(stim, answers, polls) - second[1] in (fall, fall + 1), \
                f"k = {k}: the gate of the second arm did not end after its block"
            outcomes[k] = "armed"
        else:
            assert answers[after] == DONE, f"k = {k}: status 0x{answers[after]:x}"
            busy = [stim.requests[i][0] for i in polls if answers[i] & BUSY]
            assert not busy, f"k = {k}: busy at rows {busy[:3]} after an ignored arm"
            outcomes[k] = "ignored"
    # The first read to see busy clear has its strobe at k = 0
    switch = [k for k in outcomes if outcomes[k] == "armed"]
    assert switch and all(outcomes[k] == "armed" for k in outcomes if k >= switch[0]), \
        f"outcomes {outcomes}"
    assert -1 <= switch[0] <= 1, f"the first arm taken is {switch[0]} rows from the fall"


def test_run_cleared_in_a_gate(binary):
    """LOOP_CONTROL.run cleared in the second of four blocks: no set follows, the gate runs its
    length with nothing added, and the bins and PDJ_SETS hold only the sets before the clear
    (Interface of lawu-cdr, Where requests meet, LOOP_CONTROL.run)."""
    stim = gate_stimulus(12, clock_like)
    stim.write("HIST_BLOCKS", 4)
    arm, sync_row = stim.arm()
    stim.idle_until(sync_row + BLOCK + 17)
    stim.source = no_sets
    stim.idle_until(sync_row + 4 * BLOCK - 24)
    polls = stim.poll_status(48)
    window_sets = stim.read(PDJ_SETS)
    stim.write("HIST_ADDR", 2 << 9)
    pairs = stim.counts(hist.BINS)
    answers = run(binary, "run_cleared_in_a_gate", stim)

    gate = gate_of(stim, arm, 4)
    assert gate[0] == sync_row and gate[1] - gate[0] == 4 * BLOCK
    check_gate_end(stim, answers, polls, gate[1])
    sets = sum(stim.valid[gate[0]:gate[1]])
    assert sets == BLOCK + 17
    counts = model_counts(stim, [gate])
    assert hist.readout(counts).sum() == SLOTS * sets
    assert answers[window_sets] == sets, "PDJ_SETS counted sets after run was cleared"
    check_readout(answers, pairs, counts, 2 << 9)
