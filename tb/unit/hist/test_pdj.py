"""Pattern-dependent jitter bins of residual_hist against a reference of their own."""

import random
from collections import deque

import pytest

from file_harness import ROOT, signed, simulate, verilate
from lawu import formats, hist

SLOTS = formats.SLOTS
BLOCK = formats.CYCLES_PER_BLOCK
SLOT_LATENCY = formats.SLOT_LATENCY
BINS = formats.PDJ_BINS
COUNT_MAX = formats.PDJ_COUNT_MAX
SUM_W = formats.PDJ_SUM_W
COUNT_W = formats.PDJ_COUNT_W
SHIFT = formats.PDJ_RESID_SHIFT
SCALED_MAX = (1 << (COUNT_W - 1)) - 1

REG = {name: formats.REGISTERS[name]["addr"] for name in formats.REGISTERS
       if name.startswith(("HIST_", "PDJ_"))}
NAME = {address: name for name, address in REG.items()}
FIRST, LAST = min(REG.values()), max(REG.values())
PDJ_RESETS = {name: formats.REGISTERS[name]["reset"][0] for name in REG if name.startswith("PDJ_")}
BUSY, DONE, FULL = 1, 2, 1
ARM, CLEAR = 1, 2
SUM_LATENCY = 5
TAIL = 6
CLEAR_CYCLES = 512 + TAIL
ADDRESSES = 256


def transition_class(before, after):
    return 3 * before + after - (after > before)


def scaled(resid):
    """r' of a resid_ui value, in 2^-10 UI."""
    return min((resid + (1 << (SHIFT - 1))) >> SHIFT, SCALED_MAX)


def pdj_bin(klass, third, second):
    return 16 * klass + 4 * third + second


class Set:
    """Slot inputs of one cycle. Slots from ``m`` on get junk that must be ignored."""

    def __init__(self, strobe=1, ok=1, symbols=(), cross=None, klass=None, resid=None,
                 slip=False, junk=0, transition=None):
        self.strobe, self.ok, self.slip = strobe, ok, slip
        self.m = len(symbols)
        self.transition = list(transition or cross or [0] * self.m) + [0] * (SLOTS - self.m)
        self.symbols = list(symbols) + [(junk >> (2 * k)) & 3 for k in range(len(symbols), SLOTS)]
        self.cross = list(cross or [0] * self.m) + [0] * (SLOTS - self.m)
        self.klass = list(klass or [0] * self.m) + [(junk >> (4 * k)) % 12
                                                    for k in range(self.m, SLOTS)]
        self.resid = list(resid or [0] * self.m) + [-32768 + 4097 * k
                                                    for k in range(self.m, SLOTS)]
        assert len(self.cross) == len(self.klass) == len(self.resid) == SLOTS

    def words(self):
        valid = (1 << self.m) - 1
        symbol = sum((s & 3) << (2 * k) for k, s in enumerate(self.symbols))
        cross = sum(bit << k for k, bit in enumerate(self.cross))
        klass = sum((c & 0xF) << (4 * k) for k, c in enumerate(self.klass))
        resid = sum((r & 0xFFFF) << (16 * k) for k, r in enumerate(self.resid))
        return self.strobe, self.ok, valid, symbol, cross, klass, resid


NO_SET = Set(strobe=0, ok=0)


def junk_set(rng, strobe=0):
    """A cycle without a set, or an invalid one, with every slot input random."""
    symbols = [rng.randrange(4) for _ in range(rng.randrange(SLOTS + 1))]
    cross = [rng.randrange(2) for _ in symbols]
    klass = [rng.randrange(12) for _ in symbols]
    resid = [rng.randrange(-32768, 32768) for _ in symbols]
    return Set(strobe, 0, symbols, cross, klass, resid, junk=rng.getrandbits(16))


class Line:
    """Symbols as the lanes decide them: each new symbol after the last one, with the class
    and a crossing for every transition unless told to miss."""

    def __init__(self, rng, last=0):
        self.rng = rng
        self.last = last

    def set(self, symbols, resid=None, miss=(), slip=False):
        cross, classes, residuals, moves = [], [], [], []
        for k, symbol in enumerate(symbols):
            moved = symbol != self.last
            classes.append(transition_class(self.last, symbol) if moved else 0)
            cross.append(int(moved and k not in miss))
            moves.append(int(moved))
            residuals.append(resid[k] if resid is not None else self.rng.randrange(-1500, 1500))
            self.last = symbol
        return Set(1, 1, symbols, cross, classes, residuals, slip=slip,
                   junk=self.rng.getrandbits(16), transition=moves)


def clock_like(line, resid=None, miss=()):
    """A set of the 0 and 3 alternating pattern, four boundaries."""
    return line.set([0, 3, 0, 3] if line.last == 3 else [3, 0, 3, 0], resid, miss)


class Stimulus:
    """Input rows, register requests and the block sequence seen by the unit."""

    def __init__(self, seed=1, bsn=0x0000_0042_0000_0000, sync_period=1):
        self.rng = random.Random(seed)
        self.rows = []
        self.sets = []
        self.requests = []
        self.queue = deque()
        self.source = lambda stim: NO_SET
        self.reset = 0
        self.lsb = 0
        self.lsb_rows = []
        self.reset_rows = []
        self.slip_rows = []
        self.blocks = False
        self.phase = 0
        self.block_number = 0
        self.sync_period = sync_period
        self.next_bsn = bsn
        self.bsn = 0
        self.start, self.sync = [], []
        self.finished = False

    # Cycles

    def step(self, strobe=0, write=0, address=0, data=0):
        assert not self.finished, "rows added after the lines were written"
        start = sync = 0
        if self.blocks:
            if self.phase == 0:
                start = 1
                sync = int(self.block_number % self.sync_period == 0)
                self.bsn = self.next_bsn
                self.next_bsn += 1
                self.block_number += 1
            self.phase = (self.phase + 1) % BLOCK
        item = self.queue.popleft() if self.queue else self.source(self)
        row = len(self.rows)
        if self.reset:
            self.lsb = 0
            self.reset_rows.append(row)
        self.sets.append(item)
        self.lsb_rows.append(self.lsb)
        self.start.append(start)
        self.sync.append(sync)
        self.rows.append([self.reset, strobe, write, address, data, *item.words(), 0, start,
                          sync, self.bsn])
        if item.slip:
            self.slip_after(row)

    def slip_after(self, row):
        """Toggle slip_lsb so that the slip stands beside the set of ``row``."""
        first = row - SLOT_LATENCY + 1
        assert first >= 1, "a slip needs SLOT_LATENCY rows before its set"
        assert not any(first - 1 <= r <= row for r in self.reset_rows), "slip beside a reset"
        assert row not in self.slip_rows
        self.slip_rows.append(row)
        self.lsb ^= 1
        for r in range(first, row + 1):
            self.lsb_rows[r] ^= 1

    def idle(self, cycles):
        for _ in range(cycles):
            self.step()

    def idle_until(self, row):
        assert row >= len(self.rows), f"row {row} already passed"
        self.idle(row - len(self.rows))

    def drain(self):
        """Run until every queued set has been given."""
        while self.queue:
            self.step()

    def reset_for(self, cycles):
        self.reset = 1
        self.idle(cycles)
        self.reset = 0
        return len(self.rows)

    def settle(self):
        self.idle(CLEAR_CYCLES + 20)

    def next_sync_row(self, earliest):
        row, phase, number = len(self.rows), self.phase, self.block_number
        while row < earliest or not (phase == 0 and number % self.sync_period == 0):
            if phase == 0:
                number += 1
            phase = (phase + 1) % BLOCK
            row += 1
        return row

    # Register requests

    def request(self, write, name, data=0, latency=(1,), spacing=None):
        address = REG.get(name, name)
        latency = (latency,) if isinstance(latency, int) else tuple(latency)
        self.requests.append((len(self.rows), write, address, data, latency))
        self.step(1, write, address, data)
        # The sample register block answers a read one cycle after the unit and strobes
        # again only after that, so the next request is two cycles after the answer
        self.idle((spacing or max(latency) + 2) - 1)
        return len(self.requests) - 1

    def write(self, name, data):
        return self.request(1, name, data)

    def read(self, name, busy=False, **kwargs):
        """A read; ``busy`` lets PDJ_SUM be answered after one cycle or five."""
        if REG.get(name, name) == REG["PDJ_SUM"] and "latency" not in kwargs:
            kwargs["latency"] = (1, SUM_LATENCY) if busy else SUM_LATENCY
            kwargs["spacing"] = SUM_LATENCY + 2
        return self.request(0, name, **kwargs)

    def arm(self):
        """Arm a gate; return the row of the sync it starts at."""
        sync_row = self.next_sync_row(len(self.rows) + 1)
        self.write("HIST_CONTROL", ARM)
        return sync_row

    def clear(self):
        return self.write("HIST_CONTROL", CLEAR)

    def readout(self, start=0, pairs=ADDRESSES, busy=False):
        self.write("PDJ_ADDR", start)
        return self.bins(pairs, busy)

    def bins(self, pairs, busy=False):
        return [(self.read("PDJ_SUM", busy), self.read("PDJ_COUNT")) for _ in range(pairs)]

    def lines(self):
        if not self.finished:
            self.idle(16)
            self.finished = True
        for row, level in zip(self.rows, self.lsb_rows):
            row[12] = level
        return [" ".join(f"{value:x}" for value in row) for row in self.rows]


class Reference:
    """The bins, history, window, PDJ_SETS and registers as the specification gives them,
    stepped one row at a time, with the expected answer of every PDJ_* request."""

    def __init__(self):
        self.power_up()

    def power_up(self):
        self.history = [0, 0, 0]
        self.known = 0
        self.address = 0
        self.latched = 0
        self.keys = []
        self.clear()

    def clear(self):
        self.sums = [[0] * BINS for _ in range(SLOTS)]
        self.counts = [[0] * BINS for _ in range(SLOTS)]
        self.open = True
        self.sets = 0

    def add(self, item, inside, slip):
        """One set at the ports. Returns the bins added per slot (None where nothing)."""
        added = [None] * SLOTS
        self.keys = []
        if not item.strobe:
            self.known = 0
            return added
        counting = inside and self.open
        if counting:
            self.sets = min(self.sets + 1, (1 << 32) - 1)
        if not item.ok:
            self.known = 0
            return added
        symbols = self.history + item.symbols[:item.m]
        self.keys = [(self.known + k >= 3, pdj_bin(item.klass[k], symbols[k], symbols[k + 1]))
                     for k in range(item.m)]
        closing = False
        for k in range(item.m):
            if counting and item.cross[k] and self.known + k >= 3:
                index = pdj_bin(item.klass[k], symbols[k], symbols[k + 1])
                self.sums[k][index] += scaled(item.resid[k])
                self.counts[k][index] += 1
                closing |= self.counts[k][index] == COUNT_MAX
                added[k] = index
        self.history = symbols[-3:]
        self.known = 0 if slip else min(self.known + item.m, 3)
        if closing:
            self.open = False
        return added

    def bin_sum(self, index):
        return sum(self.sums[k][index] for k in range(SLOTS)) if index < BINS else 0

    def bin_count(self, index):
        return sum(self.counts[k][index] for k in range(SLOTS)) if index < BINS else 0


class Play:
    """Gates, busy rows and the reference over a whole stimulus."""

    def __init__(self, stim):
        self.stim = stim
        rows = len(stim.rows)
        self.core = [False] * rows
        self.edge = [False] * rows
        self.inside = [False] * rows
        self.gates = []
        self.clears = set()

        # Power-up and every reset start a clear
        resets = stim.reset_rows
        self.mark_busy(0, CLEAR_CYCLES - 2, start_edge=False, end_margin=4)
        for r in resets:
            self.mark_busy(r, r + CLEAR_CYCLES, start_edge=False, end_margin=3)

        # Arms, clears and gate lengths
        lengths = []
        for row, write, address, data, _ in stim.requests:
            name = NAME.get(address)
            if write and name == "HIST_BLOCKS":
                lengths.append((row + 1, data))
            if not (write and name == "HIST_CONTROL" and data & (ARM | CLEAR)):
                continue
            assert self.state(row) == 0 and self.state(row + 1) == 0, \
                f"HIST_CONTROL write at row {row} while busy"
            if data & CLEAR:
                self.clears.add(row)
                self.mark_busy(row + 2, row + 1 + CLEAR_CYCLES)
                continue
            first = stim.sync.index(1, row + 1)
            since = max([r for r in resets if r < first], default=-1)
            length = ([value for answer, value in lengths if since < answer <= first]
                      or [formats.REGISTERS["HIST_BLOCKS"]["reset"][0]])[-1]
            stop, _, ended = hist.gate_range(rows, first, length, stim.start)
            assert ended, "the stimulus ends inside a gate"
            cut = [r for r in resets if row <= r < stop]
            if cut:
                stop = cut[0]
                self.mark_busy(row + 2, stop - 1, end_edge=False)
            else:
                self.mark_busy(row + 2, stop + TAIL - 1, end_margin=4)
            first = min(first, stop)
            self.gates.append((first, stop))
            for r in range(first, stop):
                self.inside[r] = True

        # The reference, row by row, with the answers it expects
        self.reference = reference = Reference()
        self.sets_after = []
        self.full_after = []
        self.added = []
        self.keys = []
        self.expected = {}
        self.read_bin = {}
        self.settled = {}
        requests = {request[0]: index for index, request in enumerate(stim.requests)}
        level = stim.lsb_rows
        slips = []
        stops = {stop for _, stop in self.gates}
        self.snapshots = {}
        for row in range(rows):
            if row in stops:
                self.snapshots[row] = ([list(bank) for bank in reference.sums],
                                       [list(bank) for bank in reference.counts],
                                       not reference.open, reference.sets)
            if row in requests:
                self.expect(requests[row], row)
            if stim.rows[row][0]:
                reference.power_up()
                self.added.append([None] * SLOTS)
            else:
                if row in self.clears:
                    reference.clear()
                slip = row >= SLOT_LATENCY and \
                    level[row - SLOT_LATENCY + 1] != level[row - SLOT_LATENCY]
                if slip:
                    slips.append(row)
                self.added.append(reference.add(stim.sets[row], self.inside[row], slip))
            self.keys.append(reference.keys)
            self.sets_after.append(reference.sets)
            self.full_after.append(int(not reference.open))
        assert slips == sorted(stim.slip_rows), "slip_lsb does not carry the slips asked for"

    def mark_busy(self, first, last, start_edge=True, end_edge=True, end_margin=2):
        """Busy from row ``first`` to ``last``, with the rows around either end left open."""
        rows = len(self.core)
        near = set()
        if start_edge:
            near.update(range(first - 2, first + 1))
        if end_edge:
            near.update(range(last - 1, last + end_margin + 1))
        for r in range(max(first, 0), min(last + 1, rows)):
            if r not in near:
                self.core[r] = True
        for r in near:
            if 0 <= r < rows:
                self.edge[r] = True

    def state(self, row):
        """0 idle, 1 busy, 2 either."""
        if row >= len(self.core):
            return 0
        return 1 if self.core[row] else 2 if self.edge[row] else 0

    def expect(self, index, row):
        """Expected answer of request ``index``: a value, a pending PDJ_SETS or PDJ_STATUS
        range, or None where neighbouring rows leave it open."""
        _, write, address, data, _ = self.stim.requests[index]
        name = NAME.get(address, "")
        reference = self.reference
        if write:
            if name == "PDJ_ADDR":
                reference.address = data & 0xFF
            self.expected[index] = 0
            return
        state = self.state(row)
        if name == "PDJ_ADDR":
            self.expected[index] = reference.address
        elif name == "PDJ_SUM":
            self.read_bin[index] = reference.address
            self.settled[index] = (reference.bin_sum(reference.address),
                                   reference.bin_count(reference.address))
            if state == 0:
                self.expected[index] = reference.bin_sum(reference.address) & 0xFFFFFFFF
                reference.latched = reference.bin_count(reference.address)
            elif state == 1:
                self.expected[index] = reference.latched = 0
            else:
                self.expected[index] = reference.latched = None
        elif name == "PDJ_COUNT":
            self.read_bin[index] = reference.address
            self.expected[index] = reference.latched
            reference.address = (reference.address + 1) & 0xFF
        elif name in ("PDJ_SETS", "PDJ_STATUS"):
            self.expected[index] = ("settle", name, row)

    def resolve(self, index):
        value = self.expected.get(index)
        if isinstance(value, tuple):
            _, name, row = value
            series = self.sets_after if name == "PDJ_SETS" else self.full_after
            earlier = series[max(row - SLOT_LATENCY - 4, 0)]
            return min(earlier, series[row]), max(earlier, series[row])
        return value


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
            assert out[row][0] == hit, f"reg_hit {out[row][0]} for 0x{address:04x} at row {row}"
            window = [r for r in range(row + 1, starts[index + 1] + 1) if out[r][1]]
            if not hit:
                assert not window, f"ready at rows {window} for 0x{address:04x}"
                self.row.append(None)
                self.data.append(None)
                continue
            assert len(window) == 1, \
                f"{NAME[address]} at row {row}: ready at rows {window}"
            assert window[0] - row in latency, \
                f"{NAME[address]} at row {row} answered after {window[0] - row}, not {latency}"
            if write:
                assert out[window[0]][2] == 0, f"write of {NAME[address]} answers non-zero"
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


def describe(stim, index):
    row, write, address, data, _ = stim.requests[index]
    kind = "write" if write else "read"
    return f"{kind} of {NAME.get(address, hex(address))} at row {row}"


def check_pdj(stim, play, answers):
    """Every PDJ_* request against the reference; return the number checked."""
    checked = 0
    for index in range(len(stim.requests)):
        expected = play.resolve(index)
        address = stim.requests[index][2]
        if expected is None or not NAME.get(address, "").startswith("PDJ_"):
            continue
        seen = answers[index]
        if isinstance(expected, tuple):
            assert expected[0] <= seen <= expected[1], \
                f"{describe(stim, index)}: read {seen}, reference {expected[0]} to {expected[1]}"
        else:
            assert seen == expected, \
                f"{describe(stim, index)}: read 0x{seen:08x}, reference 0x{expected:08x}" + \
                (f" (bin {play.read_bin[index]})" if index in play.read_bin else "")
        checked += 1
    return checked


@pytest.fixture(scope="module")
def binary():
    sources = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "rtl/hist").glob("*.sv"))
    assert any(path.endswith("pdj_slot.sv") for path in sources), "no pdj_slot RTL"
    return verilate("tb_pdj", sources + ["tb/unit/hist/tb_pdj.sv"])


def run(binary, name, stim):
    """Simulate, check every PDJ_* answer against the reference, return both."""
    lines = stim.lines()
    play = Play(stim)
    answers = Answers(stim, simulate(binary, name, lines))
    check_pdj(stim, play, answers)
    return play, answers


def bin_answers(answers, pairs):
    return [(signed(answers[low], 32), answers[high]) for low, high in pairs]


def hits(play, rows):
    """Bins added in ``rows`` as (row, slot, bin)."""
    return [(row, k, index) for row in rows for k, index in enumerate(play.added[row])
            if index is not None]


def test_reference_examples():
    rng = random.Random(0)

    # 320 MBd: four transitions, history in the previous set
    reference = Reference()
    line = Line(rng)
    assert reference.add(line.set([2, 1, 3, 0]), True, False) == [None, None, None, 153]
    assert reference.add(line.set([1, 3, 0, 2]), True, False) == [7, 92, 145, 23]
    assert reference.history == [3, 0, 2] and reference.known == 3

    # 80 MBd, with and without a set that keeps no boundary
    for empty in (False, True):
        reference = Reference()
        line = Line(rng, last=1)
        sequence = [[2], [0], [3]] + ([[]] if empty else []) + [[1]]
        added = [reference.add(line.set(symbols), True, False)[0] for symbols in sequence]
        assert added[:3] == [None] * 3 and added[-1] == 168

    # The clock-like pattern hits bins 156 and 35, two banks each
    reference = Reference()
    line = Line(rng, last=3)
    for _ in range(3):
        added = reference.add(clock_like(line), True, False)
    assert added == [156, 35, 156, 35]

    # A slip leaves the set's own slots complete and clears the history after them
    reference = Reference()
    line = Line(rng)
    reference.add(line.set([1, 2, 3, 0]), True, False)
    assert None not in reference.add(line.set([1, 2, 3, 0]), True, True)
    assert reference.add(line.set([1, 2, 3, 0]), True, False) == [None, None, None, 150]

    # r' rounds half up and stops at 2047, so a bin's sum fits 24 bits
    examples = {32767: 2047, 32760: 2047, 32759: 2047, 32751: 2047, 32750: 2047,
                32743: 2046, 8: 1, 7: 0, -8: 0, -9: -1, -24: -1, -25: -2, -32768: -2048}
    assert {r: scaled(r) for r in examples} == examples
    assert COUNT_MAX * (SCALED_MAX + 1) < 1 << (SUM_W - 1)
    assert 4 * COUNT_MAX < 1 << 14

    # The window closes with the set that takes a bank count to 4,095
    reference = Reference()
    line = Line(rng, last=3)
    for _ in range(3):
        reference.add(clock_like(line), False, False)
    reference.counts[0][156] = COUNT_MAX - 1
    assert reference.add(clock_like(line), True, False) == [156, 35, 156, 35]
    assert not reference.open and reference.sets == 1
    assert reference.add(clock_like(line), True, False) == [None] * SLOTS
    assert reference.sets == 1 and reference.counts[0][156] == COUNT_MAX


def test_register_map(binary):
    stim = Stimulus(1)
    stim.settle()
    resets = {name: stim.read(name) for name in PDJ_RESETS}
    for address in range(REG["PDJ_STATUS"] - 1, REG["PDJ_COUNT"] + 3):
        stim.read(address)

    # PDJ_ADDR keeps bits 7:0 and a PDJ_COUNT read steps it, wrapping after 0xFF
    stim.write("PDJ_ADDR", 0x12345678)
    masked = stim.read("PDJ_ADDR")
    stim.write("PDJ_ADDR", 0xFE)
    stim.read("PDJ_COUNT")
    stim.read("PDJ_COUNT")
    stim.read("PDJ_COUNT")
    wrapped = stim.read("PDJ_ADDR")

    # Writes to the read-only registers change nothing and do not step PDJ_ADDR
    for name in ("PDJ_STATUS", "PDJ_SETS", "PDJ_SUM", "PDJ_COUNT"):
        stim.write(name, 0xFFFFFFFF)
    after_writes = [stim.read(name) for name in ("PDJ_STATUS", "PDJ_SETS", "PDJ_ADDR")]

    # HIST_ADDR and PDJ_ADDR step on their own reads only
    stim.write("HIST_ADDR", 0x400)
    stim.write("PDJ_ADDR", 0x37)
    stim.read("HIST_COUNT_LOW", latency=SUM_LATENCY)
    stim.read("HIST_COUNT_HIGH")
    pdj_after_hist = stim.read("PDJ_ADDR")
    stim.read("PDJ_SUM")
    stim.read("PDJ_COUNT")
    hist_after_pdj = stim.read("HIST_ADDR")
    pairs = stim.readout(0xC0, ADDRESSES)
    play, answers = run(binary, "register_map", stim)

    for name, index in resets.items():
        assert answers[index] == PDJ_RESETS[name], f"reset value of {name}"
    assert answers[masked] == 0x78
    assert answers[wrapped] == 1
    assert [answers[i] for i in after_writes] == [0, 0, 1]
    assert answers[pdj_after_hist] == 0x37 and answers[hist_after_pdj] == 0x401
    assert bin_answers(answers, pairs) == [(0, 0)] * ADDRESSES


def test_documented_sequences(binary):
    stim = Stimulus(2)
    stim.settle()
    stim.blocks = True
    stim.write("HIST_BLOCKS", 12)
    sync = stim.arm()
    stim.idle_until(sync + 5)
    rows = {}

    # 320 MBd: a set after one with 2, 1, 3, 0 keeps 1, 3, 0, 2
    line = Line(stim.rng)
    stim.queue.extend([line.set([2, 1, 3, 0]), line.set([1, 3, 0, 2], [100, -3000, 32767, -32768])])
    stim.drain()
    rows["320"] = len(stim.rows) - 1
    stim.idle(4)

    # 80 MBd: one boundary per set, then the same with an empty set before the last
    for empty in (False, True):
        stim.queue.extend(line.set([symbol]) for symbol in (2, 0, 3))
        if empty:
            stim.queue.append(Set(1, 1, (), junk=0xFFFF))
        stim.queue.append(line.set([1], [-25]))
        stim.drain()
        rows[empty] = len(stim.rows) - 1
        stim.idle(3)

    # 80 MBd after a run start: the first LOOP_DELAY - 1 sets are loop holds on valid sets
    stim.idle(40)
    run_start = len(stim.rows)
    for index in range(200):
        count = 0 if index % 37 == 20 else 2 if index % 53 == 30 else 1
        stim.queue.append(line.set([stim.rng.randrange(4) for _ in range(count)]))
    stim.drain()
    stim.idle_until(sync + 12 * BLOCK + 20)
    stim.read("PDJ_SETS")
    pairs = stim.readout()

    # PDJ_COUNT gives the count latched by PDJ_SUM and steps a PDJ_ADDR written in between
    stim.write("PDJ_ADDR", 168)
    stim.read("PDJ_SUM")
    stim.write("PDJ_ADDR", 7)
    between = (stim.read("PDJ_COUNT"), stim.read("PDJ_ADDR"))

    # A second PDJ_SUM read replaces the latched count
    stim.write("PDJ_ADDR", 168)
    stim.read("PDJ_SUM")
    stim.write("PDJ_ADDR", 145)
    stim.read("PDJ_SUM")
    stim.read("PDJ_COUNT")
    play, answers = run(binary, "documented", stim)

    assert play.added[rows["320"]] == [7, 92, 145, 23]
    assert play.added[rows[False]][0] == 168 and play.added[rows[True]][0] == 168
    kept = [(row, k) for row in range(run_start, run_start + 40) for k in range(stim.sets[row].m)]
    early = [(row, k) for row, k in kept[3:formats.LOOP_DELAY] if stim.sets[row].cross[k]]
    assert early and all(play.added[row][k] is not None for row, k in early)
    assert all(play.added[row][k] is None for row, k in kept[:3])
    totals = bin_answers(answers, pairs)
    assert all(totals[index][1] for index in (7, 23, 92, 145, 168))
    assert (answers[between[0]], answers[between[1]]) == (totals[168][1], 8)


def test_window_closes_with_sets_in_flight(binary):
    stim = Stimulus(3)
    stim.settle()
    line = Line(stim.rng, last=3)

    # Slot 0 hits bin 156 in every set, slot 2 misses now and then so bank 0 leads
    def source(stim):
        resid = [100] + [stim.rng.randrange(-2000, 2000) for _ in range(3)]
        return clock_like(line, resid, (2,) if stim.rng.random() < 0.1 else ())

    stim.source = source
    stim.blocks = True
    stim.write("HIST_BLOCKS", 66)
    sync = stim.arm()
    closing = sync + COUNT_MAX - 1
    stim.idle_until(closing + 40)
    in_gate = [stim.read(name) for name in ("PDJ_STATUS", "PDJ_SETS")]
    stim.read("PDJ_SUM", busy=True)
    stim.read("PDJ_COUNT")
    stim.idle_until(sync + 66 * BLOCK + 20)
    status = stim.read("HIST_STATUS")
    sets = stim.read("PDJ_SETS")
    full = stim.read("PDJ_STATUS")
    pairs = stim.readout()
    stim.write("HIST_ADDR", (9 << 9) | hist.bin_index(100))
    histogram = (stim.read("HIST_COUNT_LOW", latency=SUM_LATENCY), stim.read("HIST_COUNT_HIGH"))
    play, answers = run(binary, "window_in_flight", stim)

    assert play.gates == [(sync, sync + 66 * BLOCK)]
    assert play.reference.counts[0][156] == COUNT_MAX
    assert hits(play, [closing]) and not hits(play, range(closing + 1, sync + 66 * BLOCK))
    assert [answers[i] for i in in_gate] == [FULL, COUNT_MAX]
    assert answers[status] == DONE and answers[full] == FULL and answers[sets] == COUNT_MAX
    assert bin_answers(answers, pairs)[156][1] == COUNT_MAX + play.reference.counts[2][156]
    gate_hits = 66 * BLOCK + sum(1 for row in range(sync, sync + 66 * BLOCK)
                                 for k in (2,) if stim.sets[row].cross[k]
                                 and stim.sets[row].klass[k] == 9
                                 and hist.bin_index(stim.sets[row].resid[k]) == hist.bin_index(100))
    assert answers[histogram[0]] == gate_hits, "the histograms stopped with the window"


def test_window_closes_on_the_last_set(binary):
    stim = Stimulus(4)
    stim.settle()
    line = Line(stim.rng, last=3)
    misses = set()

    def source(stim):
        resid = [stim.rng.randrange(-3000, 3000) for _ in range(SLOTS)]
        return clock_like(line, resid, range(SLOTS) if len(stim.rows) in misses else ())

    stim.source = source
    stim.blocks = True

    # 4,032 hits in one gate, then 63 in the next, the last on its last set
    stim.write("HIST_BLOCKS", 63)
    sync = stim.arm()
    stim.idle_until(sync + 63 * BLOCK + 20)
    stim.write("HIST_BLOCKS", 1)
    sync = stim.arm()
    misses.add(sync)
    last = sync + BLOCK - 1
    stim.idle_until(last + 30)
    before = [stim.read(name) for name in ("HIST_STATUS", "PDJ_STATUS", "PDJ_SETS")]
    closed = stim.readout(156, 1) + stim.readout(35, 1)

    # A clear reopens the window, and the next gate adds again
    stim.clear()
    cleared_during = [stim.read("PDJ_STATUS"), stim.read("PDJ_SETS")]
    stim.idle(100)
    stim.write("PDJ_ADDR", 156)
    clearing = stim.bins(2, busy=True)
    stim.idle(CLEAR_CYCLES + 10)
    after = [stim.read(name) for name in ("HIST_STATUS", "PDJ_STATUS", "PDJ_SETS")]
    empty = stim.readout()
    sync = stim.arm()
    stim.idle_until(sync + BLOCK + 20)
    reopened = [stim.read(name) for name in ("PDJ_STATUS", "PDJ_SETS")]
    pairs = stim.readout()
    play, answers = run(binary, "window_on_last_set", stim)

    assert play.added[last] == [156, 35, 156, 35] and play.full_after[last] == 1
    assert play.full_after[last - 1] == 0
    assert [answers[i] for i in before] == [DONE, FULL, 64 * BLOCK]
    assert bin_answers(answers, closed)[0][1] == 2 * COUNT_MAX
    assert answers[cleared_during[0]] in (0, FULL)
    assert bin_answers(answers, clearing) == [(0, 0)] * 2
    assert [answers[i] for i in after] == [0, 0, 0]
    assert bin_answers(answers, empty) == [(0, 0)] * ADDRESSES
    assert [answers[i] for i in reopened] == [0, BLOCK]
    assert bin_answers(answers, pairs)[156][1] == 2 * BLOCK


def test_window_closes_on_the_first_set(binary):
    stim = Stimulus(15)
    stim.settle()
    line = Line(stim.rng, last=3)
    misses = set()

    def source(stim):
        resid = [stim.rng.randrange(-3000, 3000) for _ in range(SLOTS)]
        return clock_like(line, resid, range(SLOTS) if len(stim.rows) in misses else ())

    stim.source = source
    stim.blocks = True

    # 4,032 and 62 hits in two gates, then a gate whose first set takes the count to 4,095
    stim.write("HIST_BLOCKS", 63)
    sync = stim.arm()
    stim.idle_until(sync + 63 * BLOCK + 20)
    stim.write("HIST_BLOCKS", 1)
    sync = stim.arm()
    misses.update((sync, sync + 1))
    stim.idle_until(sync + BLOCK + 20)
    sync = stim.arm()
    stim.idle_until(sync + BLOCK + 20)
    state = [stim.read(name) for name in ("PDJ_STATUS", "PDJ_SETS")]
    pairs = stim.readout(156, 1) + stim.readout(35, 1)
    play, answers = run(binary, "window_on_first_set", stim)

    assert play.added[sync] == [156, 35, 156, 35] and not hits(play, range(sync + 1, sync + 8))
    assert [answers[i] for i in state] == [FULL, 64 * BLOCK + 1]
    assert [count for _, count in bin_answers(answers, pairs)] == [2 * COUNT_MAX] * 2


def test_read_as_busy_falls(binary):
    """Status and PDJ_SUM read at the same offset from the end of two identical gates."""
    stim = Stimulus(5)
    stim.settle()
    line = Line(stim.rng, last=3)
    stim.source = lambda stim: clock_like(line)
    stim.blocks = True
    stim.write("HIST_BLOCKS", 1)
    stim.write("PDJ_ADDR", 156)
    offsets = range(2, 14)
    status, reads = {}, {}
    for offset in offsets:
        sync = stim.arm()
        stim.idle_until(sync + BLOCK + offset)
        status[offset] = stim.read("HIST_STATUS")
        stim.idle(30)
        sync = stim.arm()
        stim.idle_until(sync + BLOCK + offset)
        reads[offset] = (stim.read("PDJ_SUM", busy=True), stim.read("PDJ_COUNT"))
        stim.idle(8)
        stim.write("PDJ_ADDR", 156)
        stim.idle(20)
    play, answers = run(binary, "busy_falls", stim)

    idle = [offset for offset in offsets if not answers[status[offset]] & BUSY]
    assert idle and idle == list(range(idle[0], offsets[-1] + 1)), \
        f"busy at offsets {[o for o in offsets if o not in idle]} after the gate"
    assert TAIL - 1 <= idle[0] <= TAIL + 4, f"busy fell {idle[0]} cycles after the gate"
    for offset in offsets:
        low, high = reads[offset]
        row = stim.requests[low][0]
        if offset < idle[0]:
            assert (answers[low], answers[high]) == (0, 0), \
                f"PDJ_SUM at row {row}, {offset} cycles after the gate, busy: nonzero answer"
        else:
            value, count = play.settled[low]
            assert (signed(answers[low], 32), answers[high]) == (value, count), \
                f"PDJ_SUM at row {row}, {offset} cycles after the gate, idle: read " \
                f"{signed(answers[low], 32)} and {answers[high]}, reference {value} and {count}"
            assert answers.row[low] - row == SUM_LATENCY


class Forwarding:
    """Sets ending in 1, 2, 3, so slot 0 hits bin 150, 166 or 182 by its first symbol (0, 1
    or 2) and slot 2 bin 65 + 4 s_0. Slots 1 to 3 miss at random so that bank 0 leads."""

    def __init__(self, rng):
        self.rng = rng
        self.line = Line(rng, last=3)

    def set(self, first, miss0=False, spare=0.25):
        miss = [k for k in range(1, SLOTS) if self.rng.random() < spare]
        if miss0:
            miss.append(0)
        resid = [self.rng.randrange(-4000, 4000) for _ in range(SLOTS)]
        return self.line.set([first, 1, 2, 3], resid, miss)

    def random(self):
        return self.set(self.rng.choice([0, 0, 0, 1, 2, 3]), self.rng.random() < 0.1, 0.1)


def test_forwarding(binary):
    stim = Stimulus(6)
    stim.settle()
    forwarding = Forwarding(stim.rng)
    stim.source = lambda stim: forwarding.random()
    stim.blocks = True

    # Hits of one bin by one slot at every distance, with other bins and misses between
    stim.write("HIST_BLOCKS", 30)
    first = stim.arm()
    stim.idle_until(first + 30 * BLOCK + 20)
    stim.readout()

    # The window closes on a hit with hits of the same bin 1, 2 and 3 sets before and after it
    closes = {}
    stim.write("HIST_BLOCKS", 66)
    for distance in (1, 2, 3):
        stim.clear()
        stim.idle(CLEAR_CYCLES + 10)
        sync = stim.arm()
        stim.idle_until(sync)
        stim.queue.extend(forwarding.set(0) for _ in range(COUNT_MAX - 2))
        for _ in range(3):
            stim.queue.extend(forwarding.set(1) for _ in range(distance - 1))
            stim.queue.append(forwarding.set(0))
        stim.drain()
        closes[distance] = len(stim.rows) - 1 - distance
        stim.idle_until(sync + 66 * BLOCK + 20)
        stim.readout()
        stim.read("PDJ_SETS")
        stim.read("PDJ_STATUS")
    play, answers = run(binary, "forwarding", stim)

    distances = {}
    last_hit = {}
    for row, slot, index in hits(play, range(first, first + 30 * BLOCK)):
        if (slot, index) in last_hit:
            gap = row - last_hit[slot, index]
            distances[gap] = distances.get(gap, 0) + 1
        last_hit[slot, index] = row
    assert all(distances.get(gap, 0) >= 20 for gap in (1, 2, 3, 4)), distances
    for row in closes.values():
        assert play.added[row][0] == 150 and play.full_after[row] and not play.full_after[row - 1]
        assert not hits(play, range(row + 1, row + 4))


def random_symbols(line, count, miss_rate=0.1):
    symbols = [line.rng.randrange(4) for _ in range(count)]
    miss = [k for k in range(count) if line.rng.random() < miss_rate]
    return line.set(symbols, miss=miss)


def all_transitions(line, count, slip=False):
    """``count`` symbols, each different from the one before, all crossings."""
    symbols = []
    for _ in range(count):
        symbols.append(line.rng.choice([s for s in range(4) if s != (symbols or [line.last])[-1]]))
    return line.set(symbols, slip=slip)


def test_hold_and_slip(binary):
    stim = Stimulus(7)
    stim.settle()
    stim.blocks = True
    line = Line(stim.rng)
    marks = {}

    def gate(rate, width):
        stim.source = lambda stim: random_symbols(line, width(stim.rng))
        stim.write("HIST_BLOCKS", 8)
        sync = stim.arm()
        stim.idle_until(sync + 2 * BLOCK + 11)
        stim.queue.extend(junk_set(stim.rng, strobe=1) for _ in range(100))
        stim.queue.extend(all_transitions(line, width(None)) for _ in range(4))
        stim.drain()
        marks[rate, "hold"] = len(stim.rows) - 4
        during = [stim.read("PDJ_SUM", busy=True), stim.read("PDJ_COUNT"), stim.read("PDJ_STATUS"),
                  stim.read("PDJ_SETS"), stim.read("PDJ_ADDR")]
        stim.idle_until(sync + 5 * BLOCK + 7)
        stim.queue.append(all_transitions(line, width(None), slip=True))
        stim.queue.extend(all_transitions(line, width(None)) for _ in range(4))
        stim.drain()
        marks[rate, "slip"] = len(stim.rows) - 4

        # Slips after consecutive sets, then two sets apart
        for slip in (1, 1, 0, 1, 0, 0, 0, 1):
            stim.queue.append(all_transitions(line, width(None), slip=bool(slip)))
        stim.drain()
        stim.idle_until(sync + 8 * BLOCK + 20)
        sets = stim.read("PDJ_SETS")
        stim.readout()
        return during, sets

    stim.write("PDJ_ADDR", 0x40)
    fast = gate(320, lambda rng: 4 if rng is None or rng.random() < 0.9 else 3)
    slow = gate(80, lambda rng: 1 if rng is None or rng.random() < 0.95 else rng.choice([0, 2]))
    play, answers = run(binary, "hold_and_slip", stim)

    for during, address in ((fast[0], 0x41), (slow[0], 1)):
        assert [answers[i] for i in during[:3]] == [0, 0, 0]
        assert answers[during[4]] == address, "a PDJ_COUNT read in a gate steps PDJ_ADDR"
    assert answers[fast[1]] == 8 * BLOCK
    assert answers[slow[1]] == 16 * BLOCK
    for rate in (320, 80):
        for event in ("hold", "slip"):
            row = marks[rate, event]
            boundaries = [(r, k) for r in range(row, row + 4) for k in range(stim.sets[r].m)]
            assert all(play.added[r][k] is None for r, k in boundaries[:3]), (rate, event)
            assert all(play.added[r][k] is not None for r, k in boundaries[3:]), (rate, event)
        slipped = marks[rate, "slip"] - 1
        assert None not in play.added[slipped][:stim.sets[slipped].m], "the slip set's own slots"


def test_reset_in_the_fourth_block(binary):
    stim = Stimulus(8)
    stim.settle()
    stim.blocks = True
    line = Line(stim.rng)

    # Bin 138 in all four banks in every set brings the counts to 3,904 in a first gate
    def filler(stim):
        return Set(1, 1, [2] * SLOTS, [1] * SLOTS, [8] * SLOTS,
                   [stim.rng.randrange(-900, 900) for _ in range(SLOTS)])

    stim.source = filler
    stim.write("HIST_BLOCKS", 61)
    sync = stim.arm()
    stim.idle_until(sync + 61 * BLOCK + 20)

    # The second gate closes the window in its third block and is reset in its fourth
    stim.write("HIST_BLOCKS", 8)
    stim.write("PDJ_ADDR", 0x9C)
    sync = stim.arm()
    stim.idle_until(sync + 3 * BLOCK)
    stim.source = lambda stim: random_symbols(line, 4)
    stim.idle_until(sync + 3 * BLOCK + 30)
    before = [stim.read("PDJ_SETS"), stim.read("PDJ_ADDR"), stim.read("PDJ_STATUS")]

    # Sets that keep no boundary hold the history unless the reset cleared it
    stim.source = lambda stim: Set(1, 1, (), junk=stim.rng.getrandbits(16))
    release = stim.reset_for(10)
    first = stim.read("HIST_STATUS")
    registers = {name: stim.read(name) for name in ("PDJ_STATUS", "PDJ_SETS", "PDJ_ADDR")}
    zero_reads = []
    while len(stim.rows) < release + CLEAR_CYCLES - 12:
        zero_reads.append(stim.read("PDJ_SUM", busy=True))
        stim.read("PDJ_COUNT")
        stim.idle(stim.rng.randrange(20))
    stim.idle_until(release + CLEAR_CYCLES + 10)
    status = stim.read("HIST_STATUS")
    empty = stim.readout()

    # The next gate starts afresh, at 80 MBd
    stim.write("HIST_BLOCKS", 2)
    sync = stim.arm()
    stim.idle_until(sync)
    stim.source = lambda stim: all_transitions(line, 1)
    stim.idle_until(sync + 2 * BLOCK + 20)
    sets = stim.read("PDJ_SETS")
    pairs = stim.readout()
    play, answers = run(binary, "reset_fourth_block", stim)

    assert [answers[i] for i in before] == [COUNT_MAX, 0x9C, FULL]
    assert stim.requests[first][0] == release and answers[first] & BUSY
    assert {name: answers[i] for name, i in registers.items()} == \
        {"PDJ_STATUS": 0, "PDJ_SETS": 0, "PDJ_ADDR": 0}
    last_zero = stim.requests[zero_reads[-1]][0]
    assert len(zero_reads) > 20 and last_zero >= release + CLEAR_CYCLES - 40
    assert all(answers[i] == 0 for i in zero_reads)
    assert answers[status] == 0
    assert bin_answers(answers, empty) == [(0, 0)] * ADDRESSES
    assert answers[sets] == 2 * BLOCK
    assert play.added[sync][0] is None and play.added[sync + 3][0] is not None
    assert sum(count for _, count in bin_answers(answers, pairs)) == 2 * BLOCK - 3


def test_gates_without_valid_sets(binary):
    stim = Stimulus(9)
    stim.settle()
    stim.blocks = True

    # Loop stopped: no set in the whole gate
    stim.source = lambda stim: junk_set(stim.rng)
    stim.write("HIST_BLOCKS", 16)
    sync = stim.arm()
    stim.idle_until(sync + 16 * BLOCK + 20)
    stopped = [stim.read(name) for name in ("HIST_STATUS", "PDJ_STATUS", "PDJ_SETS")]

    # Every set invalid: they count in PDJ_SETS and add nothing
    stim.source = lambda stim: junk_set(stim.rng, strobe=1)
    stim.write("HIST_BLOCKS", 2)
    sync = stim.arm()
    stim.idle_until(sync + 2 * BLOCK + 20)
    invalid = [stim.read(name) for name in ("HIST_STATUS", "PDJ_STATUS", "PDJ_SETS")]
    pairs = stim.readout()
    play, answers = run(binary, "without_sets", stim)

    assert [answers[i] for i in stopped] == [DONE, 0, 0]
    assert [answers[i] for i in invalid] == [DONE, 0, 2 * BLOCK]
    assert bin_answers(answers, pairs) == [(0, 0)] * ADDRESSES


def test_extreme_residuals(binary):
    stim = Stimulus(10)
    stim.settle()
    stim.blocks = True
    values = {85: [-32768] * SLOTS, 101: [32767, 32760, 32759, 32000]}

    # Symbols that never change with a crossing in every slot, as after decision errors, so
    # that all four banks hit bin 85 or 101 in turn
    origin = [0]

    def source(stim):
        index = 101 if (len(stim.rows) - origin[0]) % 2 else 85
        return Set(1, 1, [1] * SLOTS, [1] * SLOTS, [index >> 4] * SLOTS, values[index])

    stim.source = source
    stim.write("HIST_BLOCKS", 130)
    sync = origin[0] = stim.arm()
    stim.idle_until(sync + 130 * BLOCK + 20)
    state = [stim.read("PDJ_STATUS"), stim.read("PDJ_SETS")]
    pairs = stim.readout(85, 1) + stim.readout(101, 1)
    stim.source = lambda stim: NO_SET
    stim.clear()
    stim.idle(CLEAR_CYCLES + 10)

    # Small values either side of the rounding steps, one per slot and set
    small = [-25, -24, -9, -8, 7, 8, 23, 24, 32751, 32750, 32743, -32760]
    stim.source = lambda stim: Set(1, 1, [2] * SLOTS, [1] * SLOTS, [7] * SLOTS,
                                   [stim.rng.choice(small) for _ in range(SLOTS)])
    stim.write("HIST_BLOCKS", 3)
    sync = stim.arm()
    stim.idle_until(sync + 3 * BLOCK + 20)
    rounding = stim.readout(pdj_bin(7, 2, 2), 1)
    play, answers = run(binary, "extreme_residuals", stim)

    assert [answers[i] for i in state] == [FULL, 2 * COUNT_MAX - 1]
    assert bin_answers(answers, pairs) == [(4 * COUNT_MAX * -2048, 4 * COUNT_MAX),
                                           ((COUNT_MAX - 1) * (3 * 2047 + 2000),
                                            4 * (COUNT_MAX - 1))]
    assert bin_answers(answers, rounding)[0][1] == 4 * 3 * BLOCK


EXTREMES = [-32768, 32767, 32760, 32759, -32760, -25, -24, -9, -8, 7, 8, 23, 24, 0, -1]


class Traffic:
    """Random sets of every kind: rates, misses, decision errors, invalid sets and cycles
    without a set in bursts, and slips. Clock-like stretches fill a few bins quickly."""

    WIDTHS = {"320": [4] * 9 + [3], "80": [1] * 28 + [0] + [2], "any": [0, 1, 2, 3, 4]}

    def __init__(self, rng, clock_like=0.0, slip_rate=0.002):
        self.rng = rng
        self.line = Line(rng)
        self.mode = "any"
        self.clock_like = clock_like
        self.slip_rate = slip_rate
        self.burst = 0
        self.burst_strobe = 0

    def __call__(self, stim):
        rng = self.rng
        if self.burst:
            self.burst -= 1
            return junk_set(rng, self.burst_strobe)
        draw = rng.random()
        if draw < 0.002:
            self.burst, self.burst_strobe = rng.randrange(1, 120), 1
        elif draw < 0.003:
            self.burst, self.burst_strobe = rng.randrange(1, 30), 0
        if draw < 0.003:
            return junk_set(rng, self.burst_strobe)

        width = rng.choice(self.WIDTHS[self.mode])
        if rng.random() < self.clock_like:
            symbols = [[0, 3][(k + (self.line.last != 3)) % 2] for k in range(width)]
        else:
            symbols = [rng.randrange(4) for _ in range(width)]
        resid = [rng.choice(EXTREMES) if rng.random() < 0.03 else rng.randrange(-2500, 2500)
                 for _ in range(width)]
        miss = [k for k in range(width) if rng.random() < 0.1]
        recent = [r for r in stim.reset_rows if r > len(stim.rows) - 2 * SLOT_LATENCY]
        slip = rng.random() < self.slip_rate and len(stim.rows) > SLOT_LATENCY and not recent \
            and not stim.reset
        item = self.line.set(symbols, resid, miss, slip=slip)
        if width and rng.random() < 0.03:
            k = rng.randrange(width)
            item.klass[k], item.cross[k], item.transition[k] = rng.randrange(12), 1, 1
        return item


def random_run(seed, gates=8, clock_like=0.0, reset_gate=None, blocks=(4, 80), clears=None,
               modes=tuple(Traffic.WIDTHS), slip_rate=0.002):
    """Gates of random length and traffic, read out after each, some with a clear."""
    stim = Stimulus(seed, bsn=0x0123_4567_89AB_0000 + seed, sync_period=2)
    rng = stim.rng
    traffic = Traffic(random.Random(seed + 1000), clock_like, slip_rate)
    stim.source = traffic
    stim.settle()
    stim.blocks = True
    for number in range(gates):
        traffic.mode = rng.choice(modes)
        length = rng.randrange(*blocks)
        stim.write("HIST_BLOCKS", length)
        sync = stim.arm()
        stop = sync + length * BLOCK
        if number == reset_gate:
            stim.idle_until(sync + rng.randrange(length * BLOCK))
            release = stim.reset_for(12)
            stim.idle_until(release + CLEAR_CYCLES + 10)
            stim.readout(rng.randrange(ADDRESSES))
            continue

        # Reads in the gate
        while len(stim.rows) < stop - 80:
            stim.idle(min(rng.randrange(20, 400), stop - 80 - len(stim.rows)))
            choice = rng.randrange(4)
            if choice == 0:
                stim.bins(rng.randrange(1, 4), busy=True)
            elif choice == 1:
                stim.read(rng.choice(["PDJ_STATUS", "PDJ_SETS", "PDJ_ADDR"]))
            else:
                stim.write("PDJ_ADDR", rng.getrandbits(32))
        stim.idle_until(stop + 20)
        stim.read("PDJ_STATUS")
        stim.read("PDJ_SETS")
        stim.readout(rng.randrange(ADDRESSES))
        if (rng.random() < 0.4) if clears is None else number in clears:
            stim.clear()
            stim.read("PDJ_STATUS")
            stim.idle(CLEAR_CYCLES + 10)
            stim.read("PDJ_STATUS")
            stim.read("PDJ_SETS")
    stim.lines()
    return stim, Play(stim)


RANDOM_RUNS = {1: dict(gates=8),
               2: dict(gates=8, clock_like=0.8, reset_gate=6, blocks=(40, 100), clears={4}),
               3: dict(gates=6, blocks=(20, 60), modes=("80",), slip_rate=0.02)}
_random_cache = {}


def cached_run(seed):
    if seed not in _random_cache:
        _random_cache[seed] = random_run(seed, **RANDOM_RUNS[seed])
    return _random_cache[seed]


@pytest.mark.parametrize("seed", sorted(RANDOM_RUNS))
def test_random_run(binary, seed):
    stim, play = cached_run(seed)
    answers = Answers(stim, simulate(binary, f"random_{seed}", stim.lines()))
    checked = check_pdj(stim, play, answers)
    updates = sum(1 for row in play.added for index in row if index is not None)
    sets = sum(1 for item in stim.sets if item.strobe)
    assert sets > 20000 and updates > 5000 and checked > 2000
    assert len(stim.slip_rows) >= 10
    if RANDOM_RUNS[seed].get("clock_like"):
        assert any(play.full_after) and not play.full_after[-1], \
            "the run should close the window and clear it again"


def model_segments(stim):
    """Runs of consecutive sets outside a reset, each as a datapath result for the model."""
    segments, current = [], []
    for row, item in enumerate(stim.sets):
        if stim.rows[row][0] or not item.strobe:
            if current:
                segments.append(current)
            current = []
        else:
            current.append(row)
    if current:
        segments.append(current)
    slips = set(stim.slip_rows)
    results = []
    for rows in segments:
        sets = [stim.sets[row] for row in rows]
        slip_count, total = [], 0
        for row in rows:
            total += row in slips
            slip_count.append(total)
        results.append((rows, {
            "set_valid": [bool(item.ok) for item in sets],
            "slot_valid": [[k < item.m for k in range(SLOTS)] for item in sets],
            "symbol": [item.symbols for item in sets],
            "transition": [[bool(t) for t in item.transition] for item in sets],
            "cross": [[bool(c) for c in item.cross] for item in sets],
            "class": [item.klass for item in sets],
            "resid_ui": [item.resid for item in sets],
            "slip_count": slip_count,
        }))
    return results


@pytest.mark.parametrize("seed", sorted(RANDOM_RUNS))
def test_model_agrees(seed):
    from lawu import pdj

    stim, play = cached_run(seed)
    segments = model_segments(stim)

    # History and bin of every valid slot
    compared = 0
    for rows, result in segments:
        bins, complete = pdj.history(result)
        for n, row in enumerate(rows):
            item = stim.sets[row]
            if not item.ok:
                continue
            for k in range(item.m):
                ours, index = play.keys[row][k]
                assert bool(complete[n, k]) == ours, \
                    f"set at row {row} slot {k}: history complete {bool(complete[n, k])} " \
                    f"in the model, {ours} in the reference"
                if ours and item.transition[k]:
                    assert bins[n, k] == index, \
                        f"set at row {row} slot {k}: bin {bins[n, k]} in the model, {index}"
                compared += 1
    assert compared > 20000

    # Bank contents, window and PDJ_SETS after every gate
    events = sorted([(row, "clear") for row in play.clears] +
                    [(row, "reset") for row in stim.reset_rows] +
                    [(stop, "gate", first) for first, stop in play.gates])
    state = pdj.State()
    for event in events:
        if event[1] != "gate":
            state = pdj.State()
            continue
        first, stop = event[2], event[0]
        for rows, result in segments:
            inside = [first <= row < stop for row in rows]
            if any(inside):
                state = pdj.accumulate(result, inside, state)
        if stop not in play.snapshots:
            continue
        sums, counts, full, sets = play.snapshots[stop]
        assert (bool(state.full), int(state.sets)) == (full, sets), \
            f"gate ending at row {stop}: full and PDJ_SETS {bool(state.full)}, " \
            f"{int(state.sets)} in the model, {full}, {sets} in the reference"
        for k in range(SLOTS):
            differ = [index for index in range(BINS)
                      if (int(state.sums[k][index]), int(state.counts[k][index])) !=
                      (sums[k][index], counts[k][index])]
            assert not differ, f"gate ending at row {stop}, bank {k}: bins {differ[:8]} differ"


def test_clear_in_the_answer_edge(binary):
    """A clear takes effect in the edge that ends its answer, so reads strobed in the next
    cycle see done, full and PDJ_SETS cleared."""
    stim = Stimulus(13)
    stim.settle()
    stim.source = lambda stim: Set(1, 1, [2] * SLOTS, [1] * SLOTS, [8] * SLOTS, [-500] * SLOTS)
    stim.blocks = True
    stim.write("HIST_BLOCKS", 65)
    sync = stim.arm()
    stim.idle_until(sync + 65 * BLOCK + 20)
    seen = {}
    for name in ("HIST_STATUS", "PDJ_STATUS", "PDJ_SETS"):
        before = stim.read(name)
        stim.clear()
        seen[name] = (before, stim.read(name))
        stim.idle(CLEAR_CYCLES + 10)
        stim.write("HIST_BLOCKS", 1)
        sync = stim.arm()
        stim.idle_until(sync + BLOCK + 20)
        if name == "HIST_STATUS":
            stim.write("HIST_BLOCKS", 65)
            sync = stim.arm()
            stim.idle_until(sync + 65 * BLOCK + 20)
    play, answers = run(binary, "clear_edge", stim)

    assert answers[seen["HIST_STATUS"][0]] == DONE and answers[seen["HIST_STATUS"][1]] == BUSY
    assert answers[seen["PDJ_STATUS"][0]] == FULL
    late = [f"{name} read at row {stim.requests[after][0]}, the cycle after the clear's "
            f"answer, gives 0x{answers[after]:x} (0x{answers[before]:x} before the clear)"
            for name, (before, after) in seen.items()
            if answers[after] & (DONE if name == "HIST_STATUS" else 0xFFFFFFFF)]
    assert not late, "; ".join(late)


def test_gate_edges(binary):
    """Gates whose arm is answered in the sync cycle, or strobed in it, with a set that hits
    every bank in every cycle, so an update one set early or late shows in the counts."""
    stim = Stimulus(14, sync_period=2)
    stim.settle()
    line = Line(stim.rng, last=3)
    stim.source = lambda stim: clock_like(line)
    stim.blocks = True
    stim.write("HIST_BLOCKS", 1)
    starts = []
    for lead in (1, 0, 2):
        sync = stim.next_sync_row(len(stim.rows) + 1)
        stim.idle_until(sync - lead)
        stim.arm()
        starts.append(sync if lead else stim.next_sync_row(sync + 1))
        stim.idle_until(starts[-1] + BLOCK + 20)
        stim.read("PDJ_SETS")
        stim.readout(35, 1)
    play, answers = run(binary, "gate_edges", stim)

    assert [first for first, _ in play.gates] == starts
    assert play.sets_after[-1] == 3 * BLOCK
