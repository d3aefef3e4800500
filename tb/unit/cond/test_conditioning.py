"""conditioning against condition and sums of the model, and the table's register port."""

import random

import numpy as np
import pytest

from file_harness import signed, simulate, verilate
from lawu import datapath, formats

SOURCES = ["rtl/cond/table_bank.sv", "rtl/cond/table_generator.sv", "rtl/cond/lane_sums.sv",
           "rtl/cond/conditioning.sv", "tb/unit/cond/tb_conditioning.sv"]
LATENCY = formats.COND_LATENCY
READ_LATENCY = 2
DONE_DELAY = 3


@pytest.fixture(scope="module")
def binary():
    return verilate("tb_conditioning", SOURCES)


def pack(values, width):
    word = 0
    for index, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * index)
    return word


def unpack(word, width, count, is_signed):
    values = [(word >> (width * index)) & ((1 << width) - 1) for index in range(count)]
    return [signed(v, width) if is_signed else v for v in values]


class Stimulus:
    """Cycle-by-cycle inputs, kept as columns so that the model can read them back."""

    def __init__(self, offsets, gains):
        self.rows = []
        self.offsets = offsets
        self.gains = gains

    def add(self, codes, valid=1, enable=0, write=0, addr=0, wdata=0, start=0, interval=0,
            reset=0, pause=0):
        self.rows.append(dict(codes=list(codes), valid=valid, enable=enable, write=write,
                              addr=addr, wdata=wdata, start=start, interval=interval,
                              reset=reset, pause=pause))

    def lines(self):
        offsets = pack(self.offsets, 8)
        gains = pack(self.gains, 16)
        idle = dict(codes=[0] * 16, valid=0, enable=0, write=0, addr=0, wdata=0, start=0,
                    interval=0, reset=0, pause=0)
        out = []
        rows = self.rows + [idle] * (LATENCY + DONE_DELAY + 2)
        # The table generator is told the enable of the next cycle, as the register block does
        for index, row in enumerate(rows):
            enable_next = rows[index + 1]["enable"] if index + 1 < len(rows) else 0
            out.append(" ".join(f"{v:x}" for v in (
                row["valid"], pack(row["codes"], 8), row["enable"], enable_next, row["write"],
                row["addr"], row["wdata"], offsets, gains, row["start"], row["interval"],
                row["reset"], row["pause"])))
        return out


def decode(rows):
    return [{"valid": row[0], "cond": unpack(row[1], 10, 16, True), "rdata": row[2],
             "done": row[3], "mean": unpack(row[4], 32, 16, True),
             "power": unpack(row[5], 48, 16, False)} for row in rows]


def config_of(offsets, gains, table):
    return datapath.Config(lane_offset=offsets, lane_gain=gains, table=table)


def random_lanes(rng):
    offsets = [rng.randint(-128, 127) for _ in range(16)]
    gains = [rng.choice([16384, rng.randint(0, 65535), rng.randint(12000, 20000)])
             for _ in range(16)]
    return offsets, gains


def expected_stream(stim, tables):
    """Model output per input cycle, with the table that each cycle sees."""
    codes = np.array([row["codes"] for row in stim.rows])
    valid = np.array([row["valid"] for row in stim.rows], dtype=bool)
    enable = np.array([row["enable"] for row in stim.rows], dtype=bool)
    cond = np.zeros((len(stim.rows), 16), dtype=np.int64)
    cond_valid = np.zeros(len(stim.rows), dtype=bool)
    for table in set(map(tuple, tables)):
        config = config_of(stim.offsets, stim.gains, list(table))
        part, part_valid = datapath.condition(codes, valid, enable, config)
        use = np.array([tuple(t) == table for t in tables])
        cond[use] = part[use]
        cond_valid[use] = part_valid[use]
    return cond, cond_valid


def compare_stream(out, cond, cond_valid, first=0):
    mismatches = []
    for index in range(first, len(cond)):
        got = out[index + LATENCY]
        if bool(got["valid"]) != bool(cond_valid[index]):
            mismatches.append((index, "valid", got["valid"]))
        if got["cond"] != list(cond[index]):
            mismatches.append((index, got["cond"][:4], list(cond[index][:4])))
    return mismatches


def test_capture_path(binary):
    rng = random.Random("capture")
    offsets, gains = random_lanes(rng)
    stim = Stimulus(offsets, gains)
    for cycle in range(2000):
        codes = [rng.choice([0, 255, rng.randint(0, 255)]) for _ in range(16)]
        stim.add(codes, valid=int(rng.random() < 0.8))
    out = decode(simulate(binary, "capture", stim.lines()))
    cond, cond_valid = expected_stream(stim, [[0] * 1024] * len(stim.rows))
    mismatches = compare_stream(out, cond, cond_valid)
    assert not mismatches, f"{len(mismatches)} mismatches, first {mismatches[:5]}"


def table_scenario(rng, write_while_enabled):
    offsets, gains = random_lanes(rng)
    stim = Stimulus(offsets, gains)
    table = [rng.randint(0, 255) for _ in range(1024)]
    tables = []
    current = [0] * 1024

    def step(**fields):
        stim.add([rng.randint(0, 255) for _ in range(16)], valid=int(rng.random() < 0.5),
                 **fields)
        tables.append(list(current))

    for addr in rng.sample(range(1024), 1024):
        step(write=1, addr=addr, wdata=table[addr])
        current[addr] = table[addr]
    reads = []
    for addr in range(0, 1024, 7):
        reads.append((len(stim.rows), addr))
        step(addr=addr)
    for length, gap in ((100, 3), (70, 1), (64, 5), (200, 0)):
        for _ in range(length):
            if write_while_enabled and rng.random() < 0.3:
                addr = rng.randint(0, 1023)
                value = rng.randint(0, 255)
                step(enable=1, write=1, addr=addr, wdata=value)
                current[addr] = value
            else:
                step(enable=1)
        for _ in range(gap):
            step()
    return stim, tables, reads, current


@pytest.mark.parametrize("write_while_enabled", [False, True])
def test_table_path(binary, write_while_enabled):
    rng = random.Random(f"table{write_while_enabled}")
    stim, tables, reads, _ = table_scenario(rng, write_while_enabled)
    out = decode(simulate(binary, f"table{int(write_while_enabled)}", stim.lines()))

    # tables[c] holds the writes of cycles before c, which is what input cycle c sees
    cond, cond_valid = expected_stream(stim, tables)
    mismatches = compare_stream(out, cond, cond_valid)
    for cycle, addr in reads:
        if out[cycle + READ_LATENCY]["rdata"] != tables[cycle][addr]:
            mismatches.append(("read-back", addr, out[cycle + READ_LATENCY]["rdata"]))
    assert not mismatches, f"{len(mismatches)} mismatches, first {mismatches[:5]}"


@pytest.mark.parametrize("ahead,seen", [(1, True), (0, False)])
def test_table_write_meets_read(binary, ahead, seen):
    """A write in cycle c is seen by the capture cycle at the input in c + 1, not c."""
    rng = random.Random(f"meet{ahead}")
    stim = Stimulus([0] * 16, [16384] * 16)
    old = [rng.randint(1, 255) for _ in range(1024)]
    for addr in range(1024):
        stim.add([0] * 16, valid=0, write=1, addr=addr, wdata=old[addr])
    first = len(stim.rows)
    writes = []
    for cycle in range(40):
        lane = cycle % 16
        addr = (16 * (cycle + ahead) + lane) % 1024
        value = rng.randint(0, 255)
        writes.append((cycle + ahead, lane, addr, value))
        stim.add([0] * 16, enable=1, write=1, addr=addr, wdata=value)
    out = decode(simulate(binary, f"meet{ahead}", stim.lines()))
    for cycle, lane, addr, value in writes:
        if cycle >= 40:
            continue
        want = 2 * ((value if seen else old[addr]) - 128)
        got = out[first + cycle + LATENCY]["cond"][lane]
        assert got == want, f"cycle {cycle} lane {lane}: {got}, wanted {want}"


@pytest.mark.parametrize("interval", [1, 3, 0])
def test_sums(binary, interval):
    rng = random.Random(f"sums{interval}")
    offsets, gains = random_lanes(rng)
    stim = Stimulus(offsets, gains)
    for _ in range(20):
        stim.add([rng.randint(0, 255) for _ in range(16)], valid=int(rng.random() < 0.8))
    start_row = len(stim.rows)
    stim.add([rng.randint(0, 255) for _ in range(16)], start=1, interval=interval)
    length = max(interval, 1) * formats.CYCLES_PER_BLOCK + 10
    for _ in range(length):
        stim.add([rng.choice([0, 255, rng.randint(0, 255)]) for _ in range(16)],
                 valid=int(rng.random() < 0.8))
    out = decode(simulate(binary, f"sums{interval}", stim.lines()))
    cond, cond_valid = expected_stream(stim, [[0] * 1024] * len(stim.rows))

    first = start_row + 1 - LATENCY
    mean, power = datapath.sums(cond, cond_valid, first, interval)
    last_row = start_row + interval * formats.CYCLES_PER_BLOCK
    done_row = last_row + DONE_DELAY if interval else start_row + 2
    assert out[done_row - 1]["done"] == 0 and out[done_row]["done"] == 1
    assert out[done_row]["mean"] == mean
    assert out[done_row]["power"] == power


def test_restart_clears_done(binary):
    rng = random.Random("restart")
    stim = Stimulus([0] * 16, [16384] * 16)
    stim.add([0] * 16, start=1, interval=1)
    for _ in range(70):
        stim.add([rng.randint(0, 255) for _ in range(16)])
    restart = len(stim.rows)
    stim.add([0] * 16, start=1, interval=1)
    for _ in range(10):
        stim.add([0] * 16)
    out = decode(simulate(binary, "restart", stim.lines()))
    assert out[restart]["done"] == 1 and out[restart + 1]["done"] == 0


def test_detects_offset_error(binary):
    rng = random.Random("capture")
    offsets, gains = random_lanes(rng)
    stim = Stimulus(offsets, gains)
    for _ in range(50):
        stim.add([rng.randint(0, 255) for _ in range(16)])
    out = decode(simulate(binary, "bad_offset", stim.lines()))
    wrong = list(offsets)
    wrong[5] += 1
    bad = Stimulus(wrong, gains)
    bad.rows = stim.rows
    cond, cond_valid = expected_stream(bad, [[0] * 1024] * len(stim.rows))
    assert compare_stream(out, cond, cond_valid), "an offset one code off went unnoticed"


# Sum intervals against writes, starts, stops and resets

BLOCK = formats.CYCLES_PER_BLOCK


def add_random(stim, rng, count, **fields):
    for _ in range(count):
        stim.add([rng.randint(0, 255) for _ in range(16)], **fields)


def done_row(start_row, interval):
    return start_row + interval * BLOCK + DONE_DELAY


def model_sums(stim, start_row, interval):
    cond, cond_valid = expected_stream(stim, [[0] * 1024] * len(stim.rows))
    return datapath.sums(cond, cond_valid, start_row + 1 - LATENCY, interval)


def check_interval(out, stim, start_row, interval, label):
    """done reads zero after the start until the interval ends, then one with its sums."""
    end = done_row(start_row, interval)
    early = [r for r in range(start_row + 1, end) if out[r]["done"]]
    assert not early, f"{label}: done at rows {early[:3]}, interval ends at row {end}"
    assert out[end]["done"] == 1, f"{label}: done clear at row {end}"
    mean, power = model_sums(stim, start_row, interval)
    assert out[end]["mean"] == mean and out[end]["power"] == power, \
        f"{label}: sums of lane 0 {out[end]['mean'][0]}, {out[end]['power'][0]}, " \
        f"model {mean[0]}, {power[0]}"


@pytest.mark.parametrize("old, new", [(2, 1), (1, 3)])
def test_interval_written_during_interval(binary, old, new):
    """SUM_INTERVAL written during an interval leaves the running interval its length, and
    the value applies from the next start (Interface of lawu-cdr, Conditioning and sums)."""
    rng = random.Random(f"interval{old}{new}")
    offsets, gains = random_lanes(rng)
    stim = Stimulus(offsets, gains)
    add_random(stim, rng, 10, interval=old)
    first = len(stim.rows)
    add_random(stim, rng, 1, start=1, interval=old)
    add_random(stim, rng, 40, interval=old)
    add_random(stim, rng, old * BLOCK + 30, interval=new)
    second = len(stim.rows)
    add_random(stim, rng, 1, start=1, interval=new)
    add_random(stim, rng, new * BLOCK + 10, interval=new)
    out = decode(simulate(binary, f"interval_{old}_{new}", stim.lines()))

    check_interval(out, stim, first, old, f"interval of {old} with {new} written in it")
    check_interval(out, stim, second, new, f"next start after {new} was written")


@pytest.mark.parametrize("when", ["during", "after"])
def test_clock_stop(binary, when):
    """An ADC clock stop pauses the interval with clk_sample, the retrain's invalid cycles
    after the return add zero but count, and done keeps its value through the stop and
    rises as usual (Interface of lawu-cdr, Conditioning and sums)."""
    rng = random.Random(f"stop{when}")
    offsets, gains = random_lanes(rng)
    stim = Stimulus(offsets, gains)
    add_random(stim, rng, 10)
    start = len(stim.rows)
    interval = 4 if when == "during" else 1
    add_random(stim, rng, 1, start=1, interval=interval)
    add_random(stim, rng, 50 if when == "during" else BLOCK + 20)
    stop = len(stim.rows)
    # 3 us of stopped clock, then a shortened retrain with capture_valid low
    add_random(stim, rng, 1, valid=0, pause=300)
    add_random(stim, rng, 119, valid=0)
    add_random(stim, rng, 2 * BLOCK)
    out = decode(simulate(binary, f"stop_{when}", stim.lines()))

    held = out[stop - 1]
    assert [out[stop][key] for key in ("done", "mean", "power")] == \
        [held[key] for key in ("done", "mean", "power")], "the outputs moved in the stop"
    if when == "during":
        assert held["done"] == 0
        check_interval(out, stim, start, interval, "interval across a clock stop")
        cond, cond_valid = expected_stream(stim, [[0] * 1024] * len(stim.rows))
        first = start + 1 - LATENCY
        assert not cond_valid[stop:stop + 120].any()
        assert first + interval * BLOCK > stop + 120, "the interval ends inside the retrain"
    else:
        check_interval(out, stim, start, interval, "interval before a clock stop")
        end = done_row(start, interval)
        changed = [r for r in range(end, len(stim.rows))
                   if [out[r][key] for key in ("done", "mean", "power")] !=
                   [out[end][key] for key in ("done", "mean", "power")]]
        assert not changed, f"done or the sums changed at rows {changed[:3]} after the stop"


def test_start_at_the_end_of_an_interval(binary):
    """A start answered up to two cycles after the last cycle of an interval abandons it, and
    a later one finds it published. Either way done reads zero until the new interval ends,
    and the sums hold the earlier ones or the ending interval's (Interface of lawu-cdr,
    Conditioning and sums). done follows a start row by 64 x SUM_INTERVAL + 3 rows, as it
    follows the answer, so a start ``k`` rows after the first one's 64 x SUM_INTERVAL
    abandons it up to ``k`` = 2."""
    rng = random.Random("race")
    stim = Stimulus([0] * 16, [16384] * 16)
    add_random(stim, rng, 10)
    cases = []
    for k in range(-3, 7):
        earlier = len(stim.rows)
        add_random(stim, rng, 1, start=1, interval=1)
        add_random(stim, rng, BLOCK + 10)
        ending = len(stim.rows)
        add_random(stim, rng, 1, start=1, interval=1)
        add_random(stim, rng, BLOCK + k - 1)
        new = len(stim.rows)
        add_random(stim, rng, 1, start=1, interval=1)
        add_random(stim, rng, BLOCK + 10)
        cases.append((k, earlier, ending, new))
    out = decode(simulate(binary, "race", stim.lines()))

    outcomes = {}
    for k, earlier, ending, new in cases:
        assert new - ending == BLOCK + k
        check_interval(out, stim, earlier, 1, f"k = {k}: earlier interval")
        check_interval(out, stim, new, 1, f"k = {k}: new interval")
        old_sums = model_sums(stim, earlier, 1)
        end_sums = model_sums(stim, ending, 1)
        published = done_row(ending, 1)
        rows = range(ending + 1, done_row(new, 1))
        done = [out[r]["done"] for r in rows]
        sums = [(out[r]["mean"], out[r]["power"]) for r in rows]
        abandoned = not any(done) and all(s == old_sums for s in sums)
        taken = all(out[r]["done"] == int(published <= r <= new) for r in rows) and \
            all(s == (end_sums if r >= published else old_sums) for r, s in zip(rows, sums))
        assert abandoned or taken, f"k = {k}: neither documented outcome"
        outcomes[k] = "abandoned" if abandoned else "published"
    expected = {k: "abandoned" if k <= 2 else "published" for k in outcomes}
    assert outcomes == expected, f"outcomes {outcomes}"


def test_reset_keeps_the_table(binary):
    """A clk_sample reset loses the interval, done and every sum read zero, and the table
    keeps its entries, which feed the lanes from entry 0 at the next rise of enable
    (Interface of lawu-cdr, Conditioning and sums). The table is written and read in the
    first cycle after the reset."""
    rng = random.Random("reset")
    offsets, gains = random_lanes(rng)
    stim = Stimulus(offsets, gains)
    table = [rng.randint(0, 255) for _ in range(1024)]
    for addr in range(1024):
        stim.add([0] * 16, valid=0, write=1, addr=addr, wdata=table[addr])
    add_random(stim, rng, 1, start=1, interval=1)
    add_random(stim, rng, BLOCK + 10)
    lost = len(stim.rows)
    add_random(stim, rng, 1, start=1, interval=2)
    add_random(stim, rng, 40)
    add_random(stim, rng, 30, enable=1)
    reset = len(stim.rows)
    add_random(stim, rng, 3, reset=1)
    changed = rng.randint(0, 1023)
    table[changed] ^= 0xA5
    add_random(stim, rng, 1, write=1, addr=changed, wdata=table[changed])
    reads = []
    for addr in list(range(0, 1024, 5)) + [changed]:
        reads.append((len(stim.rows), addr))
        add_random(stim, rng, 1, addr=addr)
    enable = len(stim.rows)
    add_random(stim, rng, 3 * BLOCK, enable=1, valid=0)
    add_random(stim, rng, 2 * BLOCK)
    out = decode(simulate(binary, "reset_table", stim.lines()))

    assert out[lost]["done"] == 1 and any(out[reset]["power"])
    nonzero = [r for r in range(reset + 1, len(stim.rows))
               if out[r]["done"] or any(out[r]["mean"]) or any(out[r]["power"])]
    assert not nonzero, f"done or a sum set at rows {nonzero[:3]} after the reset"
    assert done_row(lost, 2) < len(stim.rows)
    wrong = [(addr, out[row + READ_LATENCY]["rdata"]) for row, addr in reads
             if out[row + READ_LATENCY]["rdata"] != table[addr]]
    assert not wrong, f"entries changed by the reset: {wrong[:5]}"
    tables = [[0] * 1024] * enable + [table] * (len(stim.rows) - enable)
    cond, cond_valid = expected_stream(stim, tables)
    mismatches = compare_stream(out, cond, cond_valid, enable)
    assert not mismatches, f"{len(mismatches)} mismatches, first {mismatches[:5]}"


def test_table_pointer_across_a_clock_stop(binary):
    """With the table on, an ADC clock stop leaves the pointer where it stood and it goes on
    from the same entry, and the cycles after the return are valid although the capture is
    not (Interface of lawu-cdr, ADC clock stop and Conditioning and sums)."""
    rng = random.Random("table stop")
    offsets, gains = random_lanes(rng)
    stim = Stimulus(offsets, gains)
    table = [rng.randint(0, 255) for _ in range(1024)]
    for addr in range(1024):
        stim.add([0] * 16, valid=0, write=1, addr=addr, wdata=table[addr])
    enable = len(stim.rows)
    add_random(stim, rng, 37, enable=1)
    stop = len(stim.rows)
    add_random(stim, rng, 1, enable=1, valid=0, pause=300)
    add_random(stim, rng, 150, enable=1, valid=0)
    add_random(stim, rng, 40, enable=1)
    out = decode(simulate(binary, "table_stop", stim.lines()))

    tables = [table] * len(stim.rows)
    cond, cond_valid = expected_stream(stim, tables)
    assert cond_valid[stop:].all()
    mismatches = compare_stream(out, cond, cond_valid, enable)
    assert not mismatches, f"{len(mismatches)} mismatches, first {mismatches[:5]}"
