#!/usr/bin/env python3
"""Check a main-path trace of the testbench against the bit-exact model."""

import argparse
import bisect
import json
import pathlib
import sys
from dataclasses import dataclass, field

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from lawu import datapath, formats, lock  # noqa: E402

SAMPLES = formats.SAMPLES_PER_CYCLE
SLOTS = formats.SLOTS
IDLE_CODE = 0x80

# Trace columns: name, lanes, bits per lane, signed
COLUMNS = [
    ("time", 1, 0, False),
    ("cycle", 1, 0, False),
    ("rst_n", 1, 1, False),
    ("sample_valid", 1, 1, False),
    ("sample_code", SAMPLES, 8, False),
    ("cond_valid", 1, 1, False),
    ("cond_sample", SAMPLES, 10, True),
    ("table_enable", 1, 1, False),
    ("bnd_run", 1, 1, False),
    ("bnd_tag", 1, 16, False),
    ("bnd_keep", SLOTS, 1, False),
    ("bnd_pos", SLOTS, 18, True),
    ("bnd_half_p", 1, 16, False),
    ("bnd_inv_p", 1, 18, False),
    ("set_strobe", 1, 1, False),
    ("set_tag", 1, 16, False),
    ("set_ok", 1, 1, False),
    ("slot_valid", SLOTS, 1, False),
    ("slot_symbol", SLOTS, 2, False),
    ("slot_cross", SLOTS, 1, False),
    ("slot_class", SLOTS, 4, False),
    ("slot_resid_s", SLOTS, 18, True),
    ("slot_resid_ui", SLOTS, 16, True),
    ("slot_miss", SLOTS, 1, False),
    ("pd_strobe", 1, 1, False),
    ("pd_tag", 1, 16, False),
    ("pd_hold", 1, 1, False),
    ("pd_weight", 1, 6, False),
    ("pd_error", 1, 18, True),
    ("run", 1, 1, False),
    ("nco_b", 1, 34, True),
    ("nco_p", 1, 32, False),
    ("nco_r", 1, 32, True),
    ("slip_count", 1, 32, False),
    ("defer_count", 1, 32, False),
    ("over_rate", 1, 1, False),
    ("holding", 1, 1, False),
    ("cond_block_start", 1, 1, False),
    ("cond_sync", 1, 1, False),
    ("cond_bsn", 1, 64, False),
    ("set_block_start", 1, 1, False),
    ("set_sync", 1, 1, False),
    ("set_bsn", 1, 64, False),
    ("profile_enable", 1, 1, False),
    ("lock_request", 1, 1, False),
    ("lock_locked", 1, 1, False),
    ("lock_loss", 1, 1, False),
]


@dataclass
class Mismatch:
    check: str
    row: int
    cycle: int
    time_ps: int
    signal: str
    expected: object
    got: object
    note: str = ""

    def text(self):
        where = f"cycle {self.cycle} ({self.time_ps / 1000.0:.1f} ns)"
        extra = f", {self.note}" if self.note else ""
        return f"{self.check}: {where} {self.signal} expected {self.expected} got {self.got}{extra}"


@dataclass
class Report:
    mismatches: list = field(default_factory=list)
    errors: list = field(default_factory=list)
    figures: dict = field(default_factory=dict)
    counts: dict = field(default_factory=dict)
    results: list = field(default_factory=list)
    lock: object = None

    @property
    def ok(self):
        return not self.mismatches and not self.errors

    def add(self, mismatch):
        key = f"{mismatch.check}.{mismatch.signal}"
        self.counts[key] = self.counts.get(key, 0) + 1
        self.mismatches.append(mismatch)

    def first(self):
        if self.errors:
            return self.errors[0]
        if self.mismatches:
            return min(self.mismatches, key=lambda m: m.row).text()
        return ""


def to_signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


def read_trace(path):
    """Trace columns as int64 arrays ([rows] or [rows, lanes]); raises ValueError on a bad line."""
    raw = {name: [] for name, _, _, _ in COLUMNS}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != len(COLUMNS):
                raise ValueError(f"trace line {number}: {len(fields)} fields, {len(COLUMNS)} expected")
            for (name, lanes, bits, signed), text in zip(COLUMNS, fields):
                try:
                    value = int(text, 10 if name in ("time", "cycle") else 16)
                except ValueError:
                    raise ValueError(f"trace line {number}: {name} = {text} is not a number") from None
                if lanes == 1:
                    raw[name].append(to_signed(value, bits) if signed else value)
                else:
                    mask = (1 << bits) - 1
                    row = [(value >> (bits * lane)) & mask for lane in range(lanes)]
                    raw[name].append([to_signed(v, bits) for v in row] if signed else row)
    return {name: np.array(values, dtype=np.int64) for name, values in raw.items()}


def read_hex_lines(path, lanes=SAMPLES, bits=8):
    rows = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            value = int(text, 16)
            rows.append([(value >> (bits * lane)) & ((1 << bits) - 1) for lane in range(lanes)])
    return np.array(rows, dtype=np.int64).reshape(-1, lanes)


def read_codes(path):
    """One hex code per line, // comments skipped."""
    return [int(line.split()[0], 16) for line in pathlib.Path(path).read_text().splitlines()
            if line.strip() and not line.strip().startswith("//")]


def spans(flag):
    """(start, stop) of every run of True in a bool array."""
    flag = np.asarray(flag, dtype=bool)
    edges = np.diff(np.concatenate(([0], flag.astype(np.int8), [0])))
    return list(zip(np.flatnonzero(edges == 1), np.flatnonzero(edges == -1)))


def where(trace, row):
    return int(trace["cycle"][row]), int(trace["time"][row])


# Capture against the stimulus

def check_capture(trace, stimulus, report):
    """Every valid captured cycle is the next stimulus line, idle before and after the stream."""
    lookup = {}
    for index, line in enumerate(stimulus):
        lookup.setdefault(line.tobytes(), []).append(index)
    codes = trace["sample_code"]
    live = (trace["rst_n"] == 1) & (trace["sample_valid"] == 1)
    length = len(stimulus)
    last = -1
    matched = 0
    runs = []
    half = SAMPLES // 2
    for start, stop in spans(live):
        expect = None
        for row in range(start, stop):
            line = codes[row]
            idle = bool(np.all(line == IDLE_CODE))
            if expect is None:
                if idle:
                    continue
                found = [index for index in lookup.get(line.tobytes(), []) if index > last]
                if not found:
                    cycle, time_ps = where(trace, row)
                    note = "matches no stimulus line after the last one captured"
                    left = [i for i, s in enumerate(stimulus) if np.array_equal(s[:half], line[:half])]
                    if left:
                        k = left[0]
                        for shift in (-1, 1):
                            if 0 <= k + shift < length and np.array_equal(stimulus[k + shift][half:], line[half:]):
                                note = (f"left half is line {k} and right half line {k + shift}: "
                                        f"a {shift:+d} cycle cross-side slip")
                    report.add(Mismatch("capture", row, cycle, time_ps, "sample_code", "a stimulus line",
                                        f"{int.from_bytes(line.astype(np.uint8).tobytes()[::-1], 'big'):032x}", note))
                    return
                expect = found[0]
                runs.append((int(trace["cycle"][row]), expect))
            if idle:
                continue
            if expect >= length:
                cycle, time_ps = where(trace, row)
                report.add(Mismatch("capture", row, cycle, time_ps, "sample_code", "idle after the stream", "data"))
                return
            if not np.array_equal(line, stimulus[expect]):
                cycle, time_ps = where(trace, row)
                differ = [i for i in range(SAMPLES) if line[i] != stimulus[expect][i]]
                note = f"samples {differ} differ"
                if expect > 0 and np.array_equal(line[half:], stimulus[expect - 1][half:]):
                    note += ", right half is the previous line: a -1 cycle cross-side slip"
                elif expect + 1 < length and np.array_equal(line[half:], stimulus[expect + 1][half:]):
                    note += ", right half is the next line: a +1 cycle cross-side slip"
                elif expect > 0 and np.array_equal(line, stimulus[expect - 1]):
                    note += ", a repeated line"
                report.add(Mismatch("capture", row, cycle, time_ps, f"sample_code line {expect}",
                                    " ".join(f"{v:02x}" for v in stimulus[expect]),
                                    " ".join(f"{v:02x}" for v in line), note))
                return
            last = expect
            expect += 1
            matched += 1
    report.figures["stimulus_lines_captured"] = matched
    report.figures["capture_runs"] = runs
    if matched == 0:
        report.errors.append("capture: no stimulus line was captured")


# Conditioning

def condition_rows(trace, config):
    """Model conditioning of every trace row, aligned to the capture output row."""
    rows = len(trace["cycle"])
    cond = np.zeros((rows, SAMPLES), dtype=np.int64)
    valid = np.zeros(rows, dtype=bool)
    for start, stop in spans(trace["rst_n"] == 1):
        c, v = datapath.condition(trace["sample_code"][start:stop],
                                  trace["sample_valid"][start:stop] == 1,
                                  trace["table_enable"][start:stop] == 1, config)
        cond[start:stop] = c
        valid[start:stop] = v
    return cond, valid


def check_conditioning(trace, cond, valid, report):
    latency = formats.COND_LATENCY
    got_valid = trace["cond_valid"] == 1
    got = trace["cond_sample"]
    for start, stop in spans(trace["rst_n"] == 1):
        for row in range(start + latency, stop):
            source = row - latency
            if got_valid[row] != valid[source]:
                cycle, time_ps = where(trace, row)
                report.add(Mismatch("conditioning", row, cycle, time_ps, "cond_valid", int(valid[source]),
                                    int(got_valid[row])))
                return
            if valid[source] and not np.array_equal(got[row], cond[source]):
                cycle, time_ps = where(trace, row)
                lane = int(np.flatnonzero(got[row] != cond[source])[0])
                report.add(Mismatch("conditioning", row, cycle, time_ps, f"cond_sample[{lane}]",
                                    int(cond[source][lane]), int(got[row][lane]),
                                    f"capture code {trace['sample_code'][source][lane]:#04x}"))
                return


# Lanes, phase detector and NCO

def find_strobe(trace, strobe, tag_name, row, tag, limit):
    """Row at or near ``row`` where ``strobe`` is set with ``tag``, or None."""
    rows = len(trace["cycle"])
    for shift in [0] + [s for d in range(1, limit + 1) for s in (d, -d)]:
        r = row + shift
        if 0 <= r < rows and trace[strobe][r] == 1 and trace[tag_name][r] == tag:
            return r
    return None


def check_set(trace, result, n, t0, report, stop_row):
    """Compare set ``n`` (broadcast in row ``t0 + n``); returns False after the first mismatch."""
    row = t0 + n
    cycle, time_ps = where(trace, row)
    m = int(result.m[n])
    keep = [bool(k) for k in result.keep[n]]

    def miss(check, r, signal, expected, got, note=""):
        c, t = where(trace, r)
        report.add(Mismatch(check, r, c, t, signal, expected, got, f"set {n}" + (f", {note}" if note else "")))
        return False

    # broadcast
    if trace["bnd_tag"][row] != n & 0xFFFF:
        return miss("broadcast", row, "bnd_tag", n & 0xFFFF, int(trace["bnd_tag"][row]))
    got_keep = [bool(v) for v in trace["bnd_keep"][row]]
    if got_keep != keep:
        return miss("broadcast", row, "bnd_keep", keep, got_keep, f"m = {m}, B = {int(result.B[n])}")
    for k in range(m):
        expected = datapath.wrap(int(result.bnd_pos[n][k]), 18)
        if trace["bnd_pos"][row][k] != expected:
            return miss("broadcast", row, f"bnd_pos[{k}]", expected, int(trace["bnd_pos"][row][k]))
    if trace["bnd_half_p"][row] != result.half_p[n]:
        return miss("broadcast", row, "bnd_half_p", int(result.half_p[n]), int(trace["bnd_half_p"][row]))
    if trace["bnd_inv_p"][row] != result.inv_p[n]:
        return miss("broadcast", row, "bnd_inv_p", int(result.inv_p[n]), int(trace["bnd_inv_p"][row]))

    # slot outputs
    lane_row = row + formats.SLOT_LATENCY
    if lane_row >= stop_row:
        return True
    found = find_strobe(trace, "set_strobe", "set_tag", lane_row, n & 0xFFFF, 4)
    if found is None:
        return miss("lanes", lane_row, "set_strobe/set_tag", f"1/{n & 0xFFFF:#x}",
                    f"{int(trace['set_strobe'][lane_row])}/{int(trace['set_tag'][lane_row]):#x}")
    if found != lane_row:
        return miss("lanes", found, "SLOT_LATENCY", formats.SLOT_LATENCY, found - row)
    if trace["set_ok"][found] != int(result.set_valid[n]):
        return miss("lanes", found, "set_ok", int(result.set_valid[n]), int(trace["set_ok"][found]))
    for k in range(SLOTS):
        valid = bool(result.slot_valid[n][k])
        if bool(trace["slot_valid"][found][k]) != valid:
            return miss("lanes", found, f"slot_valid[{k}]", int(valid), int(trace["slot_valid"][found][k]))
        if not valid:
            continue
        pairs = [("slot_symbol", "symbol"), ("slot_cross", "cross"), ("slot_miss", "miss")]
        if result.transition[n][k]:
            pairs.append(("slot_class", "class"))
        if result.cross[n][k]:
            pairs += [("slot_resid_s", "resid_s"), ("slot_resid_ui", "resid_ui")]
        for signal, name in pairs:
            expected = int(result[name][n][k])
            got = int(trace[signal][found][k])
            if got != expected:
                return miss("lanes", found, f"{signal}[{k}]", expected, got,
                            f"B = {int(result.B[n])}, P = {int(result.P[n])}")

    # phase detector, fed from the lane array's detector outputs a cycle ahead of the slots
    pd_row = row + formats.LANE_LATENCY + formats.PD_LATENCY
    if pd_row >= stop_row:
        return True
    found = find_strobe(trace, "pd_strobe", "pd_tag", pd_row, n & 0xFFFF, 4)
    if found is None:
        return miss("phase detector", pd_row, "pd_strobe/pd_tag", f"1/{n & 0xFFFF:#x}",
                    f"{int(trace['pd_strobe'][pd_row])}/{int(trace['pd_tag'][pd_row]):#x}")
    if found != pd_row:
        return miss("phase detector", found, "LANE_LATENCY + PD_LATENCY",
                    formats.LANE_LATENCY + formats.PD_LATENCY, found - row)
    for signal, name in (("pd_hold", "pd_hold"), ("pd_weight", "pd_weight"), ("pd_error", "pd_error")):
        expected = int(result[name][n])
        if trace[signal][found] != expected:
            return miss("phase detector", found, signal, expected, int(trace[signal][found]))
    return True


def check_status(trace, result, t0, sets, report):
    """NCO status ports follow the model's state at one fixed offset from the broadcast."""
    names = [("nco_p", result.P), ("nco_b", result.B), ("nco_r", result.R)]
    counters = [("slip_count", result.slip_count), ("defer_count", result.defer_count),
                ("over_rate", result.over_rate.astype(np.int64))]
    rows = len(trace["cycle"])
    for group in (names, counters):
        best = None
        for offset in range(-2, 6):
            lo = max(0, -offset)
            hi = min(sets, rows - t0 - offset)
            if hi - lo < 1:
                continue
            index = np.arange(lo, hi)
            good = all(np.array_equal(trace[name][t0 + index + offset], values[index])
                       for name, values in group)
            if good:
                best = offset
                break
        label = "/".join(name for name, _ in group)
        if best is None:
            name, values = group[0]
            offset = 1 if group is names else 0
            index = np.arange(0, min(sets, rows - t0 - offset))
            bad = [i for i in index
                   if any(trace[nm][t0 + i + offset] != vals[i] for nm, vals in group)]
            n = int(bad[0]) if bad else 0
            row = t0 + n + offset
            cycle, time_ps = where(trace, row)
            got = {nm: int(trace[nm][row]) for nm, _ in group}
            want = {nm: int(vals[n]) for nm, vals in group}
            report.add(Mismatch("nco status", row, cycle, time_ps, label, want, got,
                                f"set {n}, no fixed offset from the broadcast fits"))
        else:
            report.figures.setdefault("status_offsets", {})[label] = best


def check_loop(trace, cond, valid, configs, report, flat=False):
    """Run the model from every first broadcast and compare each set.

    ``configs`` holds the register settings of each loop run in order; the last one serves
    any further runs. With ``flat`` the input must give no crossing at all, and the latency
    has nothing to measure.
    """
    latency = formats.COND_LATENCY
    rows = len(trace["cycle"])
    at_lanes = np.zeros((rows, SAMPLES), dtype=np.int64)
    at_lanes_valid = np.zeros(rows, dtype=bool)
    at_lanes[latency:] = cond[:rows - latency]
    at_lanes_valid[latency:] = valid[:rows - latency]
    running = (trace["bnd_run"] == 1) & (trace["rst_n"] == 1)
    segments = spans(running)
    report.figures["loop_runs"] = len(segments)
    report.figures["sets"] = 0
    latencies = []
    for number, (t0, t_end) in enumerate(segments):
        config = configs[min(number, len(configs) - 1)]
        live = spans(trace["rst_n"] == 1)
        stop_row = next(stop for start, stop in live if start <= t0 < stop)
        if t0 < 2:
            report.errors.append("loop: the first broadcast comes before two conditioned cycles")
            return
        sets = min(t_end - t0, rows - t0)
        base = t0 - 2
        result = datapath.run(at_lanes[base:t0 + sets], at_lanes_valid[base:t0 + sets], config,
                              run_start=1, n_sets=sets, level_every=1)
        report.results.append((t0, result))
        report.figures["slips"] = report.figures.get("slips", 0) + (int(result.slip_count[-1]) if sets else 0)
        report.figures["defers"] = report.figures.get("defers", 0) + (int(result.defer_count[-1]) if sets else 0)
        report.figures["crossings"] = report.figures.get("crossings", 0) + (int(result.cross_count[-1]) if sets else 0)
        report.figures["misses"] = report.figures.get("misses", 0) + (int(result.miss_count[-1]) if sets else 0)
        for n in range(sets):
            if not check_set(trace, result, n, t0, report, stop_row):
                report.figures["sets_matched"] = report.figures["sets"] + n
                return
        report.figures["sets"] += sets
        check_status(trace, result, t0, sets, report)

        # crossing to NCO latency
        # The 16-bit tag wraps every 65,536 sets, so a set's row is the first one with its
        # tag at or after the set's own row.
        tag_rows = {}
        for r in range(t0, t_end):
            tag_rows.setdefault(int(trace["bnd_tag"][r]), []).append(r)
        # A crossing in interval i is complete once the cycle holding window sample i + 1
        # has reached the capture register, COND_LATENCY before it reaches the lanes.
        for n in range(sets - formats.LOOP_DELAY):
            rows_of_tag = tag_rows.get((n + formats.LOOP_DELAY) & 0xFFFF)
            if rows_of_tag is None:
                continue
            position = bisect.bisect_left(rows_of_tag, t0 + n)
            if position == len(rows_of_tag):
                continue
            target = rows_of_tag[position]
            for k in np.flatnonzero(result.cross[n]):
                cycle = n + (int(result.interval[n][k]) + 1) // SAMPLES
                captured = t0 + cycle - 1 - latency
                latencies.append(target - captured)
    if latencies:
        report.figures["latency_max"] = max(latencies)
        report.figures["latency_min"] = min(latencies)
        if max(latencies) > formats.LATENCY_LIMIT:
            report.errors.append(f"latency: {max(latencies)} cycles against LATENCY_LIMIT "
                                 f"{formats.LATENCY_LIMIT}")
    elif segments and not flat:
        report.errors.append("latency: no set with a crossing, nothing to measure")
    if flat and report.figures.get("crossings", 0):
        report.errors.append(f"loop: {report.figures['crossings']} crossings on an input held at one level")


# Rows from a set at the lock detector's input to its lock bit and lock_loss
LOCK_PIPELINE = 4
PD_ROW = formats.LANE_LATENCY + formats.PD_LATENCY


class LockView:
    """Register view of the lock detector model, row by row.

    Every change is kept with the row from which the RTL shows it, LOCK_PIPELINE rows after
    the detector took the set or the clear that made it.
    """

    def __init__(self):
        self.locked = []
        self.shown = []
        self.events = []
        self.windows = []

    def view(self, row):
        values = {"LOCK_STATUS": 0, "LOCK_LAST_ERROR": 0, "LOCK_LAST_COUNTS": 0,
                  "LOCK_PEAK_ERROR": 0, "LOCK_BSN": 0, "LOSS_BSN": 0, "locked": 0}
        segment = 0
        if self.locked:
            if len(self.shown) != len(self.locked):
                self.shown = [change[0] for change in self.locked]
            index = bisect.bisect_right(self.shown, row) - 1
            if index >= 0:
                _, values["locked"], segment = self.locked[index]
        cause = 0
        for shown, kind, event_cause, bsn, number in self.events:
            if shown > row:
                break
            if number != segment:
                continue
            if kind == "lock":
                values["LOCK_BSN"] = bsn
            else:
                values["LOSS_BSN"], cause = bsn, event_cause
        flags = (False,) * 7
        for shown, registers, window_flags, number in self.windows:
            if shown > row:
                break
            if number == segment:
                values.update(registers)
                flags = window_flags
        good, hold, slip, clamp, inner, paired, kept = flags
        values["LOCK_STATUS"] = lock.status_word(values["locked"], good, hold, slip, cause, clamp, inner,
                                                 paired, kept)
        return values


def check_lock(trace, report, settings):
    """Lock detector state and loss strobe of every row against ``lawu.lock`` over the model's sets.

    A set is taken by the detector when run is set in the cycle in which it reaches the
    detector's input. ``settings`` holds the lock registers of each loop run in order, written
    before its first set; the last one serves any further runs.
    """
    view = LockView()
    report.lock = view
    strobe, run, request = trace["pd_strobe"], trace["run"], trace["lock_request"]
    sets_by_row = {}
    for number, (t0, result) in enumerate(report.results):
        inputs = lock.set_inputs(result)
        for n in range(len(result.P)):
            sets_by_row[t0 + n + PD_ROW] = (number, inputs, n)
    fields = lock.FIELDS
    checked = 0
    for segment, (first, stop) in enumerate(spans(trace["rst_n"] == 1)):
        taken = [row for row in range(first, stop) if strobe[row] == 1 and run[row] == 1]
        view.locked.append((first, 0, segment))
        if not taken:
            continue
        inputs = {name: np.zeros(len(taken), dtype=np.int64) for name in fields}
        writes, restarts, last_number = [], [], None
        for j, row in enumerate(taken):
            entry = sets_by_row.get(row)
            if entry is None:
                report.errors.append(f"lock: detector input at cycle {int(trace['cycle'][row])} "
                                     "belongs to no set of the model")
                return
            number, per_set, n = entry
            for name in fields:
                inputs[name][j] = per_set[name][n]
            if number != last_number:
                registers = settings[min(number, len(settings) - 1)]
                writes += [(j, name, value) for name, value in registers.items()]
                last_number = number
            if j and (run[taken[j - 1]:row] == 0).any():
                restarts.append(j)
        cleared = np.flatnonzero(run[taken[-1]:stop] == 0)
        unlock = request[taken] == 1
        detection = lock.detect(inputs, writes=writes, restarts=restarts, stopped=len(cleared) > 0,
                                unlock=unlock)

        # Rows of each set and of each clear, BSN of each set at the detector's input
        def clear_row(j):
            after = np.flatnonzero(run[taken[j]:stop] == 0)
            return taken[j] + int(after[0])

        bsn = [int(trace["set_bsn"][row - 1]) for row in taken]
        pulses = set()
        for j, kind, cause in detection.events:
            if kind == "lock" or cause == lock.RELEASE:
                shown = taken[j]
            elif cause == lock.RUN_CLEARED:
                shown = clear_row(j)
            else:
                shown = taken[j + 1]
            if kind == "loss" and cause != lock.CLOCK:
                pulses.add(shown + LOCK_PIPELINE)
            view.events.append((shown + LOCK_PIPELINE, kind, cause, bsn[j], segment))
        peak = 0
        lock_sets = set(detection.locks())
        windows = detection.windows
        for k in range(len(windows["last"])):
            j = int(windows["last"][k])
            peak = 0 if j in lock_sets else max(peak, int(windows["E"][k]))
            registers = {"LOCK_LAST_ERROR": int(windows["E"][k]),
                         "LOCK_LAST_COUNTS": (int(windows["C"][k]) & lock.COUNT_MASK)
                         | min(int(windows["M"][k]), lock.LAST_MISS_MAX) << 18,
                         "LOCK_PEAK_ERROR": peak}
            flags = (bool(windows["good"][k]), bool(windows["H"][k]), int(windows["S"][k]) > 0,
                     bool(windows["X"][k]), bool(windows["inner"][k]), bool(windows["paired"][k]),
                     bool(windows["kept"][k]))
            view.windows.append((taken[j] + LOCK_PIPELINE, registers, flags, segment))
        for j, row in enumerate(taken):
            view.locked.append((row + LOCK_PIPELINE, int(detection.locked[j]), segment))
        for j, kind, cause in detection.events:
            if kind == "loss" and cause == lock.RUN_CLEARED:
                view.locked.append((clear_row(j) + LOCK_PIPELINE, 0, segment))
        view.locked.sort(key=lambda change: change[0])
        view.events.sort(key=lambda event: event[0])
        view.windows.sort(key=lambda window: window[0])

        # The RTL's lock bit at every set and its loss strobe in every row
        for j, row in enumerate(taken):
            shown = row + LOCK_PIPELINE
            if shown < stop and int(trace["lock_locked"][shown]) != int(detection.locked[j]):
                cycle, time_ps = where(trace, shown)
                report.add(Mismatch("lock detector", shown, cycle, time_ps, "lock_locked",
                                    int(detection.locked[j]), int(trace["lock_locked"][shown]),
                                    f"set taken in cycle {int(trace['cycle'][row])}"))
                return
        strobes = set(int(row) for row in np.flatnonzero(trace["lock_loss"][first:stop] == 1) + first)
        wrong = sorted(strobes ^ {row for row in pulses if row < stop})
        if wrong:
            cycle, time_ps = where(trace, wrong[0])
            report.add(Mismatch("lock detector", wrong[0], cycle, time_ps, "lock_loss",
                                int(wrong[0] in pulses), int(wrong[0] in strobes)))
            return
        checked += len(taken)
    report.figures["lock_events"] = [(int(trace["cycle"][min(row, len(trace["cycle"]) - 1)]), kind,
                                      lock.CAUSES[cause], f"{bsn:#x}")
                                     for row, kind, cause, bsn, _ in view.events]
    report.figures["lock_sets"] = checked


def check(trace, stimulus, config, loop=True, configs=None, lock_settings=None, flat=False):
    """All checks on one trace; returns a Report.

    ``config`` serves conditioning and, unless ``configs`` lists one per loop run, the loop.
    ``lock_settings`` lists the lock registers of each loop run (reset values when left out),
    and ``flat`` marks an input held at one level, which must give no crossing.
    """
    configs = configs or [config]
    report = Report()
    check_capture(trace, stimulus, report)
    cond, valid = condition_rows(trace, config)
    check_conditioning(trace, cond, valid, report)
    if loop:
        if not (trace["bnd_run"] == 1).any():
            report.errors.append("loop: no boundary set was broadcast")
        else:
            check_loop(trace, cond, valid, configs, report, flat)
            if report.figures.get("loop_runs", 0) != len(configs):
                report.errors.append(f"loop: {report.figures['loop_runs']} loop runs seen, "
                                     f"{len(configs)} expected")
            if report.ok:
                check_lock(trace, report, lock_settings or [{}])
    return report


def case_config(case_dir):
    """Model Config from a case folder: its register settings and its table, if any."""
    case_dir = pathlib.Path(case_dir)
    settings = json.loads((case_dir / "case.json").read_text())
    registers = dict(settings.get("registers", {}))
    table = case_dir / "table.hex"
    if table.exists():
        registers["TABLE"] = read_codes(table)
    return datapath.Config.from_registers(registers)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("trace")
    parser.add_argument("case", help="folder with stimulus.hex and case.json")
    parser.add_argument("--no-loop", action="store_true", help="check capture and conditioning only")
    args = parser.parse_args()
    try:
        trace = read_trace(args.trace)
        stimulus = read_hex_lines(pathlib.Path(args.case) / "stimulus.hex")
        config = case_config(args.case)
        report = check(trace, stimulus, config, loop=not args.no_loop)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL {error}")
        return 1
    for name, value in report.figures.items():
        print(f"{name}: {value}")
    if report.ok:
        print("PASS")
        return 0
    for key, count in sorted(report.counts.items()):
        print(f"{key}: {count} mismatches")
    print(f"FAIL {report.first()}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
