"""lock_detector against the window reference, one clk_sample cycle a stimulus line."""

import pathlib
import random
import sys

import pytest

from file_harness import ROOT, simulate, verilate

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from lock_reference import (CLOCK, REG, RELEASE, RESET_VALUES, RUN_CLEARED,  # noqa: E402
                            LockReference)

ACCESS = 16
SETTLE = 6
LATENCY_MAX = 5
REQUEST_MAX = 10
FIRST_BSN = 0x12_FFFF_FFF0


@pytest.fixture(scope="module")
def binary():
    sources = ["rtl/common/sync2.sv", "rtl/common/rise_stretch.sv", "rtl/lock/lock_detector.sv"]
    for name in sources:
        assert (ROOT / name).is_file(), f"{name} missing"
    return verilate("tb_lock_detector", sources + ["tb/unit/lock/tb_lock_detector.sv"])


class Bench:
    """Stimulus lines with the reference stepped alongside."""

    def __init__(self):
        self.ref = LockReference()
        self.lines = []
        self.run = 0
        self.request = 0
        self.sets = 0
        self.bsn = FIRST_BSN
        self.expected_locked = []
        self.events = []
        self.accesses = []
        self.requests = []
        self.resets = []
        self.clears = []
        self.last_set = -SETTLE

    def line(self, reset=0, strobe=0, write=0, address=0, wdata=0, set_strobe=0, error=0,
             weight=0, hold=0, cross=0, miss=0, slip=0, clamp=0, kept=0, outer=0,
             slot_cross=0, slot_valid=0):
        self.lines.append(" ".join(f"{value:x}" for value in (
            reset, strobe, write, address, wdata, set_strobe, self.run, error & 0x3FFFF,
            weight, hold, cross, miss, slip, clamp, kept, outer, slot_cross, slot_valid,
            self.bsn, self.request)))
        self.expected_locked.append(int(self.ref.locked))
        return len(self.lines) - 1

    def idle(self, count=1):
        for _ in range(count):
            self.line()

    def settle(self):
        self.idle(max(0, self.last_set + SETTLE - len(self.lines)))

    def start_run(self):
        """The first set of a run comes with run set."""
        self.run = 1

    def set(self, error=0, weight=1, hold=0, cross=None, miss=0, slip=0, clamp=0, kept=4,
            outer=1, slot_cross=None, slot_valid=0xF):
        """A set with ``cross`` crossings on its first slots, or on the slots of
        ``slot_cross``, and ``set_cross`` the count of them."""
        assert self.run
        if slot_cross is None:
            slot_cross = (1 << (4 if cross is None else cross)) - 1
        if cross is None:
            cross = bin(slot_cross).count("1")
        assert cross == bin(slot_cross).count("1")
        self.bsn = FIRST_BSN + self.sets // 64
        index = len(self.lines)
        events = self.ref.step(error, weight, hold, cross, miss, slip, clamp, kept, outer,
                               slot_cross, slot_valid, self.bsn)
        self.line(set_strobe=1, error=error, weight=weight, hold=hold, cross=cross, miss=miss,
                  slip=slip, clamp=clamp, kept=kept, outer=outer, slot_cross=slot_cross,
                  slot_valid=slot_valid)
        self.events += [(index, kind, cause) for kind, cause in events]
        self.sets += 1
        self.last_set = index

    def sets_of(self, count, **fields):
        for _ in range(count):
            self.set(**fields)

    def window(self, count, **fields):
        """``count`` sets, then the registers settle."""
        self.sets_of(count, **fields)

    def clear_run(self):
        """A set with run clear, then idle cycles with run clear."""
        self.run = 0
        index = len(self.lines)
        events = self.ref.run_cleared(self.bsn)
        self.line(set_strobe=1, error=0, weight=1, cross=4, slot_cross=0xF, slot_valid=0xF)
        self.events += [(index, kind, cause) for kind, cause in events]
        self.clears.append(index)
        self.last_set = index
        self.idle(SETTLE)

    def access(self, write, name, value=0, label=""):
        self.settle()
        if write:
            self.ref.write(name, value)
            expected = None
        else:
            expected = self.ref.read(name)
        index = self.line(strobe=1, write=write, address=REG[name], wdata=value)
        for _ in range(ACCESS - 1):
            self.line(write=write, address=REG[name], wdata=value)
        self.accesses.append((index, write, name, expected, label))

    def read(self, name, label=""):
        self.access(0, name, label=label)

    def write(self, name, value):
        self.access(1, name, value)

    def unlock(self, length=40, inside=0):
        """An unlock request held for ``length`` cycles with no set near its edges, and
        ``inside`` sets with every slot crossed well within it, which no window takes."""
        self.settle()
        rise = len(self.lines)
        was_locked = self.ref.locked
        events = self.ref.unlock(self.bsn)
        self.request = 1
        if inside:
            assert length >= inside + 2 * (REQUEST_MAX + 2)
            self.idle(REQUEST_MAX + 2)
            for _ in range(inside):
                self.line(set_strobe=1, weight=1, cross=4, kept=4, outer=4, slot_cross=0xF,
                          slot_valid=0xF)
            length -= inside + REQUEST_MAX + 2
        self.idle(length)
        self.request = 0
        fall = len(self.lines)
        self.idle(REQUEST_MAX + 2)
        self.requests.append((rise, fall, was_locked))
        self.events += [(rise, kind, cause) for kind, cause in events]

    def reset(self, length=4):
        first = len(self.lines)
        self.ref.reset()
        for _ in range(length):
            self.line(reset=1)
        self.resets.append((first, len(self.lines)))


class Result:
    def __init__(self, bench, rows):
        self.bench = bench
        self.locked = [row[0] for row in rows]
        self.loss = [row[1] for row in rows]
        self.ack = [row[2] for row in rows]
        self.hit = [row[3] for row in rows]
        self.ready = [row[4] for row in rows]
        self.rdata = [row[5] for row in rows]


def run(binary, bench, name):
    bench.idle(SETTLE + LATENCY_MAX)
    rows = simulate(binary, name, bench.lines)
    return Result(bench, rows)


def check_accesses(result):
    problems = []
    for index, write, name, expected, label in result.bench.accesses:
        if not result.hit[index]:
            problems.append(f"{name} at line {index}: no hit in the strobe cycle")
            continue
        ready = [row for row in range(index + 1, index + ACCESS) if result.ready[row]]
        if not ready:
            problems.append(f"{name} at line {index}: no ready within {ACCESS - 1} cycles")
            continue
        if not write and result.rdata[ready[0]] != expected:
            problems.append(f"{name} {label} at line {index}: read {result.rdata[ready[0]]:#x}, "
                            f"expected {expected:#x}")
    return problems


def excluded_rows(bench):
    rows = set()
    for rise, fall, _ in bench.requests:
        rows.update(range(rise, rise + REQUEST_MAX + 1))
    for first, last in bench.resets:
        rows.update(range(first, last + LATENCY_MAX + 1))
    for index in bench.clears:
        rows.update(range(index, index + LATENCY_MAX + 1))
    return rows


def window_latency(result):
    """Rows from the set that closes a window to the change of ``locked``."""
    bench = result.bench
    for index, kind, _ in bench.events:
        if kind == "lock" and index not in {rise for rise, _, _ in bench.requests}:
            for delay in range(1, LATENCY_MAX + 1):
                if result.locked[index + delay]:
                    return delay
            return None
    return 1


def check_locked(result):
    bench = result.bench
    delay = window_latency(result)
    if delay is None:
        return ["locked never rose after the first declared lock"], None
    skip = excluded_rows(bench)
    problems = []
    for row in range(delay, len(result.locked)):
        if row in skip or row - delay in skip:
            continue
        expected = bench.expected_locked[row - delay]
        if result.locked[row] != expected:
            problems.append(f"locked {result.locked[row]} at line {row}, expected {expected} "
                            f"({delay} cycles after line {row - delay})")
            break
    return problems, delay


def check_losses(result):
    """One lock_loss pulse per loss with cause RELEASE or RUN_CLEARED, at one fixed delay for
    each cause, and none for a clock loss."""
    bench = result.bench
    pulses = [row for row, value in enumerate(result.loss) if value]
    losses = [(index, cause) for index, kind, cause in bench.events
              if kind == "loss" and cause != CLOCK]
    problems = []
    if len(pulses) != len(losses):
        problems.append(f"{len(pulses)} lock_loss cycles at lines {pulses[:12]}, expected "
                        f"{len(losses)} losses declared at lines "
                        f"{[index for index, _ in losses][:12]}")
        return problems
    delays = {RELEASE: set(), RUN_CLEARED: set()}
    for pulse, (index, cause) in zip(pulses, losses):
        delays[cause].add(pulse - index)
    for cause, found in delays.items():
        if found and (len(found) > 1 or not 1 <= min(found) <= LATENCY_MAX):
            problems.append(f"lock_loss delays {sorted(found)} after the set of cause {cause}")
    return problems


def check_requests(result):
    problems = []
    for rise, fall, was_locked in result.bench.requests:
        ack_rise = [row for row in range(rise, fall) if result.ack[row]]
        if not ack_rise or ack_rise[0] > rise + REQUEST_MAX:
            problems.append(f"unlock_ack not raised within {REQUEST_MAX} cycles of the request "
                            f"at line {rise}")
            continue
        first = ack_rise[0]
        if any(result.ack[row] == 0 for row in range(first, fall)):
            problems.append(f"unlock_ack fell while the request at line {rise} was held")
        if result.locked[first - 1] != 0:
            problems.append(f"unlock_ack at line {first} while locked was still 1 a cycle before")
        if was_locked and result.locked[first - 2] != 1:
            problems.append(f"unlock_ack at line {first} not one cycle after locked fell "
                            f"(locked {result.locked[first - 3:first + 1]})")
        low = [row for row in range(fall, fall + REQUEST_MAX + 1) if not result.ack[row]]
        if not low:
            problems.append(f"unlock_ack still high {REQUEST_MAX} cycles after the request fell")
    return problems


def verdict(result):
    problems, delay = check_locked(result)
    problems += check_losses(result)
    problems += check_requests(result)
    problems += check_accesses(result)
    return problems, delay


def configure(bench, window, min_cross=0, max_error=0xFFFFFFFF, max_miss=0x3FFFF,
              acquire=1, release=1, max_kept=0x3FFFF):
    bench.write("LOCK_MAX_KEPT", max_kept)
    bench.write("LOCK_WINDOW", window)
    bench.write("LOCK_MIN_CROSS", min_cross)
    bench.write("LOCK_MAX_ERROR", max_error)
    bench.write("LOCK_MAX_MISS", max_miss)
    bench.write("LOCK_COUNTS", release << 8 | acquire)


def read_window(bench, label):
    for name in ("LOCK_STATUS", "LOCK_LAST_ERROR", "LOCK_LAST_COUNTS", "LOCK_PEAK_ERROR"):
        bench.read(name, label)


def assert_clean(result, name):
    problems, delay = verdict(result)
    assert not problems, f"{name}:\n" + "\n".join(problems[:20])
    return delay


def test_reset_values(binary):
    bench = Bench()
    bench.reset(3)
    bench.idle(4)
    for name in REG:
        bench.read(name, "after reset")
    for written, label in ((0, "0 stored as 16"), (15, "15 stored as 16"), (16, "16 kept"),
                           (17, "17 kept")):
        bench.write("LOCK_WINDOW", written)
        bench.read("LOCK_WINDOW", label)
    bench.write("LOCK_MIN_CROSS", 0)
    bench.read("LOCK_MIN_CROSS", "0 stored as 1")
    bench.write("LOCK_MIN_CROSS", 0xFFFFFFFF)
    bench.write("LOCK_MAX_MISS", 0xFFFFFFFF)
    bench.write("LOCK_COUNTS", 0xFFFFFFFF)
    bench.write("LOCK_MAX_ERROR", 0xFFFFFFFF)
    bench.write("LOCK_MAX_KEPT", 0xFFFFFFFF)
    for name in ("LOCK_MIN_CROSS", "LOCK_MAX_MISS", "LOCK_COUNTS", "LOCK_MAX_ERROR",
                 "LOCK_MAX_KEPT"):
        bench.read(name, "all ones written")
    for name in ("LOCK_STATUS", "LOCK_LAST_ERROR", "LOCK_PEAK_ERROR", "LOSS_BSN_LOW"):
        bench.write(name, 0x5A5A5A5A)
        bench.read(name, "read-only written")
    assert RESET_VALUES["LOCK_WINDOW"] == 512
    assert_clean(run(binary, bench, "reset_values"), "reset values")


def test_thresholds(binary):
    """Each condition alone at its threshold and one past it."""
    bench = Bench()
    bench.reset(3)
    bench.idle(4)
    configure(bench, 16, min_cross=40, max_error=1000, max_miss=6, acquire=200, release=200)
    bench.start_run()

    def window(label, sets):
        for fields in sets:
            bench.set(**fields)
        read_window(bench, label)

    base = dict(error=0, weight=1, cross=3, miss=0)
    plain = [dict(base) for _ in range(16)]
    window("C at LOCK_MIN_CROSS", [dict(base, cross=4 if k < 8 else 1) for k in range(16)])
    window("C one below", [dict(base, cross=4 if k < 8 else (0 if k == 15 else 1))
                           for k in range(16)])
    window("M at LOCK_MAX_MISS", [dict(base, miss=3 if k < 2 else 0) for k in range(16)])
    window("M one past", [dict(base, miss=3 if k < 2 else (1 if k == 2 else 0))
                          for k in range(16)])
    window("E at LOCK_MAX_ERROR", [dict(base, error=-500 if k == 3 else 500 if k == 9 else 0)
                                   for k in range(16)])
    window("E one past", [dict(base, error=-500 if k == 3 else 501 if k == 9 else 0)
                          for k in range(16)])
    window("E skips weight 0 and held sets",
           [dict(base, error=90000, weight=0 if k == 4 else 1) if k == 4 else dict(base)
            for k in range(16)])
    window("one hold", [dict(base, error=90000, hold=1) if k == 15 else dict(base)
                        for k in range(16)])
    window("one slip", [dict(base, slip=1) if k == 0 else dict(base) for k in range(16)])
    window("one set at the P clamp", [dict(base, clamp=1) if k == 7 else dict(base)
                                      for k in range(16)])
    bench.write("LOCK_MAX_KEPT", 50)
    window("K at LOCK_MAX_KEPT", [dict(base, kept=4 if k < 2 else 3) for k in range(16)])
    window("K one past", [dict(base, kept=4 if k < 3 else 3) for k in range(16)])
    bench.write("LOCK_MAX_KEPT", 0x3FFFF)
    window("8 O equal to C", [dict(base, cross=3 if k < 8 else 2, outer=1 if k < 5 else 0)
                              for k in range(16)])
    assert (bench.ref.last_outer, bench.ref.last_cross, bench.ref.good) == (5, 40, True)
    window("8 O one below C", [dict(base, cross=3 if k < 9 else 2, outer=1 if k < 5 else 0)
                               for k in range(16)])
    assert (bench.ref.last_outer, bench.ref.last_cross, bench.ref.inner) == (5, 41, True)

    # Slots 0 and 1 give one adjacent crossing, slots 0 and 2 none
    def slots(mask, **fields):
        return dict(base, cross=None, slot_cross=mask, **fields)

    bench.write("LOCK_MIN_CROSS", 24)
    window("8 A equal to C", [slots(0b0011 if k < 3 else 0b0101 if k < 12 else 0)
                              for k in range(16)])
    assert (bench.ref.last_adjacent, bench.ref.last_cross, bench.ref.good) == (3, 24, True)
    window("8 A one below C", [slots(0b0011 if k < 3 else 0b0101 if k < 12 else
                                     0b0010 if k == 12 else 0) for k in range(16)])
    assert (bench.ref.last_adjacent, bench.ref.last_cross, bench.ref.paired) == (3, 25, True)
    bench.write("LOCK_MAX_KEPT", 40)
    window("paired, inner and kept at once", [slots(0b0101, outer=0, kept=3) for _ in range(16)])
    assert bench.ref.read("LOCK_STATUS") >> 7 == 0b111
    bench.write("LOCK_MAX_KEPT", 0x3FFFF)
    bench.write("LOCK_MIN_CROSS", 40)
    window("all clean", plain)
    window("negative full scale", [dict(base, error=-131072 if k == 1 else 0)
                                   for k in range(16)])
    bench.write("LOCK_MAX_ERROR", 131072)
    window("negative full scale at the limit", [dict(base, error=-131072 if k == 1 else 0)
                                                for k in range(16)])
    bench.write("LOCK_MIN_CROSS", 0)
    window("no crossing with LOCK_MIN_CROSS 0 written",
           [dict(base, cross=0) for _ in range(16)])
    window("every slot crossed", [dict(base, cross=4) for _ in range(16)])
    # The one crossing follows slot 3 of the window before, so A is 1
    window("one crossing with LOCK_MIN_CROSS 0 written",
           [dict(base, cross=1 if k == 0 else 0) for k in range(16)])
    assert (bench.ref.last_adjacent, bench.ref.good) == (1, True)
    bench.write("LOCK_MIN_CROSS", 1)
    window("no crossing", [dict(base, cross=0) for _ in range(16)])
    assert_clean(run(binary, bench, "thresholds"), "thresholds")


ADJACENT_WINDOW = 32


def adjacent_window(bench, label, adjacent, extra, head=(), tail=()):
    """A window whose ``head`` and ``tail`` sets, each (valid slots, crossing slots), give
    ``adjacent`` crossings A, filled with lone crossings to C = 8 A + ``extra``. The filling
    starts with a set of four uncrossed slots, so the head's crossings never reach it."""
    crossings = sum(bin(cross).count("1") for _, cross in (*head, *tail))
    fill = 8 * adjacent + extra - crossings
    assert fill >= 0, label
    empty = ADJACENT_WINDOW - len(head) - len(tail) - (fill + 1) // 2
    assert empty >= 1, f"{label}: no room for {fill} crossings"
    middle = [(0xF, 0)] * empty + [(0xF, 0b0101)] * (fill // 2) + [(0xF, 0b0001)] * (fill % 2)
    for valid, cross in (*head, *middle, *tail):
        count = bin(valid).count("1")
        bench.set(slot_cross=cross, slot_valid=valid, outer=count, kept=count)
    assert bench.ref.count == 0, f"{label}: the window did not close"
    assert (bench.ref.last_adjacent, bench.ref.last_cross) == (adjacent, 8 * adjacent + extra), \
        label
    assert bench.ref.paired == bool(extra), label
    for name in ("LOCK_STATUS", "LOCK_LAST_COUNTS"):
        bench.read(name, label)


def test_adjacent_count(binary):
    """A counted within a set, across sets and window ends, and cleared at a run start, a
    clock-loss request and a reset; each case at 8 A = C and at 8 A = C - 1."""
    bench = Bench()
    bench.reset(3)
    bench.idle(4)
    configure(bench, ADJACENT_WINDOW, min_cross=1, acquire=200, release=200)
    bench.start_run()
    full = 0xF
    within = [
        ("every slot of a set", 3, [(full, 0b1111)]),
        ("runs inside sets", 4, [(full, 0b0111), (full, 0b0110), (full, 0b1011)]),
        ("three valid slots", 2, [(0x7, 0b111)]),
        ("slot 3 then slot 0 of the next set", 1, [(full, 0b1000), (full, 0b0001)]),
        ("last valid slot 2", 1, [(0x7, 0b100), (full, 0b0001)]),
        ("last valid slot 1", 1, [(0x3, 0b10), (0x3, 0b01)]),
        ("one valid slot a set", 2, [(0x1, 1), (0x1, 1), (0x1, 1)]),
        ("a crossing short of the last valid slot", 1, [(0x7, 0b011), (full, 0b0001)]),
        ("across an empty set", 1, [(full, 0b1000), (0, 0), (full, 0b0001)]),
        ("across five empty sets", 1, [(0x3, 0b10)] + [(0, 0)] * 5 + [(0x1, 1)]),
        ("empty sets after an uncrossed slot", 1,
         [(full, 0b0100), (0, 0), (0, 0), (full, 0b0011)]),
    ]
    for label, adjacent, head in within:
        for extra in (0, 1):
            adjacent_window(bench, f"{label}, C = 8 A + {extra}", adjacent, extra, head=head)

    for extra in (0, 1):
        adjacent_window(bench, "slot 3 in the last set", 1, 0, head=[(full, 0b0011)],
                        tail=[(full, 0b1000)])
        adjacent_window(bench, f"slot 0 after the window end, C = 8 A + {extra}", 1, extra,
                        head=[(full, 0b0001)])
        adjacent_window(bench, "slot 1 before two empty sets", 1, 0, head=[(full, 0b0011)],
                        tail=[(0x3, 0b10), (0, 0), (0, 0)])
        adjacent_window(bench, f"across empty sets and the window end, C = 8 A + {extra}",
                        1, extra, head=[(0, 0), (0x1, 1)])

    # Slot 0 of the first set after each clear follows no boundary, so A is 1, not 2
    after = [(full, 0b0001), (full, 0), (full, 0b0011)]
    for extra in (0, 1):
        bench.sets_of(3, slot_cross=0b1000)
        bench.clear_run()
        bench.start_run()
        adjacent_window(bench, f"after a run start, C = 8 A + {extra}", 1, extra, head=after)
        bench.sets_of(3, slot_cross=0b1000)
        bench.unlock()
        adjacent_window(bench, f"after a request, C = 8 A + {extra}", 1, extra, head=after)
        bench.sets_of(3, slot_cross=0b1000)
        bench.unlock(60, inside=8)
        adjacent_window(bench, f"after sets inside a request, C = 8 A + {extra}", 1, extra,
                        head=after)
        bench.sets_of(3, slot_cross=0b1000)
        bench.reset(4)
        configure(bench, ADJACENT_WINDOW, min_cross=1, acquire=200, release=200)
        adjacent_window(bench, f"after a reset, C = 8 A + {extra}", 1, extra, head=after)
    assert_clean(run(binary, bench, "adjacent"), "adjacent crossings")


def half_rate_sets(rng, boundary, valid_counts, count, density, rate=2):
    """``count`` sets whose crossings fall only on every ``rate``-th boundary of the run,
    each with probability ``density``. Returns the sets and the next boundary."""
    sets = []
    for _ in range(count):
        valid = rng.choice(valid_counts)
        cross = 0
        for slot in range(valid):
            if boundary % rate == 0 and rng.random() < density:
                cross |= 1 << slot
            boundary += 1
        sets.append(((1 << valid) - 1, cross))
    return sets, boundary


def test_half_rate(binary):
    """Crossings on alternate boundaries never lock, whatever else the windows show, and the
    same windows lock once the crossings follow each other."""
    rng = random.Random(160)
    bench = Bench()
    bench.reset(3)
    bench.idle(4)
    configure(bench, 16, min_cross=1, acquire=1, release=1)
    bench.start_run()
    boundary = 1
    for valid_counts in ((1,), (2,), (4,), (1, 2, 4), (0, 1, 2, 4)):
        for density in (1.0, 0.75):
            sets, boundary = half_rate_sets(rng, boundary, valid_counts, 160, density)
            for valid, cross in sets:
                count = bin(valid).count("1")
                bench.set(slot_cross=cross, slot_valid=valid, outer=count, kept=count)
                if bench.ref.count == 0:
                    assert not bench.ref.good and bench.ref.paired
            read_window(bench, f"half rate on {valid_counts} slots, density {density}")
    assert not [event for event in bench.events if event[1] == "lock"]

    sets, boundary = half_rate_sets(rng, boundary, (4,), 64, 0.75, rate=1)
    for valid, cross in sets:
        bench.set(slot_cross=cross, slot_valid=valid, outer=4)
    read_window(bench, "full rate after the half rate")
    assert [event for event in bench.events if event[1] == "lock"]
    assert_clean(run(binary, bench, "half_rate"), "half rate")


def test_saturation(binary):
    bench = Bench()
    bench.reset(3)
    bench.idle(4)
    configure(bench, 33000, max_error=0xFFFFFFFE, acquire=200, release=200)
    bench.start_run()
    # 33,000 x 2^17 is 2^32 + 30 x 2^17 + ..., a sum that wraps would look small and good
    bench.sets_of(33000, error=-131072)
    read_window(bench, "E saturated")
    bench.write("LOCK_MAX_ERROR", 0xFFFFFFFF)
    bench.sets_of(33000, error=131071)
    read_window(bench, "E saturated at LOCK_MAX_ERROR all ones")
    bench.write("LOCK_MAX_ERROR", 0)
    bench.write("LOCK_WINDOW", 256)
    bench.sets_of(256, slip=1)
    read_window(bench, "256 slips")
    bench.write("LOCK_WINDOW", 5000)
    bench.write("LOCK_MAX_MISS", 20000)
    bench.sets_of(5000, miss=4, cross=4)
    read_window(bench, "M of 20000 in a 14-bit field")
    bench.write("LOCK_WINDOW", 65535)
    bench.write("LOCK_MIN_CROSS", 262140)
    bench.sets_of(65535, cross=4)
    read_window(bench, "C of 262140")
    assert_clean(run(binary, bench, "saturation"), "saturation")


def test_acquire_release(binary):
    bench = Bench()
    bench.reset(3)
    bench.idle(4)
    configure(bench, 20, max_error=0, acquire=3, release=2)
    bench.start_run()
    good = dict(error=0)
    for label, fields in (("good 1", good), ("good 2", good),
                          ("bad after two good", dict(error=5, slip=1)),
                          ("good 1 again", good), ("good 2 again", good)):
        bench.sets_of(20, **fields)
        read_window(bench, label)
    bench.sets_of(20, **good)
    for name in ("LOCK_STATUS", "LOCK_PEAK_ERROR", "LOCK_BSN_LOW", "LOCK_BSN_HIGH"):
        bench.read(name, "third good window declares lock")
    for label, fields in (("bad 1", dict(error=7)), ("good while locked", good),
                          ("bad 1 again", dict(error=9)), ("bad 2", dict(slip=1))):
        bench.sets_of(20, **fields)
        read_window(bench, label)
    for name in ("LOCK_STATUS", "LOSS_BSN_LOW", "LOSS_BSN_HIGH", "LOCK_PEAK_ERROR"):
        bench.read(name, "release")
    # Counts of 0 are taken as 1
    bench.write("LOCK_COUNTS", 0)
    bench.read("LOCK_COUNTS", "0 written")
    bench.sets_of(20, **good)
    bench.read("LOCK_STATUS", "one good window with LOCK_ACQUIRE 0")
    bench.sets_of(20, error=3)
    bench.read("LOCK_STATUS", "one bad window with LOCK_RELEASE 0")
    # Blocks cross the 2^32 boundary of the BSN in this run
    bench.sets_of(20, **good)
    for name in ("LOCK_BSN_LOW", "LOCK_BSN_HIGH", "LOSS_BSN_LOW", "LOSS_BSN_HIGH"):
        bench.read(name, "BSN")
    # The high half stays as latched by the low half's read across a new lock
    bench.read("LOCK_BSN_LOW", "latch before a new lock")
    bench.sets_of(64 * 14, hold=1)
    bench.sets_of(40)
    assert bench.ref.lock_bsn >> 32 == 0x13 and bench.ref.lock_high == 0x12
    bench.read("LOCK_BSN_HIGH", "latched before the new lock")
    bench.read("LOCK_BSN_LOW", "new lock")
    bench.read("LOCK_BSN_HIGH", "new lock")
    bench.write("LOCK_COUNTS", 0x0101)
    for count in range(70):
        bench.sets_of(20, hold=count % 2)
    for name in ("LOCK_STATUS", "LOCK_BSN_LOW", "LOCK_BSN_HIGH", "LOSS_BSN_LOW",
                 "LOSS_BSN_HIGH"):
        bench.read(name, "after 35 locks and losses")
    result = run(binary, bench, "acquire_release")
    assert_clean(result, "acquire and release")
    assert bench.bsn >> 32 == 0x13, "the run did not cross the BSN's 2^32 boundary"


def test_run_cleared(binary):
    bench = Bench()
    bench.reset(3)
    bench.idle(4)
    configure(bench, 24, max_error=0, acquire=2, release=3)
    bench.start_run()
    # Unlocked: the good window before the clear does not count towards lock
    bench.sets_of(24)
    bench.sets_of(10)
    bench.clear_run()
    read_window(bench, "run cleared while unlocked")
    bench.start_run()
    bench.sets_of(24)
    bench.read("LOCK_STATUS", "one good window after the restart")
    bench.sets_of(24)
    bench.read("LOCK_STATUS", "two good windows after the restart")
    # Locked, with one bad window counted
    bench.sets_of(24, hold=1)
    bench.sets_of(5)
    bench.clear_run()
    for name in ("LOCK_STATUS", "LOSS_BSN_LOW", "LOSS_BSN_HIGH", "LOCK_LAST_COUNTS"):
        bench.read(name, "run cleared while locked")
    bench.start_run()
    bench.sets_of(24)
    bench.sets_of(24)
    bench.read("LOCK_STATUS", "lock again")
    # The clear in the set that would end a bad window with LOCK_RELEASE 1
    bench.write("LOCK_COUNTS", 0x0102)
    bench.sets_of(23, hold=1)
    bench.clear_run()
    for name in ("LOCK_STATUS", "LOCK_LAST_ERROR", "LOCK_LAST_COUNTS", "LOSS_BSN_LOW"):
        bench.read(name, "run cleared in the window's last set")
    bench.start_run()
    bench.sets_of(48)
    bench.read("LOCK_STATUS", "lock after the clear")
    assert_clean(run(binary, bench, "run_cleared"), "run cleared")


def test_window_written_smaller(binary):
    bench = Bench()
    bench.reset(3)
    bench.idle(4)
    configure(bench, 100, min_cross=0, max_error=0xFFFFFFFF, acquire=100, release=100)
    bench.start_run()
    for written, label in ((40, "smaller than the count"), (60, "equal to the count"),
                           (61, "one more than the count"), (0, "0 mid-window")):
        # 0 is stored as 16, which also ends the window at the next set
        bench.write("LOCK_WINDOW", 100)
        bench.sets_of(60, cross=1)
        bench.write("LOCK_WINDOW", written)
        bench.set(cross=2)
        read_window(bench, f"{label}, one set after")
        bench.sets_of(3, cross=3)
        read_window(bench, f"{label}, four sets after")
        bench.write("LOCK_WINDOW", 100)
        bench.sets_of(100 - bench.ref.count, cross=1)
    # Thresholds are read at the last set of the window
    bench.write("LOCK_WINDOW", 50)
    bench.write("LOCK_MIN_CROSS", 200)
    bench.sets_of(49, cross=4)
    bench.write("LOCK_MIN_CROSS", 205)
    bench.set(cross=4)
    read_window(bench, "LOCK_MIN_CROSS written before the last set")
    assert_clean(run(binary, bench, "window_written"), "LOCK_WINDOW written mid-window")


def test_unlock_request(binary):
    bench = Bench()
    bench.reset(3)
    bench.idle(4)
    configure(bench, 16, max_error=0, acquire=2, release=2)
    bench.start_run()
    # Not locked, one good window kept
    bench.sets_of(16)
    bench.sets_of(7)
    bench.unlock()
    read_window(bench, "request while unlocked")
    bench.sets_of(16)
    bench.read("LOCK_STATUS", "one good window after the request")
    bench.sets_of(16)
    bench.read("LOCK_STATUS", "two good windows after the request")
    # Locked
    bench.sets_of(16, hold=1)
    bench.sets_of(9)
    bench.unlock(60)
    for name in ("LOCK_STATUS", "LOSS_BSN_LOW", "LOSS_BSN_HIGH", "LOCK_LAST_COUNTS"):
        bench.read(name, "request while locked")
    # The window that declares lock ends right ahead of the request
    bench.sets_of(32)
    bench.unlock(20)
    for name in ("LOCK_STATUS", "LOCK_BSN_LOW", "LOSS_BSN_LOW"):
        bench.read(name, "request right after the deciding window")
    bench.sets_of(32)
    bench.read("LOCK_STATUS", "lock after two new windows")
    assert_clean(run(binary, bench, "unlock_request"), "unlock request")


def test_reset_in_traffic(binary):
    bench = Bench()
    bench.reset(3)
    bench.idle(4)
    configure(bench, 16, max_error=0, acquire=1, release=1)
    bench.start_run()
    bench.sets_of(16)
    bench.sets_of(5)
    # Locked and mid-window, then a read in the first cycle after the reset
    bench.reset(5)
    bench.run = 1
    index = bench.line(strobe=1, address=REG["LOCK_WINDOW"])
    for _ in range(ACCESS - 1):
        bench.line(address=REG["LOCK_WINDOW"])
    bench.accesses.append((index, 0, "LOCK_WINDOW", RESET_VALUES["LOCK_WINDOW"],
                           "first cycle after the reset"))
    for name in REG:
        bench.read(name, "after the reset in mid-window")
    # A reset while the request is held: the handshake starts again
    configure(bench, 16, max_error=0, acquire=1, release=1)
    bench.sets_of(16)
    bench.settle()
    bench.request = 1
    rise = len(bench.lines)
    bench.events += [(rise, kind, cause) for kind, cause in bench.ref.unlock(bench.bsn)]
    bench.idle(20)
    bench.requests.append((rise, rise + 12, True))
    bench.reset(4)
    first = len(bench.lines)
    bench.idle(20)
    bench.request = 0
    bench.requests.append((first, len(bench.lines), False))
    bench.idle(REQUEST_MAX + 2)
    bench.read("LOCK_STATUS", "after the reset in the request")
    result = run(binary, bench, "reset")
    assert_clean_requests_split(result)


def assert_clean_requests_split(result):
    """The request of the reset scenario spans a reset, so its ack is judged in two parts."""
    bench = result.bench
    rise, cut, _ = bench.requests[0]
    first, fall, _ = bench.requests[1]
    problems = check_accesses(result)
    problems += check_losses(result)
    problems += check_locked(result)[0]
    acks = [row for row in range(rise, cut) if result.ack[row]]
    if not acks or acks[0] > rise + REQUEST_MAX:
        problems.append("no unlock_ack before the reset")
    reset_rows = list(range(bench.resets[-1][0], bench.resets[-1][1]))
    if any(result.ack[row] for row in reset_rows):
        problems.append("unlock_ack high in the reset")
    again = [row for row in range(first, fall) if result.ack[row]]
    if not again or again[0] > first + REQUEST_MAX:
        problems.append(f"unlock_ack not raised again within {REQUEST_MAX} cycles of the "
                        f"reset's end (rows {first} to {fall})")
    if all(result.ack[row] for row in range(fall, fall + REQUEST_MAX + 1)):
        problems.append("unlock_ack stayed high after the request fell")
    if any(result.locked[row] for row in reset_rows):
        problems.append("locked high in a reset")
    assert not problems, "\n".join(problems[:20])
