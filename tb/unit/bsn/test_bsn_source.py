"""bsn_source against the block, sync and register rules of the specification."""

import pytest

from file_harness import simulate, verilate
from lawu import formats

SOURCES = ["rtl/bsn/bsn_source.sv", "tb/unit/bsn/tb_bsn_source.sv"]
BLOCK = formats.CYCLES_PER_BLOCK
SET_DELAY = formats.SLOT_LATENCY + 1
GAP = 16
FIRST, LAST = 0x1200, 0x1207

NAMES = ["BSN_CONTROL", "BSN_INIT_LOW", "BSN_INIT_HIGH", "BSN_SYNC_PERIOD", "BSN_LOW",
         "BSN_HIGH", "OVER_RATE_BSN_LOW", "OVER_RATE_BSN_HIGH"]
CONTROL, INIT_LOW, INIT_HIGH, SYNC_PERIOD, BSN_LOW, BSN_HIGH, OVER_LOW, OVER_HIGH = (
    formats.REGISTERS[name]["addr"] for name in NAMES)
RESET_VALUES = {formats.REGISTERS[name]["addr"]: formats.REGISTERS[name]["reset"][0]
                for name in NAMES}


@pytest.fixture(scope="module")
def binary():
    return verilate("tb_bsn_source", SOURCES)


class Stimulus:
    """Input rows, with register requests spaced so that each answer has its own window."""

    def __init__(self):
        self.rows = []
        self.requests = []
        self.over_rate = 0
        self.reset = 0
        self.pauses = {}

    def pause(self):
        return self.pauses.get(len(self.rows), 0)

    def idle(self, cycles):
        for _ in range(cycles):
            self.rows.append((self.reset, 0, 0, 0, 0, self.over_rate, self.pause()))

    def request(self, write, address, data=0):
        self.requests.append((len(self.rows), write, address, data))
        self.rows.append((self.reset, 1, write, address, data, self.over_rate, self.pause()))
        self.idle(GAP - 1)
        return len(self.requests) - 1

    def idle_until(self, row):
        assert row >= len(self.rows)
        self.idle(row - len(self.rows))

    def write(self, address, data):
        return self.request(1, address, data)

    def read(self, address):
        return self.request(0, address)

    def lines(self):
        return [" ".join(f"{v:x}" for v in row) for row in self.rows + [(0,) * 7] * GAP]


def run(binary, name, stim):
    rows = simulate(binary, name, stim.lines())
    out = [dict(hit=r[0], ready=r[1], rdata=r[2], enabled=r[3], cond_start=r[4],
                cond_sync=r[5], cond_bsn=r[6], set_start=r[7], set_sync=r[8], set_bsn=r[9])
           for r in rows]
    return out, answers(stim, out)


def answers(stim, out):
    """Check the port rules of every request and return (ready row, latency, rdata) each."""
    owned = {}
    result = []
    for row, write, address, _ in stim.requests:
        hit = FIRST <= address <= LAST
        assert out[row]["hit"] == hit, f"hit of 0x{address:04x} at row {row}"
        window = [r for r in range(row, row + GAP) if out[r]["ready"]]
        if not hit:
            assert not window, f"ready for 0x{address:04x}, which no unit owns"
            result.append(None)
            continue
        assert len(window) == 1, f"request 0x{address:04x} at row {row}: readies {window}"
        ready = window[0]
        assert 1 <= ready - row <= 15, f"latency {ready - row} of 0x{address:04x}"
        if write:
            assert out[ready]["rdata"] == 0, "a write answers zero"
        owned[ready] = True
        result.append((ready, ready - row, out[ready]["rdata"]))
    for index, row in enumerate(out):
        if row["ready"]:
            assert index in owned, f"ready at row {index} without a request"
        else:
            assert row["rdata"] == 0, f"rdata 0x{row['rdata']:x} without ready at row {index}"
    return result


def block_starts(out, key="cond"):
    return [i for i, row in enumerate(out) if row[f"{key}_start"]]


def check_blocks(out, first_row, rows_end, init, period):
    """Blocks from first_row to rows_end: spacing, BSN, sync, and the copy at the set side."""
    starts = [i for i in block_starts(out) if first_row <= i < rows_end]
    assert starts and starts[0] == first_row
    assert all(b - a == BLOCK for a, b in zip(starts, starts[1:])), "block spacing"
    for number, start in enumerate(starts):
        bsn = (init + number) & ((1 << 64) - 1)
        for i in range(start, min(start + BLOCK, rows_end)):
            assert out[i]["cond_bsn"] == bsn, f"cond_bsn at row {i}, block {number}"
            assert out[i]["cond_start"] == (i == start)
            assert out[i]["cond_sync"] == (i == start and number % period == 0), \
                f"sync at row {i}, block {number}, period {period}"
    return starts


def check_set_copy(out, begin, end):
    for i in range(max(begin, SET_DELAY), end):
        early = out[i - SET_DELAY]
        late = out[i]
        assert (late["set_start"], late["set_sync"], late["set_bsn"]) == \
            (early["cond_start"], early["cond_sync"], early["cond_bsn"]), \
            f"set side at row {i} is not the conditioning side of row {i - SET_DELAY}"


def test_register_port(binary):
    stim = Stimulus()
    stim.idle(4)
    resets = {address: stim.read(address) for address in RESET_VALUES}
    probes = [stim.read(address) for address in (0x11FF, 0x1208, 0x1220, 0x0200, 0x3200)]
    values = {INIT_LOW: 0x89ABCDEF, INIT_HIGH: 0x01234567, SYNC_PERIOD: 0x00000007,
              CONTROL: 0x00000000}
    for address, data in values.items():
        stim.write(address, data)
    readback = {address: stim.read(address) for address in values}
    out, result = run(binary, "register_port", stim)

    for address, index in resets.items():
        assert result[index][2] == RESET_VALUES[address], f"reset value of 0x{address:04x}"
    assert all(result[index] is None for index in probes)
    for address, index in readback.items():
        assert result[index][2] == values[address], f"read back 0x{address:04x}"
    assert not block_starts(out) and not any(row["enabled"] for row in out)


def test_numbering_sync_and_latch(binary):
    init = 0x00000005_FFFFFFFD
    period = 3
    stim = Stimulus()
    stim.idle(3)
    stim.write(INIT_LOW, init & 0xFFFFFFFF)
    stim.write(INIT_HIGH, init >> 32)
    stim.write(SYNC_PERIOD, period)
    enable = stim.write(CONTROL, 1)
    stim.idle(BLOCK + 20)
    # Read BSN_LOW in the block before the carry, BSN_HIGH in the block after it
    stim.idle(BLOCK)
    low = stim.read(BSN_LOW)
    stim.idle(2 * BLOCK)
    high = stim.read(BSN_HIGH)
    stim.idle(8 * BLOCK)
    disable = stim.write(CONTROL, 0)
    stim.idle(3 * BLOCK)
    second_init = 0xFFFFFFFF_FFFFFFFE
    stim.write(INIT_LOW, second_init & 0xFFFFFFFF)
    stim.write(INIT_HIGH, second_init >> 32)
    stim.write(SYNC_PERIOD, 1)
    again = stim.write(CONTROL, 1)
    stim.idle(5 * BLOCK)
    out, result = run(binary, "numbering", stim)

    enable_row, disable_row, again_row = (stim.requests[i][0] for i in (enable, disable, again))
    starts = block_starts(out)
    first = starts[0]
    assert enable_row + 1 <= first <= result[enable][0] + 2, \
        f"first block at row {first}, enable strobe at {enable_row}"
    assert all(out[i]["enabled"] for i in range(result[enable][0] + 2, disable_row))

    # First run ends at the disable, with no block start after it
    late = [s for s in starts if result[disable][0] + 2 < s < again_row]
    assert not late, f"block starts while disabled at rows {late}"
    firsts_run = check_blocks(out, first, disable_row, init, period)
    assert len(firsts_run) >= 12
    assert not any(out[i]["enabled"] for i in range(result[disable][0] + 3, again_row))

    # BSN_LOW reads the current block, BSN_HIGH the high word latched with it
    low_row = stim.requests[low][0]
    block_of_low = (low_row - first) // BLOCK
    assert (low_row - first) % BLOCK not in (0, BLOCK - 1)
    assert result[low][2] == (init + block_of_low) & 0xFFFFFFFF
    high_row = stim.requests[high][0]
    assert (init + (high_row - first) // BLOCK) >> 32 != (init + block_of_low) >> 32, \
        "the BSN_HIGH read does not fall after the carry"
    assert result[high][2] == (init + block_of_low) >> 32

    # Second run restarts at the new BSN_INIT with a sync on every block, across the wrap
    second = [s for s in starts if s > again_row][0]
    assert again_row + 1 <= second <= result[again][0] + 2
    check_blocks(out, second, len(out) - GAP, second_init, 1)
    check_set_copy(out, 0, len(out))


def test_reset_sync_period(binary):
    stim = Stimulus()
    stim.idle(3)
    stim.write(CONTROL, 1)
    stim.idle(1252 * BLOCK)
    out, result = run(binary, "reset_period", stim)

    starts = block_starts(out)
    syncs = [i for i, row in enumerate(out) if row["cond_sync"]]
    assert len(starts) >= 1252
    assert syncs == [starts[0], starts[1250]], "sync every 1,250 blocks from reset"
    check_blocks(out, starts[0], len(out) - GAP, 0, RESET_VALUES[SYNC_PERIOD])


def test_over_rate_bsn(binary):
    init = 0x00000100_00000040
    stim = Stimulus()
    stim.idle(3)
    stim.write(INIT_LOW, init & 0xFFFFFFFF)
    stim.write(INIT_HIGH, init >> 32)
    enable = stim.write(CONTROL, 1)
    mid_block = stim.requests[enable][0] + BLOCK // 2
    stim.idle(4 * BLOCK)
    before = stim.read(OVER_LOW)
    marks = []
    # The flag rises in mid-block and stays up across later blocks
    stim.idle_until(mid_block + 5 * BLOCK)
    marks.append(len(stim.rows))
    stim.over_rate = 1
    stim.idle(3 * BLOCK)
    first_low, first_high = stim.read(OVER_LOW), stim.read(OVER_HIGH)
    # Run cleared and set again, a later slip gives a new block
    stim.over_rate = 0
    stim.idle_until(mid_block + 11 * BLOCK)
    marks.append(len(stim.rows))
    stim.over_rate = 1
    stim.idle(2 * BLOCK)
    second_low, second_high = stim.read(OVER_LOW), stim.read(OVER_HIGH)
    out, result = run(binary, "over_rate", stim)

    first = block_starts(out)[0]
    assert first > stim.requests[enable][0]
    expected = []
    for mark in marks:
        offset = (mark - first) % BLOCK
        assert 8 <= offset <= BLOCK - 8, f"flag rises at block offset {offset}, too near an edge"
        expected.append(init + (mark - first) // BLOCK)
    assert result[before][2] == 0
    assert (result[first_high][2] << 32 | result[first_low][2]) == expected[0]
    assert (result[second_high][2] << 32 | result[second_low][2]) == expected[1]


def test_reset_in_mid_run(binary):
    stim = Stimulus()
    stim.idle(3)
    stim.write(SYNC_PERIOD, 2)
    stim.write(INIT_LOW, 0x1000)
    enable = stim.write(CONTROL, 1)
    stim.idle(3 * BLOCK + 30)
    stim.over_rate = 1
    # Reset a few cycles after a block start, while the set side still holds it
    stim.idle_until(stim.requests[enable][0] + 5 * BLOCK + 4)
    reset_row = len(stim.rows)
    stim.reset = 1
    stim.idle(5)
    stim.reset = 0
    stim.over_rate = 0
    # Access in the first cycle after the reset ends
    after = [stim.read(address) for address in RESET_VALUES]
    again = stim.write(CONTROL, 1)
    stim.idle(3 * BLOCK)
    out, result = run(binary, "reset_mid_run", stim)

    release_row = reset_row + 5
    assert stim.requests[after[0]][0] == release_row
    for index, address in zip(after, RESET_VALUES):
        assert result[index][2] == RESET_VALUES[address], \
            f"0x{address:04x} after the reset reads 0x{result[index][2]:x}"
    again_row = stim.requests[again][0]
    for i in range(reset_row + 1, again_row):
        assert not out[i]["enabled"], f"enabled at row {i} after the reset"
        assert not out[i]["cond_start"] and not out[i]["cond_sync"]
        assert not out[i]["set_start"] and not out[i]["set_sync"], \
            f"set side still delivers a block at row {i} after the reset"
    second = [s for s in block_starts(out) if s > again_row][0]
    assert second <= result[again][0] + 2
    check_blocks(out, second, len(out) - GAP, 0, RESET_VALUES[SYNC_PERIOD])
    check_set_copy(out, again_row + SET_DELAY, len(out))


# Sync period written while enabled, and syncs across the wrap

def blocks_after(out, enable_row, answer_row, rows_end):
    """Block numbers of the syncs from the first block after an enable, and the block starts.
    The first block comes at the latest two rows after the answer."""
    starts = [i for i in block_starts(out) if enable_row < i < rows_end]
    assert starts and starts[0] <= answer_row + 2, f"first block at row {starts[:1]}"
    assert all(b - a == BLOCK for a, b in zip(starts, starts[1:])), "block spacing"
    return [n for n, row in enumerate(starts) if out[row]["cond_sync"]], starts


def mid_block(stim, enable, block):
    """Up to mid-block ``block`` after an enable, clear of the block edges."""
    stim.idle_until(stim.requests[enable][0] + block * BLOCK + BLOCK // 2)


def write_in_block(stim, enable, block, address, data):
    mid_block(stim, enable, block)
    return stim.write(address, data)


def test_sync_period_written_while_enabled(binary):
    """BSN_SYNC_PERIOD written while enabled applies at once, the next sync coming when the
    blocks since the last one reach the new value, and none when they have passed it
    (Interface of lawu-cdr, Block numbers)."""
    stim = Stimulus()
    stim.idle(3)
    stim.write(INIT_LOW, 0x100)
    stim.write(SYNC_PERIOD, 5)
    enable = stim.write(CONTROL, 1)
    # 3 one block after the sync of block 10, 7 two blocks after the sync of block 22, and
    # 2 five blocks after the sync of block 29
    write_in_block(stim, enable, 11, SYNC_PERIOD, 3)
    write_in_block(stim, enable, 24, SYNC_PERIOD, 7)
    write_in_block(stim, enable, 34, SYNC_PERIOD, 2)
    period = stim.read(SYNC_PERIOD)
    stim.idle_until(stim.requests[enable][0] + 80 * BLOCK)
    again = stim.write(CONTROL, 1)
    stim.idle(9 * BLOCK)
    out, result = run(binary, "period_while_enabled", stim)

    again_row = stim.requests[again][0]
    syncs, starts = blocks_after(out, stim.requests[enable][0], result[enable][0], again_row)
    assert len(starts) >= 79
    assert syncs == [0, 5, 10, 13, 16, 19, 22, 29], \
        f"syncs on blocks {syncs} with the period changed from 5 to 3, 7 and 2"
    assert result[period][2] == 2
    syncs, _ = blocks_after(out, again_row, result[again][0], len(out) - GAP)
    assert syncs == [0, 2, 4, 6, 8], "the restart does not count from the new period"
    check_set_copy(out, 0, len(out))


def test_sync_period_written_zero(binary):
    """BSN_SYNC_PERIOD written 0 is stored as 1 and reads 1, before and while the source runs
    (Interface of lawu-cdr, Writable registers and Block numbers)."""
    stim = Stimulus()
    stim.idle(3)
    stim.write(SYNC_PERIOD, 0)
    stored = stim.read(SYNC_PERIOD)
    enable = stim.write(CONTROL, 1)
    # 4 and then 0 written in blocks with a sync, so that the new value counts from there
    write_in_block(stim, enable, 4, SYNC_PERIOD, 4)
    write_in_block(stim, enable, 8, SYNC_PERIOD, 0)
    again = stim.read(SYNC_PERIOD)
    write_in_block(stim, enable, 14, SYNC_PERIOD, 0xFFFFFFFF)
    full = stim.read(SYNC_PERIOD)
    stim.idle_until(stim.requests[enable][0] + 19 * BLOCK)
    out, result = run(binary, "period_zero", stim)

    assert result[stored][2] == 1 and result[again][2] == 1, "0 is not stored as 1"
    assert result[full][2] == 0xFFFFFFFF
    syncs, starts = blocks_after(out, stim.requests[enable][0], result[enable][0],
                                 len(out) - GAP)
    assert len(starts) >= 18
    assert syncs == [0, 1, 2, 3, 4, 8, 9, 10, 11, 12, 13, 14], \
        f"syncs on blocks {syncs} with the period 0, 4, 0 and 2^32 - 1"


def test_sync_across_the_wrap(binary):
    """The syncs go on counting across the wrap from 2^64 - 1 to 0, on BSN_INIT + k x
    BSN_SYNC_PERIOD. BSN_LOW reads the block in progress, 0 before the first enable, and the
    last block after enable is cleared (Interface of lawu-cdr, Block numbers)."""
    init = (1 << 64) - 4
    stim = Stimulus()
    stim.idle(3)
    before = [stim.read(BSN_LOW), stim.read(BSN_HIGH)]
    stim.write(INIT_LOW, init & 0xFFFFFFFF)
    stim.write(INIT_HIGH, init >> 32)
    stim.write(SYNC_PERIOD, 3)
    enable = stim.write(CONTROL, 1)
    mid_block(stim, enable, 3)
    last_low = stim.read(BSN_LOW)
    mid_block(stim, enable, 5)
    last_high = stim.read(BSN_HIGH)
    wrapped = [stim.read(BSN_LOW), stim.read(BSN_HIGH)]
    disable = write_in_block(stim, enable, 9, CONTROL, 0)
    stim.idle(3 * BLOCK)
    kept = [stim.read(BSN_LOW), stim.read(BSN_HIGH)]
    stim.idle(BLOCK)
    out, result = run(binary, "sync_wrap", stim)

    assert [result[i][2] for i in before] == [0, 0], "BSN_LOW before the first enable"
    first = [i for i in block_starts(out) if i > stim.requests[enable][0]][0]
    starts = check_blocks(out, first, stim.requests[disable][0], init, 3)
    assert len(starts) == 10
    syncs = [(init + n) % (1 << 64) for n, row in enumerate(starts) if out[row]["cond_sync"]]
    # Multiples of 3 would give 2^64 - 4, 2^64 - 1, 0 and 3, since 2^64 is 1 modulo 3
    assert syncs == [init, (1 << 64) - 1, 2, 5], f"syncs on {[hex(s) for s in syncs]}"
    assert result[last_low][2] == 0xFFFFFFFF and result[last_high][2] == 0xFFFFFFFF
    assert [result[i][2] for i in wrapped] == [1, 0]
    assert [result[i][2] for i in kept] == [5, 0], "BSN_LOW after enable was cleared"
    check_set_copy(out, 0, len(out))


def test_clock_stop(binary):
    """An ADC clock stop holds the count, which goes on from the same cycle of the same block
    when the clock returns, with no gap in the numbers (Interface of lawu-cdr, Block
    numbers and ADC clock stop)."""
    init = 0x0000_0042_FFFF_FFFE
    stim = Stimulus()
    stim.idle(3)
    stim.write(INIT_LOW, init & 0xFFFFFFFF)
    stim.write(INIT_HIGH, init >> 32)
    stim.write(SYNC_PERIOD, 2)
    enable = stim.write(CONTROL, 1)
    # 3 us stops in mid-block and in each of four cycles around the start of block 4
    enable_row = stim.requests[enable][0]
    stim.pauses[enable_row + BLOCK + 37] = 300
    for offset in range(4):
        stim.pauses[enable_row + 4 * BLOCK + offset] = 300
    stim.idle(7 * BLOCK)
    out, result = run(binary, "clock_stop", stim)

    first = [i for i in block_starts(out) if i > enable_row][0]
    assert first <= result[enable][0] + 2
    assert any(first + 4 * BLOCK - 1 <= row <= first + 4 * BLOCK for row in stim.pauses)
    starts = check_blocks(out, first, len(out) - GAP, init, 2)
    assert len(starts) >= 7
    check_set_copy(out, 0, len(out))


def test_over_rate_bsn_halves(binary):
    """OVER_RATE_BSN_LOW and HIGH change only as the over-rate flag rises, so reads within one
    run, and while run is clear, give the two halves of one event, also while the running
    block number carries into bit 32 (Interface of lawu-cdr, Where requests meet)."""
    init = 0x00000001_FFFFFFFC
    stim = Stimulus()
    stim.idle(3)
    stim.write(INIT_LOW, init & 0xFFFFFFFF)
    stim.write(INIT_HIGH, init >> 32)
    enable = stim.write(CONTROL, 1)
    stim.idle_until(stim.requests[enable][0] + BLOCK // 2 + 2 * BLOCK)
    rise = len(stim.rows)
    stim.over_rate = 1
    # a read in the cycles of the rise may see either value, the order is free there
    stim.idle(GAP)
    pairs = [(stim.read(OVER_LOW), stim.read(OVER_HIGH)) for _ in range(40)]

    # run cleared, so the flag falls and the halves stay
    stim.over_rate = 0
    pairs += [(stim.read(OVER_LOW), stim.read(OVER_HIGH)) for _ in range(8)]
    out, result = run(binary, "over_rate_halves", stim)

    first = block_starts(out)[0]
    event = init + (rise - first) // BLOCK
    assert event >> 32 == 1 and out[-1]["cond_bsn"] >> 32 == 2, "the running count did not carry"
    for low, high in pairs:
        got = result[high][2] << 32 | result[low][2]
        assert got == event, f"halves read {got:#x} at rows {result[low][0]} and {result[high][0]}, " \
                             f"event block {event:#x}"
