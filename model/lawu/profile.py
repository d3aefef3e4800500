"""SSC profile estimator: period detection, folding into two buffers, and the freeze scan."""

from dataclasses import dataclass, field

import numpy as np

from . import formats

BINS = formats.PROFILE_BINS
COUNT_MAX = formats.PROFILE_COUNT_MAX
PERIOD_MIN = formats.PROFILE_PERIOD_MIN
PERIOD_MAX = formats.PROFILE_PERIOD_MAX
CENTER_SHIFT = formats.PROFILE_CENTER_SHIFT
CENTER_SETS = 1 << CENTER_SHIFT
FILTER_SHIFT = formats.PROFILE_FILTER_SHIFT
ACCEPT_SHIFT = formats.PROFILE_ACCEPT_SHIFT

DEV_SHIFT = 8
DEV_W = 20
SUM_D_W = 28
WORD_W = 36
BIN_SHIFT = 22
PHASE_MAX = (1 << 32) - 1
RECIP_SHIFT = 16
POWER_SHIFT = 10
NCO_P_MASK = (1 << formats.FORMATS["nco_p"]["width"]) - 1
HYST_MASK = (1 << 19) - 1

# Sets from a freezing crossing to the first release strobe that is taken, and from a release
# strobe to the first crossing that may swap into the released buffer, with one set per
# cycle. The release acts in the edge that ends its answer cycle, two cycles after the strobe.
SCAN_SETS = 1039
RELEASE_SETS = 1024

RECIP_COUNT = [0] + [(2 * (1 << RECIP_SHIFT) + c) // (2 * c) for c in range(1, COUNT_MAX + 1)]
"""``RECIP_COUNT[c] = round(2^16 / c)`` for the bin counts 1 to 255, 0 for an empty bin."""


def _saturate(value, width):
    high = (1 << (width - 1)) - 1
    return max(-high - 1, min(high, value))


def _signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


@dataclass
class Config:
    """PROFILE_PERIODS and PROFILE_HYST as the host writes them."""

    periods: int = formats.REGISTERS["PROFILE_PERIODS"]["reset"][0]
    hyst: int = formats.REGISTERS["PROFILE_HYST"]["reset"][0]

    def decoded(self):
        return max(self.periods & 0xFF, 1), self.hyst & HYST_MASK


@dataclass
class Frozen:
    """One frozen buffer: the set of the freezing crossing, the buffer number, its words
    and the results of the scan."""

    set: int
    buffer: int
    periods: int
    fill: int
    frequency: np.ndarray
    residual: np.ndarray
    results: dict


@dataclass
class Trace:
    """Per-set values and the crossings of a run."""

    d: np.ndarray
    f: np.ndarray
    center: np.ndarray
    locked: np.ndarray
    bin: np.ndarray
    fill: np.ndarray
    crossings: list = field(default_factory=list)
    clears: list = field(default_factory=list)
    frequency: list = field(default_factory=list)
    residual: list = field(default_factory=list)


def loop_inputs(result):
    """``(p, e, hold)`` per set from a ``datapath.run`` result.

    ``p`` is ``P_n``. ``hold`` is set where the update after set ``n`` keeps or restarts
    ``P``, that is where the entry of set ``n + 1 - LOOP_DELAY`` is a hold entry or that set
    does not exist. ``e`` is the error of that entry, 0 for a hold entry and when its ``W`` is 0.
    """
    sets = len(result.P)
    source = np.arange(sets) + 1 - formats.LOOP_DELAY
    exists = source >= 0
    index = np.clip(source, 0, None)
    hold = ~exists | result.pd_hold[index]
    step = ~hold & (result.pd_weight[index] != 0)
    error = np.where(step, result.pd_error[index], 0)
    return result.P.astype(np.int64), error.astype(np.int64), hold


def frequency_word(sum_d, count):
    return (count << SUM_D_W) | (sum_d & ((1 << SUM_D_W) - 1))


def split_frequency(word):
    """``(sum_d, count)`` of a frequency word."""
    return _signed(int(word), SUM_D_W), int(word) >> SUM_D_W


def bin_mean(total, count):
    """Mean of a bin as the scan forms it, ``(total * RECIP_COUNT[count]) >>> 16``."""
    return (total * RECIP_COUNT[count]) >> RECIP_SHIFT


def scan(frequency, residual):
    """Results of a frozen buffer from its 1,024 frequency and residual words."""
    top = bottom = None
    max_bin = min_bin = 0
    power = 0
    peak = 0
    for j in range(BINS):
        total, count = split_frequency(frequency[j])
        if count == 0:
            continue
        mean_d = bin_mean(total, count)
        mean_e = bin_mean(_signed(int(residual[j]), WORD_W), count)
        if top is None or mean_d > top:
            top, max_bin = mean_d, j
        if bottom is None or mean_d < bottom:
            bottom, min_bin = mean_d, j
        power += mean_e * mean_e
        peak = max(peak, abs(mean_e))
    return {
        "depth": 0 if top is None else top - bottom,
        "max_bin": max_bin,
        "min_bin": min_bin,
        "residual_power": min(power >> POWER_SHIFT, (1 << 32) - 1),
        "residual_peak": peak,
    }


def run(p, e, hold, config=None, active=None, releases=()):
    """Run the estimator over per-set ``(p, e, hold)`` sequences.

    ``active`` is LOOP_CONTROL.run and PROFILE_CONTROL.enable together, per set (all set by
    default). ``releases`` lists the writes of 1 to PROFILE_STATUS.ready, each as the set at
    the ports in the cycle of its register strobe. A released buffer is cleared at once.
    Both buffers start cleared and available. Returns ``(frozen, trace)``: the buffers in
    the order they froze, and the per-set trace.
    """
    periods, hyst = (config or Config()).decoded()
    p = np.asarray(p, dtype=np.int64)
    e = np.asarray(e, dtype=np.int64)
    hold = np.asarray(hold, dtype=bool)
    sets = len(p)
    if len(e) != sets or len(hold) != sets:
        raise ValueError("p, e and hold differ in length")
    active = (np.ones(sets, dtype=bool) if active is None
              else np.asarray(active, dtype=bool))
    release_at = set(int(r) for r in releases)

    frequency = [[0] * BINS, [0] * BINS]
    residual = [[0] * BINS, [0] * BINS]
    accumulating = 0
    spare_from = 0
    ready_from = None
    frozen = []
    trace = Trace(d=np.zeros(sets, dtype=np.int64), f=np.zeros(sets, dtype=np.int64),
                  center=np.zeros(sets, dtype=np.int64), locked=np.zeros(sets, dtype=bool),
                  bin=np.full(sets, -1, dtype=np.int64), fill=np.full(sets, -1, dtype=np.int64))
    fill = 0

    was_active = False
    for n in range(sets):
        # host release
        if n in release_at and ready_from is not None and n >= ready_from:
            ready_from = None
            spare_from = n + RELEASE_SETS
            frequency[1 - accumulating] = [0] * BINS
            residual[1 - accumulating] = [0] * BINS

        if not active[n]:
            was_active = False
            continue

        # start
        if not was_active:
            center = int(p[n])
            pending = None
            block_sum = block_count = 0
            smooth = 0
            below = False
            since = 0
            crossed = False
            last_period = None
            increment_next = None
            increment = 0
            locked = False
            accepted_periods = 0
            period_sum = 0
            phase = 0
            last_bin = -1
            frequency[accumulating] = [0] * BINS
            residual[accumulating] = [0] * BINS
            fill += 1
            was_active = True

        # centre and deviation
        if pending is not None and n == pending[0]:
            center = pending[1]
            pending = None
        d = _saturate((int(p[n]) - center) >> DEV_SHIFT, DEV_W)
        trace.center[n] = center
        block_sum += d
        block_count += 1
        if block_count == CENTER_SETS:
            pending = (n + 2, (center + ((block_sum >> CENTER_SHIFT) << DEV_SHIFT)) & NCO_P_MASK)
            block_sum = block_count = 0

        # detection
        smooth += d - (smooth >> FILTER_SHIFT)
        f = smooth >> FILTER_SHIFT
        rising = below and f > hyst
        if f < -hyst:
            below = True
        elif f > hyst:
            below = False
        trace.d[n] = d
        trace.f[n] = f

        # periods
        since = min(since + 1, PERIOD_MAX + 1)
        if rising:
            if crossed:
                length = since
                fits = PERIOD_MIN <= length <= PERIOD_MAX
                accepted = (fits and last_period is not None
                            and abs(length - last_period) <= last_period >> ACCEPT_SHIFT)
                trace.crossings.append((n, length, accepted))
                if accepted:
                    if locked and accepted_periods < COUNT_MAX:
                        accepted_periods += 1
                        period_sum += length
                    if (locked and accepted_periods >= periods and spare_from is not None
                            and n >= spare_from):
                        words_f = list(frequency[accumulating])
                        words_r = list(residual[accumulating])
                        results = scan(words_f, words_r)
                        results["period"] = (period_sum << 8) // accepted_periods
                        results["center"] = center
                        frozen.append(Frozen(n, accumulating, accepted_periods, fill,
                                             np.array(words_f, dtype=np.int64),
                                             np.array(words_r, dtype=np.int64), results))
                        accumulating = 1 - accumulating
                        fill += 1
                        spare_from = None
                        ready_from = n + SCAN_SETS
                        accepted_periods = period_sum = 0
                    locked = True
                    increment = increment_next
                    phase = 0
                    last_bin = -1
                else:
                    locked = False
                    accepted_periods = period_sum = 0
                    frequency[accumulating] = [0] * BINS
                    residual[accumulating] = [0] * BINS
                    fill += 1
                    trace.clears.append(n)
                last_period = length if fits else None
                increment_next = (1 << 32) // length if fits else None
            crossed = True
            since = 0

        # folding
        trace.locked[n] = locked
        if locked:
            if not rising:
                phase = min(phase + increment, PHASE_MAX)
            j = phase >> BIN_SHIFT
            if j != last_bin and not hold[n]:
                total, count = split_frequency(frequency[accumulating][j])
                if count < COUNT_MAX:
                    trace.bin[n] = j
                    trace.fill[n] = fill
                    frequency[accumulating][j] = frequency_word(total + d, count + 1)
                    word = _signed(residual[accumulating][j], WORD_W) + int(e[n])
                    residual[accumulating][j] = word & ((1 << WORD_W) - 1)
            last_bin = j

    trace.frequency = [np.array(words, dtype=np.int64) for words in frequency]
    trace.residual = [np.array(words, dtype=np.int64) for words in residual]
    return frozen, trace


# Host side

def means(frozen):
    """Bin means of a frozen buffer as the host forms them from the words: ``(d, e, count)``,
    floats with NaN in empty bins, and the counts."""
    pairs = [split_frequency(word) for word in frozen.frequency]
    count = np.array([c for _, c in pairs], dtype=np.int64)
    total = np.array([t for t, _ in pairs], dtype=np.float64)
    resid = np.array([_signed(int(w), WORD_W) for w in frozen.residual], dtype=np.float64)
    with np.errstate(invalid="ignore", divide="ignore"):
        return (np.where(count > 0, total / count, np.nan),
                np.where(count > 0, resid / count, np.nan), count)


def reference_shape(name, bins=BINS):
    """Relative UI length over one period, 0 at the top of the modulation and 1 at its
    bottom, for the shapes of the signal model."""
    x = (np.arange(bins) + 0.5) / bins
    if name == "triangle":
        return np.where(x < 0.5, 2.0 * x, 2.0 - 2.0 * x)
    if name == "sine":
        return 0.5 - 0.5 * np.cos(2.0 * np.pi * x)
    raise ValueError(f"unknown shape {name!r}")


def shape_error(values, name):
    """RMS misfit of bin means against a reference shape, as a fraction of the fitted
    peak-to-peak.

    The reference is fitted with an offset, a scale and the best circular shift, since the
    bins start at a crossing and not at a corner. Empty bins (NaN) are left out. Returns
    ``(rms, shift)``.
    """
    values = np.asarray(values, dtype=np.float64)
    keep = ~np.isnan(values)
    reference = reference_shape(name, len(values))
    best = None
    for shift in range(len(values)):
        shape = np.roll(reference, shift)[keep]
        design = np.stack([np.ones(len(shape)), shape], axis=1)
        coefficients, *_ = np.linalg.lstsq(design, values[keep], rcond=None)
        misfit = values[keep] - design @ coefficients
        scale = abs(coefficients[1])
        rms = np.sqrt(np.mean(misfit ** 2)) / scale if scale > 0 else np.inf
        if best is None or rms < best[0]:
            best = (rms, shift)
    return best
