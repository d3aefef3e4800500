"""Bit-exact model of the main path from the capture output to the NCO."""

from dataclasses import dataclass, field

import numpy as np

from . import formats

SAMPLES = formats.SAMPLES_PER_CYCLE
SLOTS = formats.SLOTS
WINDOW_FIRST = formats.WINDOW_FIRST
WINDOW_LAST = formats.WINDOW_LAST


def _width(name):
    return formats.FORMATS[name]["width"]


def _frac(name):
    return formats.FORMATS[name]["frac"]


def wrap(value, width):
    """Two's-complement wrap of an integer to ``width`` bits."""
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def saturate(value, width):
    """Signed saturation of an integer to ``width`` bits."""
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return high if value > high else low if value < low else value


def _round_half_up_div(numerator, denominator):
    return (2 * numerator + denominator) // (2 * denominator)


RECIP = [0] + [_round_half_up_div(1 << _frac("recip_entry"), d)
               for d in range(1, formats.RECIP_DEPTH)]
"""Reciprocal table of the interpolator, ``RECIP[d] = round(2^17 / d)``, recip_entry format."""

WRECIP = [0] + [_round_half_up_div(1 << _frac("weight_recip"), w)
                for w in range(1, formats.WEIGHT_RECIP_DEPTH)]
"""Weight reciprocal of the phase detector, ``WRECIP[w] = round(2^16 / w)``, weight_recip format."""

ONE_B = 1 << _frac("nco_b")
CYCLE_B = SAMPLES * ONE_B
POS_SHIFT = _frac("nco_b") - _frac("bnd_pos")
HALF_SHIFT = _frac("nco_p") - _frac("half_p") + 1
POS_FRAC = _frac("bnd_pos")
HALF_POS = 1 << (POS_FRAC - 1)
INTERP_ONE = 1 << _frac("interp_u")
RECIP_LIMIT = formats.RECIP_DEPTH
LEVEL_FRAC = _frac("level")

# reciprocal of P
INV_SHIFT = 11
INV_NUMERATOR = 1 << (_frac("nco_p") - INV_SHIFT + _frac("inv_p"))

RESID_S_W = _width("resid_s")
RESID_UI_W = _width("resid_ui")
RESID_S_MIN, RESID_S_MAX = -(1 << (RESID_S_W - 1)), (1 << (RESID_S_W - 1)) - 1
RESID_UI_MIN, RESID_UI_MAX = -(1 << (RESID_UI_W - 1)), (1 << (RESID_UI_W - 1)) - 1
RESID_UI_SHIFT = _frac("resid_s") + _frac("inv_p") - _frac("resid_ui")
INTERP_SHIFT = _frac("recip_entry") - _frac("interp_u")
WRECIP_SHIFT = _frac("weight_recip")
PD_ERROR_W = _width("pd_error")
NCO_B_W = _width("nco_b")
NCO_R_W = _width("nco_r")

# one conditioned LSB is half an ADC code
MID_CODE = 1 << (_width("adc_code") - 1)
COND_SHIFT = _frac("lane_gain") - 1


def _reset(name):
    values = formats.REGISTERS[name]["reset"]
    return values[0] if len(values) == 1 else list(values)


@dataclass
class Config:
    """Register values that the main path reads, as the host writes them.

    Defaults are the reset values of ``formats.REGISTERS``. Every field holds a register
    value, and the model takes from it only the bits of the field's own format, sign-extending
    where the register says so (``b_init`` from 32 bits, ``lane_offset`` from 8 bits,
    ``level_init`` from 16 bits). ``table`` holds the 1,024 codes of the TABLE memory.
    """

    p_init: int = field(default_factory=lambda: _reset("P_INIT"))
    b_init: int = field(default_factory=lambda: _reset("B_INIT"))
    phase_gain: int = field(default_factory=lambda: _reset("PHASE_GAIN"))
    freq_gain: int = field(default_factory=lambda: _reset("FREQ_GAIN"))
    ramp_gain: int = field(default_factory=lambda: _reset("RAMP_GAIN"))
    level_shift: int = field(default_factory=lambda: _reset("LEVEL_SHIFT"))
    level_init: list = field(default_factory=lambda: _reset("LEVEL_INIT"))
    class_weight: list = field(default_factory=lambda: _reset("CLASS_WEIGHT"))
    lane_offset: list = field(default_factory=lambda: _reset("LANE_OFFSET"))
    lane_gain: list = field(default_factory=lambda: _reset("LANE_GAIN"))
    table: list = field(default_factory=lambda: _reset("TABLE"))
    sum_interval: int = field(default_factory=lambda: _reset("SUM_INTERVAL"))

    _NAMES = {
        "P_INIT": "p_init", "B_INIT": "b_init", "PHASE_GAIN": "phase_gain",
        "FREQ_GAIN": "freq_gain", "RAMP_GAIN": "ramp_gain", "LEVEL_SHIFT": "level_shift",
        "LEVEL_INIT": "level_init", "CLASS_WEIGHT": "class_weight",
        "LANE_OFFSET": "lane_offset", "LANE_GAIN": "lane_gain", "TABLE": "table",
        "SUM_INTERVAL": "sum_interval",
    }

    @classmethod
    def from_registers(cls, settings):
        """Build a Config from a mapping of register names (``"PHASE_GAIN"``) to values.

        Names that the main path does not read (``LOOP_CONTROL``, ``TABLE_CONTROL`` and the
        read-only registers) are ignored. A register with a count takes a list, or one value
        for every entry.
        """
        config = cls()
        for name, value in settings.items():
            attr = cls._NAMES.get(name.upper())
            if attr is None:
                continue
            count = formats.REGISTERS[name.upper()]["count"]
            if count > 1 and not isinstance(value, (list, tuple, np.ndarray)):
                value = [value] * count
            if isinstance(value, np.ndarray):
                value = value.tolist()
            setattr(config, attr, list(value) if count > 1 else int(value))
        return config

    def decoded(self):
        """Register values cut to their formats: a dict of plain integers and lists."""
        return {
            "p_init": self.p_init & ((1 << _width("nco_p")) - 1),
            "b_init": wrap(self.b_init, 32),
            "phase_gain": self.phase_gain & ((1 << _width("loop_gain")) - 1),
            "freq_gain": self.freq_gain & ((1 << _width("loop_gain")) - 1),
            "ramp_gain": self.ramp_gain & ((1 << _width("loop_gain")) - 1),
            "level_shift": self.level_shift & 15,
            "level_init": [wrap(v, _width("level")) for v in self.level_init],
            "class_weight": [v & ((1 << _width("class_weight")) - 1) for v in self.class_weight],
            "lane_offset": [wrap(v, _width("lane_offset")) for v in self.lane_offset],
            "lane_gain": [v & ((1 << _width("lane_gain")) - 1) for v in self.lane_gain],
            "table": [v & ((1 << _width("adc_code")) - 1) for v in self.table],
            "sum_interval": self.sum_interval & 0xFFFF,
        }


# Conditioning

def condition(codes, capture_valid, table_enable, config):
    """Table override, offset and gain of the capture output.

    ``codes`` holds ADC codes, either [N, 16] or flat with 16 per cycle (sample 0 first).
    ``capture_valid`` and ``table_enable`` are per cycle ([N]) or one value for every
    cycle. ``table_enable`` is TABLE_CONTROL.enable as seen in each cycle, and the table
    pointer restarts at 0 in every cycle in which it rises (a first cycle with enable set
    counts as a rise). Returns ``(cond, cond_valid)``, int64 [N, 16] in cond_sample format
    and bool [N], with the same cycle index as the input (COND_LATENCY is not modelled).
    """
    codes = np.asarray(codes, dtype=np.int64).reshape(-1, SAMPLES)
    cycles = codes.shape[0]
    valid = np.broadcast_to(np.asarray(capture_valid, dtype=bool), (cycles,)).copy()
    enable = np.broadcast_to(np.asarray(table_enable, dtype=bool), (cycles,))
    regs = config.decoded()

    # table override
    if enable.any():
        count = np.cumsum(enable)
        previous = np.concatenate(([False], enable[:-1]))
        rise = enable & ~previous
        base = np.maximum.accumulate(np.where(rise, count - 1, 0))
        pointer = count - 1 - base
        table = np.asarray(regs["table"], dtype=np.int64)
        index = (SAMPLES * pointer[:, None] + np.arange(SAMPLES)[None, :]) % formats.TABLE_DEPTH
        codes = np.where(enable[:, None], table[index], codes)
        valid = valid | enable

    # offset and gain
    offset = np.asarray(regs["lane_offset"], dtype=np.int64)
    gain = np.asarray(regs["lane_gain"], dtype=np.int64)
    product = (codes - MID_CODE + offset[None, :]) * gain[None, :]
    limit = 1 << (_width("cond_sample") - 1)
    cond = np.clip((product + (1 << (COND_SHIFT - 1))) >> COND_SHIFT, -limit, limit - 1)
    return cond, valid


def sums(cond, cond_valid, start, interval):
    """Per-lane mean and power sums over ``interval`` x 64 cycles from input cycle ``start``.

    ``start`` is the conditioned cycle after the SUM_CONTROL.start write. Only valid cycles
    count. Returns ``(mean_sum, power_sum)`` as lists of 16 integers wrapped to the
    mean_sum and power_sum widths.
    """
    stop = start + interval * formats.CYCLES_PER_BLOCK
    block = np.asarray(cond[start:stop], dtype=np.int64)
    if block.shape[0] < stop - start:
        raise ValueError("the interval runs past the end of the conditioned stream")
    keep = np.asarray(cond_valid[start:stop], dtype=bool)
    block = block[keep]
    mean = [wrap(int(v), _width("mean_sum")) for v in block.sum(axis=0)]
    power = [int(v) & ((1 << _width("power_sum")) - 1) for v in (block * block).sum(axis=0)]
    return mean, power


# Rules of one set

def transition_class(before, after):
    """Class of a transition from symbol ``before`` to ``after`` (0 to 11)."""
    return 3 * before + after - (after > before)


def thresholds(levels):
    """Decision thresholds of a level state: three lists of 16 (``th[0]`` to ``th[2]``)."""
    return [[(levels[4 * lane + j] + levels[4 * lane + j + 1]) >> 1 for lane in range(SAMPLES)]
            for j in range(3)]


def decide_cycle(row, limits):
    """Decided symbols of a cycle's 16 samples, given in the level format (``c << 6``),
    against the ``thresholds`` of its set."""
    return [(x >= a) + (x >= b) + (x >= c) for x, a, b, c in zip(row, *limits)]


def centers(b12, h12):
    """Window samples ``(p, q)`` nearest the symbol centers either side of a boundary."""
    return (b12 - h12 + HALF_POS) >> POS_FRAC, (b12 + h12 + HALF_POS) >> POS_FRAC


def interpolate(before, after, rising):
    """Fraction ``u`` (interp_u) of the crossing in an interval from its two cross_delta values."""
    if rising:
        numerator, denominator = -before, after - before
    else:
        numerator, denominator = before, before - after
    if denominator >= RECIP_LIMIT:
        shift = denominator.bit_length() - (RECIP_LIMIT.bit_length() - 1)
        numerator >>= shift
        denominator >>= shift
    fraction = (numerator * RECIP[denominator] + (1 << (INTERP_SHIFT - 1))) >> INTERP_SHIFT
    return min(fraction, INTERP_ONE)


def crossing(window_c, levels, b12, p, q, before, after, inv_p):
    """Crossing of a transition from ``before`` to ``after`` at boundary ``b12``.

    ``window_c`` holds window samples -9 to 24 (index ``n + 9``) in the level format
    (``c << 6``) and ``levels`` the level state of the set (64 values, lane * 4 + symbol). The intervals
    ``p`` to ``q - 1`` are tried in rank order (``f``, ``f + 1``, ``f - 1``, ``f + 2`` and
    so on, ``f = b12 >>> 12``). Returns ``(interval, resid_s, resid_ui)``, or None for a
    miss.
    """
    rising = after > before
    first = b12 >> POS_FRAC
    last = q - 1
    distance = 0
    while True:
        upper = first + distance
        lower = first - distance
        if upper > last and lower < p:
            return None
        for interval in ((upper,) if distance == 0 else (upper, lower)):
            if interval < p or interval > last:
                continue
            lane = (interval % SAMPLES) * 4
            d0 = (window_c[interval - WINDOW_FIRST]
                  - ((levels[lane + before] + levels[lane + after]) >> 1))
            lane = ((interval + 1) % SAMPLES) * 4
            d1 = (window_c[interval + 1 - WINDOW_FIRST]
                  - ((levels[lane + before] + levels[lane + after]) >> 1))
            if (d0 < 0 <= d1) if rising else (d1 < 0 <= d0):
                fraction = interpolate(d0, d1, rising)
                resid_s = (interval << POS_FRAC) + fraction - b12
                if not RESID_S_MIN <= resid_s <= RESID_S_MAX:
                    resid_s = wrap(resid_s, RESID_S_W)
                resid_ui = (resid_s * inv_p) >> RESID_UI_SHIFT
                if not RESID_UI_MIN <= resid_ui <= RESID_UI_MAX:
                    resid_ui = wrap(resid_ui, RESID_UI_W)
                return interval, resid_s, resid_ui
        distance += 1


def boundaries(b, p):
    """Kept boundaries of a set: list of ``b_k`` (nco_b LSB) below sample 16, at most four."""
    kept = []
    position = b
    while len(kept) < SLOTS and position < CYCLE_B:
        kept.append(position)
        position += p
    return kept


def inverse_p(p):
    """``inv_p`` of a latched UI length."""
    return (INV_NUMERATOR // (p >> INV_SHIFT)) & ((1 << _width("inv_p")) - 1)


def pd_combine(klasses, resids, weights):
    """Phase detector of one set: ``(pd_error, pd_weight)`` from its crossings."""
    total = 0
    weighted = 0
    for klass, resid in zip(klasses, resids):
        weight = weights[klass]
        total += weight
        weighted += weight * resid
    error = saturate((weighted * WRECIP[total]) >> WRECIP_SHIFT, PD_ERROR_W)
    return error, total


def clamp_p(p):
    return min(max(p, formats.P_MIN), formats.P_MAX)


def restart_p(p_init):
    """UI length that a restart gives the NCO: ``P_INIT`` plus about 0.25%, wrapped to nco_p
    like the RTL's sum."""
    shift = formats.RESTART_P_SHIFT
    total = p_init + (p_init >> shift) + (p_init >> (shift + 2))
    return total & ((1 << _width("nco_p")) - 1)


def nco_update(b, p, r, m, entry, gains, p_restart=None, ramp=True):
    """One NCO step from set ``n`` to ``n + 1``.

    ``entry`` is the phase detector output ``(error, weight, hold)`` of set
    ``n + 1 - LOOP_DELAY`` and ``gains`` the tuple (PHASE_GAIN, FREQ_GAIN, RAMP_GAIN).
    A hold entry keeps ``P`` and ``R``, or, with ``p_restart`` given, restarts them at
    ``p_restart`` and 0 (``restart_update`` decides which). With ``ramp`` false the error
    leaves ``R`` as it is (``acquire_update`` decides). Returns
    ``(b, p, r, deferred, slipped)``.
    """
    error, weight, hold = entry
    phase_gain, freq_gain, ramp_gain = gains
    if not ramp:
        ramp_gain = 0
    step = 0
    if hold:
        # both unclamped, like P_INIT
        if p_restart is None:
            p_next, r_next = p, r
        else:
            p_next, r_next = p_restart, 0
    elif weight == 0:
        p_next = clamp_p(p + (r >> formats.RAMP_TO_P_SHIFT))
        r_next = r
    else:
        step = (phase_gain * error) >> formats.PHASE_SHIFT
        p_next = clamp_p(p + (r >> formats.RAMP_TO_P_SHIFT)
                         + ((freq_gain * error) >> formats.FREQ_SHIFT))
        r_next = saturate(r + ((ramp_gain * error) >> formats.RAMP_SHIFT), NCO_R_W)

    deferred = m == SLOTS and b + SLOTS * p < CYCLE_B
    b_next = b + m * p - CYCLE_B + step
    slipped = b_next < -ONE_B
    if slipped:
        b_next += p
    return wrap(b_next, NCO_B_W), p_next, r_next, deferred, slipped


def restart_update(held, hold):
    """Restart test of one NCO step: ``(held, restart)``.

    ``held`` counts the hold entries in a row up to RESTART_HOLDS, and is RESTART_HOLDS when
    run is set, so the holds that open a run restart the loop as well. A hold entry restarts
    it once ``held`` with that entry has reached RESTART_HOLDS.
    """
    if not hold:
        return 0, False
    held = min(held + 1, formats.RESTART_HOLDS)
    return held, held == formats.RESTART_HOLDS


def acquire_update(acquired, hold, restart):
    """Ramp test of one NCO step: ``(acquired, ramp)``.

    ``acquired`` counts the entries that were not holds since the last restart, up to
    ACQUIRE_UPDATES, and is 0 when run is set. The ramp path acts in an update whose entry is
    not a hold only once ``acquired`` had reached ACQUIRE_UPDATES before it, so the first
    ACQUIRE_UPDATES updates after a restart leave ``R`` as it is. A restart sets it to 0.
    """
    if restart:
        return 0, False
    if hold:
        return acquired, False
    return min(acquired + 1, formats.ACQUIRE_UPDATES), acquired == formats.ACQUIRE_UPDATES


def over_rate_update(calm, hold, slipped):
    """Over-rate test of one NCO step: ``(calm, flagged)`` after the step.

    ``calm`` counts the steps in a row before this one whose entry was not a hold, up to
    OVER_RATE_GRACE, and is 0 when run is set. A slip sets the flag only when its own
    entry is not a hold and ``calm`` has reached OVER_RATE_GRACE, so slips while the loop
    holds or re-acquires are counted but not flagged.
    """
    flagged = bool(slipped) and not hold and calm >= formats.OVER_RATE_GRACE
    calm = 0 if hold else min(calm + 1, formats.OVER_RATE_GRACE)
    return calm, flagged


HOLD_ENTRY = (0, 0, True)


class Result:
    """Per-set outputs of ``run``, as numpy arrays indexed by set number.

    NCO, per set: ``B``, ``P``, ``R`` (state of the set, nco formats), ``m`` (kept
    boundaries), ``keep`` (bool [S, 4]), ``bnd_pos`` ([S, 4], b12, 0 where not kept),
    ``half_p``, ``inv_p``, and the status after the update that follows the set:
    ``slip_count``, ``defer_count``, ``over_rate`` (sticky, set by a slip outside the
    grace of ``over_rate_update``).

    Lanes, per set and slot ([S, 4]): ``slot_valid``, ``symbol``, ``transition`` (the
    symbols either side differ), ``cross``, ``class`` (set for every transition, a miss
    too, read as ``result["class"]``), ``resid_s``, ``resid_ui``, ``miss``, ``interval``
    (crossing interval, -99 when none), ``p_center`` and ``q_center``. Apart from ``keep``
    and ``bnd_pos``, every field of a slot that is not valid is 0 (``interval`` -99), and
    ``set_valid`` is per set.

    Phase detector, per set: ``pd_error``, ``pd_weight``, ``pd_hold``.

    Counters, cumulative after each set: ``cross_count``, ``miss_count``. Levels:
    ``levels`` (final running state [16, 4]) and, when ``level_every`` > 0, ``level_sets``
    and ``level_snapshots`` ([K, 16, 4], the running state after the update of each listed
    set). Flags are bool arrays and everything else int64.
    """

    def __init__(self, **arrays):
        self.__dict__.update(arrays)

    def __getitem__(self, name):
        return self.__dict__[name]

    def keys(self):
        return self.__dict__.keys()


SET_FIELDS = ("B", "P", "R", "m", "half_p", "inv_p", "set_valid", "pd_error", "pd_weight",
              "pd_hold", "slip_count", "defer_count", "over_rate", "cross_count", "miss_count")
SLOT_FIELDS = ("keep", "bnd_pos", "slot_valid", "symbol", "transition", "cross", "class",
               "resid_s", "resid_ui", "miss", "interval", "p_center", "q_center")
FLAG_FIELDS = {"set_valid", "pd_hold", "over_rate", "keep", "slot_valid", "transition",
               "cross", "miss"}


def run(cond, cond_valid, config, run_start=1, n_sets=None, level_every=0):
    """Run the lanes, phase detector and NCO over a conditioned stream.

    ``cond`` is [N, 16] in cond_sample format and ``cond_valid`` [N], both indexed by input
    cycle, and ``run_start`` is the input index of conditioned cycle 0. Set ``n`` reads
    input cycles ``run_start + n - 1``, ``run_start + n`` and ``run_start + n + 1``, and it
    is broadcast in the clk_sample cycle in which input cycle ``run_start + n + 1`` is at the
    lane array's input. So set 0 is broadcast while input cycle ``run_start + 1`` is there,
    ``run_start`` must be at least 1, and ``N`` input cycles give ``N - run_start - 1`` sets
    (fewer with ``n_sets``). LOOP_CONTROL.run is taken as set from set 0 on. Returns a
    ``Result``.
    """
    # samples move to the level format once, as every rule compares them with levels
    rows = (np.asarray(cond, dtype=np.int64).reshape(-1, SAMPLES) << LEVEL_FRAC).tolist()
    valid = [bool(v) for v in np.asarray(cond_valid, dtype=bool).reshape(-1)]
    if len(valid) != len(rows):
        raise ValueError("cond and cond_valid differ in length")
    if run_start < 1:
        raise ValueError("run_start must be at least 1, set 0 reads input cycle run_start - 1")
    available = len(rows) - run_start - 1
    n_sets = available if n_sets is None else n_sets
    if not 0 <= n_sets <= available:
        raise ValueError(f"{n_sets} sets need {n_sets + run_start + 1} input cycles")

    regs = config.decoded()
    weights = regs["class_weight"]
    gains = (regs["phase_gain"], regs["freq_gain"], regs["ramp_gain"])
    level_shift = regs["level_shift"]
    rounding = (1 << level_shift) >> 1
    lag = formats.LEVEL_LAG
    if lag < 2:
        raise ValueError("the look-ahead decisions need LEVEL_LAG of at least 2")
    delay = formats.LOOP_DELAY
    period = formats.INV_P_PERIOD
    head = WINDOW_FIRST + SAMPLES
    tail = WINDOW_LAST - SAMPLES + 1

    # Level states: the running one, that of set n (crossing levels) and that of set n + 1,
    # which decides the look-ahead cycle. Every sample is decided once, at look-ahead.
    initial = [regs["level_init"][s] for _ in range(SAMPLES) for s in range(4)]
    running = list(initial)
    state_now = list(initial)
    state_ahead = list(initial)
    limits = thresholds(initial)
    decided_prev = decide_cycle(rows[run_start - 1], limits)
    decided_now = decide_cycle(rows[run_start], limits)
    updates = []

    b = wrap(regs["b_init"], NCO_B_W)
    p = regs["p_init"]
    r = 0
    p_restart = restart_p(p)
    held = formats.RESTART_HOLDS
    acquired = 0
    if p >> INV_SHIFT == 0:
        raise ValueError("P_INIT is too small to form inv_p")
    inv_next = inverse_p(p)
    inv_now = inv_next
    slips = defers = crosses = misses = calm = 0
    over = False
    entries = []
    out_set = []
    out_slot = []
    level_sets = []
    level_snapshots = []

    for n in range(n_sets):
        t = run_start + n

        # level states and look-ahead decisions
        if n >= lag:
            for index, value in updates[n - lag]:
                state_now[index] = value
        if n + 1 >= lag:
            for index, value in updates[n + 1 - lag]:
                state_ahead[index] = value
                lane, symbol = index >> 2, index & 3
                if symbol < 3:
                    limits[symbol][lane] = (value + state_ahead[index + 1]) >> 1
                if symbol > 0:
                    limits[symbol - 1][lane] = (state_ahead[index - 1] + value) >> 1
        decided_next = decide_cycle(rows[t + 1], limits)
        set_valid = valid[t - 1] and valid[t] and valid[t + 1]

        # broadcast
        if n % period == 0:
            inv_now = inv_next
            inv_next = inverse_p(p)
        kept = boundaries(b, p)
        m = len(kept)
        h12 = p >> HALF_SHIFT

        # slots
        claims = []
        klasses = []
        resids = []
        if set_valid:
            row_now = rows[t]
            window_c = rows[t - 1][head:] + row_now + rows[t + 1][:tail]
            window_d = decided_prev[head:] + decided_now + decided_next[:tail]
        for k, position in enumerate(kept):
            b12 = position >> POS_SHIFT
            if not set_valid:
                out_slot.append((n, k, b12, 0, 0, 0, 0, 0, 0, 0, 0, -99, 0, 0))
                continue
            pc, qc = centers(b12, h12)
            before = window_d[pc - WINDOW_FIRST]
            after = window_d[qc - WINDOW_FIRST]
            if before == after:
                claims.append((pc, qc, before))
                out_slot.append((n, k, b12, 1, after, 0, 0, 0, 0, 0, 0, -99, pc, qc))
                continue
            klass = transition_class(before, after)
            found = crossing(window_c, state_now, b12, pc, qc, before, after, inv_now)
            if found is None:
                misses += 1
                out_slot.append((n, k, b12, 1, after, 1, 0, klass, 0, 0, 1, -99, pc, qc))
                continue
            interval, resid_s, resid_ui = found
            crosses += 1
            klasses.append(klass)
            resids.append(resid_s)
            out_slot.append((n, k, b12, 1, after, 1, 1, klass, resid_s, resid_ui, 0, interval,
                             pc, qc))

        # level update
        changed = []
        if claims:
            claimed = [False] * SAMPLES
            for pc, qc, symbol in claims:
                for sample in range(pc, qc):
                    lane = sample % SAMPLES
                    if claimed[lane]:
                        continue
                    claimed[lane] = True
                    index = lane * 4 + symbol
                    level = running[index]
                    level += (window_c[sample - WINDOW_FIRST] - level + rounding) >> level_shift
                    running[index] = level
                    changed.append((index, level))
        updates.append(changed)
        if level_every and n % level_every == 0:
            level_sets.append(n)
            level_snapshots.append(list(running))

        # phase detector
        if set_valid:
            entry = pd_combine(klasses, resids, weights) + (False,)
        else:
            entry = HOLD_ENTRY
        entries.append(entry)
        b_now, p_now, r_now = b, p, r

        # loop and NCO
        source = n + 1 - delay
        applied = entries[source] if source >= 0 else HOLD_ENTRY
        held, restart = restart_update(held, applied[2])
        acquired, ramp = acquire_update(acquired, applied[2], restart)
        b, p, r, deferred, slipped = nco_update(b, p, r, m, applied, gains,
                                                p_restart if restart else None, ramp)
        calm, flagged = over_rate_update(calm, applied[2], slipped)
        defers += deferred
        slips += slipped
        over = over or flagged
        out_set.append((b_now, p_now, r_now, m, h12, inv_now, set_valid, entry[0], entry[1],
                        entry[2], slips, defers, over, crosses, misses))
        decided_prev, decided_now = decided_now, decided_next

    arrays = {}
    table = np.array(out_set, dtype=np.int64).reshape(n_sets, len(SET_FIELDS))
    for column, name in enumerate(SET_FIELDS):
        arrays[name] = table[:, column].astype(bool if name in FLAG_FIELDS else np.int64)
    slots = np.array(out_slot, dtype=np.int64).reshape(-1, 14)
    for name in SLOT_FIELDS:
        arrays[name] = np.zeros((n_sets, SLOTS), dtype=np.int64)
    arrays["interval"][:] = -99
    where = (slots[:, 0], slots[:, 1])
    arrays["keep"][where] = 1
    for column, name in enumerate(SLOT_FIELDS[1:], start=2):
        arrays[name][where] = slots[:, column]
    for name in FLAG_FIELDS & set(SLOT_FIELDS):
        arrays[name] = arrays[name].astype(bool)
    arrays["levels"] = np.array(running, dtype=np.int64).reshape(SAMPLES, 4)
    arrays["level_sets"] = np.array(level_sets, dtype=np.int64)
    arrays["level_snapshots"] = np.array(level_snapshots, dtype=np.int64).reshape(-1, SAMPLES, 4)
    return Result(**arrays)
