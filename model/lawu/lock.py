"""Lock detector: window sums of the phase detector's output, the lock state and its events.

Every set adds its error, crossings, misses, kept boundaries, outer symbols, adjacent
crossings, slip, hold and clamp to the sums of the open window. The window's last set judges
it good or bad against LOCK_MIN_CROSS, LOCK_MAX_ERROR, LOCK_MAX_MISS and LOCK_MAX_KEPT, and
its outer symbols and adjacent crossings each against an eighth of its crossings.
LOCK_ACQUIRE good windows in a row declare lock and LOCK_RELEASE bad windows in a row declare
a loss. A run clear or the clock-loss request clears the state, and declares a loss when the
detector was locked.
"""

from dataclasses import dataclass, field

import numpy as np

from . import formats

ERROR_MAX = (1 << 32) - 1
SLIP_MAX = 255
COUNT_MASK = (1 << 18) - 1
WINDOW_MIN = 16
LAST_MISS_MAX = (1 << 14) - 1

NONE, RELEASE, RUN_CLEARED, CLOCK = 0, 1, 2, 3
CAUSES = {NONE: "none", RELEASE: "RELEASE", RUN_CLEARED: "RUN_CLEARED", CLOCK: "CLOCK"}

REGISTER_NAMES = ("LOCK_WINDOW", "LOCK_MIN_CROSS", "LOCK_MAX_ERROR", "LOCK_MAX_MISS",
                  "LOCK_MAX_KEPT", "LOCK_COUNTS")


def _reset(name):
    return formats.REGISTERS[name]["reset"][0]


@dataclass
class Settings:
    """The lock detector's registers as written (``LOCK_WINDOW`` to ``LOCK_COUNTS``)."""

    window: int = field(default_factory=lambda: _reset("LOCK_WINDOW"))
    min_cross: int = field(default_factory=lambda: _reset("LOCK_MIN_CROSS"))
    max_error: int = field(default_factory=lambda: _reset("LOCK_MAX_ERROR"))
    max_miss: int = field(default_factory=lambda: _reset("LOCK_MAX_MISS"))
    max_kept: int = field(default_factory=lambda: _reset("LOCK_MAX_KEPT"))
    counts: int = field(default_factory=lambda: _reset("LOCK_COUNTS"))

    _NAMES = {"LOCK_WINDOW": "window", "LOCK_MIN_CROSS": "min_cross",
              "LOCK_MAX_ERROR": "max_error", "LOCK_MAX_MISS": "max_miss",
              "LOCK_MAX_KEPT": "max_kept", "LOCK_COUNTS": "counts"}

    @classmethod
    def from_registers(cls, registers):
        """Settings from a mapping of register names to values; other names are ignored."""
        settings = cls()
        settings.write(registers)
        return settings

    def write(self, registers):
        for name, value in registers.items():
            attr = self._NAMES.get(name.upper())
            if attr is not None:
                setattr(self, attr, int(value))

    def decoded(self):
        """``(N, min_cross, max_error, max_miss, max_kept, acquire, release)`` cut to their
        fields."""
        counts = self.counts & 0xFFFF
        return (max(self.window & 0xFFFF, WINDOW_MIN),
                (self.min_cross & COUNT_MASK) or 1,
                self.max_error & ERROR_MAX,
                self.max_miss & COUNT_MASK,
                self.max_kept & COUNT_MASK,
                (counts & 0xFF) or 1,
                (counts >> 8) or 1)

    def registers(self):
        return {name: getattr(self, attr) for name, attr in self._NAMES.items()}


FIELDS = ("error", "weight", "hold", "cross", "miss", "kept", "outer", "slot_cross",
          "slot_valid", "slip", "clamp")


def slot_mask(flags):
    """[S, 4] slot flags as one int64 per set, slot ``j`` in bit ``j``."""
    flags = np.asarray(flags, dtype=np.int64)
    return flags @ (1 << np.arange(flags.shape[1], dtype=np.int64))


def set_inputs(result):
    """Per-set detector inputs of a datapath ``Result``: a dict of int64 arrays ``error``,
    ``weight``, ``hold``, ``cross``, ``miss``, ``kept``, ``outer``, ``slot_cross``,
    ``slot_valid``, ``slip`` and ``clamp``.

    ``outer`` counts the valid slots whose decided symbol is 0 or 3. ``slot_valid`` and
    ``slot_cross`` hold one bit per slot (slot ``j`` in bit ``j``), the crossings on valid
    slots only.
    """
    def per_set(cumulative):
        return np.diff(np.asarray(cumulative, dtype=np.int64), prepend=0)

    valid = np.asarray(result.slot_valid, dtype=bool)
    return {
        "error": np.asarray(result.pd_error, dtype=np.int64),
        "weight": np.asarray(result.pd_weight, dtype=np.int64),
        "hold": np.asarray(result.pd_hold, dtype=np.int64),
        "cross": per_set(result.cross_count),
        "miss": per_set(result.miss_count),
        "kept": np.asarray(result.m, dtype=np.int64),
        "outer": np.sum(valid & np.isin(np.asarray(result.symbol), (0, 3)),
                        axis=1).astype(np.int64),
        "slot_cross": slot_mask(valid & np.asarray(result.cross, dtype=bool)),
        "slot_valid": slot_mask(valid),
        "slip": per_set(result.slip_count),
        "clamp": np.isin(np.asarray(result.P, dtype=np.int64),
                         (formats.P_MIN, formats.P_MAX)).astype(np.int64),
    }


class Detection:
    """Outcome of ``detect``.

    ``windows``: dict of arrays, one entry per closed window, ``first`` and ``last`` (sets),
    ``E``, ``C``, ``M``, ``K``, ``O``, ``A``, ``S``, ``H``, ``X``, the flags ``inner``
    (8 O < C), ``paired`` (8 A < C) and ``kept`` (K > LOCK_MAX_KEPT), ``good`` and ``locked``
    (``L`` after the window).
    ``events``: list of ``(set, kind, cause)`` with kind ``"lock"`` or ``"loss"``, in order.
    ``registers``: the detector's register view after the last set (``LOCK_STATUS``,
    ``LOCK_LAST_ERROR``, ``LOCK_LAST_COUNTS``, ``LOCK_PEAK_ERROR``) and ``lock_set`` and
    ``loss_set``, the sets of the last declared lock and loss (None before the first).
    ``locked``: ``L`` per set, after the set.
    """

    def __init__(self, windows, events, registers, locked):
        self.windows = windows
        self.events = events
        self.registers = registers
        self.locked = locked

    def locks(self):
        return [n for n, kind, _ in self.events if kind == "lock"]

    def losses(self):
        return [(n, cause) for n, kind, cause in self.events if kind == "loss"]

    def bsn_registers(self, bsn):
        """LOCK_BSN and LOSS_BSN from the BSN of every set (None when never declared)."""
        lock_set = self.registers["lock_set"]
        loss_set = self.registers["loss_set"]
        return (None if lock_set is None else int(bsn[lock_set]),
                None if loss_set is None else int(bsn[loss_set]))


def status_word(locked, good, hold, slip, cause, clamp=False, inner=False, paired=False,
                kept=False):
    return (int(locked) | int(good) << 1 | int(hold) << 2 | int(slip) << 3 | cause << 4
            | int(clamp) << 6 | int(inner) << 7 | int(paired) << 8 | int(kept) << 9)


def adjacent(crossed, valid, before):
    """Adjacent crossings of one set and the crossing bit that its last valid slot leaves.

    ``before`` is that bit of the latest earlier set with a valid slot, 0 when there is none.
    """
    chain = crossed & ((crossed << 1) | before)
    if valid:
        before = crossed >> (valid.bit_length() - 1) & 1
    return bin(chain).count("1"), before


def detect(inputs, settings=None, writes=(), restarts=(), stopped=False, unlock=None):
    """Run the lock detector over the per-set ``inputs`` of ``set_inputs``.

    ``settings`` holds the register values at set 0 (a ``Settings`` or a mapping of names,
    reset values by default). ``writes`` lists ``(set, name, value)``, each seen from that
    set on. ``restarts`` lists the sets at which a new run starts after a run clear, and
    ``stopped`` clears run after the last set. ``unlock`` is the clock-loss request as the
    sample side sees it, per set (clear by default), and a set taken under it belongs to no
    window. A loss from a run clear or a request is listed at the last set before it.
    Returns a ``Detection``.
    """
    if settings is None:
        settings = Settings()
    elif not isinstance(settings, Settings):
        settings = Settings.from_registers(settings)
    # writes change a copy, never the caller's settings
    settings = Settings.from_registers(settings.registers())

    missing = [name for name in FIELDS if name not in inputs]
    if missing:
        raise ValueError(f"inputs lack {', '.join(missing)}")
    columns = {name: np.asarray(inputs[name], dtype=np.int64).tolist() for name in FIELDS}
    n_sets = len(columns["error"])
    for name, values in columns.items():
        if len(values) != n_sets:
            raise ValueError(f"{name} has {len(values)} sets, error has {n_sets}")
    error, weight, hold, cross, miss, kept, outer, slot_cross, slot_valid, slip, clamp = (
        columns[name] for name in FIELDS)
    unlock = ([False] * n_sets if unlock is None
              else [bool(v) for v in np.asarray(unlock).reshape(-1)])
    if len(unlock) != n_sets:
        raise ValueError("unlock needs one value per set")
    starts = set(int(n) for n in restarts)
    if any(not 0 < n < n_sets for n in starts):
        raise ValueError("a restart must lie after set 0 and inside the run")
    pending = sorted(writes, key=lambda write: write[0])
    for write in pending:
        if write[1].upper() not in REGISTER_NAMES:
            raise ValueError(f"{write[1]} is not a lock detector register")

    state = {"locked": 0, "cause": NONE, "loss_set": None}
    windows = []
    events = []
    per_set = np.zeros(n_sets, dtype=bool)
    decoded = settings.decoded()
    next_write = 0
    good_run = bad_run = 0
    count = total_error = total_cross = total_miss = total_kept = 0
    total_outer = total_adjacent = total_slip = held = clamped = 0
    before = 0
    first = 0
    last_good = last_hold = last_slip = last_clamp = last_inner = False
    last_paired = last_kept = False
    last_error = last_counts = peak = 0
    lock_set = None

    def clear(n, cause):
        if state["locked"] and n >= 0:
            state["cause"] = cause
            state["loss_set"] = n
            events.append((n, "loss", cause))
        state["locked"] = 0

    for n in range(n_sets):
        while next_write < len(pending) and pending[next_write][0] <= n:
            settings.write({pending[next_write][1]: pending[next_write][2]})
            decoded = settings.decoded()
            next_write += 1

        # run clear or clock-loss request
        if n in starts or unlock[n]:
            clear(n - 1, RUN_CLEARED if n in starts else CLOCK)
            good_run = bad_run = 0
            count = total_error = total_cross = total_miss = total_kept = 0
            total_outer = total_adjacent = total_slip = held = clamped = 0
            before = 0
            first = n if not unlock[n] else n + 1
            if unlock[n]:
                continue

        # window sums
        if weight[n] > 0 and not hold[n]:
            total_error = min(total_error + abs(error[n]), ERROR_MAX)
        total_cross += cross[n]
        total_miss += miss[n]
        total_kept += kept[n]
        total_outer += outer[n]
        valid = slot_valid[n] & 0xF
        pairs, before = adjacent(slot_cross[n] & valid, valid, before)
        total_adjacent += pairs
        total_slip = min(total_slip + slip[n], SLIP_MAX)
        held |= bool(hold[n])
        clamped |= bool(clamp[n])
        count += 1

        window, min_cross, max_error, max_miss, max_kept, acquire, release = decoded
        if count >= window:
            inner = 8 * total_outer < total_cross
            paired = 8 * total_adjacent < total_cross
            over_kept = total_kept > max_kept
            good = (not held and not clamped and not inner and not paired and not over_kept
                    and total_slip == 0 and total_cross >= min_cross
                    and total_miss <= max_miss and total_error <= max_error)
            declared = False
            if good and not state["locked"]:
                good_run += 1
                if good_run >= acquire:
                    state["locked"], good_run, declared = 1, 0, True
                    lock_set = n
                    events.append((n, "lock", NONE))
            elif good:
                bad_run = 0
            elif not state["locked"]:
                good_run = 0
            else:
                bad_run += 1
                if bad_run >= release:
                    bad_run = 0
                    clear(n, RELEASE)
            peak = 0 if declared else max(peak, total_error)
            last_error = total_error
            last_counts = (total_cross & COUNT_MASK) | min(total_miss, LAST_MISS_MAX) << 18
            last_good, last_hold, last_slip = good, bool(held), total_slip > 0
            last_clamp, last_inner = bool(clamped), inner
            last_paired, last_kept = paired, over_kept
            windows.append((first, n, total_error, total_cross, total_miss, total_kept,
                            total_outer, total_adjacent, total_slip, int(held), int(clamped),
                            int(inner), int(paired), int(over_kept), int(good),
                            state["locked"]))
            count = total_error = total_cross = total_miss = total_kept = 0
            total_outer = total_adjacent = total_slip = held = clamped = 0
            first = n + 1
        per_set[n] = bool(state["locked"])

    if stopped:
        clear(n_sets - 1, RUN_CLEARED)

    names = ("first", "last", "E", "C", "M", "K", "O", "A", "S", "H", "X", "inner", "paired",
             "kept", "good", "locked")
    table = np.array(windows, dtype=np.int64).reshape(-1, len(names))
    arrays = {name: table[:, index] for index, name in enumerate(names)}
    for name in ("H", "X", "inner", "paired", "kept", "good", "locked"):
        arrays[name] = arrays[name].astype(bool)
    registers = {
        "LOCK_STATUS": status_word(state["locked"], last_good, last_hold, last_slip,
                                   state["cause"], last_clamp, last_inner, last_paired,
                                   last_kept),
        "LOCK_LAST_ERROR": last_error,
        "LOCK_LAST_COUNTS": last_counts,
        "LOCK_PEAK_ERROR": peak,
        "lock_set": lock_set,
        "loss_set": state["loss_set"],
    }
    return Detection(arrays, events, registers, per_set)
